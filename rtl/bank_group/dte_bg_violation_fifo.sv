// Violation FIFO

module dte_bg_violation_fifo
  import dte_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,

  input  logic [2:0]                           push_valid,
  input  logic [2:0][VIOLATION_CODE_BITS-1:0]  push_code,
  input  logic [2:0][BANK_BITS-1:0]            push_bank,

  output logic                                 report_valid,
  output logic [VIOLATION_CODE_BITS-1:0]       report_code,
  output logic [BANK_BITS-1:0]                 report_bank
);

  localparam int DEPTH = VIOLATION_FIFO_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int LOST_BITS = 4;

  logic [COUNT_BITS-1:0] count;
  logic [DEPTH-1:0][VIOLATION_CODE_BITS-1:0] entry_code;
  logic [DEPTH-1:0][BANK_BITS-1:0] entry_bank;
  logic [LOST_BITS-1:0] lost_count;

  logic pop;
  logic report_lost;
  logic [COUNT_BITS:0] fill;
  logic [COUNT_BITS-1:0] count_next;
  logic [DEPTH-1:0][VIOLATION_CODE_BITS-1:0] code_next;
  logic [DEPTH-1:0][BANK_BITS-1:0] bank_next;
  logic [1:0] lost_now;

  // Report the oldest entry, then one LOST for each violation dropped
  assign pop = count != '0;
  assign report_lost = !pop && lost_count != '0;
  assign report_valid = pop || report_lost;
  assign report_code = pop ? entry_code[0] : VIOLATION_CODE_BITS'(VIOL_LOST);
  assign report_bank = pop ? entry_bank[0] : '0;

  // Shift out the head and append up to three new entries
  always_comb begin
    code_next = entry_code;
    bank_next = entry_bank;
    if (pop) begin
      for (int index = 0; index < DEPTH - 1; index++) begin
        code_next[index] = entry_code[index + 1];
        bank_next[index] = entry_bank[index + 1];
      end
    end

    fill = {1'b0, count} - (COUNT_BITS + 1)'(pop);
    lost_now = '0;
    for (int source = 0; source < 3; source++) begin
      if (push_valid[source]) begin
        if (fill < (COUNT_BITS + 1)'(DEPTH)) begin
          code_next[fill[COUNT_BITS-1:0]] = push_code[source];
          bank_next[fill[COUNT_BITS-1:0]] = push_bank[source];
          fill = fill + 1'b1;
        end else begin
          lost_now = lost_now + 1'b1;
        end
      end
    end
    count_next = fill[COUNT_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      lost_count <= '0;
    end else begin
      count <= count_next;
      if (lost_count + LOST_BITS'(lost_now) < lost_count)
        lost_count <= '1;
      else
        lost_count <= lost_count + LOST_BITS'(lost_now) - LOST_BITS'(report_lost);
    end
  end

  always_ff @(posedge clk) begin
    entry_code <= code_next;
    entry_bank <= bank_next;
  end

endmodule
