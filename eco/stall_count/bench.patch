diff -ru a/tb/ntt_engine_tb.sv b/tb/ntt_engine_tb.sv
--- a/tb/ntt_engine_tb.sv
+++ b/tb/ntt_engine_tb.sv
@@ -14,8 +14,9 @@
   localparam bit [7:0] ADDR_TW_DATA0 = 8'h05;
   localparam bit [7:0] ADDR_TW_WRITE = 8'h09;
   localparam bit [7:0] ADDR_COLUMNS = 8'h0A;
+  localparam bit [7:0] ADDR_STALLS = 8'h0B;
 
-  localparam bit [31:0] ID_VALUE = 32'h4E54_0100;
+  localparam bit [31:0] ID_VALUE = 32'h4E54_0101;
   localparam bit [31:0] IDCODE_VALUE = 32'h14E5_4001;
 
   localparam bit [31:0] CTRL_ENABLE = 32'h1;
@@ -59,6 +60,7 @@
   localparam int PATTERN_BURST = 3;
   localparam int PATTERN_DRAIN = 4;
   localparam int PATTERN_OFF = 5;
+  localparam int PATTERN_STALLS = 6;
 
   // BIST length, about 2,600 core cycles with 10% either way
   localparam int BIST_CYCLES_MIN = 2340;
@@ -68,6 +70,11 @@
   localparam int ROWS_PER_BANK = 256;
   localparam int RING = 4;
 
+  // STALLS bookkeeping
+  localparam int STALL_LOG = 1024;
+  localparam int STALL_LONG = 100;
+  localparam int CROSSING_QUIET = 8;
+
   // ports
   logic clk;
   logic rst_n;
@@ -193,6 +200,22 @@
   // TAP host
   tap_state_t tap_state;
 
+  // output stalls seen at the port, and the count that STALLS should hold
+  longint stall_total;
+  longint stall_log [STALL_LOG];
+  longint stall_base_min;
+  longint stall_base_max;
+  int stall_run;
+  int stall_singles;
+  int stall_longs;
+  longint stall_inlane;
+
+  // rp_clk edges against core cycles, for placing a request in core time
+  longint rp_rise_cycle;
+  longint rp_rise_prev;
+  bit rp_rise_clear;
+  real rp_core_ack_ns;
+
   // failures end the run at once
   function automatic void fail(string message);
     $display("BENCH FAIL %s (test %s, %0.3f ns, cycle %0d)", message, test_name, $realtime, cycle);
@@ -249,6 +272,30 @@
     end
   endfunction
 
+  // A stall is out_valid high and out_ready low at a rising edge of clk, so
+  // both are read just before the edge.
+  function automatic void note_stall();
+    bit stalled;
+    longint since;
+    stalled = judge && out_valid === 1'b1 && out_ready === 1'b0;
+    if (stalled) begin
+      stall_total++;
+      stall_run++;
+      since = columns_started > 1 ? cycle + 1 - start_cycle[columns_started - 1] : -1;
+      if (since >= INLANE_FROM && since < INLANE_TO) begin
+        stall_inlane++;
+      end
+    end else if (stall_run > 0) begin
+      if (stall_run == 1) begin
+        stall_singles++;
+      end
+      if (stall_run >= STALL_LONG) begin
+        stall_longs++;
+      end
+      stall_run = 0;
+    end
+  endfunction
+
   // clocks
 
   // rp_clk and tck run a little off their nominal periods, so that their phase
@@ -258,9 +305,11 @@
       begin
         #(0.3 * clk_period);
         forever begin
+          note_stall();
           clk = 1'b1;
           cycle = cycle + 1;
           last_rise_ns = $realtime;
+          stall_log[cycle % STALL_LOG] = stall_total;
           #(clk_period / 2.0);
           clk = 1'b0;
           #(clk_period / 2.0);
@@ -315,6 +364,24 @@
         burst_left--;
         level = burst_level;
       end
+      PATTERN_STALLS: begin
+        // mostly single and short stalls, with a long one now and then
+        if (burst_left == 0) begin
+          burst_level = !burst_level;
+          if (burst_level) begin
+            burst_left = 1 + rand_below(10);
+          end else begin
+            case (rand_below(10))
+              0, 1, 2, 3: burst_left = 1;
+              4, 5, 6: burst_left = 2 + rand_below(7);
+              7, 8: burst_left = 10 + rand_below(60);
+              default: burst_left = STALL_LONG + rand_below(300);
+            endcase
+          end
+        end
+        burst_left--;
+        level = burst_level;
+      end
       default: level = 1'b0;
     endcase
     return level;
@@ -547,6 +614,9 @@
 
     if (core) begin
       rst_n = 1'b1;
+      // out_valid is low through the reset, so nothing after the clear is lost
+      stall_base_min = stall_total;
+      stall_base_max = stall_total;
     end
     if (port) begin
       rp_rst_n = 1'b1;
@@ -554,6 +624,9 @@
     if (tap) begin
       trst_n = 1'b1;
     end
+    if (core || port) begin
+      rp_core_ack_ns = $realtime;
+    end
   endtask
 
   // register port host
@@ -578,6 +651,15 @@
     end
   end
 
+  // A core edge within 2 ps of an rp_clk edge may fall either side of it.
+  always @(posedge rp_clk) begin
+    real gap;
+    gap = $realtime - last_rise_ns;
+    rp_rise_prev = rp_rise_cycle;
+    rp_rise_cycle = cycle;
+    rp_rise_clear = gap > 0.002 && gap < clk_period - 0.002;
+  end
+
   // A request is presented at a falling edge of rp_clk and held until the falling
   // edge after the one that sees rp_ack, which is the cycle after the acknowledge.
   // One process serves every request, which keeps the compiled bench small.
@@ -588,6 +670,10 @@
   bit [31:0] rp_call_rdata;
   bit rp_call_err;
   bit rp_call_acked;
+  bit rp_call_quiet;
+  bit rp_call_clear;
+  longint rp_call_from;
+  longint rp_call_to;
 
   initial begin
     rp_call = 1'b0;
@@ -602,6 +688,7 @@
       rp_addr = rp_call_addr;
       rp_wdata = rp_call_we ? rp_call_wdata : 32'(rand64());
       rp_outstanding = 1'b1;
+      rp_call_quiet = $realtime - rp_core_ack_ns >= CROSSING_QUIET * rp_period;
       rp_abandon = 1'b0;
       rp_call_acked = 1'b0;
       rp_call_rdata = '0;
@@ -613,10 +700,18 @@
         if (rp_abandon) begin
           break;
         end
+        if (waited == 1) begin
+          rp_call_from = rp_rise_cycle;
+          rp_call_clear = rp_rise_clear;
+        end
         if (rp_ack === 1'b1) begin
           rp_call_acked = 1'b1;
           rp_call_rdata = rp_rdata;
           rp_call_err = rp_err;
+          rp_call_to = rp_rise_prev;
+          if (!rp_err && core_register(rp_call_addr)) begin
+            rp_core_ack_ns = $realtime;
+          end
         end else if (waited > 64) begin
           fail($sformatf("no acknowledge to a request at address %h", rp_call_addr));
         end
@@ -651,7 +746,7 @@
   endtask
 
   function automatic bit core_register(bit [7:0] addr);
-    return addr inside {ADDR_CTRL, ADDR_STATUS, ADDR_ERROR, ADDR_TW_WRITE, ADDR_COLUMNS};
+    return addr inside {ADDR_CTRL, ADDR_STATUS, ADDR_ERROR, ADDR_TW_WRITE, ADDR_COLUMNS, ADDR_STALLS};
   endfunction
 
   // The first request after rp_rst_n may wait for the port's own reset synchronizer.
@@ -1109,7 +1204,7 @@
     // unlisted addresses answer with an error and read 0
     for (int i = 0; i < 4; i++) begin
       bit [7:0] addr;
-      addr = i == 0 ? 8'h0B : i == 1 ? 8'hFF : 8'(8'h0C + rand_below(240));
+      addr = i == 0 ? 8'h0C : i == 1 ? 8'hFF : 8'(8'h0C + rand_below(240));
       rp_access(1'b0, addr, '0, data, err, acked);
       if (!acked || !err || data !== 32'h0) begin
         fail($sformatf("read of unlisted address %h: err %0d, data %h", addr, err, data));
@@ -1941,6 +2036,309 @@
     wait_columns_out(2);
   endtask
 
+  // STALLS against the bench's own count
+
+  // The bench sees the register crossing only from the port, so each access
+  // is placed in core cycles by its rp_clk edges. By the plan's handshake the
+  // core takes a request on its third edge after the rp_clk edge that samples
+  // it (two synchronizer flops, then the take). Where the crossing was quiet
+  // and no clock edges coincide we model that latency and check the count
+  // exactly. Otherwise we bound the take between that edge and the last core
+  // edge before the acknowledge's synchronizer, and the read between the
+  // counts at both ends. Either way a read taken in cycle m holds the stalls
+  // seen at the port up to cycle m - 2.
+  int stalls_exact_reads;
+  int stalls_exact_clears;
+  int stalls_bound_reads;
+  int stalls_meeting_reads;
+  int stalls_meeting_clears;
+  int stalls_inlane_accesses;
+
+  function automatic longint stalls_at(longint edge_cycle);
+    if (edge_cycle <= 0) begin
+      return 0;
+    end
+    if (edge_cycle > cycle || cycle - edge_cycle >= STALL_LOG) begin
+      fail($sformatf("stall count of core cycle %0d is not kept", edge_cycle));
+    end
+    return stall_log[edge_cycle % STALL_LOG];
+  endfunction
+
+  task automatic wait_crossing_quiet();
+    while ($realtime - rp_core_ack_ns < CROSSING_QUIET * rp_period) begin
+      @(negedge rp_clk);
+    end
+  endtask
+
+  // core cycles in which the last request can have been taken
+  task automatic take_window(output longint first, output longint last, output bit exact);
+    longint since;
+    exact = rp_call_quiet && rp_call_clear;
+    first = rp_call_from + (rp_call_clear ? 3 : 2);
+    last = rp_call_to;
+    if (first > last) begin
+      fail($sformatf("STALLS acknowledged before the core can have taken it (cycles %0d to %0d)", first,
+                     last));
+    end
+    if (exact) begin
+      last = first;
+    end
+    since = columns_started > 1 ? first - start_cycle[columns_started - 1] : -1;
+    if (since >= INLANE_FROM && since < INLANE_TO) begin
+      stalls_inlane_accesses++;
+    end
+  endtask
+
+  task automatic stalls_read(bit quiet, bit after_reset, output bit [31:0] data);
+    bit err;
+    bit acked;
+    int tries;
+    longint first;
+    longint last;
+    longint low;
+    longint high;
+    bit exact;
+
+    if (quiet) begin
+      wait_crossing_quiet();
+    end
+    tries = 0;
+    forever begin
+      rp_access(1'b0, ADDR_STALLS, '0, data, err, acked);
+      if (!acked) begin
+        fail("STALLS read abandoned");
+      end
+      if (!err) begin
+        break;
+      end
+      if (!after_reset || data !== 32'h0) begin
+        fail($sformatf("STALLS read answered with rp_err, data %h", data));
+      end
+      tries++;
+      if (tries > 20) begin
+        fail("STALLS still refused 20 requests after rst_n");
+      end
+    end
+    check_latency(ADDR_STALLS);
+
+    take_window(first, last, exact);
+    low = stalls_at(first - 2) - stall_base_min;
+    high = stalls_at(last - 2) - stall_base_max;
+    if (low < 0) begin
+      low = 0;
+    end
+    low = low > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : low;
+    high = high > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : high;
+    if (longint'(data) < low || longint'(data) > high) begin
+      $display("STALLS taken in core cycles %0d to %0d, stalls %0d to %0d since the clear", first, last,
+               low, high);
+      fail($sformatf("STALLS reads %0d", data));
+    end
+    if (exact) begin
+      stalls_exact_reads++;
+      if (stalls_at(first - 1) != stalls_at(first - 2)) begin
+        stalls_meeting_reads++;
+      end
+    end else begin
+      stalls_bound_reads++;
+    end
+  endtask
+
+  task automatic stalls_clear(bit quiet);
+    bit [31:0] wdata;
+    bit [31:0] data;
+    bit err;
+    bit acked;
+    longint first;
+    longint last;
+    bit exact;
+
+    if (quiet) begin
+      wait_crossing_quiet();
+    end
+    case (rand_below(3))
+      0: wdata = 32'h0;
+      1: wdata = 32'hFFFF_FFFF;
+      default: wdata = 32'(rand64());
+    endcase
+    rp_access(1'b1, ADDR_STALLS, wdata, data, err, acked);
+    if (!acked || err) begin
+      fail($sformatf("STALLS write: acknowledge %0d, rp_err %0d", acked, err));
+    end
+    check_latency(ADDR_STALLS);
+
+    // the clear wins over a cycle counted in its own edge
+    take_window(first, last, exact);
+    stall_base_min = stalls_at(last - 1);
+    stall_base_max = stalls_at(first - 1);
+    if (exact) begin
+      stalls_exact_clears++;
+      if (stalls_at(first - 1) != stalls_at(first - 2)) begin
+        stalls_meeting_clears++;
+      end
+    end
+  endtask
+
+  // reads and clears at random until the given number of columns has left
+  task automatic stalls_traffic(int target);
+    longint limit;
+    bit [31:0] data;
+    limit = cycle + longint'(20000 * (target - columns_out + 1));
+    while (columns_out < target) begin
+      repeat (rand_below(12)) @(negedge rp_clk);
+      if (rand_below(4) == 0) begin
+        stalls_clear(rand_below(4) != 0);
+      end else begin
+        stalls_read(rand_below(4) != 0, 1'b0, data);
+      end
+      if (cycle > limit) begin
+        fail($sformatf("only %0d of %0d columns delivered", columns_out, target));
+      end
+    end
+  endtask
+
+  task automatic wait_out_valid();
+    longint limit;
+    limit = cycle + 64'(20000);
+    while (out_valid !== 1'b1) begin
+      @(posedge clk);
+      if (cycle > limit) begin
+        fail("out_valid never rose");
+      end
+    end
+  endtask
+
+  task automatic run_stall_count();
+    bit [31:0] data;
+    bit [31:0] kept;
+    string reset_name [3];
+
+    reset_name[0] = "rp_rst_n";
+    reset_name[1] = "trst_n";
+    reset_name[2] = "rst_n";
+
+    // nothing counted after the resets at their minimum lengths
+    power_up(1, 0);
+    rp_expect(ADDR_ID, 32'h4E54_0101, 32'hFFFF_FFFF);
+    stalls_read(1'b0, 1'b0, data);
+    load_domain(rand_elem());
+    set_ctrl(CTRL_RUN);
+    in_pattern = PATTERN_FULL;
+    out_pattern = PATTERN_STALLS;
+
+    // Patterns of four seeds, two columns each. With the input at full rate
+    // each column drains under the next one's in-lane rounds.
+    for (int round = 0; round < 4; round++) begin
+      random_state = (seed + 64'(round) * 64'd7919) ^ 64'h5EED_57A1_0000_0000;
+      out_burst_left = 0;
+      queue_columns(2);
+      stalls_traffic(columns_out + 2);
+    end
+
+    // a clear while idle, and nothing counted while idle
+    set_ctrl(CTRL_TW_VALID);
+    wait_status(STATUS_IDLE, 1'b1, 50);
+    stalls_read(1'b1, 1'b0, data);
+    stalls_clear(1'b1);
+    stalls_read(1'b1, 1'b0, data);
+    wait_cycles(500);
+    stalls_read(1'b1, 1'b0, data);
+    if (data !== 32'h0) begin
+      fail($sformatf("STALLS reads %0d after a clear while idle", data));
+    end
+
+    // Each reset alone in a long stall, at its minimum length, with a read
+    // and a clear that meet counted cycles first and a read in the first
+    // cycle after the reset.
+    for (int kind = 0; kind < 3; kind++) begin
+      set_ctrl(CTRL_RUN);
+      out_pattern = PATTERN_OFF;
+      queue_columns(1);
+      wait_out_valid();
+      wait_cycles(50 + rand_below(200));
+      stalls_read(1'b1, 1'b0, data);
+      stalls_clear(1'b1);
+      wait_cycles(20 + rand_below(100));
+      stalls_read(1'b1, 1'b0, data);
+      wait_cycles(rand_below(40));
+      case (kind)
+        0: apply_resets(1'b0, 1'b1, 1'b0, 1);
+        1: apply_resets(1'b0, 1'b0, 1'b1, 1);
+        default: apply_resets(1'b1, 1'b0, 1'b0, 1);
+      endcase
+      fork
+        stalls_read(1'b0, kind == 2, data);
+        if (kind == 1) begin
+          check_idcode();
+        end
+      join
+      $display("STALLS reads %0d in the first cycle after %s", data, reset_name[kind]);
+      if (kind < 2 && data == 32'h0) begin
+        fail("STALLS lost its count in a reset that must leave it");
+      end
+      out_pattern = PATTERN_STALLS;
+      if (kind == 2) begin
+        if (data !== 32'h0) begin
+          fail($sformatf("STALLS reads %0d after rst_n", data));
+        end
+        columns_out = 0;
+        columns_started = 0;
+        in_columns_left = 0;
+        in_have_column = 1'b0;
+        set_ctrl(CTRL_RUN);
+        queue_columns(1);
+        stalls_traffic(1);
+      end else begin
+        stalls_traffic(columns_out + 1);
+      end
+    end
+
+    // a stall of over 65,536 cycles, so that the count carries past its low 16 bits
+    out_pattern = PATTERN_OFF;
+    queue_columns(1);
+    wait_out_valid();
+    stalls_clear(1'b1);
+    wait_cycles(65600);
+    stalls_read(1'b1, 1'b0, data);
+    if (data < 32'h0001_0000) begin
+      fail($sformatf("STALLS reads %0d after the long stall", data));
+    end
+    out_pattern = PATTERN_STALLS;
+    wait_columns_out(columns_out + 1);
+
+    // the count stands through a BIST
+    queue_columns(1);
+    wait_columns_out(columns_out + 1);
+    set_ctrl(CTRL_TW_VALID);
+    wait_status(STATUS_IDLE, 1'b1, 50);
+    stalls_read(1'b1, 1'b0, kept);
+    if (kept == 32'h0) begin
+      fail("STALLS is 0 before the BIST, so the BIST case proves nothing");
+    end
+    bist_request();
+    wait_status(STATUS_BIST_BUSY, 1'b1, 10);
+    stalls_read(1'b1, 1'b0, data);
+    if (data !== kept) begin
+      fail($sformatf("STALLS reads %0d in a BIST, %0d before it", data, kept));
+    end
+    bist_wait_pass();
+    stalls_read(1'b1, 1'b0, data);
+    if (data !== kept) begin
+      fail($sformatf("STALLS reads %0d after a BIST, %0d before it", data, kept));
+    end
+
+    $display("stalled cycles %0d, %0d single, %0d of %0d or more, %0d in in-lane rounds", stall_total,
+             stall_singles, stall_longs, STALL_LONG, stall_inlane);
+    $display("STALLS reads %0d exact and %0d bounded, clears %0d exact", stalls_exact_reads,
+             stalls_bound_reads, stalls_exact_clears);
+    $display("STALLS reads %0d and clears %0d in a counted cycle, %0d accesses in in-lane rounds",
+             stalls_meeting_reads, stalls_meeting_clears, stalls_inlane_accesses);
+    if (stall_singles == 0 || stall_longs == 0 || stall_inlane == 0 || stalls_inlane_accesses == 0
+        || stalls_meeting_reads == 0 || stalls_meeting_clears == 0 || stalls_exact_reads < 20) begin
+      fail("the run did not reach every STALLS case");
+    end
+  endtask
+
   // fixed vectors of the Python model
   string case_files [3];
   localparam bit [127:0] SENTINEL = 128'hA5A5_0F0F_A5A5_0F0F_5A5A_F0F0_5A5A_F0F0;
@@ -2120,6 +2518,30 @@
       drain_to_ns[i] = 0.0;
     end
     tap_state = TLR;
+    stall_total = 0;
+    for (int i = 0; i < STALL_LOG; i++) begin
+      stall_log[i] = 0;
+    end
+    stall_base_min = 0;
+    stall_base_max = 0;
+    stall_run = 0;
+    stall_singles = 0;
+    stall_longs = 0;
+    stall_inlane = 0;
+    rp_rise_cycle = 0;
+    rp_rise_prev = 0;
+    rp_rise_clear = 1'b0;
+    rp_core_ack_ns = 0.0;
+    rp_call_quiet = 1'b0;
+    rp_call_clear = 1'b0;
+    rp_call_from = 0;
+    rp_call_to = 0;
+    stalls_exact_reads = 0;
+    stalls_exact_clears = 0;
+    stalls_bound_reads = 0;
+    stalls_meeting_reads = 0;
+    stalls_meeting_clears = 0;
+    stalls_inlane_accesses = 0;
     clear_faults();
     clear_counts();
     clear_seen();
@@ -2140,7 +2562,12 @@
     case (test_name)
       "workload": run_sustained(1'b1);
       "back_to_back": run_sustained(1'b0);
-      "stalls": run_stalls();
+      // The sign-off command allows twelve runs, so the stalls run goes on to
+      // the STALLS register as well.
+      "stalls": begin
+        run_stalls();
+        run_stall_count();
+      end
       "twiddles": run_twiddles();
       "bist": run_bist();
       "tap": run_tap();
@@ -2150,6 +2577,7 @@
       "reset_tap": run_reset_tap();
       "reset_all": run_reset_all();
       "vectors": run_vectors();
+      "stall_count": run_stall_count();
       default: known = 1'b0;
     endcase
     if (!known) begin
diff -ru a/tb/ntt_engine_xcheck_tb.sv b/tb/ntt_engine_xcheck_tb.sv
--- a/tb/ntt_engine_xcheck_tb.sv
+++ b/tb/ntt_engine_xcheck_tb.sv
@@ -189,6 +189,7 @@
         rp_access(1'b0, 8'h02, '0);
         rp_access(1'b1, 8'h01, 32'h1);
         rp_access(1'b0, 8'h0B, '0);
+        rp_access(1'b0, 8'h0C, '0);
         rp_access(1'b1, 8'h04, 32'h0);
         rp_access(1'b1, 8'h09, 32'h0);
         rp_access(1'b0, 8'h03, '0);
diff -ru a/tests/scan_shift_tb.sv b/tests/scan_shift_tb.sv
--- a/tests/scan_shift_tb.sv
+++ b/tests/scan_shift_tb.sv
@@ -25,6 +25,13 @@
   logic test_mode = 1'b1;
   logic [CHAINS-1:0] scan_in = '0;
   logic [CHAINS-1:0] scan_out;
+`ifdef SCAN_ENGINE
+  logic rp_req = 1'b0;
+  logic [7:0] rp_addr = 8'd0;
+  logic rp_ack;
+  logic rp_err;
+  logic [31:0] rp_rdata;
+`endif
 
 `ifdef SCAN_ENGINE
   ntt_engine dut (
@@ -38,13 +45,13 @@
     .out_data(),
     .rp_clk(rp_clk),
     .rp_rst_n(rp_rst_n),
-    .rp_req(1'b0),
+    .rp_req(rp_req),
     .rp_we(1'b0),
-    .rp_addr(8'd0),
+    .rp_addr(rp_addr),
     .rp_wdata(32'd0),
-    .rp_ack(),
-    .rp_err(),
-    .rp_rdata(),
+    .rp_ack(rp_ack),
+    .rp_err(rp_err),
+    .rp_rdata(rp_rdata),
     .tck(tck),
     .trst_n(trst_n),
     .tms(tms),
@@ -202,6 +209,128 @@
     failures++;
   endtask
 
+`ifdef SCAN_ENGINE
+  // STALLS after the shift, cleared by rst_n
+
+  localparam bit [7:0] ADDR_ID = 8'h00;
+  localparam bit [7:0] ADDR_STALLS = 8'h0B;
+  localparam bit [31:0] ID_VALUE = 32'h4E54_0101;
+  localparam int RESET_CYCLES = 32;
+  localparam int ACK_CYCLES = 32;
+
+  // The counter's flops by their names in the final netlist. Each holds the
+  // complement of its bit at QN.
+  wire [31:0] stalls_flops_n = {
+    dut.\u_regs_core.stalls_q[31]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[30]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[29]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[28]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[27]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[26]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[25]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[24]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[23]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[22]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[21]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[20]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[19]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[18]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[17]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[16]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[15]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[14]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[13]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[12]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[11]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[10]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[9]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[8]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[7]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[6]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[5]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[4]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[3]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[2]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[1]$_SDFFE_PP0P_ .QN,
+    dut.\u_regs_core.stalls_q[0]$_SDFFE_PP0P_ .QN
+  };
+  wire stall_flop_n = dut.\u_out_if.stall_q$_SDFF_PP0_ .QN;
+
+  // A read is presented at a falling edge of rp_clk and held until the
+  // falling edge after the one that sees rp_ack.
+  task automatic read_register(string name, bit [7:0] address, output logic [31:0] data);
+    int waited;
+    @(negedge rp_clk);
+    rp_addr = address;
+    rp_req = 1'b1;
+    waited = 0;
+    do begin
+      @(negedge rp_clk);
+      waited++;
+    end while (rp_ack !== 1'b1 && waited < ACK_CYCLES);
+    if (rp_ack !== 1'b1) begin
+      fail($sformatf("%s read after rst_n not acknowledged in %0d rp_clk cycles (rp_ack %b)", name, ACK_CYCLES, rp_ack));
+    end
+    data = rp_rdata;
+    if (rp_err !== 1'b0) begin
+      fail($sformatf("%s read after rst_n answered with rp_err %b", name, rp_err));
+    end
+    @(negedge rp_clk);
+    rp_req = 1'b0;
+  endtask
+
+  task automatic check_reset_after_shift();
+    logic [31:0] stalls;
+    logic [31:0] id;
+
+    stalls = ~stalls_flops_n;
+    $display("SCAN STALLS after the shift: %0d of 32 count bits at 1, %0d unknown, stall flop %b",
+             $countones(stalls), $countbits(stalls, 1'bx, 1'bz), ~stall_flop_n);
+    if ($isunknown(stalls) || stalls == '0) begin
+      fail("the shift left the STALLS count at 0 or unknown, so rst_n would have nothing to clear");
+    end
+
+    // Functional mode is entered with every clock stopped low. rp_clk then
+    // starts half a period after clk, so that requests cross between the
+    // two with half a period to spare rather than racing the skew between
+    // their trees.
+    @(negedge tck);
+    #(1.0);
+    force clk = 1'b0;
+    force rp_clk = 1'b0;
+    force tck = 1'b0;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    scan_in = '0;
+    rst_n = 1'b0;
+    rp_rst_n = 1'b0;
+    trst_n = 1'b0;
+    #(1.0);
+    release clk;
+    release tck;
+    #(PERIOD / 2.0);
+    release rp_clk;
+
+    // every reset at once, well past each minimum length
+    repeat (RESET_CYCLES) @(posedge clk);
+    #(PERIOD / 4.0);
+    rst_n = 1'b1;
+    rp_rst_n = 1'b1;
+    trst_n = 1'b1;
+    repeat (RESET_CYCLES) @(posedge rp_clk);
+
+    read_register("ID", ADDR_ID, id);
+    read_register("STALLS", ADDR_STALLS, stalls);
+    $display("SCAN STALLS reads 32'h%h and ID 32'h%h after rst_n", stalls, id);
+    if (id !== ID_VALUE) begin
+      fail($sformatf("ID reads 32'h%h after rst_n, expected 32'h%h", id, ID_VALUE));
+    end
+    if (stalls !== 32'h0) begin
+      fail($sformatf("STALLS reads 32'h%h after rst_n, expected 0", stalls));
+    end
+  endtask
+`endif
+
   initial begin
     string path;
     bit [63:0] seed;
@@ -260,6 +389,9 @@
     if (failures > 0) begin
       fail($sformatf("%0d of %0d chains", failures, CHAINS));
     end
+`ifdef SCAN_ENGINE
+    check_reset_after_shift();
+`endif
     $display("SCAN PASS");
     $finish;
   end
