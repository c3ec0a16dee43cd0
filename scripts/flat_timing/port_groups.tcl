# Partition port groups

# Interface groups
# They follow the grouping of the constraints.
set port_groups {
  input cmd*
  input launch_valid
  input wr_*
  input bd_req_*
  input cfg_*
  input rst_n
  output rd_*
  output bd_req_ready
  output bd_rsp_*
  output cfg_rdata
  output viol_*
  input scan_in*
  output scan_out*
}
