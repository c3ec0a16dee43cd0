// ECC SRAM simulation model

module fakeram7_256x32 (
  output reg  [31:0]   rd_out,
  input  wire [7:0]    addr_in,
  input  wire          we_in,
  input  wire [31:0]   wd_in,
  input  wire          clk,
  input  wire          ce_in
);

  reg [31:0] memory [0:255];

  // Overwrite on a write
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  // Hold read data for the one cycle after a read, else unknown
  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= {32{1'bx}};
  end

endmodule
