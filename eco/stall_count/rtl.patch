diff -ru a/rtl/ntt_engine.sv b/rtl/ntt_engine.sv
--- a/rtl/ntt_engine.sv
+++ b/rtl/ntt_engine.sv
@@ -103,6 +103,7 @@
   logic                         unloading;
   logic                         out_active;
   logic                         column_done;
+  logic                         out_stall;
   logic                         idle;
 
   // registers
@@ -441,7 +442,8 @@
     .read_data(rob_read_data),
     .unloading(unloading),
     .active(out_active),
-    .column_done(column_done)
+    .column_done(column_done),
+    .stall(out_stall)
   );
 
   // control
@@ -516,6 +518,7 @@
     .bist_start(bist_start),
     .bist_refused(bist_refused),
     .column_done(column_done),
+    .stall(out_stall),
     .ctrl_enable(ctrl_enable),
     .tw_valid(tw_valid),
     .tw_commit(tw_commit),
diff -ru a/rtl/ntt_out_if.sv b/rtl/ntt_out_if.sv
--- a/rtl/ntt_out_if.sv
+++ b/rtl/ntt_out_if.sv
@@ -25,7 +25,8 @@
 
   output logic                    unloading,
   output logic                    active,
-  output logic                    column_done
+  output logic                    column_done,
+  output logic                    stall
 );
 
   localparam int DEPTH = 3;
@@ -46,6 +47,7 @@
   logic [1:0]              count_pop;
   logic [1:0]              count_stay;
   logic                    held_stay;
+  logic                    stall_q;
   logic [BEAT_W-1:0]       held_data_q;
   logic [BEAT_W-1:0]       queue_q [DEPTH];
   logic [BEAT_W-1:0]       queue_pop [DEPTH];
@@ -147,11 +149,19 @@
     end
   end
 
+  // Stall for STALLS, a port register of out_ready. The branch gate is open
+  // whenever out_valid is high, so the flop falls with out_valid and is
+  // never left at 1.
+  always_ff @(posedge gated_clk) begin
+    stall_q <= out_valid & !out_ready;
+  end
+
   assign out_valid = valid_q & rst_n;
   assign out_data = queue_q[0];
   assign unloading = unload_q;
   assign active = unload_q | pending_q | held_q | (count_q != '0);
   assign column_done = done_q;
+  assign stall = stall_q;
 
   always_ff @(posedge clk) begin
     if (rst_n) begin
diff -ru a/rtl/ntt_regs_core.sv b/rtl/ntt_regs_core.sv
--- a/rtl/ntt_regs_core.sv
+++ b/rtl/ntt_regs_core.sv
@@ -30,6 +30,7 @@
   input  logic              bist_start,
   input  logic              bist_refused,
   input  logic              column_done,
+  input  logic              stall,
 
   output logic              ctrl_enable,
   output logic              tw_valid,
@@ -44,6 +45,7 @@
   localparam logic [3:0] ADDR_ERROR = 4'h3;
   localparam logic [3:0] ADDR_COLUMNS = 4'hA;
   localparam logic [3:0] ADDR_TW_WRITE = 4'h9;
+  localparam logic [3:0] ADDR_STALLS = 4'hB;
 
   logic        clear_n;
   logic        req_sync;
@@ -53,6 +55,7 @@
   logic        write_ctrl;
   logic        write_error;
   logic        write_tw;
+  logic        write_stalls;
   logic        store_tw;
   logic        enable_q;
   logic        tw_valid_q;
@@ -60,6 +63,11 @@
   logic        refused_q;
   logic [31:0] columns_q;
   logic        low_full_q;
+  logic [31:0] stalls_q;
+  logic        stalls_low_full_q;
+  logic        stalls_high_full_q;
+  logic        stall_step;
+  logic        stall_carry;
   logic [31:0] rdata_q;
   logic        stored_q;
   logic        commit_q;
@@ -98,6 +106,7 @@
   assign write_ctrl = take & req_we & (req_addr == ADDR_CTRL);
   assign write_error = take & req_we & (req_addr == ADDR_ERROR);
   assign write_tw = take & req_we & (req_addr == ADDR_TW_WRITE);
+  assign write_stalls = take & req_we & (req_addr == ADDR_STALLS);
   // a BIST that starts in this cycle clears the twiddles, so it wins
   assign store_tw = write_tw & idle & !bist_start;
 
@@ -107,6 +116,7 @@
       ADDR_STATUS: read_value = {26'b0, loading, bist_fail, bist_done, bist_busy, tw_valid_q, idle};
       ADDR_ERROR: read_value = {30'b0, refused_q, tw_busy_q};
       ADDR_COLUMNS: read_value = columns_q;
+      ADDR_STALLS: read_value = stalls_q;
       default: read_value = '0;
     endcase
   end
@@ -173,6 +183,34 @@
     end
   end
 
+  // STALLS
+  // stall is registered at the output port, so each cycle is counted one
+  // cycle late. The count is kept as two halves, each with a flag that is
+  // set while the half reads all ones, so that neither the carry into the
+  // upper half nor the stop at all ones waits for a 32-bit increment. The
+  // flags are prepared from the current count and the increment, for the
+  // value that the half takes at the edge. A clear wins over a cycle
+  // counted in the same edge.
+  assign stall_step = stall & !(stalls_low_full_q & stalls_high_full_q);
+  assign stall_carry = stall_step & stalls_low_full_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || write_stalls) begin
+      stalls_q <= '0;
+      stalls_low_full_q <= 1'b0;
+      stalls_high_full_q <= 1'b0;
+    end else begin
+      if (stall_step) begin
+        stalls_q[15:0] <= stalls_q[15:0] + 1'b1;
+      end
+      if (stall_carry) begin
+        stalls_q[31:16] <= stalls_q[31:16] + 1'b1;
+      end
+      stalls_low_full_q <= stall_step ? (stalls_q[15:0] == 16'hFFFE) : stalls_low_full_q;
+      stalls_high_full_q <= stall_carry ? (stalls_q[31:16] == 16'hFFFE) : stalls_high_full_q;
+    end
+  end
+
   // twiddle commit, with the index taken into this clock at the request
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ru a/rtl/ntt_regs_port.sv b/rtl/ntt_regs_port.sv
--- a/rtl/ntt_regs_port.sv
+++ b/rtl/ntt_regs_port.sv
@@ -41,7 +41,8 @@
   localparam logic [7:0] ADDR_TW_DATA3 = 8'h08;
   localparam logic [7:0] ADDR_TW_WRITE = 8'h09;
   localparam logic [7:0] ADDR_COLUMNS = 8'h0A;
-  localparam logic [31:0] ID_VALUE = 32'h4E54_0100;
+  localparam logic [7:0] ADDR_STALLS = 8'h0B;
+  localparam logic [31:0] ID_VALUE = 32'h4E54_0101;
   localparam logic [3:0] CORE_TW_WRITE = 4'h9;
 
   logic                  clear_n;
@@ -83,7 +84,7 @@
   assign data_word = 2'(rp_addr - ADDR_TW_DATA0);
   assign is_local = (rp_addr == ADDR_ID) | (rp_addr == ADDR_TW_INDEX) | is_data;
   assign is_core = (rp_addr == ADDR_CTRL) | (rp_addr == ADDR_STATUS) | (rp_addr == ADDR_ERROR)
-                 | (rp_addr == ADDR_TW_WRITE) | (rp_addr == ADDR_COLUMNS);
+                 | (rp_addr == ADDR_TW_WRITE) | (rp_addr == ADDR_COLUMNS) | (rp_addr == ADDR_STALLS);
 
   always_comb begin
     if (rp_addr == ADDR_ID) begin
