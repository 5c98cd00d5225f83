// Self-checking testbench of ntt_engine
module ntt_engine_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import ntt_ref_pkg::*;

  // register map
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CTRL = 8'h01;
  localparam bit [7:0] ADDR_STATUS = 8'h02;
  localparam bit [7:0] ADDR_ERROR = 8'h03;
  localparam bit [7:0] ADDR_TW_INDEX = 8'h04;
  localparam bit [7:0] ADDR_TW_DATA0 = 8'h05;
  localparam bit [7:0] ADDR_TW_WRITE = 8'h09;
  localparam bit [7:0] ADDR_COLUMNS = 8'h0A;
  localparam bit [7:0] ADDR_STALLS = 8'h0B;

  localparam bit [31:0] ID_VALUE = 32'h4E54_0101;
  localparam bit [31:0] IDCODE_VALUE = 32'h14E5_4001;

  localparam bit [31:0] CTRL_ENABLE = 32'h1;
  localparam bit [31:0] CTRL_TW_VALID = 32'h2;
  localparam bit [31:0] CTRL_RUN = CTRL_ENABLE | CTRL_TW_VALID;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_TW_VALID = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_FAIL = 4;
  localparam int STATUS_LOADING = 5;

  localparam bit [31:0] ERROR_TW_BUSY = 32'h1;
  localparam bit [31:0] ERROR_BIST_REFUSED = 32'h2;
  localparam bit [31:0] INDEX_ROUND10 = 32'h800;

  // TAP instructions and states
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST = 4'b1000;
  localparam bit [3:0] IR_MBSTAT = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [3:0] IR_CAPTURE = 4'b0101;

  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;

  // schedule of a column at full rate, from its first beat
  localparam int COLUMN_CYCLES = 3934;
  localparam int COLUMN_CYCLES_LIMIT = 4400;
  localparam int INLANE_FROM = 1568;
  localparam int INLANE_TO = 3944;
  localparam int DRAIN_HOLD = 1800;

  // input and output patterns
  localparam int PATTERN_FULL = 0;
  localparam int PATTERN_RANDOM = 1;
  localparam int PATTERN_SEQUENCE = 2;
  localparam int PATTERN_BURST = 3;
  localparam int PATTERN_DRAIN = 4;
  localparam int PATTERN_OFF = 5;
  localparam int PATTERN_STALLS = 6;

  // BIST length, about 2,600 core cycles with 10% either way
  localparam int BIST_CYCLES_MIN = 2340;
  localparam int BIST_CYCLES_MAX = 2860;

  localparam int MAX_COLUMNS = 64;
  localparam int ROWS_PER_BANK = 256;
  localparam int RING = 4;

  // STALLS bookkeeping
  localparam int STALL_LOG = 1024;
  localparam int STALL_LONG = 100;
  localparam int CROSSING_QUIET = 8;

  // ports
  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic [255:0] in_data;
  logic out_valid;
  logic out_ready;
  logic [255:0] out_data;
  logic rp_clk;
  logic rp_rst_n;
  logic rp_req;
  logic rp_we;
  logic [7:0] rp_addr;
  logic [31:0] rp_wdata;
  logic rp_ack;
  logic rp_err;
  logic [31:0] rp_rdata;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ntt_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .rp_clk(rp_clk),
    .rp_rst_n(rp_rst_n),
    .rp_req(rp_req),
    .rp_we(rp_we),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_err(rp_err),
    .rp_rdata(rp_rdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  bit [63:0] seed;
  bit [63:0] random_state;
  real clk_period;
  real rp_period;
  real tck_period;
  real watchdog_us;

  // clock bookkeeping
  longint cycle;
  real last_rise_ns;
  bit judge;
  bit noise;

  // input side
  int in_pattern;
  int in_percent;
  int in_columns_left;
  int in_beat;
  bit in_have_column;
  bit in_took;
  int in_sequence_index;
  int in_burst_left;
  bit in_burst_level;
  bit use_vector_input;
  elem_t in_column [POINTS];
  elem_t vector_input [POINTS];
  bit start_allowed;
  int columns_started;
  longint start_cycle [MAX_COLUMNS];
  real start_ns [MAX_COLUMNS];

  // output side
  int out_pattern;
  int out_percent;
  int out_beat;
  int columns_out;
  int out_sequence_index;
  int out_burst_left;
  bit out_burst_level;
  bit out_waiting;
  logic [255:0] out_waiting_data;
  int drain_state;
  int drain_count;
  real drain_from_ns [MAX_COLUMNS];
  real drain_to_ns [MAX_COLUMNS];

  // columns in flight and the twiddles the engine holds
  elem_t expect_column [RING][POINTS];
  int expect_head;
  int expect_count;
  elem_t active_tw [POINTS - 1];
  elem_t loading_tw [POINTS - 1];
  elem_t work_column [POINTS];

  // register port host
  bit rp_outstanding;
  bit rp_abandon;
  real rp_next_ns;
  int rp_latency;
  bit rp_after_reset;
  bit [31:0] tw_data_shadow [4];
  bit tw_data_known;

  // TAP host
  tap_state_t tap_state;

  // output stalls seen at the port, and the count that STALLS should hold
  longint stall_total;
  longint stall_log [STALL_LOG];
  longint stall_base_min;
  longint stall_base_max;
  int stall_run;
  int stall_singles;
  int stall_longs;
  longint stall_inlane;

  // rp_clk edges against core cycles, for placing a request in core time
  longint rp_rise_cycle;
  longint rp_rise_prev;
  bit rp_rise_clear;
  real rp_core_ack_ns;

  // failures end the run at once
  function automatic void fail(string message);
    $display("BENCH FAIL %s (test %s, %0.3f ns, cycle %0d)", message, test_name, $realtime, cycle);
    $fatal(1, "bench failed");
  endfunction

  function automatic bit [63:0] rand64();
    return next_random(random_state);
  endfunction

  function automatic int rand_below(int limit);
    return int'(rand64() % 64'(limit));
  endfunction

  function automatic elem_t rand_elem();
    return {rand64(), rand64()};
  endfunction

  function automatic bit [255:0] rand_beat();
    return {rand64(), rand64(), rand64(), rand64()};
  endfunction

  // de Bruijn sequence B(2, 8): every 8-cycle pattern of a handshake occurs once per 256 cycles
  bit sequence_bits [256];

  function automatic void make_sequence();
    bit seen [256];
    bit linear [263];
    int window;
    for (int i = 0; i < 256; i++) begin
      seen[i] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      linear[i] = 1'b0;
    end
    window = 0;
    seen[0] = 1'b1;

    // prefer-one construction
    for (int i = 8; i < 263; i++) begin
      int one;
      one = ((window << 1) | 1) & 255;
      if (!seen[one]) begin
        linear[i] = 1'b1;
        window = one;
      end else begin
        linear[i] = 1'b0;
        window = (window << 1) & 255;
      end
      seen[window] = 1'b1;
    end
    for (int i = 0; i < 256; i++) begin
      sequence_bits[i] = linear[i];
    end
  endfunction

  // A stall is out_valid high and out_ready low at a rising edge of clk, so
  // both are read just before the edge.
  function automatic void note_stall();
    bit stalled;
    longint since;
    stalled = judge && out_valid === 1'b1 && out_ready === 1'b0;
    if (stalled) begin
      stall_total++;
      stall_run++;
      since = columns_started > 1 ? cycle + 1 - start_cycle[columns_started - 1] : -1;
      if (since >= INLANE_FROM && since < INLANE_TO) begin
        stall_inlane++;
      end
    end else if (stall_run > 0) begin
      if (stall_run == 1) begin
        stall_singles++;
      end
      if (stall_run >= STALL_LONG) begin
        stall_longs++;
      end
      stall_run = 0;
    end
  endfunction

  // clocks

  // rp_clk and tck run a little off their nominal periods, so that their phase
  // against clk walks through every value during a run, as between real sources.
  task automatic start_clocks();
    fork
      begin
        #(0.3 * clk_period);
        forever begin
          note_stall();
          clk = 1'b1;
          cycle = cycle + 1;
          last_rise_ns = $realtime;
          stall_log[cycle % STALL_LOG] = stall_total;
          #(clk_period / 2.0);
          clk = 1'b0;
          #(clk_period / 2.0);
        end
      end
      begin
        #(1.713);
        forever begin
          rp_clk = 1'b1;
          #(rp_period / 2.0);
          rp_clk = 1'b0;
          #(rp_period / 2.0);
        end
      end
      begin
        #(7.391);
        forever begin
          tck = 1'b1;
          #(tck_period / 2.0);
          tck = 1'b0;
          #(tck_period / 2.0);
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog expired");
      end
    join_none
  endtask

  // column side, driven and judged at the falling edge of clk

  // Outputs are launched on the rising edge, so their value at the falling edge
  // is the one that the next rising edge samples. A beat offered here with
  // in_ready high is therefore taken at that edge, and the same holds for the output.

  function automatic bit pattern_level(int pattern, int percent, ref int sequence_index,
                                       ref int burst_left, ref bit burst_level);
    bit level;
    case (pattern)
      PATTERN_FULL: level = 1'b1;
      PATTERN_RANDOM: level = rand_below(100) < percent;
      PATTERN_SEQUENCE: begin
        level = sequence_bits[sequence_index];
        sequence_index = (sequence_index + 1) % 256;
      end
      PATTERN_BURST: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = 1 + rand_below(burst_level ? 12 : 6);
        end
        burst_left--;
        level = burst_level;
      end
      PATTERN_STALLS: begin
        // mostly single and short stalls, with a long one now and then
        if (burst_left == 0) begin
          burst_level = !burst_level;
          if (burst_level) begin
            burst_left = 1 + rand_below(10);
          end else begin
            case (rand_below(10))
              0, 1, 2, 3: burst_left = 1;
              4, 5, 6: burst_left = 2 + rand_below(7);
              7, 8: burst_left = 10 + rand_below(60);
              default: burst_left = STALL_LONG + rand_below(300);
            endcase
          end
        end
        burst_left--;
        level = burst_level;
      end
      default: level = 1'b0;
    endcase
    return level;
  endfunction

  task automatic start_column();
    int slot;
    if (!start_allowed) begin
      fail("a column started although CTRL does not allow a start");
    end
    if (expect_count == RING) begin
      fail("more columns in flight than the schedule allows");
    end
    if (columns_started == MAX_COLUMNS) begin
      fail("column log full");
    end
    work_column = in_column;
    transform(work_column, active_tw);
    slot = (expect_head + expect_count) % RING;
    expect_column[slot] = work_column;
    expect_count++;
    start_cycle[columns_started] = cycle;
    start_ns[columns_started] = last_rise_ns;
    columns_started++;
  endtask

  task automatic drive_input();
    // the beat offered last time was taken at the edge just passed
    if (in_took) begin
      if (in_beat == 0) begin
        start_column();
      end
      in_beat++;
      if (in_beat == BEATS) begin
        in_beat = 0;
        in_have_column = 1'b0;
        in_columns_left--;
        if (in_ready !== 1'b0) begin
          fail("in_ready high in the cycle after a column's last beat");
        end
      end
    end

    // in_valid and in_data are held until the beat is taken
    if (!in_valid || in_took) begin
      if (in_columns_left > 0 && pattern_level(in_pattern, in_percent, in_sequence_index,
                                               in_burst_left, in_burst_level)) begin
        if (!in_have_column) begin
          for (int i = 0; i < POINTS; i++) begin
            in_column[i] = use_vector_input ? vector_input[i] : rand_elem();
          end
          in_have_column = 1'b1;
        end
        in_valid = 1'b1;
        in_data = {in_column[2 * in_beat + 1], in_column[2 * in_beat]};
      end else begin
        // gaps of a patterned test carry garbage, an idle port stays quiet for the power runs
        in_valid = 1'b0;
        if (in_pattern != PATTERN_FULL) begin
          in_data = rand_beat();
        end
      end
    end
    in_took = in_valid && in_ready === 1'b1;
  endtask

  task automatic check_output_beat();
    elem_t low;
    elem_t high;
    low = expect_column[expect_head][2 * out_beat];
    high = expect_column[expect_head][2 * out_beat + 1];
    if (out_data !== {high, low}) begin
      $display("column %0d beat %0d", columns_out, out_beat);
      $display("  expected %h %h", high, low);
      $display("  received %h %h", out_data[255:128], out_data[127:0]);
      fail("output beat differs from the model");
    end
    out_beat++;
    if (out_beat == BEATS) begin
      out_beat = 0;
      expect_head = (expect_head + 1) % RING;
      expect_count--;
      columns_out++;
      if (out_pattern == PATTERN_DRAIN && drain_state == 2) begin
        drain_to_ns[columns_out - 1] = $realtime + clk_period / 2.0;
        drain_state = 0;
      end
    end
  endtask

  task automatic drive_output();
    bit level;

    // a beat that is not delivered stays on the port unchanged
    if (out_waiting && (out_valid !== 1'b1 || out_data !== out_waiting_data)) begin
      fail("out_valid or out_data changed before the beat was delivered");
    end

    // the drain pattern holds off the unload, then takes the column at full rate
    if (out_pattern == PATTERN_DRAIN) begin
      case (drain_state)
        0: begin
          level = 1'b0;
          if (out_valid === 1'b1 && out_beat == 0 && columns_out < MAX_COLUMNS) begin
            drain_state = 1;
            drain_count = DRAIN_HOLD - 1;
          end
        end
        1: begin
          level = 1'b0;
          drain_count--;
          if (drain_count == 0) begin
            drain_state = 2;
            drain_from_ns[columns_out] = $realtime + clk_period / 2.0;
          end
        end
        default: level = 1'b1;
      endcase
      if (drain_state == 2) begin
        level = 1'b1;
      end
    end else begin
      level = pattern_level(out_pattern, out_percent, out_sequence_index, out_burst_left,
                            out_burst_level);
    end
    out_ready = level;

    out_waiting = 1'b0;
    if (out_valid === 1'b1) begin
      if (expect_count == 0) begin
        fail("out_valid high with no column in flight");
      end
      if (out_ready) begin
        check_output_beat();
      end else begin
        out_waiting = 1'b1;
        out_waiting_data = out_data;
      end
    end
  endtask

  always @(negedge clk) begin
    if (judge) begin
      if (rst_n !== 1'b1) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
          fail("in_ready or out_valid high while rst_n is asserted");
        end
      end else begin
        if ($isunknown({in_ready, out_valid})) begin
          fail("in_ready or out_valid unknown");
        end
        if (out_valid === 1'b1 && $isunknown(out_data)) begin
          fail("out_data unknown in a valid beat");
        end
      end
      drive_input();
      drive_output();
    end else if (noise) begin
      in_valid = rand64() & 64'h1 ? 1'b1 : 1'b0;
      in_data = rand_beat();
      out_ready = rand64() & 64'h1 ? 1'b1 : 1'b0;
    end
  end

  // bench state that each reset clears

  task automatic flush_core();
    in_valid = 1'b0;
    in_took = 1'b0;
    in_beat = 0;
    expect_head = 0;
    expect_count = 0;
    out_beat = 0;
    out_waiting = 1'b0;
    drain_state = 0;
    start_allowed = 1'b0;
  endtask

  task automatic flush_port();
    rp_abandon = 1'b1;
    rp_after_reset = 1'b1;
    for (int i = 0; i < 4; i++) begin
      tw_data_shadow[i] = '0;
    end
    tw_data_known = 1'b1;
  endtask

  // resets, asserted at once and held for at least the given rising edges of each clock

  task automatic apply_resets(bit core, bit port, bit tap, int scale);
    int clk_edges;
    int rp_edges;
    int tck_edges;
    clk_edges = 0;
    rp_edges = 0;
    tck_edges = 0;
    if (core) begin
      clk_edges = 16;
      rp_edges = 4;
      tck_edges = 4;
    end
    if (port) begin
      rp_edges = rp_edges > 4 ? rp_edges : 4;
      clk_edges = clk_edges > 4 ? clk_edges : 4;
    end
    if (tap) begin
      tck_edges = tck_edges > 1 ? tck_edges : 1;
      clk_edges = clk_edges > 4 ? clk_edges : 4;
    end

    if (core) begin
      rst_n = 1'b0;
      flush_core();
    end
    if (port) begin
      rp_rst_n = 1'b0;
      flush_port();
    end
    if (tap) begin
      trst_n = 1'b0;
      tap_state = TLR;
    end

    fork
      repeat (clk_edges * scale) @(posedge clk);
      repeat (rp_edges * scale) @(posedge rp_clk);
      repeat (tck_edges * scale) @(posedge tck);
    join
    #(0.05 + 0.01 * rand_below(35));

    if (core) begin
      rst_n = 1'b1;
      // out_valid is low through the reset, so nothing after the clear is lost
      stall_base_min = stall_total;
      stall_base_max = stall_total;
    end
    if (port) begin
      rp_rst_n = 1'b1;
    end
    if (tap) begin
      trst_n = 1'b1;
    end
    if (core || port) begin
      rp_core_ack_ns = $realtime;
    end
  endtask

  // register port host

  always @(negedge rp_clk) begin
    if (judge) begin
      if (rp_rst_n !== 1'b1) begin
        if (rp_ack !== 1'b0) begin
          fail("rp_ack high while rp_rst_n is asserted");
        end
      end else begin
        if ($isunknown(rp_ack)) begin
          fail("rp_ack unknown");
        end
        if (rp_ack === 1'b1 && !rp_outstanding) begin
          fail("rp_ack high with no request outstanding");
        end
        if (rp_ack === 1'b1 && $isunknown({rp_err, rp_rdata})) begin
          fail("rp_err or rp_rdata unknown with rp_ack");
        end
      end
    end
  end

  // A core edge within 2 ps of an rp_clk edge may fall either side of it.
  always @(posedge rp_clk) begin
    real gap;
    gap = $realtime - last_rise_ns;
    rp_rise_prev = rp_rise_cycle;
    rp_rise_cycle = cycle;
    rp_rise_clear = gap > 0.002 && gap < clk_period - 0.002;
  end

  // A request is presented at a falling edge of rp_clk and held until the falling
  // edge after the one that sees rp_ack, which is the cycle after the acknowledge.
  // One process serves every request, which keeps the compiled bench small.
  bit rp_call;
  bit rp_call_we;
  bit [7:0] rp_call_addr;
  bit [31:0] rp_call_wdata;
  bit [31:0] rp_call_rdata;
  bit rp_call_err;
  bit rp_call_acked;
  bit rp_call_quiet;
  bit rp_call_clear;
  longint rp_call_from;
  longint rp_call_to;

  initial begin
    rp_call = 1'b0;
    forever begin
      int waited;
      wait (rp_call === 1'b1);
      if ($realtime != rp_next_ns) begin
        @(negedge rp_clk);
      end
      rp_req = 1'b1;
      rp_we = rp_call_we;
      rp_addr = rp_call_addr;
      rp_wdata = rp_call_we ? rp_call_wdata : 32'(rand64());
      rp_outstanding = 1'b1;
      rp_call_quiet = $realtime - rp_core_ack_ns >= CROSSING_QUIET * rp_period;
      rp_abandon = 1'b0;
      rp_call_acked = 1'b0;
      rp_call_rdata = '0;
      rp_call_err = 1'b0;
      waited = 0;
      while (!rp_call_acked && !rp_abandon) begin
        @(negedge rp_clk);
        waited++;
        if (rp_abandon) begin
          break;
        end
        if (waited == 1) begin
          rp_call_from = rp_rise_cycle;
          rp_call_clear = rp_rise_clear;
        end
        if (rp_ack === 1'b1) begin
          rp_call_acked = 1'b1;
          rp_call_rdata = rp_rdata;
          rp_call_err = rp_err;
          rp_call_to = rp_rise_prev;
          if (!rp_err && core_register(rp_call_addr)) begin
            rp_core_ack_ns = $realtime;
          end
        end else if (waited > 64) begin
          fail($sformatf("no acknowledge to a request at address %h", rp_call_addr));
        end
      end
      rp_latency = waited;
      if (rp_call_acked) begin
        @(negedge rp_clk);
        if (rp_ack !== 1'b0 && !rp_abandon) begin
          fail("rp_ack high for more than one cycle");
        end
      end
      rp_req = 1'b0;
      rp_we = 1'b0;
      rp_addr = 8'(rand64());
      rp_wdata = 32'(rand64());
      rp_outstanding = 1'b0;
      rp_next_ns = $realtime;
      rp_call = 1'b0;
    end
  end

  task automatic rp_access(input bit we, input bit [7:0] addr, input bit [31:0] wdata,
                           output bit [31:0] rdata, output bit err, output bit acked);
    rp_call_we = we;
    rp_call_addr = addr;
    rp_call_wdata = wdata;
    rp_call = 1'b1;
    wait (rp_call === 1'b0);
    rdata = rp_call_rdata;
    err = rp_call_err;
    acked = rp_call_acked;
  endtask

  function automatic bit core_register(bit [7:0] addr);
    return addr inside {ADDR_CTRL, ADDR_STATUS, ADDR_ERROR, ADDR_TW_WRITE, ADDR_COLUMNS, ADDR_STALLS};
  endfunction

  // The first request after rp_rst_n may wait for the port's own reset synchronizer.
  task automatic check_latency(bit [7:0] addr);
    if (rp_after_reset) begin
      rp_after_reset = 1'b0;
      if (rp_latency > 8) begin
        fail($sformatf("first request after rp_rst_n acknowledged after %0d cycles", rp_latency));
      end
    end else if (!core_register(addr) && addr <= ADDR_COLUMNS && rp_latency > 2) begin
      fail($sformatf("register %h acknowledged after %0d cycles", addr, rp_latency));
    end
    if (core_register(addr) && rp_latency > 24) begin
      fail($sformatf("register %h acknowledged after %0d cycles", addr, rp_latency));
    end
  endtask

  task automatic rp_write(bit [7:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit err;
    bit acked;
    rp_access(1'b1, addr, data, rdata, err, acked);
    if (!acked) begin
      fail($sformatf("write to %h abandoned", addr));
    end
    if (err) begin
      fail($sformatf("write to %h answered with rp_err", addr));
    end
    check_latency(addr);
    if (addr >= ADDR_TW_DATA0 && addr < ADDR_TW_DATA0 + 4) begin
      tw_data_shadow[2'(addr - ADDR_TW_DATA0)] = data;
    end
  endtask

  task automatic rp_read(bit [7:0] addr, output bit [31:0] data);
    bit err;
    bit acked;
    rp_access(1'b0, addr, '0, data, err, acked);
    if (!acked) begin
      fail($sformatf("read of %h abandoned", addr));
    end
    if (err) begin
      fail($sformatf("read of %h answered with rp_err", addr));
    end
    check_latency(addr);
  endtask

  task automatic rp_expect(bit [7:0] addr, bit [31:0] value, bit [31:0] mask);
    bit [31:0] data;
    rp_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
    end
  endtask

  task automatic set_ctrl(bit [31:0] value);
    if (value[0] && value[1]) begin
      start_allowed = 1'b1;
    end
    rp_write(ADDR_CTRL, value);
    if (!(value[0] && value[1])) begin
      start_allowed = 1'b0;
    end
  endtask

  task automatic wait_status(int field, bit level, int limit);
    bit [31:0] status;
    int tries;
    tries = 0;
    forever begin
      rp_read(ADDR_STATUS, status);
      if (status[field] == level) begin
        break;
      end
      tries++;
      if (tries > limit) begin
        fail($sformatf("STATUS bit %0d did not reach %0d", field, level));
      end
    end
  endtask

  // twiddle loads

  task automatic write_twiddle(elem_t value);
    for (int word = 0; word < 4; word++) begin
      if (!tw_data_known || tw_data_shadow[word] != value[32 * word +: 32]) begin
        rp_write(ADDR_TW_DATA0 + 8'(word), value[32 * word +: 32]);
      end
    end
    tw_data_known = 1'b1;
    rp_write(ADDR_TW_WRITE, 32'(rand64()));
  endtask

  // The engine must be idle with CTRL.enable clear, or the writes are dropped.
  task automatic load_tables(const ref elem_t tw [POINTS - 1]);
    rp_write(ADDR_TW_INDEX, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < LANE_ENTRIES; entry++) begin
        write_twiddle(lane_entry(lane, entry, tw));
      end
    end
    rp_expect(ADDR_TW_INDEX, 32'h0, 32'hFFFF_FFFF);
    rp_write(ADDR_TW_INDEX, INDEX_ROUND10);
    write_twiddle(tw[heap_index(10, 0)]);
    rp_expect(ADDR_TW_INDEX, INDEX_ROUND10, 32'hFFFF_FFFF);
    active_tw = tw;
  endtask

  // Twiddles are computed in one process only, which keeps the compiled bench small.
  event twiddle_request;
  bit twiddle_done;
  elem_t twiddle_offset;

  always @(twiddle_request) begin
    make_twiddles(twiddle_offset, loading_tw);
    twiddle_done = 1'b1;
  end

  task automatic compute_twiddles(elem_t offset);
    twiddle_offset = offset;
    twiddle_done = 1'b0;
    ->twiddle_request;
    wait (twiddle_done);
  endtask

  task automatic load_domain(elem_t offset);
    compute_twiddles(offset);
    load_tables(loading_tw);
  endtask

  // TAP host, tms and tdi change on the falling edge of tck

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SEL_DR : RTI;
      SEL_DR: return mode ? SEL_IR : CAP_DR;
      CAP_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPD_DR : SHIFT_DR;
      UPD_DR: return mode ? SEL_DR : RTI;
      SEL_IR: return mode ? TLR : CAP_IR;
      CAP_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPD_IR : SHIFT_IR;
      default: return mode ? SEL_DR : RTI;
    endcase
  endfunction

  // tdo is read a quarter period after the falling edge, the value that the next rising edge sees
  task automatic tap_step(bit mode, bit data, output bit captured);
    @(negedge tck);
    tms = mode;
    tdi = data;
    #(tck_period / 4.0);
    captured = tdo;
    if (trst_n === 1'b1) begin
      if ($isunknown(tdo)) begin
        fail("tdo unknown");
      end
      if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
        fail("tdo high outside Shift-IR and Shift-DR");
      end
    end
    tap_state = tap_next(tap_state, mode);
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    if (tap_state != TLR) begin
      fail("TAP model not in Test-Logic-Reset");
    end
  endtask

  // from Test-Logic-Reset or Run-Test/Idle to the given shift state
  task automatic tap_enter_shift(bit ir);
    bit unused;
    if (tap_state == TLR) begin
      tap_step(1'b0, 1'b0, unused);
    end
    tap_step(1'b1, 1'b0, unused);
    if (ir) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift(int length, bit [63:0] data_in, output bit [63:0] data_out);
    bit bit_out;
    bit unused;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(bit [3:0] code);
    bit [63:0] captured;
    tap_enter_shift(1'b1);
    tap_shift(4, 64'(code), captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      fail($sformatf("instruction register captured %b", captured[3:0]));
    end
  endtask

  task automatic tap_data(int length, bit [63:0] data_in, output bit [63:0] data_out);
    tap_enter_shift(1'b0);
    tap_shift(length, data_in, data_out);
  endtask

  task automatic check_idcode();
    bit [63:0] captured;
    tap_data(32, 64'(rand64()), captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %h", captured[31:0]));
    end
  endtask

  task automatic read_mbstat(output bit [35:0] status);
    bit [63:0] captured;
    tap_instruction(IR_MBSTAT);
    tap_data(36, 64'(rand64()), captured);
    status = captured[35:0];
  endtask

  // Update-DR of MBIST with a 1; returns in Update-DR, before the falling edge that updates
  task automatic bist_request_to_update();
    bit unused;
    tap_instruction(IR_MBIST);
    tap_enter_shift(1'b0);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b1, 1'b0, unused);
    if (tap_state != UPD_DR) begin
      fail("TAP model not in Update-DR");
    end
  endtask

  task automatic bist_request();
    bit unused;
    bist_request_to_update();
    tap_step(1'b0, 1'b0, unused);
  endtask

  // waits for a BIST to finish and checks that it passed
  task automatic bist_wait_pass();
    bit [35:0] status;
    int polls;
    wait_status(STATUS_BIST_BUSY, 1'b0, 400);
    polls = 0;
    forever begin
      read_mbstat(status);
      if (status[0] && !status[2]) begin
        break;
      end
      polls++;
      if (polls > 20) begin
        fail("MBSTAT.done never set");
      end
    end
    if (status !== 36'h1) begin
      fail($sformatf("BIST finished with MBSTAT %h", status));
    end
    rp_expect(ADDR_STATUS, 32'h08, 32'h1C);
  endtask

  // column tasks

  task automatic queue_columns(int count);
    in_columns_left += count;
  endtask

  task automatic wait_columns_out(int target);
    longint limit;
    limit = cycle + longint'(20000 * (target - columns_out + 1));
    while (columns_out < target) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("only %0d of %0d columns delivered", columns_out, target));
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_started(int target);
    longint limit;
    limit = cycle + 64'(20000);
    while (columns_started < target) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("column %0d never started", target - 1));
      end
    end
  endtask

  // no beat is taken for the given number of cycles
  task automatic expect_no_start(int count);
    int started;
    started = columns_started;
    repeat (count) begin
      @(negedge clk);
      if (in_ready === 1'b1) begin
        fail("in_ready high while no load may open");
      end
    end
    if (columns_started != started) begin
      fail("a column started while no load may open");
    end
  endtask

  // start-up, from whatever state the simulator gives

  task automatic power_up(int scale, int noise_cycles);
    bit [31:0] data;
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    trst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    rp_req = 1'b0;
    rp_we = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    judge = 1'b0;

    // inputs toggle at random while the resets are held, when asked to
    noise = noise_cycles > 0;
    repeat (noise_cycles) begin
      @(negedge clk);
      rp_req = rand64() & 64'h1 ? 1'b1 : 1'b0;
      rp_we = rand64() & 64'h1 ? 1'b1 : 1'b0;
      rp_addr = 8'(rand64());
      rp_wdata = 32'(rand64());
      tms = rand64() & 64'h1 ? 1'b1 : 1'b0;
      tdi = rand64() & 64'h1 ? 1'b1 : 1'b0;
    end
    #(0.2 + 0.01 * rand_below(50));
    noise = 1'b0;
    in_valid = 1'b0;
    rp_req = 1'b0;
    tms = 1'b1;

    apply_resets(1'b1, 1'b1, 1'b1, scale);
    judge = 1'b1;

    // the first access after the resets
    rp_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    read_after_core_reset(ADDR_STATUS, data);
    if (data !== 32'h1) begin
      fail($sformatf("STATUS reads %h after reset", data));
    end
    rp_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
    rp_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF);
    rp_expect(ADDR_COLUMNS, 32'h0, 32'hFFFF_FFFF);
    rp_expect(ADDR_TW_INDEX, 32'h0, 32'hFFFF_FFFF);
  endtask

  // tests

  task automatic run_sustained(bit workload);
    real peak_from;
    real peak_to;
    longint interval;
    longint longest;
    int column;
    bit [31:0] data;

    power_up(2, 0);
    load_domain(rand_elem());
    set_ctrl(CTRL_RUN);

    in_pattern = PATTERN_FULL;
    out_pattern = workload ? PATTERN_DRAIN : PATTERN_FULL;
    queue_columns(5);
    wait_columns_out(5);

    longest = 0;
    for (int c = 1; c < 5; c++) begin
      interval = start_cycle[c] - start_cycle[c - 1];
      $display("column %0d started %0d cycles after column %0d", c, interval, c - 1);
      if (interval > longest) begin
        longest = interval;
      end
      if (!workload && interval != COLUMN_CYCLES) begin
        fail($sformatf("columns start %0d cycles apart at full rate, the specification gives %0d",
                       interval, COLUMN_CYCLES));
      end
    end
    $display("FIGURE column_cycles %0d", longest);
    if (longest > COLUMN_CYCLES_LIMIT) begin
      fail($sformatf("%0d cycles a column, over the limit of %0d", longest, COLUMN_CYCLES_LIMIT));
    end
    rp_expect(ADDR_COLUMNS, 32'd5, 32'hFFFF_FFFF);
    rp_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF);

    if (workload) begin
      // column 2 drains while column 3 runs its in-lane rounds
      column = 2;
      peak_from = start_ns[column + 1] + INLANE_FROM * clk_period;
      peak_to = start_ns[column + 1] + INLANE_TO * clk_period;
      if (drain_from_ns[column] > peak_from) begin
        peak_from = drain_from_ns[column];
      end
      if (drain_to_ns[column] < peak_to) begin
        peak_to = drain_to_ns[column];
      end
      $display("drain of column %0d from %0.3f to %0.3f ns, %0d cycles after out_valid rose", column,
               drain_from_ns[column], drain_to_ns[column], DRAIN_HOLD);
      if (peak_to - peak_from < 500.0 * clk_period) begin
        fail("the drain overlaps the in-lane rounds by under 500 cycles");
      end
      $display("FIGURE peak_from_ns %0.3f", peak_from);
      $display("FIGURE peak_to_ns %0.3f", peak_to);

      // idle: clock running, only register port traffic
      set_ctrl(CTRL_TW_VALID);
      wait_status(STATUS_IDLE, 1'b1, 20);
      out_pattern = PATTERN_OFF;
      wait_cycles(50);
      $display("FIGURE idle_from_ns %0.3f", $realtime);
      for (int i = 0; i < 60; i++) begin
        rp_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
        rp_write(ADDR_TW_DATA0 + 8'(i % 4), 32'(rand64()));
        rp_expect(ADDR_STATUS, 32'h3, 32'h3F);
        rp_read(ADDR_TW_INDEX, data);
      end
      $display("FIGURE idle_to_ns %0.3f", $realtime);
      check_register_map();
    end
  endtask

  // register map details, from idle with the twiddles valid
  task automatic check_register_map();
    bit [31:0] data;
    bit err;
    bit acked;

    // unlisted addresses answer with an error and read 0
    for (int i = 0; i < 4; i++) begin
      bit [7:0] addr;
      addr = i == 0 ? 8'h0C : i == 1 ? 8'hFF : 8'(8'h0C + rand_below(240));
      rp_access(1'b0, addr, '0, data, err, acked);
      if (!acked || !err || data !== 32'h0) begin
        fail($sformatf("read of unlisted address %h: err %0d, data %h", addr, err, data));
      end
      rp_access(1'b1, addr, 32'(rand64()), data, err, acked);
      if (!acked || !err) begin
        fail($sformatf("write to unlisted address %h answered without rp_err", addr));
      end
    end

    // read-only and write-only registers
    rp_access(1'b1, ADDR_ID, 32'(rand64()), data, err, acked);
    rp_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    rp_expect(ADDR_TW_WRITE, 32'h0, 32'hFFFF_FFFF);

    // unnamed bits read 0
    rp_write(ADDR_TW_INDEX, 32'hFFFF_FFFF);
    rp_expect(ADDR_TW_INDEX, 32'h0000_0FFF, 32'hFFFF_FFFF);
    rp_write(ADDR_TW_INDEX, 32'h0);
    for (int word = 0; word < 4; word++) begin
      data = 32'(rand64());
      rp_write(ADDR_TW_DATA0 + 8'(word), data);
      rp_expect(ADDR_TW_DATA0 + 8'(word), data, 32'hFFFF_FFFF);
    end
    rp_write(ADDR_CTRL, 32'hFFFF_FFFC | CTRL_TW_VALID);
    rp_expect(ADDR_CTRL, CTRL_TW_VALID, 32'hFFFF_FFFF);
    rp_write(ADDR_ERROR, 32'hFFFF_FFFF);
    rp_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF);
  endtask

  task automatic run_stalls();
    power_up(2, 0);
    load_domain(rand_elem());
    set_ctrl(CTRL_RUN);

    // every 8-cycle pattern on both handshakes, out of step with each other
    in_pattern = PATTERN_SEQUENCE;
    out_pattern = PATTERN_SEQUENCE;
    out_sequence_index = 77;
    queue_columns(1);
    wait_columns_out(1);

    // random gaps, then output slower than the engine, then bursts
    in_pattern = PATTERN_RANDOM;
    in_percent = 60;
    out_pattern = PATTERN_RANDOM;
    out_percent = 50;
    queue_columns(1);
    wait_columns_out(2);

    in_percent = 90;
    out_percent = 20;
    queue_columns(2);
    wait_columns_out(4);

    in_pattern = PATTERN_BURST;
    out_pattern = PATTERN_BURST;
    queue_columns(2);
    wait_columns_out(6);
    rp_expect(ADDR_COLUMNS, 32'd6, 32'hFFFF_FFFF);
  endtask

  task automatic run_twiddles();
    bit [31:0] data;

    power_up(2, 0);
    load_domain(rand_elem());
    set_ctrl(CTRL_RUN);
    in_pattern = PATTERN_FULL;
    out_pattern = PATTERN_FULL;

    // a twiddle write in mid-column is dropped and flagged
    queue_columns(1);
    wait_started(1);
    wait_cycles(1500);
    rp_write(ADDR_TW_INDEX, 32'h0000_0123);
    for (int word = 0; word < 4; word++) begin
      rp_write(ADDR_TW_DATA0 + 8'(word), 32'(rand64()));
    end
    rp_write(ADDR_TW_WRITE, 32'h1);
    rp_expect(ADDR_TW_INDEX, 32'h0000_0123, 32'hFFFF_FFFF);
    rp_expect(ADDR_ERROR, ERROR_TW_BUSY, 32'hFFFF_FFFF);
    rp_write(ADDR_ERROR, 32'h0);
    rp_expect(ADDR_ERROR, ERROR_TW_BUSY, 32'hFFFF_FFFF);
    rp_write(ADDR_ERROR, ERROR_TW_BUSY);
    rp_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF);
    wait_columns_out(1);

    // a load open with no beat is not idle, and clearing enable closes it
    wait_cycles(20);
    if (in_ready !== 1'b1) begin
      fail("in_ready low with a load open");
    end
    rp_expect(ADDR_STATUS, 32'h22, 32'h3F);
    rp_write(ADDR_TW_WRITE, 32'h1);
    rp_expect(ADDR_ERROR, ERROR_TW_BUSY, 32'hFFFF_FFFF);
    rp_expect(ADDR_TW_INDEX, 32'h0000_0123, 32'hFFFF_FFFF);
    set_ctrl(CTRL_TW_VALID);
    rp_expect(ADDR_STATUS, 32'h03, 32'h3F);
    expect_no_start(30);
    rp_write(ADDR_ERROR, 32'hFFFF_FFFF);

    // reload between columns
    tw_data_known = 1'b0;
    load_domain(rand_elem());
    set_ctrl(CTRL_RUN);
    queue_columns(1);
    wait_columns_out(2);

    // enable cleared while the fabric streams: the column completes, the next waits
    queue_columns(3);
    wait_started(3);
    wait_cycles(300);
    set_ctrl(CTRL_TW_VALID);
    wait_columns_out(3);
    wait_status(STATUS_IDLE, 1'b1, 50);
    expect_no_start(100);
    if (in_valid !== 1'b1) begin
      fail("the fabric is not offering the next column");
    end
    load_domain(rand_elem());
    set_ctrl(CTRL_RUN);
    wait_columns_out(5);
    rp_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF);
    rp_read(ADDR_COLUMNS, data);
    if (data != 32'd5) begin
      fail($sformatf("COLUMNS reads %0d after 5 columns", data));
    end
  endtask

  task automatic run_bist();
    bit [35:0] status;
    int polls;
    longint busy_from;
    longint busy_cycles;

    power_up(2, 0);
    check_idcode();
    load_domain(rand_elem());
    set_ctrl(CTRL_RUN);
    in_pattern = PATTERN_FULL;
    out_pattern = PATTERN_FULL;

    // a start in mid-column is refused and changes nothing else
    queue_columns(2);
    wait_started(1);
    wait_cycles(1200);
    bist_request();
    polls = 0;
    forever begin
      read_mbstat(status);
      if (status[3]) begin
        break;
      end
      polls++;
      if (polls > 4) begin
        fail("a BIST start in mid-column was not refused");
      end
    end
    if (status[2] || status[0]) begin
      fail($sformatf("MBSTAT %h after a refused start", status));
    end
    rp_expect(ADDR_ERROR, ERROR_BIST_REFUSED, 32'hFFFF_FFFF);
    rp_expect(ADDR_STATUS, 32'h02, 32'h1E);
    wait_columns_out(2);

    // from idle the BIST runs, holds the column ports and clears tw_valid
    set_ctrl(CTRL_TW_VALID);
    wait_status(STATUS_IDLE, 1'b1, 50);
    rp_write(ADDR_ERROR, ERROR_BIST_REFUSED);
    bist_request();
    wait_status(STATUS_BIST_BUSY, 1'b1, 10);
    busy_from = cycle;
    rp_expect(ADDR_STATUS, 32'h04, 32'h07);
    rp_expect(ADDR_CTRL, 32'h0, 32'h2);
    set_ctrl(CTRL_ENABLE);
    wait_status(STATUS_BIST_BUSY, 1'b0, 400);
    busy_cycles = cycle - busy_from;
    $display("STATUS.bist_busy seen for %0d core cycles", busy_cycles);
    if (busy_cycles < BIST_CYCLES_MIN || busy_cycles > BIST_CYCLES_MAX) begin
      fail($sformatf("the BIST ran for about %0d core cycles", busy_cycles));
    end
    bist_wait_pass();

    // no column until the twiddles are loaded again
    queue_columns(1);
    expect_no_start(300);
    rp_expect(ADDR_STATUS, 32'h09, 32'h3F);

    // March C- ends by writing 0 to every row, so with only the round-10
    // register written again the column runs on a table of zeros. A macro
    // or a row that the BIST missed still holds the old domain.
    set_ctrl(32'h0);
    for (int i = 0; i < POINTS - 1; i++) begin
      active_tw[i] = '0;
    end
    active_tw[heap_index(10, 0)] = rand_elem();
    tw_data_known = 1'b0;
    rp_write(ADDR_TW_INDEX, INDEX_ROUND10);
    write_twiddle(active_tw[heap_index(10, 0)]);
    set_ctrl(CTRL_RUN);
    wait_columns_out(3);

    // a full reload, and no column until tw_valid is set
    set_ctrl(32'h0);
    wait_status(STATUS_IDLE, 1'b1, 50);
    queue_columns(1);
    load_domain(rand_elem());
    set_ctrl(CTRL_ENABLE);
    expect_no_start(100);
    set_ctrl(CTRL_RUN);
    wait_columns_out(4);
    rp_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF);
  endtask

  // macros and clock branches, through the bench's cell models

  // accesses of each macro in one column
  function automatic int column_accesses(int macro);
    int k;
    if (macro >= ROB_MACRO0) begin
      return 2 * ROWS_PER_BANK;
    end
    k = macro % LANE_MACROS;
    if (k < 2) begin
      return 12 * ROWS_PER_BANK;
    end
    return k < 4 ? 10 * ROWS_PER_BANK : ROWS_PER_BANK;
  endfunction

  // Lane and reorder-buffer branches whose gate the bench's model has seen
  // pass an edge. The flat netlist of the engine has no gate instances, so
  // none is seen there and the branch checks are left out, with a note.
  function automatic bit branches_seen();
    int seen;
    seen = 0;
    for (int b = 0; b <= BRANCH_ROB; b++) begin
      seen += int'(branch_seen[b]);
    end
    if (seen == 0) begin
      $display("NOTE no clock gate model in this design, so the branch clocks are not checked");
      return 1'b0;
    end
    if (seen != BRANCH_ROB + 1) begin
      fail($sformatf("only %0d of %0d branch gates seen", seen, BRANCH_ROB + 1));
    end
    return 1'b1;
  endfunction

  // The clock of every lane and of the reorder buffer is stopped while the
  // engine waits, and no macro is accessed.
  task automatic check_quiet(string when);
    bit seen;
    seen = branches_seen();
    clear_counts();
    for (int i = 0; i < 30; i++) begin
      rp_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
      rp_write(ADDR_TW_DATA0 + 8'(i % 4), 32'(rand64()));
      rp_expect(ADDR_STATUS, 32'h1, 32'h1);
    end
    for (int b = 0; b <= BRANCH_ROB && seen; b++) begin
      if (branch_edges[b] != 0) begin
        fail($sformatf("%0d edges on clock branch %0d while idle %s", branch_edges[b], b, when));
      end
    end
    for (int m = 0; m < MACROS; m++) begin
      if (macro_accesses[m] != 0) begin
        fail($sformatf("macro %0d accessed %0d times while idle %s", m, macro_accesses[m], when));
      end
    end
    tw_data_known = 1'b0;
  endtask

  task automatic check_accesses(string what, int expected [MACROS]);
    for (int m = 0; m < MACROS; m++) begin
      if (macro_accesses[m] != expected[m]) begin
        fail($sformatf("macro %0d accessed %0d times in %s, expected %0d", m, macro_accesses[m], what,
                       expected[m]));
      end
    end
  endtask

  // one BIST from idle on the faults set, then MBSTAT and STATUS
  task automatic bist_expect_flags(bit [31:0] flags);
    bit [35:0] status;
    int expected [MACROS];
    int polls;

    clear_counts();
    bist_request();
    wait_status(STATUS_BIST_BUSY, 1'b1, 10);
    wait_status(STATUS_BIST_BUSY, 1'b0, 400);
    polls = 0;
    forever begin
      read_mbstat(status);
      if (status[0] && !status[2]) begin
        break;
      end
      polls++;
      if (polls > 20) begin
        fail("MBSTAT.done never set");
      end
    end
    if (status !== {flags, 2'b00, flags != 0, 1'b1}) begin
      for (int m = 0; m < MACROS; m++) begin
        if (status[4 + m] !== flags[m]) begin
          $display("macro %0d: fail flag %b, expected %b", m, status[4 + m], flags[m]);
        end
      end
      fail($sformatf("MBSTAT %h after a BIST with faults in %h", status, flags));
    end
    rp_expect(ADDR_STATUS, flags != 0 ? 32'h18 : 32'h08, 32'h1C);
    for (int m = 0; m < MACROS; m++) begin
      expected[m] = 10 * ROWS_PER_BANK;
    end
    check_accesses("a BIST", expected);
    $display("BIST with faults in %h: MBSTAT %h", flags, status);
  endtask

  // stripe words after a column: pair B holds round 2's results and pair A
  // round 1's, element a in bank parity(a) at row a >> 1
  task automatic check_stripes(const ref elem_t column [POINTS]);
    elem_t state [POINTS];
    state = column;
    transform_rounds(state, active_tw, LOG_POINTS - 1, 2);
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < POINTS; i++) begin
        int lane;
        int address;
        int macro;
        lane = i >> 9;
        address = i & 511;
        macro = LANE_MACROS * lane + 2 * (1 - pass) + int'(^address[8:0]);
        if (macro_words[macro][address >> 1] !== state[i]) begin
          fail($sformatf("lane %0d element %0d after round %0d is not in macro %0d at row %0d", lane, address,
                         2 - pass, macro, address >> 1));
        end
      end
      transform_rounds(state, active_tw, 1, 1);
    end
  endtask

  task automatic run_macros();
    int expected [MACROS];
    elem_t column [POINTS];
    real tail;
    int extra;

    power_up(2, 0);
    check_quiet("after reset");

    // faults in half the macros, then in one, then none
    for (int m = 0; m < MACROS; m += 2) begin
      set_fault(m, FAULT_STUCK1, (37 * m + 11) % 256, (53 * m + 5) % 128);
    end
    bist_expect_flags(32'h5555_5555);
    clear_faults();
    for (int m = 1; m < MACROS; m += 2) begin
      set_fault(m, FAULT_STUCK0, (29 * m + 3) % 256, (71 * m + 9) % 128);
    end
    bist_expect_flags(32'hAAAA_AAAA);
    clear_faults();
    set_fault(LANE_MACROS * 2 + 5, FAULT_FLIP, -1, 77);
    bist_expect_flags(32'h1 << (LANE_MACROS * 2 + 5));
    clear_faults();

    // A fault that no check expects, for showing that the run refuses it.
    if ($value$plusargs("extra_fault=%d", extra)) begin
      $display("macro %0d stuck at 0 in bit 0 of row 0", extra);
      set_fault(extra, FAULT_STUCK0, 0, 0);
    end
    bist_expect_flags(32'h0);

    // a column on the zero tables that the BIST leaves
    for (int i = 0; i < POINTS - 1; i++) begin
      active_tw[i] = '0;
    end
    active_tw[heap_index(10, 0)] = rand_elem();
    tw_data_known = 1'b0;
    rp_write(ADDR_TW_INDEX, INDEX_ROUND10);
    write_twiddle(active_tw[heap_index(10, 0)]);
    wait_cycles(50);
    clear_counts();
    in_pattern = PATTERN_FULL;
    out_pattern = PATTERN_FULL;
    set_ctrl(CTRL_RUN);
    queue_columns(1);
    wait_columns_out(1);
    set_ctrl(CTRL_TW_VALID);
    wait_status(STATUS_IDLE, 1'b1, 50);
    wait_cycles(50);
    for (int m = 0; m < MACROS; m++) begin
      expected[m] = column_accesses(m);
    end
    check_accesses("a column", expected);
    for (int lane = 0; lane < 4 && branches_seen(); lane++) begin
      tail = (branch_last_ns[lane] - macro_last_ns[LANE_MACROS * lane]) / clk_period;
      $display("lane %0d: %0d clock edges in the column, the last %0.0f cycles after its last S0A access",
               lane, branch_edges[lane], tail);
      if (branch_edges[lane] == 0) begin
        fail($sformatf("no clock edge seen on lane %0d's branch", lane));
      end
    end
    column = in_column;
    check_stripes(column);
    check_quiet("after a column");
    rp_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF);
  endtask

  task automatic run_tap();
    bit [63:0] pattern;
    bit [63:0] captured;
    bit [31:0] data;

    power_up(2, 0);

    // IDCODE straight after reset, then by instruction and after a reset by TMS
    check_idcode();
    tap_instruction(IR_IDCODE);
    check_idcode();
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    check_idcode();

    // BYPASS and unused codes give a one-bit register that captures 0
    for (int code = 0; code < 16; code++) begin
      if (4'(code) == IR_IDCODE || 4'(code) == IR_MBIST || 4'(code) == IR_MBSTAT) begin
        continue;
      end
      tap_instruction(4'(code));
      pattern = rand64();
      tap_data(48, pattern, captured);
      if (captured[0] !== 1'b0 || captured[47:1] !== pattern[46:0]) begin
        fail($sformatf("instruction %b does not bypass: in %h, out %h", code, pattern[47:0],
                       captured[47:0]));
      end
    end

    // a pause in Shift-DR keeps the bits
    tap_instruction(IR_IDCODE);
    tap_enter_shift(1'b0);
    begin
      bit bit_out;
      bit unused;
      for (int i = 0; i < 32; i++) begin
        tap_step(i == 15 || i == 31, 1'b0, bit_out);
        captured[i] = bit_out;
        if (i == 15) begin
          tap_step(1'b0, 1'b0, unused);
          tap_step(1'b0, 1'b0, unused);
          tap_step(1'b1, 1'b0, unused);
          tap_step(1'b0, 1'b0, unused);
        end
      end
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE through Pause-DR reads %h", captured[31:0]));
    end

    // MBSTAT is clear after reset and the TAP leaves the core alone
    read_mbstat(captured[35:0]);
    if (captured[35:0] !== 36'h0) begin
      fail($sformatf("MBSTAT reads %h after reset", captured[35:0]));
    end
    rp_read(ADDR_STATUS, data);
    if (data !== 32'h1) begin
      fail($sformatf("STATUS reads %h after TAP traffic", data));
    end
  endtask

  // a register request crossing to the core, with a reset at a chosen point in it
  task automatic crossing_with_reset(bit core, bit port, bit tap, int offset_cycles,
                                     bit [7:0] addr, bit we, bit [31:0] wdata,
                                     output bit acked, output bit err, output bit [31:0] rdata);
    fork
      rp_access(we, addr, wdata, rdata, err, acked);
      begin
        @(negedge rp_clk);
        repeat (offset_cycles) @(posedge rp_clk);
        #(0.1 + 0.3 * rand_below(10));
        apply_resets(core, port, tap, 1);
      end
    join
    // the resets may outlast the request
    wait (rst_n === 1'b1 && rp_rst_n === 1'b1 && trst_n === 1'b1);
  endtask

  // first register access after rst_n: errors until the release reaches the port
  task automatic read_after_core_reset(bit [7:0] addr, output bit [31:0] data);
    bit err;
    bit acked;
    int tries;
    tries = 0;
    forever begin
      rp_access(1'b0, addr, '0, data, err, acked);
      if (!acked) begin
        fail("request after rst_n abandoned");
      end
      if (!err) begin
        break;
      end
      if (data !== 32'h0) begin
        fail("an error response after rst_n reads other than 0");
      end
      tries++;
      if (tries > 20) begin
        fail("the register port still refuses core requests 20 requests after rst_n");
      end
    end
  endtask

  task automatic run_reset_core();
    bit acked;
    bit err;
    bit [31:0] data;
    bit [31:0] index;

    power_up(1, 0);
    load_domain(rand_elem());
    set_ctrl(CTRL_RUN);
    rp_write(ADDR_TW_INDEX, 32'h0000_0345);
    in_pattern = PATTERN_FULL;
    out_pattern = PATTERN_RANDOM;
    out_percent = 70;

    // rst_n alone in round 5 of a column, with the previous one draining
    queue_columns(3);
    wait_started(2);
    wait_cycles(2400);
    fork
      apply_resets(1'b1, 1'b0, 1'b0, 1);
      begin
        // a core request while the core is in reset is refused
        #(25.0);
        rp_access(1'b1, ADDR_CTRL, CTRL_ENABLE, data, err, acked);
        if (rst_n === 1'b0 && (!acked || !err || data !== 32'h0)) begin
          fail("a CTRL write during rst_n was not answered with rp_err");
        end
      end
    join
    read_after_core_reset(ADDR_CTRL, data);
    if (data !== (err ? 32'h0 : CTRL_ENABLE)) begin
      fail($sformatf("CTRL reads %h after rst_n and a write answered with rp_err %0d", data, err));
    end
    rp_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF);
    rp_expect(ADDR_COLUMNS, 32'h0, 32'hFFFF_FFFF);
    rp_expect(ADDR_STATUS, 32'h01, 32'h3F);
    rp_expect(ADDR_TW_INDEX, 32'h0000_0345, 32'hFFFF_FFFF);
    columns_out = 0;
    columns_started = 0;
    in_columns_left = 1;
    expect_no_start(200);

    // the twiddles survive: the offered column runs without a reload
    set_ctrl(CTRL_RUN);
    wait_columns_out(1);

    // rst_n in each cycle of a CTRL write crossing, then no replay
    set_ctrl(32'h0);
    for (int offset = 0; offset < 12; offset++) begin
      crossing_with_reset(1'b1, 1'b0, 1'b0, offset, ADDR_CTRL, 1'b1, CTRL_ENABLE, acked, err, data);
      if (!acked) begin
        fail($sformatf("CTRL write with rst_n after %0d cycles was not acknowledged", offset));
      end
      read_after_core_reset(ADDR_CTRL, data);
      if (data !== 32'h0) begin
        fail($sformatf("CTRL reads %h after rst_n at cycle %0d of a write", data, offset));
      end
      repeat (16) @(negedge rp_clk);
      rp_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
    end

    // rst_n in each cycle of a twiddle write, which is applied once or not at all
    for (int offset = 0; offset < 12; offset++) begin
      rp_write(ADDR_TW_INDEX, 32'h0000_0400 + offset);
      write_twiddle(lane_entry(2, offset, active_tw));
      rp_write(ADDR_TW_INDEX, 32'h0000_0400 + offset);
      crossing_with_reset(1'b1, 1'b0, 1'b0, offset, ADDR_TW_WRITE, 1'b1, '0, acked, err, data);
      if (!acked) begin
        fail($sformatf("TW_WRITE with rst_n after %0d cycles was not acknowledged", offset));
      end
      rp_read(ADDR_TW_INDEX, index);
      if (err && index !== 32'h0000_0400 + offset) begin
        fail($sformatf("TW_INDEX %h after a TW_WRITE answered with rp_err", index));
      end
      if (index !== 32'h0000_0400 + offset && index !== 32'h0000_0401 + offset) begin
        fail($sformatf("TW_INDEX %h after a TW_WRITE cut by rst_n", index));
      end
      repeat (16) @(negedge rp_clk);
      rp_expect(ADDR_TW_INDEX, index, 32'hFFFF_FFFF);
      $display("rst_n %0d cycles into TW_WRITE: rp_err %0d, TW_INDEX %h", offset, err, index);
    end

    // the table is whole and the engine runs
    read_after_core_reset(ADDR_CTRL, data);
    set_ctrl(CTRL_RUN);
    queue_columns(2);
    wait_columns_out(3);
  endtask

  task automatic run_reset_port();
    bit acked;
    bit err;
    bit [31:0] data;
    bit [31:0] ctrl_value;

    power_up(1, 0);
    load_domain(rand_elem());
    set_ctrl(CTRL_RUN);
    in_pattern = PATTERN_FULL;
    out_pattern = PATTERN_RANDOM;
    out_percent = 80;

    // rp_rst_n alone in mid-column leaves the columns and CTRL alone
    queue_columns(3);
    wait_started(2);
    wait_cycles(1000);
    rp_write(ADDR_TW_INDEX, 32'h0000_0ABC);
    rp_write(ADDR_TW_DATA0 + 8'd2, 32'h1234_5678);
    fork
      apply_resets(1'b0, 1'b1, 1'b0, 1);
      begin
        // a request during the reset is held off until it ends
        #(1.0);
        @(negedge rp_clk);
        rp_access(1'b0, ADDR_ID, '0, data, err, acked);
        if (!acked || err || data !== ID_VALUE) begin
          fail("ID read across rp_rst_n failed");
        end
      end
    join
    rp_expect(ADDR_TW_INDEX, 32'h0, 32'hFFFF_FFFF);
    for (int word = 0; word < 4; word++) begin
      rp_expect(ADDR_TW_DATA0 + 8'(word), 32'h0, 32'hFFFF_FFFF);
    end
    rp_expect(ADDR_CTRL, CTRL_RUN, 32'hFFFF_FFFF);
    wait_columns_out(3);
    rp_expect(ADDR_COLUMNS, 32'd3, 32'hFFFF_FFFF);

    // rp_rst_n in each cycle of a CTRL write: no acknowledge, then no replay
    ctrl_value = CTRL_TW_VALID;
    set_ctrl(ctrl_value);
    for (int offset = 0; offset < 12; offset++) begin
      bit [31:0] written;
      written = offset % 2 == 0 ? 32'h0 : CTRL_TW_VALID;
      if (written == ctrl_value) begin
        written = CTRL_ENABLE;
      end
      crossing_with_reset(1'b0, 1'b1, 1'b0, offset, ADDR_CTRL, 1'b1, written, acked, err, data);
      if (acked) begin
        $display("rp_rst_n %0d cycles into a CTRL write: acknowledged before the reset", offset);
      end

      // the first request after the reset, in its first cycle
      rp_read(ADDR_CTRL, data);
      if (data !== ctrl_value && data !== written) begin
        fail($sformatf("CTRL reads %h, neither the old %h nor the written %h", data, ctrl_value,
                       written));
      end
      if (acked && data !== written) begin
        fail("an acknowledged CTRL write was lost");
      end
      ctrl_value = data == CTRL_TW_VALID ? 32'h0 : CTRL_TW_VALID;
      rp_write(ADDR_CTRL, ctrl_value);
      repeat (16) @(negedge rp_clk);
      rp_expect(ADDR_CTRL, ctrl_value, 32'hFFFF_FFFF);
    end

    // a read in flight under rp_rst_n is never answered, even late
    crossing_with_reset(1'b0, 1'b1, 1'b0, 3, ADDR_COLUMNS, 1'b0, '0, acked, err, data);
    repeat (20) @(negedge rp_clk);
    rp_expect(ADDR_COLUMNS, 32'd3, 32'hFFFF_FFFF);

    // the engine still runs
    set_ctrl(CTRL_RUN);
    queue_columns(1);
    wait_columns_out(4);
  endtask

  task automatic run_reset_tap();
    bit [35:0] status;
    bit [31:0] data;
    bit unused;
    int started;

    power_up(1, 0);

    // trst_n in each core cycle after a BIST start's Update-DR
    started = 0;
    for (int offset = 0; offset < 12; offset++) begin
      bist_request_to_update();
      @(negedge tck);
      #(0.2 + offset * clk_period);
      apply_resets(1'b0, 1'b0, 1'b1, 1);
      check_idcode();
      // a BIST lasts far longer than the IDCODE read, so one that started is still busy
      rp_read(ADDR_STATUS, data);
      if (data[STATUS_BIST_BUSY]) begin
        started++;
        bist_wait_pass();
      end else begin
        repeat (10) @(negedge rp_clk);
        rp_expect(ADDR_STATUS, 32'h01, 32'h05);
      end
      $display("trst_n %0d core cycles after Update-DR: BIST %s", offset,
               data[STATUS_BIST_BUSY] ? "ran" : "cleared");
    end
    if (started == 0 || started == 12) begin
      $display("note: the sweep did not reach both outcomes (%0d of 12 started)", started);
    end

    load_domain(rand_elem());
    set_ctrl(CTRL_RUN);
    in_pattern = PATTERN_FULL;
    out_pattern = PATTERN_FULL;

    // trst_n in mid-column and in mid-shift leaves the columns alone
    queue_columns(2);
    wait_started(1);
    tap_instruction(IR_BYPASS);
    tap_enter_shift(1'b1);
    tap_step(1'b0, 1'b1, unused);
    tap_step(1'b0, 1'b1, unused);
    fork
      apply_resets(1'b0, 1'b0, 1'b1, 1);
      begin
        // TMS moves during the reset, and the TAP must not follow
        repeat (3) begin
          @(negedge tck);
          tms = 1'b0;
          tdi = 1'b1;
        end
      end
    join
    tap_state = TLR;
    check_idcode();
    read_mbstat(status);
    if (status[2:0] !== 3'b001) begin
      fail($sformatf("MBSTAT %h after the sweep", status));
    end
    wait_columns_out(2);
    rp_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF);
  endtask

  task automatic run_reset_all();
    bit acked;
    bit err;
    bit [31:0] data;
    bit [35:0] status;

    // from a random start, all three at their minimum lengths
    power_up(1, 200);
    check_idcode();

    // all together in core cycles around a BIST start: the start is cleared. A BIST
    // that reached the core is cut short and may leave the twiddle banks written,
    // so this comes before the load.
    for (int offset = 0; offset < 10; offset++) begin
      bist_request_to_update();
      @(negedge tck);
      #(0.2 + 2 * offset * clk_period);
      apply_resets(1'b1, 1'b1, 1'b1, 1);
      read_after_core_reset(ADDR_STATUS, data);
      repeat (40) @(negedge rp_clk);
      rp_read(ADDR_STATUS, data);
      if (data[STATUS_BIST_BUSY]) begin
        fail($sformatf("a BIST runs after rst_n at core cycle %0d of its start", 2 * offset));
      end
    end
    check_idcode();

    // rst_n alone in a running BIST stops it for good
    bist_request();
    wait_status(STATUS_BIST_BUSY, 1'b1, 10);
    wait_cycles(500 + rand_below(1500));
    apply_resets(1'b1, 1'b0, 1'b0, 1);
    read_after_core_reset(ADDR_STATUS, data);
    if (data[STATUS_BIST_BUSY] !== 1'b0 || data[STATUS_IDLE] !== 1'b1) begin
      fail($sformatf("STATUS reads %h after rst_n in a running BIST", data));
    end
    wait_cycles(3000);
    rp_expect(ADDR_STATUS, 32'h01, 32'h07);
    read_mbstat(status);
    if (status[2] !== 1'b0) begin
      fail($sformatf("MBSTAT %h after rst_n in a running BIST", status));
    end

    // all together in each cycle of a crossing request
    for (int offset = 0; offset < 12; offset++) begin
      crossing_with_reset(1'b1, 1'b1, 1'b1, offset, ADDR_CTRL, 1'b1, CTRL_ENABLE, acked, err, data);
      read_after_core_reset(ADDR_CTRL, data);
      if (data !== 32'h0) begin
        fail($sformatf("CTRL reads %h after all resets at cycle %0d of a write", data, offset));
      end
      repeat (16) @(negedge rp_clk);
      rp_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
    end
    check_idcode();

    load_domain(rand_elem());
    set_ctrl(CTRL_RUN);
    in_pattern = PATTERN_RANDOM;
    in_percent = 80;
    out_pattern = PATTERN_RANDOM;
    out_percent = 80;

    // all together in mid-traffic
    queue_columns(3);
    wait_started(2);
    wait_cycles(1700);
    apply_resets(1'b1, 1'b1, 1'b1, 1);
    rp_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    check_idcode();
    read_after_core_reset(ADDR_STATUS, data);
    if (data !== 32'h1) begin
      fail($sformatf("STATUS reads %h after all resets", data));
    end
    rp_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
    rp_expect(ADDR_TW_INDEX, 32'h0, 32'hFFFF_FFFF);
    rp_expect(ADDR_COLUMNS, 32'h0, 32'hFFFF_FFFF);

    // the twiddle entries survived
    columns_out = 0;
    columns_started = 0;
    in_columns_left = 2;
    set_ctrl(CTRL_RUN);
    wait_columns_out(2);
  endtask

  // STALLS against the bench's own count

  // The bench sees the register crossing only from the port, so each access
  // is placed in core cycles by its rp_clk edges. By the plan's handshake the
  // core takes a request on its third edge after the rp_clk edge that samples
  // it (two synchronizer flops, then the take). Where the crossing was quiet
  // and no clock edges coincide we model that latency and check the count
  // exactly. Otherwise we bound the take between that edge and the last core
  // edge before the acknowledge's synchronizer, and the read between the
  // counts at both ends. Either way a read taken in cycle m holds the stalls
  // seen at the port up to cycle m - 2.
  int stalls_exact_reads;
  int stalls_exact_clears;
  int stalls_bound_reads;
  int stalls_meeting_reads;
  int stalls_meeting_clears;
  int stalls_inlane_accesses;

  function automatic longint stalls_at(longint edge_cycle);
    if (edge_cycle <= 0) begin
      return 0;
    end
    if (edge_cycle > cycle || cycle - edge_cycle >= STALL_LOG) begin
      fail($sformatf("stall count of core cycle %0d is not kept", edge_cycle));
    end
    return stall_log[edge_cycle % STALL_LOG];
  endfunction

  task automatic wait_crossing_quiet();
    while ($realtime - rp_core_ack_ns < CROSSING_QUIET * rp_period) begin
      @(negedge rp_clk);
    end
  endtask

  // core cycles in which the last request can have been taken
  task automatic take_window(output longint first, output longint last, output bit exact);
    longint since;
    exact = rp_call_quiet && rp_call_clear;
    first = rp_call_from + (rp_call_clear ? 3 : 2);
    last = rp_call_to;
    if (first > last) begin
      fail($sformatf("STALLS acknowledged before the core can have taken it (cycles %0d to %0d)", first,
                     last));
    end
    if (exact) begin
      last = first;
    end
    since = columns_started > 1 ? first - start_cycle[columns_started - 1] : -1;
    if (since >= INLANE_FROM && since < INLANE_TO) begin
      stalls_inlane_accesses++;
    end
  endtask

  task automatic stalls_read(bit quiet, bit after_reset, output bit [31:0] data);
    bit err;
    bit acked;
    int tries;
    longint first;
    longint last;
    longint low;
    longint high;
    bit exact;

    if (quiet) begin
      wait_crossing_quiet();
    end
    tries = 0;
    forever begin
      rp_access(1'b0, ADDR_STALLS, '0, data, err, acked);
      if (!acked) begin
        fail("STALLS read abandoned");
      end
      if (!err) begin
        break;
      end
      if (!after_reset || data !== 32'h0) begin
        fail($sformatf("STALLS read answered with rp_err, data %h", data));
      end
      tries++;
      if (tries > 20) begin
        fail("STALLS still refused 20 requests after rst_n");
      end
    end
    check_latency(ADDR_STALLS);

    take_window(first, last, exact);
    low = stalls_at(first - 2) - stall_base_min;
    high = stalls_at(last - 2) - stall_base_max;
    if (low < 0) begin
      low = 0;
    end
    low = low > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : low;
    high = high > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : high;
    if (longint'(data) < low || longint'(data) > high) begin
      $display("STALLS taken in core cycles %0d to %0d, stalls %0d to %0d since the clear", first, last,
               low, high);
      fail($sformatf("STALLS reads %0d", data));
    end
    if (exact) begin
      stalls_exact_reads++;
      if (stalls_at(first - 1) != stalls_at(first - 2)) begin
        stalls_meeting_reads++;
      end
    end else begin
      stalls_bound_reads++;
    end
  endtask

  task automatic stalls_clear(bit quiet);
    bit [31:0] wdata;
    bit [31:0] data;
    bit err;
    bit acked;
    longint first;
    longint last;
    bit exact;

    if (quiet) begin
      wait_crossing_quiet();
    end
    case (rand_below(3))
      0: wdata = 32'h0;
      1: wdata = 32'hFFFF_FFFF;
      default: wdata = 32'(rand64());
    endcase
    rp_access(1'b1, ADDR_STALLS, wdata, data, err, acked);
    if (!acked || err) begin
      fail($sformatf("STALLS write: acknowledge %0d, rp_err %0d", acked, err));
    end
    check_latency(ADDR_STALLS);

    // the clear wins over a cycle counted in its own edge
    take_window(first, last, exact);
    stall_base_min = stalls_at(last - 1);
    stall_base_max = stalls_at(first - 1);
    if (exact) begin
      stalls_exact_clears++;
      if (stalls_at(first - 1) != stalls_at(first - 2)) begin
        stalls_meeting_clears++;
      end
    end
  endtask

  // reads and clears at random until the given number of columns has left
  task automatic stalls_traffic(int target);
    longint limit;
    bit [31:0] data;
    limit = cycle + longint'(20000 * (target - columns_out + 1));
    while (columns_out < target) begin
      repeat (rand_below(12)) @(negedge rp_clk);
      if (rand_below(4) == 0) begin
        stalls_clear(rand_below(4) != 0);
      end else begin
        stalls_read(rand_below(4) != 0, 1'b0, data);
      end
      if (cycle > limit) begin
        fail($sformatf("only %0d of %0d columns delivered", columns_out, target));
      end
    end
  endtask

  task automatic wait_out_valid();
    longint limit;
    limit = cycle + 64'(20000);
    while (out_valid !== 1'b1) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("out_valid never rose");
      end
    end
  endtask

  task automatic run_stall_count();
    bit [31:0] data;
    bit [31:0] kept;
    string reset_name [3];

    reset_name[0] = "rp_rst_n";
    reset_name[1] = "trst_n";
    reset_name[2] = "rst_n";

    // nothing counted after the resets at their minimum lengths
    power_up(1, 0);
    rp_expect(ADDR_ID, 32'h4E54_0101, 32'hFFFF_FFFF);
    stalls_read(1'b0, 1'b0, data);
    load_domain(rand_elem());
    set_ctrl(CTRL_RUN);
    in_pattern = PATTERN_FULL;
    out_pattern = PATTERN_STALLS;

    // Patterns of four seeds, two columns each. With the input at full rate
    // each column drains under the next one's in-lane rounds.
    for (int round = 0; round < 4; round++) begin
      random_state = (seed + 64'(round) * 64'd7919) ^ 64'h5EED_57A1_0000_0000;
      out_burst_left = 0;
      queue_columns(2);
      stalls_traffic(columns_out + 2);
    end

    // a clear while idle, and nothing counted while idle
    set_ctrl(CTRL_TW_VALID);
    wait_status(STATUS_IDLE, 1'b1, 50);
    stalls_read(1'b1, 1'b0, data);
    stalls_clear(1'b1);
    stalls_read(1'b1, 1'b0, data);
    wait_cycles(500);
    stalls_read(1'b1, 1'b0, data);
    if (data !== 32'h0) begin
      fail($sformatf("STALLS reads %0d after a clear while idle", data));
    end

    // Each reset alone in a long stall, at its minimum length, with a read
    // and a clear that meet counted cycles first and a read in the first
    // cycle after the reset.
    for (int kind = 0; kind < 3; kind++) begin
      set_ctrl(CTRL_RUN);
      out_pattern = PATTERN_OFF;
      queue_columns(1);
      wait_out_valid();
      wait_cycles(50 + rand_below(200));
      stalls_read(1'b1, 1'b0, data);
      stalls_clear(1'b1);
      wait_cycles(20 + rand_below(100));
      stalls_read(1'b1, 1'b0, data);
      wait_cycles(rand_below(40));
      case (kind)
        0: apply_resets(1'b0, 1'b1, 1'b0, 1);
        1: apply_resets(1'b0, 1'b0, 1'b1, 1);
        default: apply_resets(1'b1, 1'b0, 1'b0, 1);
      endcase
      fork
        stalls_read(1'b0, kind == 2, data);
        if (kind == 1) begin
          check_idcode();
        end
      join
      $display("STALLS reads %0d in the first cycle after %s", data, reset_name[kind]);
      if (kind < 2 && data == 32'h0) begin
        fail("STALLS lost its count in a reset that must leave it");
      end
      out_pattern = PATTERN_STALLS;
      if (kind == 2) begin
        if (data !== 32'h0) begin
          fail($sformatf("STALLS reads %0d after rst_n", data));
        end
        columns_out = 0;
        columns_started = 0;
        in_columns_left = 0;
        in_have_column = 1'b0;
        set_ctrl(CTRL_RUN);
        queue_columns(1);
        stalls_traffic(1);
      end else begin
        stalls_traffic(columns_out + 1);
      end
    end

    // a stall of over 65,536 cycles, so that the count carries past its low 16 bits
    out_pattern = PATTERN_OFF;
    queue_columns(1);
    wait_out_valid();
    stalls_clear(1'b1);
    wait_cycles(65600);
    stalls_read(1'b1, 1'b0, data);
    if (data < 32'h0001_0000) begin
      fail($sformatf("STALLS reads %0d after the long stall", data));
    end
    out_pattern = PATTERN_STALLS;
    wait_columns_out(columns_out + 1);

    // the count stands through a BIST
    queue_columns(1);
    wait_columns_out(columns_out + 1);
    set_ctrl(CTRL_TW_VALID);
    wait_status(STATUS_IDLE, 1'b1, 50);
    stalls_read(1'b1, 1'b0, kept);
    if (kept == 32'h0) begin
      fail("STALLS is 0 before the BIST, so the BIST case proves nothing");
    end
    bist_request();
    wait_status(STATUS_BIST_BUSY, 1'b1, 10);
    stalls_read(1'b1, 1'b0, data);
    if (data !== kept) begin
      fail($sformatf("STALLS reads %0d in a BIST, %0d before it", data, kept));
    end
    bist_wait_pass();
    stalls_read(1'b1, 1'b0, data);
    if (data !== kept) begin
      fail($sformatf("STALLS reads %0d after a BIST, %0d before it", data, kept));
    end

    $display("stalled cycles %0d, %0d single, %0d of %0d or more, %0d in in-lane rounds", stall_total,
             stall_singles, stall_longs, STALL_LONG, stall_inlane);
    $display("STALLS reads %0d exact and %0d bounded, clears %0d exact", stalls_exact_reads,
             stalls_bound_reads, stalls_exact_clears);
    $display("STALLS reads %0d and clears %0d in a counted cycle, %0d accesses in in-lane rounds",
             stalls_meeting_reads, stalls_meeting_clears, stalls_inlane_accesses);
    if (stall_singles == 0 || stall_longs == 0 || stall_inlane == 0 || stalls_inlane_accesses == 0
        || stalls_meeting_reads == 0 || stalls_meeting_clears == 0 || stalls_exact_reads < 20) begin
      fail("the run did not reach every STALLS case");
    end
  endtask

  // fixed vectors of the Python model
  string case_files [3];
  localparam bit [127:0] SENTINEL = 128'hA5A5_0F0F_A5A5_0F0F_5A5A_F0F0_5A5A_F0F0;
  bit [127:0] case_twiddle [2049];
  bit [127:0] case_input [POINTS];
  bit [127:0] case_output [POINTS];

  // A missing file fails the run. Every element is preset to a value that no
  // case holds, so a short file is caught too.
  task automatic read_case(string name);
    string path;
    int handle;
    for (int i = 0; i < 2049; i++) begin
      case_twiddle[i] = SENTINEL;
    end
    for (int i = 0; i < POINTS; i++) begin
      case_input[i] = SENTINEL;
      case_output[i] = SENTINEL;
    end
    foreach (case_files[k]) begin
      path = {"tests/cases/", name, case_files[k]};
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail($sformatf("cannot read %s", path));
      end
      $fclose(handle);
    end
    $readmemh({"tests/cases/", name, "_twiddle.hex"}, case_twiddle);
    $readmemh({"tests/cases/", name, "_input.hex"}, case_input);
    $readmemh({"tests/cases/", name, "_output.hex"}, case_output);
    for (int i = 0; i < POINTS; i++) begin
      if (case_input[i] == SENTINEL || case_output[i] == SENTINEL) begin
        fail($sformatf("case %s has no element %0d", name, i));
      end
    end
    for (int i = 0; i < 2049; i++) begin
      if (case_twiddle[i] == SENTINEL) begin
        fail($sformatf("case %s has no twiddle %0d", name, i));
      end
    end
  endtask

  task automatic run_vectors();
    string names [2];
    elem_t offset;
    elem_t table_value;

    names[0] = "coset";
    names[1] = "subspace";
    case_files[0] = "_twiddle.hex";
    case_files[1] = "_input.hex";
    case_files[2] = "_output.hex";
    power_up(2, 0);
    in_pattern = PATTERN_FULL;
    out_pattern = PATTERN_RANDOM;
    out_percent = 90;

    for (int c = 0; c < 2; c++) begin
      read_case(names[c]);

      // t(0, 0) is What_0(w(0)) = offset, and lane 0 holds it at entry 255
      offset = case_twiddle[255];
      compute_twiddles(offset);
      for (int lane = 0; lane < 4; lane++) begin
        for (int entry = 0; entry < LANE_ENTRIES; entry++) begin
          table_value = lane_entry(lane, entry, loading_tw);
          if (case_twiddle[LANE_ENTRIES * lane + entry] !== table_value) begin
            fail($sformatf("case %s, lane %0d entry %0d: file %h, bench model %h", names[c], lane,
                           entry, case_twiddle[LANE_ENTRIES * lane + entry], table_value));
          end
        end
      end
      if (case_twiddle[2048] !== loading_tw[heap_index(10, 0)]) begin
        fail($sformatf("case %s: round-10 twiddle differs from the bench model", names[c]));
      end
      for (int i = 0; i < POINTS; i++) begin
        work_column[i] = case_input[i];
      end
      transform(work_column, loading_tw);
      for (int i = 0; i < POINTS; i++) begin
        if (work_column[i] !== case_output[i]) begin
          fail($sformatf("case %s, element %0d: file %h, bench model %h", names[c], i,
                         case_output[i], work_column[i]));
        end
      end
      $display("case %s: the bench model matches the file (offset %h)", names[c], offset);

      // the engine, loaded from the file's table, against the file's output
      if (c > 0) begin
        set_ctrl(32'h0);
        wait_status(STATUS_IDLE, 1'b1, 50);
      end
      for (int i = 0; i < POINTS; i++) begin
        vector_input[i] = case_input[i];
        work_column[i] = case_output[i];
      end
      use_vector_input = 1'b1;
      rp_write(ADDR_TW_INDEX, 32'h0);
      for (int i = 0; i < 4 * LANE_ENTRIES; i++) begin
        write_twiddle(case_twiddle[i]);
      end
      rp_write(ADDR_TW_INDEX, INDEX_ROUND10);
      write_twiddle(case_twiddle[2048]);
      active_tw = loading_tw;
      set_ctrl(CTRL_RUN);
      queue_columns(2);
      wait_columns_out(2 * c + 2);
      $display("case %s: the engine matches the file", names[c]);
    end
  endtask

  // main

  initial begin
    bit known;

    test_name = "workload";
    seed = 64'd1;
    clk_period = 0.9375;
    rp_period = 5.0 * 1.000731;
    tck_period = 20.0 * 1.001129;
    watchdog_us = 3000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("rp_period_ns=%f", rp_period));
    void'($value$plusargs("tck_period_ns=%f", tck_period));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    random_state = seed ^ 64'h5EED_0000_0000_0000;
    clk = 1'b0;
    rp_clk = 1'b0;
    tck = 1'b0;
    cycle = 0;
    last_rise_ns = 0.0;

    // every bench variable is set here, since a netlist run may fill the rest at random
    judge = 1'b0;
    noise = 1'b0;
    in_pattern = PATTERN_OFF;
    in_percent = 100;
    in_columns_left = 0;
    in_beat = 0;
    in_have_column = 1'b0;
    in_took = 1'b0;
    in_sequence_index = 0;
    in_burst_left = 0;
    in_burst_level = 1'b0;
    use_vector_input = 1'b0;
    start_allowed = 1'b0;
    columns_started = 0;
    out_pattern = PATTERN_OFF;
    out_percent = 100;
    out_beat = 0;
    columns_out = 0;
    out_sequence_index = 0;
    out_burst_left = 0;
    out_burst_level = 1'b0;
    out_waiting = 1'b0;
    out_waiting_data = '0;
    drain_state = 0;
    drain_count = 0;
    expect_head = 0;
    expect_count = 0;
    rp_outstanding = 1'b0;
    rp_abandon = 1'b0;
    rp_next_ns = -1.0;
    rp_latency = 0;
    rp_after_reset = 1'b0;
    tw_data_known = 1'b0;
    for (int i = 0; i < 4; i++) begin
      tw_data_shadow[i] = '0;
    end
    for (int i = 0; i < MAX_COLUMNS; i++) begin
      start_cycle[i] = 0;
      start_ns[i] = 0.0;
      drain_from_ns[i] = 0.0;
      drain_to_ns[i] = 0.0;
    end
    tap_state = TLR;
    stall_total = 0;
    for (int i = 0; i < STALL_LOG; i++) begin
      stall_log[i] = 0;
    end
    stall_base_min = 0;
    stall_base_max = 0;
    stall_run = 0;
    stall_singles = 0;
    stall_longs = 0;
    stall_inlane = 0;
    rp_rise_cycle = 0;
    rp_rise_prev = 0;
    rp_rise_clear = 1'b0;
    rp_core_ack_ns = 0.0;
    rp_call_quiet = 1'b0;
    rp_call_clear = 1'b0;
    rp_call_from = 0;
    rp_call_to = 0;
    stalls_exact_reads = 0;
    stalls_exact_clears = 0;
    stalls_bound_reads = 0;
    stalls_meeting_reads = 0;
    stalls_meeting_clears = 0;
    stalls_inlane_accesses = 0;
    clear_faults();
    clear_counts();
    clear_seen();
    init_model();
    make_sequence();

    // A netlist starts from a random state, so the resets are held from the
    // first instant, before any clock edge.
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    trst_n = 1'b0;
    start_clocks();

    $display("test %s, seed %0d, clk %0.4f ns, rp_clk %0.4f ns, tck %0.4f ns", test_name, seed,
             clk_period, rp_period, tck_period);

    known = 1'b1;
    case (test_name)
      "workload": run_sustained(1'b1);
      "back_to_back": run_sustained(1'b0);
      // The sign-off command allows twelve runs, so the stalls run goes on to
      // the STALLS register as well.
      "stalls": begin
        run_stalls();
        run_stall_count();
      end
      "twiddles": run_twiddles();
      "bist": run_bist();
      "tap": run_tap();
      "macros": run_macros();
      "reset_core": run_reset_core();
      "reset_port": run_reset_port();
      "reset_tap": run_reset_tap();
      "reset_all": run_reset_all();
      "vectors": run_vectors();
      "stall_count": run_stall_count();
      default: known = 1'b0;
    endcase
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
    end

    // nothing left over
    if (expect_count != 0) begin
      fail("columns left in flight at the end");
    end
    $display("%0d columns started, %0d delivered, %0.1f us simulated", columns_started, columns_out,
             $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  end

endmodule
