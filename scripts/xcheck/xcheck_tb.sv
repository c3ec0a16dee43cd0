// Four-state reset check

`timescale 1ps/1ps

module xcheck_tb;

  localparam int CLK_HALF_PS = 454;
  localparam int REG_CLK_HALF_PS = 2000;
  localparam int RESET_CYCLES = 24;
  localparam int RESET_LATENCY = 6;
  localparam int WATCH_CYCLES = 96;
  localparam int MRR_TIMEOUT_CYCLES = 48;
  localparam logic [7:0] MR0_RESET = 8'h14;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [13:0] dfi_address_p0 = '0;
  logic [13:0] dfi_address_p1 = '0;
  logic dfi_cs_p0 = 1'b1;
  logic dfi_cs_p1 = 1'b1;
  logic [79:0] dfi_wrdata_p0 = '0;
  logic [79:0] dfi_wrdata_p1 = '0;
  logic dfi_wrdata_en_p0 = 1'b0;
  logic dfi_wrdata_en_p1 = 1'b0;
  wire [79:0] dfi_rddata_p0;
  wire [79:0] dfi_rddata_p1;
  wire dfi_rddata_valid_p0;
  wire dfi_rddata_valid_p1;

  logic bd_req_valid = 1'b0;
  wire bd_req_ready;
  logic bd_req_write = 1'b0;
  logic [12:0] bd_req_addr = '0;
  logic [159:0] bd_req_data = '0;
  wire bd_rsp_valid;
  logic bd_rsp_ready = 1'b1;
  wire [159:0] bd_rsp_data;

  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  int failures = 0;
  int cycle = 0;
  bit watching = 1'b0;

  // Output checks and their counts
  typedef enum int {
    VALID_P0, VALID_P1, REQ_READY, RSP_VALID, REG_ACK, DATA_P0, DATA_P1, RSP_DATA, REG_DATA, OUTPUT_CHECKS
  } output_check_t;
  string check_names [OUTPUT_CHECKS] = '{
    "dfi_rddata_valid_p0 known", "dfi_rddata_valid_p1 known", "bd_req_ready known", "bd_rsp_valid known",
    "reg_ack known", "dfi_rddata_p0 known while valid is low", "dfi_rddata_p1 known while valid is low",
    "bd_rsp_data known while bd_rsp_valid is low", "reg_rdata known while reg_ack is low"
  };
  int unknown_count [OUTPUT_CHECKS];
  int first_unknown [OUTPUT_CHECKS];
  int samples [OUTPUT_CHECKS];

  dte_top dut (.*);

  // Clocks from time zero
  always #(CLK_HALF_PS) clk = ~clk;
  always #(REG_CLK_HALF_PS) reg_clk = ~reg_clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Report one fault of a sequence check
  task automatic fault(string message);
    failures++;
    $display("xcheck: cycle %0d: %s", cycle, message);
  endtask

  // Count one sample of an output check
  task automatic sample(output_check_t check, bit applies, bit unknown);
    if (!applies)
      return;
    samples[check]++;
    if (unknown) begin
      if (unknown_count[check] == 0)
        first_unknown[check] = cycle;
      unknown_count[check]++;
    end
  endtask

  // Watch the outputs for unknowns
  // Data outputs count only while their valid is low.
  always @(negedge clk) begin
    if (watching) begin
      sample(VALID_P0, 1'b1, $isunknown(dfi_rddata_valid_p0));
      sample(VALID_P1, 1'b1, $isunknown(dfi_rddata_valid_p1));
      sample(REQ_READY, 1'b1, $isunknown(bd_req_ready));
      sample(RSP_VALID, 1'b1, $isunknown(bd_rsp_valid));
      sample(DATA_P0, dfi_rddata_valid_p0 === 1'b0, $isunknown(dfi_rddata_p0));
      sample(DATA_P1, dfi_rddata_valid_p1 === 1'b0, $isunknown(dfi_rddata_p1));
      sample(RSP_DATA, bd_rsp_valid === 1'b0, $isunknown(bd_rsp_data));
    end
  end

  always @(negedge reg_clk) begin
    if (watching) begin
      sample(REG_ACK, 1'b1, $isunknown(reg_ack));
      sample(REG_DATA, reg_ack === 1'b0, $isunknown(reg_rdata));
    end
  end

  // Read MR0 over the DFI and check the returned beats
  task automatic mode_register_read();
    logic [39:0] beat;
    int waited = 0;
    int beats = 0;
    int failures_before = failures;

    beat = {8'h00, {4{MR0_RESET}}};
    @(negedge clk);
    dfi_cs_p0 <= 1'b0;
    dfi_address_p0 <= {1'b0, 8'h00, 5'b10101};
    dfi_cs_p1 <= 1'b1;
    dfi_address_p1 <= '0;
    @(negedge clk);
    dfi_cs_p0 <= 1'b1;
    dfi_address_p0 <= '0;

    while (dfi_rddata_valid_p0 !== 1'b1 && dfi_rddata_valid_p1 !== 1'b1 && waited < MRR_TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= MRR_TIMEOUT_CYCLES) begin
      fault("no read data for the MRR of MR0");
      return;
    end
    repeat (5) begin
      if (dfi_rddata_valid_p0 === 1'b1) begin
        beats += 2;
        if (dfi_rddata_p0 !== {beat, beat})
          fault($sformatf("MRR data p0 %h, expected %h", dfi_rddata_p0, {beat, beat}));
      end
      if (dfi_rddata_valid_p1 === 1'b1) begin
        beats += 2;
        if (dfi_rddata_p1 !== {beat, beat})
          fault($sformatf("MRR data p1 %h, expected %h", dfi_rddata_p1, {beat, beat}));
      end
      @(negedge clk);
    end
    if (beats != 16)
      fault($sformatf("MRR gave %0d beats, expected 16", beats));
    if (failures == failures_before)
      $display("xcheck: cycle %0d: MRR of MR0 returned 16 beats of %h: PASS", cycle, beat);
    else
      $display("xcheck: MRR of MR0 after reset: FAIL");
  endtask

  // Read MR0 over the register port
  task automatic register_read();
    int waited = 0;

    @(negedge reg_clk);
    reg_addr <= 12'h040;
    reg_write <= 1'b0;
    reg_req <= 1'b1;
    while (reg_ack !== 1'b1 && waited < 64) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fault("no reg_ack for a read of MR0");
      return;
    end
    if (reg_rdata !== {24'h0, MR0_RESET})
      fault($sformatf("register read of MR0 gave %h: FAIL", reg_rdata));
    else
      $display("xcheck: register read of MR0 returned %h: PASS", reg_rdata);
    reg_req <= 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 64) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  initial begin
    $display("xcheck: both resets low for %0d core cycles, clocks running, every register from X", RESET_CYCLES);

    // Hold both resets, then release each
    // Watching starts halfway through, and each reset is released at a falling
    // edge of its clock.
    repeat (RESET_CYCLES / 2) @(negedge clk);
    watching = 1'b1;
    $display("xcheck: cycle %0d: watching the outputs", cycle);
    repeat (RESET_CYCLES / 2) @(negedge clk);
    @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    $display("xcheck: cycle %0d: resets released", cycle);

    // Read MR0 from the first cycle in which the core takes commands
    repeat (RESET_LATENCY) @(negedge clk);
    mode_register_read();
    register_read();
    repeat (WATCH_CYCLES) @(negedge clk);
    watching = 1'b0;

    // One line per output check
    for (int check = 0; check < OUTPUT_CHECKS; check++) begin
      if (samples[check] == 0) begin
        $display("xcheck: %s: never sampled: FAIL", check_names[check]);
        failures++;
      end else if (unknown_count[check] != 0) begin
        $display("xcheck: %s: unknown in %0d of %0d samples, first at cycle %0d: FAIL",
                 check_names[check], unknown_count[check], samples[check], first_unknown[check]);
        failures++;
      end else begin
        $display("xcheck: %s: %0d samples: PASS", check_names[check], samples[check]);
      end
    end

    if (failures != 0) begin
      $display("xcheck: %0d checks failed", failures);
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2000 * 2 * CLK_HALF_PS);
    $error("xcheck: watchdog expired");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
