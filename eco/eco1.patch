--- a/rtl/common/dte_pkg.sv
+++ b/rtl/common/dte_pkg.sv
@@ -79,7 +79,8 @@
     VIOL_CL_UNSUPPORTED = 5'd26,
     VIOL_READ_OVERLAP   = 5'd27,
     VIOL_WRITE_OVERLAP  = 5'd28,
-    VIOL_BAD_COMMAND    = 5'd29
+    VIOL_BAD_COMMAND    = 5'd29,
+    VIOL_T_RFC          = 5'd30
   } violation_t;
 
   // Window entry fields
@@ -106,6 +107,8 @@
   localparam logic [3:0] RESET_REF_POSTPONE = 4'd4;
   localparam logic [7:0] RESET_RAA_MMT = 8'd96;
   localparam logic [7:0] RESET_RAA_REF_DEC = 8'd32;
+  localparam logic [10:0] RESET_T_RFC = 11'd649;
+  localparam logic [10:0] RESET_T_RFC_SB = 11'd286;
   localparam logic [7:0] RESET_MR0 = 8'h14;
   localparam logic [31:0] RESET_FILL_DATA = 32'd0;
   localparam logic [7:0] RESET_FILL_ECC = 8'd0;
--- a/rtl/top/dte_config_master.sv
+++ b/rtl/top/dte_config_master.sv
@@ -40,7 +40,9 @@
   output logic [15:0] t_refi,
   output logic [3:0]  ref_postpone,
   output logic [7:0]  raa_mmt,
-  output logic [7:0]  raa_ref_dec
+  output logic [7:0]  raa_ref_dec,
+  output logic [10:0] t_rfc,
+  output logic [10:0] t_rfc_sb
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h44544501;
@@ -175,6 +177,22 @@
     .data_out(raa_ref_dec)
   );
 
+  // Refresh cycle times (ECO 1): no clock gate serves them, so they hold
+  // through a load enable on the ungated clock, in test mode too
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      t_rfc <= RESET_T_RFC;
+      t_rfc_sb <= RESET_T_RFC_SB;
+    end else begin
+      if (top_write && (access_addr == 12'h012)) begin
+        t_rfc <= access_wdata[10:0];
+      end
+      if (top_write && (access_addr == 12'h013)) begin
+        t_rfc_sb <= access_wdata[10:0];
+      end
+    end
+  end
+
   assign log_clear = top_write && (access_addr == 12'h001) && access_wdata[0];
   assign log_pop = top_write && (access_addr == 12'h023);
 
@@ -193,6 +211,8 @@
       12'h00F: top_data = {28'd0, ref_postpone};
       12'h010: top_data = {24'd0, raa_mmt};
       12'h011: top_data = {24'd0, raa_ref_dec};
+      12'h012: top_data = {21'd0, t_rfc};
+      12'h013: top_data = {21'd0, t_rfc_sb};
       12'h020: top_data = log_status;
       12'h021: top_data = log_time;
       12'h022: top_data = log_info;
--- a/rtl/top/dte_refresh_window.sv
+++ b/rtl/top/dte_refresh_window.sv
@@ -0,0 +1,93 @@
+// Refresh cycle time check
+
+module dte_refresh_window
+  import dte_pkg::*;
+(
+  input  logic        clk,
+  input  logic        reset,
+
+  input  logic        long_valid,
+  input  logic        long_lane,
+  input  logic        long_act,
+  input  logic [1:0]  long_bank,
+
+  input  logic [1:0]  short_valid,
+  input  logic [1:0]  short_refresh,
+  input  logic [1:0]  short_refresh_management,
+  input  logic [1:0]  short_all_banks,
+  input  logic [1:0]  short_bank [2],
+
+  input  logic [10:0] t_rfc,
+  input  logic [10:0] t_rfc_sb,
+
+  output logic        act_break,
+  output logic [1:0]  short_break
+);
+
+  // Each bank index's window is held as its end, in nCK after p0 of the DFI
+  // cycle now decoded, plus one, and stops at zero. A two-cycle command on lane
+  // 0 started at nCK -1 and on lane 1 at 0, and a one-cycle command on lane L
+  // sits at L, so a command at nCK P is inside the window while the count
+  // exceeds P + 1. REFab and RFMab open all four windows for T_RFC nCK, REFsb
+  // and RFMsb their bank index's for T_RFC_SB, and the later end is kept.
+  logic [10:0] window_left [4];
+  logic [1:0]  opens;
+  logic [3:0]  covers [2];
+  logic [10:0] length [2];
+
+  // Which refreshes open a window, on which bank indices, for how long
+  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
+    assign opens[lane] = short_valid[lane] && (short_refresh[lane] || short_refresh_management[lane]);
+    assign covers[lane] = short_all_banks[lane] ? 4'b1111 : (4'b0001 << short_bank[lane]);
+    assign length[lane] = short_all_banks[lane] ? t_rfc : t_rfc_sb;
+  end
+
+  // An ACT to a bank index inside its window
+  assign act_break = long_valid && long_act && (window_left[long_bank] > {10'd0, long_lane});
+
+  // A refresh on a bank index inside its window; the refresh on lane 1 also
+  // meets the window that lane 0's refresh of the same cycle opened
+  always_comb begin
+    short_break = 2'b00;
+    for (int index = 0; index < 4; index++) begin
+      if (opens[0] && covers[0][index] && (window_left[index] > 11'd1)) begin
+        short_break[0] = 1'b1;
+      end
+      if (opens[1] && covers[1][index]) begin
+        if ((window_left[index] > 11'd2) || (opens[0] && covers[0][index] && (length[0] > 11'd1))) begin
+          short_break[1] = 1'b1;
+        end
+      end
+    end
+  end
+
+  // Age the windows by the two nCK of a DFI cycle and open new ones; a window
+  // from lane L ends L + length nCK after this p0, so L + length - 1 after the next
+  for (genvar index = 0; index < 4; index++) begin : g_window
+    logic [10:0] aged;
+    logic [11:0] opened [2];
+    logic [10:0] longest;
+
+    assign aged = (window_left[index] > 11'd2) ? window_left[index] - 11'd2 : 11'd0;
+    assign opened[0] = (opens[0] && covers[0][index] && (length[0] != 11'd0)) ? {1'b0, length[0]} - 12'd1 : 12'd0;
+    assign opened[1] = (opens[1] && covers[1][index]) ? {1'b0, length[1]} : 12'd0;
+
+    always_comb begin
+      longest = aged;
+      for (int lane = 0; lane < 2; lane++) begin
+        if (opened[lane] > {1'b0, longest}) begin
+          longest = opened[lane][10:0];
+        end
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        window_left[index] <= 11'd0;
+      end else begin
+        window_left[index] <= longest;
+      end
+    end
+  end
+
+endmodule
--- a/rtl/top/dte_timing_checker.sv
+++ b/rtl/top/dte_timing_checker.sv
@@ -39,6 +39,8 @@
   input  logic [3:0]  ref_postpone,
   input  logic [7:0]  raa_mmt,
   input  logic [7:0]  raa_ref_dec,
+  input  logic [10:0] t_rfc,
+  input  logic [10:0] t_rfc_sb,
 
   output logic        ccd_break,
 
@@ -76,6 +78,8 @@
   logic latency_break;
   logic auto_precharge_break;
   logic [4:0] long_class;
+  logic rfc_break;
+  logic [1:0] rfc_short_break;
 
   logic [7:0] activation_count [32];
   logic [7:0] act_count;
@@ -136,6 +140,25 @@
   assign latency_break = (long_mode_address == 8'd0) && (long_latency_code < 5'd5);
   assign auto_precharge_break = !long_auto_precharge_n;
 
+  // Check tRFC and tRFCsb (ECO 1)
+  dte_refresh_window u_refresh_window (
+    .clk(clk),
+    .reset(reset),
+    .long_valid(long_valid),
+    .long_lane(long_lane),
+    .long_act(long_act),
+    .long_bank(long_bank),
+    .short_valid(short_valid),
+    .short_refresh(short_refresh),
+    .short_refresh_management(short_refresh_management),
+    .short_all_banks(short_all_banks),
+    .short_bank(short_bank),
+    .t_rfc(t_rfc),
+    .t_rfc_sb(t_rfc_sb),
+    .act_break(rfc_break),
+    .short_break(rfc_short_break)
+  );
+
   assign ccd_break = (read_now || mode_read_now || write_now) && (ccd_s_break || ccd_l_break || ccd_l_wr_break);
 
   // Pick the lowest class of the two-cycle command
@@ -151,6 +174,8 @@
         long_class = VIOL_T_FAW;
       end else if (rfm_break) begin
         long_class = VIOL_RFM_LATE;
+      end else if (rfc_break) begin
+        long_class = VIOL_T_RFC;
       end
     end else if (read_now || write_now || mode_read_now) begin
       if (ccd_s_break) begin
@@ -288,7 +313,8 @@
         lane_group[lane] = (long_act || long_read || long_write) ? group : 3'd0;
         lane_bank[lane] = (long_act || long_read || long_write) ? bank : 2'd0;
       end else begin
-        lane_class[lane] = (short_valid[lane] && short_bad[lane]) ? VIOL_BAD_COMMAND : VIOL_NONE;
+        lane_class[lane] = (short_valid[lane] && short_bad[lane]) ? VIOL_BAD_COMMAND
+                         : rfc_short_break[lane] ? VIOL_T_RFC : VIOL_NONE;
         lane_group[lane] = short_group[lane];
         lane_bank[lane] = short_bank[lane];
       end
--- a/rtl/top/dte_top.sv
+++ b/rtl/top/dte_top.sv
@@ -133,6 +133,8 @@
   logic [3:0]  ref_postpone;
   logic [7:0]  raa_mmt;
   logic [7:0]  raa_ref_dec;
+  logic [10:0] t_rfc;
+  logic [10:0] t_rfc_sb;
 
   logic [2:0]  top_viol_valid;
   logic [4:0]  top_viol_class [3];
@@ -251,6 +253,8 @@
     .ref_postpone(ref_postpone),
     .raa_mmt(raa_mmt),
     .raa_ref_dec(raa_ref_dec),
+    .t_rfc(t_rfc),
+    .t_rfc_sb(t_rfc_sb),
     .ccd_break(ccd_break),
     .violation_valid(top_viol_valid[0]),
     .violation_class(top_viol_class[0]),
@@ -435,7 +439,9 @@
     .t_refi(t_refi),
     .ref_postpone(ref_postpone),
     .raa_mmt(raa_mmt),
-    .raa_ref_dec(raa_ref_dec)
+    .raa_ref_dec(raa_ref_dec),
+    .t_rfc(t_rfc),
+    .t_rfc_sb(t_rfc_sb)
   );
 
   // Violation log
--- a/model/dte_model.sv
+++ b/model/dte_model.sv
@@ -84,6 +84,7 @@
     bit [15:0] t_refi;
     bit [3:0] ref_postpone;
     bit [7:0] raa_mmt, raa_ref_dec;
+    bit [10:0] t_rfc, t_rfc_sb;
     bit [7:0] t_rcd, t_rp, t_ras, t_rc, t_rtp, t_wr_pre;
     bit [31:0] fill_data;
     bit [7:0] fill_ecc;
@@ -111,6 +112,8 @@
     int refresh_debt [BANKS_PER_GROUP];
     longint refresh_next;
     bit refresh_calibrated;
+    longint refresh_window_end [BANKS_PER_GROUP];
+    longint checker_cycle;
     bit partition_pending [BANK_GROUPS][BANKS_PER_GROUP][16];
 
     // Command decode
@@ -173,6 +176,8 @@
       ref_postpone = RESET_REF_POSTPONE;
       raa_mmt = RESET_RAA_MMT;
       raa_ref_dec = RESET_RAA_REF_DEC;
+      t_rfc = RESET_T_RFC;
+      t_rfc_sb = RESET_T_RFC_SB;
       t_rcd = RESET_T_RCD;
       t_rp = RESET_T_RP;
       t_ras = RESET_T_RAS;
@@ -209,7 +214,9 @@
         group_wr[g] = NEVER;
       end
       foreach (refresh_debt[b]) refresh_debt[b] = 0;
+      foreach (refresh_window_end[b]) refresh_window_end[b] = NEVER;
       refresh_calibrated = 0;
+      checker_cycle = NEVER;
       last_mrr = NEVER;
       foreach (partition_pending[g, b, c]) partition_pending[g][b][c] = 0;
       write_history.delete();
@@ -290,6 +297,16 @@
       int h;
       if (code == 0)
         return;
+
+      // Keep the checker's first violation of a cycle, which is that of the earliest command
+      if (log_source(code, source) == 0) begin
+        if (checker_cycle == cycle) begin
+          count_overflow();
+          return;
+        end
+        checker_cycle = cycle;
+      end
+
       entry = new;
       entry.code = code;
       entry.group = group;
@@ -453,6 +470,8 @@
         if (raa_count[index] == int'(raa_mmt) + 1)
           code = lowest(code, VIOL_RFM_LATE);
       end
+      if (t < refresh_window_end[bank])
+        code = lowest(code, VIOL_T_RFC);
       add_log(code, group, bank, cycle, 0);
       group_act[group] = t;
       act_history.push_back(t);
@@ -652,6 +671,22 @@
           refresh_debt[b]--;
     endfunction
 
+    // REF and RFM, all-bank or same-bank: check the covered bank indices, then hold each window open
+    // to the later of its old end and the new one
+    function void refresh_window(longint t, longint cycle, int group, bit single, int bank);
+      longint window_end = t + (single ? longint'(t_rfc_sb) : longint'(t_rfc));
+      bit covered = 0;
+      for (int b = 0; b < BANKS_PER_GROUP; b++)
+        if (!single || b == bank) begin
+          if (t < refresh_window_end[b])
+            covered = 1;
+          if (window_end > refresh_window_end[b])
+            refresh_window_end[b] = window_end;
+        end
+      if (covered)
+        add_log(VIOL_T_RFC, group, bank, cycle, 0);
+    endfunction
+
     function void do_rfm(bit single, int bank);
       for (int g = 0; g < BANK_GROUPS; g++)
         for (int b = 0; b < 4; b++)
@@ -686,8 +721,14 @@
             else
               precharge_group(t, cycle, g, 0, 3);
         end
-        5'b10011: do_refresh(cycle, first[10], bank);
-        5'b00011: do_rfm(first[10], bank);
+        5'b10011: begin
+          refresh_window(t, cycle, group, first[10], bank);
+          do_refresh(cycle, first[10], bank);
+        end
+        5'b00011: begin
+          refresh_window(t, cycle, group, first[10], bank);
+          do_rfm(first[10], bank);
+        end
         5'b11111: ;
         default: add_log(VIOL_BAD_COMMAND, -1, -1, cycle, 0);
       endcase
@@ -1054,6 +1095,8 @@
         12'h00F: return {28'h0, ref_postpone};
         12'h010: return {24'h0, raa_mmt};
         12'h011: return {24'h0, raa_ref_dec};
+        12'h012: return {21'h0, t_rfc};
+        12'h013: return {21'h0, t_rfc_sb};
         12'h020: return {log_overflow[15:0], 12'h0, 4'(log_entries.size())};
         12'h100: return {24'h0, t_rcd};
         12'h101: return {24'h0, t_rp};
@@ -1114,6 +1157,8 @@
         12'h00F: ref_postpone = data[3:0];
         12'h010: raa_mmt = data[7:0];
         12'h011: raa_ref_dec = data[7:0];
+        12'h012: t_rfc = data[10:0];
+        12'h013: t_rfc_sb = data[10:0];
         12'h100: t_rcd = data[7:0];
         12'h101: t_rp = data[7:0];
         12'h102: t_ras = data[7:0];
--- a/tb/dte_tb.sv
+++ b/tb/dte_tb.sv
@@ -185,6 +185,10 @@
     multi_bank(t, 5'b00011, 1, bank);
   endfunction
 
+  function automatic void rfmab(longint t);
+    multi_bank(t, 5'b00011, 0, 0);
+  endfunction
+
   typedef logic [39:0] beats_t [16];
 
   function automatic beats_t random_beats();
@@ -646,6 +650,16 @@
   longint log_delay_min = 1000;
   longint log_delay_max = -1000;
 
+  // Entries and overflow count as read by the latest log check
+  typedef struct {
+    int code;
+    int group;
+    int bank;
+  } log_record_t;
+
+  log_record_t seen_entries [$];
+  int seen_overflow = 0;
+
   task automatic perform_check_log(string label);
     bit [31:0] status;
     bit [31:0] info;
@@ -653,12 +667,16 @@
     longint previous = -1;
     int count;
     int total = 0;
+    log_record_t seen;
+    seen_entries.delete();
     perform_wait_quiet(20000);
 
     // Pop until empty, since a violation held while the log was full is logged after the first pop
     for (int round = 0; round < 3; round++) begin
       perform_register_access(0, 12'h020, 0, status);
       count = status[3:0];
+      if (round == 0)
+        seen_overflow = status[31:16];
       if (count != model.log_entries.size() || status[31:16] != model.log_overflow[15:0])
         fail($sformatf("%s: log holds %0d entries and overflow %0d, expected %0d and %0d:%s", label, count,
                        status[31:16], model.log_entries.size(), model.log_overflow, model.describe_log()));
@@ -669,6 +687,10 @@
         perform_register_access(0, 12'h022, 0, info);
         perform_register_access(0, 12'h021, 0, logged_at);
         index = model.match_log(info[4:0], info[7:5], info[9:8]);
+        seen.code = info[4:0];
+        seen.group = info[7:5];
+        seen.bank = info[9:8];
+        seen_entries.push_back(seen);
         $display("[cycle %0d] %s: log entry class %0d group %0d bank %0d at LOG_TIME %0d", cycle, label, info[4:0],
                  info[7:5], info[9:8], logged_at);
         if (index < 0)
@@ -1025,8 +1047,8 @@
 
   // Registers that the bench writes with a pattern and reads back
   bit [11:0] writable [] = '{12'h004, 12'h008, 12'h009, 12'h00A, 12'h00B, 12'h00C, 12'h00D, 12'h00E, 12'h00F,
-                             12'h010, 12'h011, 12'h100, 12'h101, 12'h102, 12'h103, 12'h104, 12'h105,
-                             12'h106, 12'h107};
+                             12'h010, 12'h011, 12'h012, 12'h013, 12'h100, 12'h101, 12'h102, 12'h103, 12'h104,
+                             12'h105, 12'h106, 12'h107};
 
   // T_REFI and REF_POSTPONE first, behind a refresh hold-off. The sweep writes any value to
   // REF_POSTPONE, 0 included, and this run does not measure the phase of the refresh count, so the
@@ -1063,7 +1085,7 @@
   endtask
 
   task automatic run_registers();
-    bit [11:0] unlisted [] = '{12'h002, 12'h003, 12'h005, 12'h012, 12'h01F, 12'h024, 12'h03F, 12'h080,
+    bit [11:0] unlisted [] = '{12'h002, 12'h003, 12'h005, 12'h014, 12'h01F, 12'h024, 12'h03F, 12'h080,
                                 12'h0FF, 12'h108, 12'h1FF, 12'h7FF};
     longint t;
     note("reset values");
@@ -1081,6 +1103,10 @@
         continue;
       register_write(writable[i], 32'hffff_ffff);
       register_check(writable[i]);
+      if (writable[i] inside {12'h012, 12'h013}) begin
+        register_write(writable[i], 0);
+        register_check(writable[i]);
+      end
       register_write(writable[i], (writable[i] == 12'h00E) ? $urandom | 32'h8000 : $urandom);
       register_check(writable[i]);
     end
@@ -1105,6 +1131,8 @@
     register_write(12'h00F, RESET_REF_POSTPONE);
     register_write(12'h010, RESET_RAA_MMT);
     register_write(12'h011, RESET_RAA_REF_DEC);
+    register_write(12'h012, RESET_T_RFC);
+    register_write(12'h013, RESET_T_RFC_SB);
     register_write(12'h100, RESET_T_RCD);
     register_write(12'h101, RESET_T_RP);
     register_write(12'h102, RESET_T_RAS);
@@ -2073,6 +2101,11 @@
     model.refresh_pause();
     register_write(12'h00F, 0);
     register_write(12'h00E, 800);
+
+    // The refreshes below come as close as 4 nCK apart, to pay debts quickly, so T_RFC and T_RFC_SB
+    // are set to 4, which keeps each of them legal at exactly the limit
+    register_write(12'h012, 4);
+    register_write(12'h013, 4);
     value = 0;
     for (int i = 0; i < 500 && value[3:0] == 0; i++) begin
       wait_cycles(20);
@@ -2136,6 +2169,368 @@
     rfm_sweep();
   endtask
 
+  // Refresh kinds
+  typedef enum int {REFAB, REFSB, RFMAB, RFMSB} refresh_kind_t;
+
+  string refresh_names [4] = '{"REFab", "REFsb", "RFMab", "RFMsb"};
+
+  function automatic bit same_bank(refresh_kind_t kind);
+    return kind inside {REFSB, RFMSB};
+  endfunction
+
+  function automatic int refresh_length(refresh_kind_t kind);
+    return same_bank(kind) ? int'(model.t_rfc_sb) : int'(model.t_rfc);
+  endfunction
+
+  // An all-bank refresh ignores CA[7:6], but a log entry of it carries them as its bank
+  function automatic void refresh_command(longint t, refresh_kind_t kind, int bank);
+    multi_bank(t, (kind inside {REFAB, REFSB}) ? 5'b10011 : 5'b00011, same_bank(kind), bank);
+  endfunction
+
+  // Entries that a case must give, in log order
+  log_record_t expected_entries [$];
+
+  function automatic void expect_entry(int code, int group, int bank);
+    log_record_t entry;
+    entry.code = code;
+    entry.group = group;
+    entry.bank = bank;
+    expected_entries.push_back(entry);
+  endfunction
+
+  // A refresh's entry carries CA[10:8] as its group, so a same-bank refresh shows group 4
+  function automatic void expect_refresh_entry(refresh_kind_t kind, int bank);
+    expect_entry(VIOL_T_RFC, same_bank(kind) ? 4 : 0, bank);
+  endfunction
+
+  function automatic string describe_records(log_record_t records [$]);
+    string text = "";
+    foreach (records[i])
+      text = {text, $sformatf(" [class %0d group %0d bank %0d]", records[i].code, records[i].group, records[i].bank)};
+    return (text == "") ? " none" : text;
+  endfunction
+
+  // Compare the log with the model, then with the entries that the case names
+  task automatic check_expected(string label, int overflow = 0);
+    bit same;
+    check_log(label);
+    same = (seen_entries.size() == expected_entries.size()) && (seen_overflow == overflow);
+    foreach (expected_entries[i])
+      if (same && (seen_entries[i].code != expected_entries[i].code || seen_entries[i].group != expected_entries[i].group ||
+                   seen_entries[i].bank != expected_entries[i].bank))
+        same = 0;
+    if (!same)
+      fail($sformatf("%s: log gave%s with overflow %0d, the case expects%s with overflow %0d", label,
+                     describe_records(seen_entries), seen_overflow, describe_records(expected_entries), overflow));
+    expected_entries.delete();
+  endtask
+
+  task automatic expect_reads(bit [11:0] address, bit [31:0] expected);
+    bit [31:0] value;
+    register_access(0, address, 0, value);
+    registers_checked++;
+    if (value !== expected)
+      fail($sformatf("register 0x%03h reads %h, expected %h", address, value, expected));
+  endtask
+
+  // A refresh, then an ACT to a bank index that it covers, at the end of the window or one nCK under it,
+  // starting in the phase asked for. The bank is closed again before the next case.
+  task automatic refresh_act_case(refresh_kind_t kind, int phase, int under);
+    int length = refresh_length(kind);
+    int group = $urandom % 8;
+    int bank = $urandom % 4;
+    longint t = next_nck() + 20;
+    longint act_at;
+    if ((t + length - under) % 2 != phase)
+      t++;
+    act_at = t + length - under;
+    note($sformatf("%s in p%0d, ACT %s in p%0d", refresh_names[kind], t % 2,
+                   under ? "one nCK under the window" : "at the end of the window", phase));
+    refresh_command(t, kind, bank);
+    act(act_at, group, bank, 18'($urandom));
+    pre(act_at + 80, group, bank);
+    if (under)
+      expect_entry(VIOL_T_RFC, group, bank);
+    wait_nck(act_at + 120);
+  endtask
+
+  // A refresh, then a second one that covers the same bank index, at the end of the window or one nCK under
+  task automatic refresh_again_case(refresh_kind_t kind, refresh_kind_t second, int phase, int under);
+    int length = refresh_length(kind);
+    int bank = $urandom % 4;
+    int second_bank = same_bank(second) ? bank : $urandom % 4;
+    longint t = next_nck() + 20;
+    longint again;
+    if ((t + length - under) % 2 != phase)
+      t++;
+    again = t + length - under;
+    note($sformatf("%s in p%0d, %s %s in p%0d", refresh_names[kind], t % 2, refresh_names[second],
+                   under ? "one nCK under the window" : "at the end of the window", phase));
+    refresh_command(t, kind, bank);
+    refresh_command(again, second, second_bank);
+    if (under)
+      expect_refresh_entry(second, second_bank);
+    wait_nck(again + refresh_length(second) + 4);
+  endtask
+
+  // Each rule of each refresh kind at its limit and one nCK under it, with the second command in p0 and p1
+  task automatic refresh_rules(string label);
+    for (int kind = 0; kind < 4; kind++) begin
+      for (int phase = 0; phase < 2; phase++)
+        for (int under = 0; under < 2; under++)
+          refresh_act_case(refresh_kind_t'(kind), phase, under);
+      for (int phase = 0; phase < 2; phase++)
+        for (int under = 0; under < 2; under++)
+          refresh_again_case(refresh_kind_t'(kind), refresh_kind_t'((kind + phase) % 4), phase, under);
+      check_expected($sformatf("%s windows, %s", refresh_names[kind], label));
+    end
+  endtask
+
+  // Windows that meet, at the reset T_RFC 649 and T_RFC_SB 286
+  task automatic refresh_overlap_cases();
+    longint t;
+    int group = $urandom % 8;
+    int other = (group + 1 + $urandom % 7) % 8;
+    int bank = $urandom % 4;
+    bit [17:0] row = 18'($urandom);
+
+    note("REFab at nCK 0, REFsb of bank 1 at 100, ACT to bank 1 at 400 logged and at 649 not");
+    t = next_nck() + 20;
+    refab(t);
+    refsb(t + 100, 1);
+    act(t + 400, group, 1, row);
+    pre(t + 480, group, 1);
+    act(t + 649, other, 1, row);
+    pre(t + 729, other, 1);
+    expect_entry(VIOL_T_RFC, 4, 1);
+    expect_entry(VIOL_T_RFC, group, 1);
+    wait_nck(t + 760);
+
+    note($sformatf("RFMab, RFMsb of bank %0d 20 nCK later, ACT to bank %0d at the end of the RFMsb window", bank, bank));
+    t = next_nck() + 20;
+    rfmab(t);
+    rfmsb(t + 20, bank);
+    act(t + 20 + 286, group, bank, row);
+    pre(t + 20 + 286 + 80, group, bank);
+    act(t + 649, other, bank, row);
+    pre(t + 729, other, bank);
+    expect_entry(VIOL_T_RFC, 4, bank);
+    expect_entry(VIOL_T_RFC, group, bank);
+    wait_nck(t + 760);
+
+    note($sformatf("REFsb of bank %0d, REFab 100 nCK later, ACT to bank %0d at 740 logged and at 749 not", bank, bank));
+    t = next_nck() + 20;
+    refsb(t, bank);
+    multi_bank(t + 100, 5'b10011, 0, (bank + 1) % 4);
+    act(t + 740, group, bank, row);
+    pre(t + 820, group, bank);
+    act(t + 749, other, bank, row);
+    pre(t + 829, other, bank);
+    expect_entry(VIOL_T_RFC, 0, (bank + 1) % 4);
+    expect_entry(VIOL_T_RFC, group, bank);
+    wait_nck(t + 860);
+    check_expected("refresh inside a refresh window");
+
+    note($sformatf("REFsb of bank %0d, then REFsb, RFMsb and ACT of the other bank indices", bank));
+    t = next_nck() + 20;
+    refsb(t, bank);
+    refsb(t + 2, (bank + 1) % 4);
+    rfmsb(t + 5, (bank + 2) % 4);
+    act(t + 9, group, (bank + 3) % 4, row);
+    pre(t + 89, group, (bank + 3) % 4);
+    wait_nck(t + 5 + 286 + 4);
+    check_expected("same-bank refreshes of other bank indices");
+  endtask
+
+  // An ACT inside a REFsb window that also breaks tRRD gives one entry, of the tRRD class
+  task automatic refresh_lowest_class();
+    longint t;
+    for (int phase = 0; phase < 2; phase++) begin
+      int group = $urandom % 8;
+      int other = (group + 1 + $urandom % 7) % 8;
+      int bank = $urandom % 4;
+      int free_bank = (bank + 1 + $urandom % 3) % 4;
+      note($sformatf("ACT in p%0d breaking tRRD_S and tRFC", phase));
+      t = next_nck() + 20;
+      t = aligned(t, 20 + model.t_rrd_s - 1, phase);
+      refsb(t, bank);
+      act(t + 20, group, free_bank, 18'h1);
+      act(t + 20 + model.t_rrd_s - 1, other, bank, 18'h2);
+      pre(t + 120, group, free_bank);
+      pre(t + 121, other, bank);
+      expect_entry(VIOL_T_RRD_S, other, bank);
+      wait_nck(t + 300);
+    end
+    begin
+      int group = $urandom % 8;
+      int bank = $urandom % 4;
+      int free_bank = (bank + 1 + $urandom % 3) % 4;
+      note("ACT breaking tRRD_L and tRFC");
+      t = next_nck() + 20;
+      refsb(t, bank);
+      act(t + 20, group, free_bank, 18'h1);
+      act(t + 20 + model.t_rrd_l - 1, group, bank, 18'h2);
+      pre(t + 120, group, free_bank);
+      pre(t + 121, group, bank);
+      expect_entry(VIOL_T_RRD_L, group, bank);
+      wait_nck(t + 300);
+    end
+    check_expected("tRRD and tRFC together");
+  endtask
+
+  // Refreshes on both lanes of one DFI cycle: the lane-1 one meets the window that lane 0's opened
+  task automatic refresh_same_cycle();
+    longint t;
+    int bank = $urandom % 4;
+    int other_bank = (bank + 1 + $urandom % 3) % 4;
+
+    note($sformatf("REFsb of bank %0d on both lanes of one DFI cycle", bank));
+    t = next_nck() + 20;
+    t += t % 2;
+    refsb(t, bank);
+    refsb(t + 1, bank);
+    expect_entry(VIOL_T_RFC, 4, bank);
+    wait_nck(t + refresh_length(REFSB) + 4);
+
+    note($sformatf("REFsb of bank %0d and RFMsb of bank %0d in one DFI cycle", bank, other_bank));
+    t = next_nck() + 20;
+    t += t % 2;
+    refsb(t, bank);
+    rfmsb(t + 1, other_bank);
+    wait_nck(t + refresh_length(REFSB) + 4);
+
+    note($sformatf("RFMab on lane 0 and REFsb of bank %0d on lane 1", bank));
+    t = next_nck() + 20;
+    t += t % 2;
+    rfmab(t);
+    refsb(t + 1, bank);
+    expect_entry(VIOL_T_RFC, 4, bank);
+    wait_nck(t + refresh_length(REFAB) + 4);
+
+    note("REFab on lane 0 and RFMab on lane 1");
+    t = next_nck() + 20;
+    t += t % 2;
+    refab(t);
+    multi_bank(t + 1, 5'b00011, 0, other_bank);
+    expect_entry(VIOL_T_RFC, 0, other_bank);
+    wait_nck(t + refresh_length(REFAB) + 4);
+
+    note("REFsb on both lanes inside a REFab window: lane 0 logged, lane 1 counted as overflow");
+    t = next_nck() + 20;
+    t += t % 2;
+    refab(t);
+    refsb(t + 20, bank);
+    refsb(t + 21, other_bank);
+    expect_entry(VIOL_T_RFC, 4, bank);
+    wait_nck(t + refresh_length(REFAB) + 4);
+    check_expected("refreshes in one DFI cycle", 1);
+  endtask
+
+  // The shortest windows: length 1 ends before the next nCK, length 2 covers it, in both phases
+  task automatic refresh_shortest();
+    longint t;
+    for (int length = 0; length < 3; length++)
+      for (int phase = 0; phase < 2; phase++) begin
+        int group = $urandom % 8;
+        int bank = $urandom % 4;
+        note($sformatf("T_RFC %0d, REFab in p%0d and ACT in the next nCK", length, phase));
+        register_write(12'h012, length);
+        t = next_nck() + 20;
+        t = aligned(t, 0, phase);
+        refab(t);
+        act(t + 1, group, bank, 18'h3);
+        pre(t + 81, group, bank);
+        if (length == 2)
+          expect_entry(VIOL_T_RFC, group, bank);
+        wait_nck(t + 100);
+      end
+    for (int length = 1; length < 3; length++)
+      for (int phase = 0; phase < 2; phase++) begin
+        int bank = $urandom % 4;
+        note($sformatf("T_RFC_SB %0d, REFsb in p%0d and REFsb of the same bank in the next nCK", length, phase));
+        register_write(12'h013, length);
+        t = next_nck() + 20;
+        t = aligned(t, 0, phase);
+        refsb(t, bank);
+        rfmsb(t + 1, bank);
+        if (length == 2)
+          expect_entry(VIOL_T_RFC, 4, bank);
+        wait_nck(t + 20);
+      end
+    check_expected("shortest windows");
+  endtask
+
+  // A core reset closes every window, so ACTs in the first DFI cycle after it ends are legal
+  task automatic refresh_core_reset();
+    longint t;
+    int group = $urandom % 8;
+    int other = (group + 1 + $urandom % 7) % 8;
+    note("REFab and REFsb of bank 2 with windows of 2000 nCK, then a core reset inside them");
+    register_write(12'h012, 2000);
+    register_write(12'h013, 2000);
+    t = next_nck() + 20;
+    refab(t);
+    refsb(t + 1, 2);
+    wait_nck(t + 40);
+    assert_core_reset();
+    wait_cycles(12);
+
+    // Place the first ACT in p0 of DFI cycle E+6
+    t = 2 * (cycle + 2 + CORE_RESET_LATENCY);
+    act(t, group, 2, 18'h4);
+    act(t + 9, other, 1, 18'h5);
+    pre(t + 100, group, 2);
+    pre(t + 101, other, 1);
+    release_core();
+    if (t / 2 != core_release_edge + CORE_RESET_LATENCY)
+      fail("bench error: ACT not in the first DFI cycle after the core reset");
+    note($sformatf("ACTs in p0 and p1 after the core reset, from DFI cycle %0d (E+6)", t / 2));
+    wait_nck(t + 120);
+    relax_refresh();
+    expect_reads(12'h012, 649);
+    expect_reads(12'h013, 286);
+    check_expected("ACT after a core reset");
+
+    note("REFab after the core reset, ACT one nCK under the reset T_RFC");
+    t = next_nck() + 20;
+    refab(t);
+    act(t + 648, group, 3, 18'h6);
+    pre(t + 728, group, 3);
+    expect_entry(VIOL_T_RFC, group, 3);
+    wait_nck(t + 760);
+    check_expected("T_RFC after a core reset");
+  endtask
+
+  task automatic run_refresh_cycle();
+    int length;
+    int same_bank_length;
+    note("T_RFC and T_RFC_SB at reset");
+    expect_reads(12'h012, 649);
+    expect_reads(12'h013, 286);
+    register_check(12'h012);
+    register_check(12'h013);
+
+    // Run the cases at the reset lengths
+    refresh_overlap_cases();
+    refresh_lowest_class();
+    refresh_rules("reset values");
+
+    // Lengths of the other parity from the reset values, so that the rules meet the other phase pairs
+    length = 2 * (40 + $urandom % 80);
+    same_bank_length = 2 * (16 + $urandom % 40) + 1;
+    note($sformatf("T_RFC %0d and T_RFC_SB %0d, written with the unused bits set", length, same_bank_length));
+    register_write(12'h012, 32'hffff_f800 | length);
+    register_write(12'h013, 32'hffff_f800 | same_bank_length);
+    register_check(12'h012);
+    register_check(12'h013);
+
+    // Run the rules and the cases of one cycle at the programmed lengths
+    refresh_rules("programmed values");
+    refresh_same_cycle();
+    refresh_shortest();
+    refresh_core_reset();
+  endtask
+
   task automatic run_resets();
     longint t;
     bit [31:0] value;
@@ -2380,6 +2775,14 @@
 
   task automatic run_test_mode();
     bit [31:0] pattern = 32'ha5c3_5a3c;
+    // Set bit 10 so that the value held differs from both the pattern and the reset value
+    note("T_RFC and T_RFC_SB written before test mode");
+    register_write(12'h012, $urandom | 32'h400);
+    register_write(12'h013, $urandom | 32'h400);
+
+    // Write T_REFI last: the gated registers load the latest request's data in the first cycles of test
+    // mode, and a random word there can set a short T_REFI and log REF_LATE
+    relax_refresh();
     note("test_mode high and a register write to an unlisted address");
     @(negedge clk);
     test_mode <= 1;
@@ -2388,9 +2791,13 @@
     @(negedge clk);
     test_mode <= 0;
 
-    note("every configuration register and every window field holds the write's data");
+    note("every gated configuration register and every window field holds the write's data");
+    note("T_RFC and T_RFC_SB, which no clock gate serves, keep their values");
     foreach (writable[i])
-      expect_register(writable[i], test_mode_register(writable[i], pattern));
+      if (writable[i] inside {12'h012, 12'h013})
+        expect_register(writable[i], model.register_read(writable[i]));
+      else
+        expect_register(writable[i], test_mode_register(writable[i], pattern));
     for (int index = 0; index < BANKS; index++)
       for (int entry = 0; entry < WINDOW_DEPTH; entry++)
         for (int field = 0; field < 4; field++)
@@ -2845,7 +3252,8 @@
     start_up();
     started = 1;
     if (!(test_name inside {"workload", "cl_backdoor", "registers", "timing", "writes", "windows", "hazards", "resets",
-                            "cases", "refresh", "launch", "test_mode", "log_hold", "throughput"})) begin
+                            "cases", "refresh", "launch", "test_mode", "log_hold", "throughput",
+                            "refresh_cycle"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2940,6 +3348,16 @@
       @(posedge clk);
     if (test_name == "refresh") begin
       run_refresh();
+
+      // Run the refresh cycle time cases behind a core reset
+      // Sign-off takes at most 12 runs, so run refresh carries them too.
+      note("core reset, then the cases of run refresh_cycle");
+      assert_core_reset();
+      wait_cycles(12);
+      release_core();
+      wait_cycles(CORE_RESET_LATENCY + 2);
+      relax_refresh();
+      run_refresh_cycle();
       finish_run();
     end
   end
@@ -2979,5 +3397,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    while (!started)
+      @(posedge clk);
+    if (test_name == "refresh_cycle") begin
+      run_refresh_cycle();
+      finish_run();
+    end
+  end
 
 endmodule
