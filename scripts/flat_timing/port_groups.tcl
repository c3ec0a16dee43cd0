# Partition port groups

# Direction and name pattern of each interface group, as the constraints group them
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
