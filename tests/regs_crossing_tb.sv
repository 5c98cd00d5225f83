// Register crossing under a register port reset, at clock ratios that the
// engine's bench does not run
//
// The register port holds a core request's fields from its launch to the
// next launch, and the held twiddle word has no reset, so that a reset of
// the port during a transfer cannot change what the core may still sample
// (ntt_regs_port). The engine's bench runs clk and rp_clk at their
// specified periods only, where the core commits a twiddle write about four
// of its cycles after the launch, inside one rp_clk cycle, before a port
// reset can reach the held word. This bench runs the port and core halves
// of the crossing alone, with their reset synchronizers as the engine wires
// them, rp_clk at 5 ns and clk from its specified 0.9375 ns to 20 ns, each
// at several phases. In every trial it writes a new random twiddle word and
// index, sends TW_WRITE and asserts rp_rst_n at a set time after the
// request is presented, from before the launch to after the commit. Every
// twiddle commit in the core's clock must carry the word and index of the
// trial, and a trial whose reset comes after the commit must have one. The
// counts of trials whose commit came after the reset asserted show that the
// window was reached.
//
// Pass: REGS CROSSING PASS. Fail: REGS CROSSING FAIL and exit 1.

`timescale 1ns / 1ps

module regs_crossing_tb;
  import ntt_pkg::*;

  localparam real RP_PERIOD = 5.0;
  localparam int PERIODS = 9;
  localparam int PHASES = 4;
  localparam int DELAYS = 48;

  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic rst_n;
  logic rp_rst_n;
  logic test_mode = 1'b0;

  logic rp_req = 1'b0;
  logic rp_we = 1'b0;
  logic [7:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic rp_ack;
  logic rp_err;
  logic [31:0] rp_rdata;

  logic core_rst_n;
  logic port_rst_core_n;
  logic port_rst_n;
  logic core_rst_port_n;
  logic core_req;
  logic [3:0] core_addr;
  logic core_we;
  logic [1:0] core_wdata;
  logic [ELEM_W-1:0] core_tw_data;
  logic [11:0] core_tw_index;
  logic core_ack;
  logic [31:0] core_rdata;
  logic core_stored;
  logic ctrl_enable;
  logic tw_valid;
  logic tw_commit;
  logic [1:0] tw_lane;
  logic [8:0] tw_entry;
  logic tw_round10;

  // core clock periods, ns: the specified one first
  function automatic real clk_period(input int index);
    case (index)
      0: return 0.9375;
      1: return 1.5;
      2: return 2.5;
      3: return 3.7;
      4: return 5.0;
      5: return 6.3;
      6: return 9.0;
      7: return 13.0;
      default: return 20.0;
    endcase
  endfunction

  real clk_half = 0.46875;
  real clk_phase = 0.0;
  bit clk_run = 1'b0;

  // reset synchronizers and the two halves, wired as in ntt_engine
  ntt_rst u_core_rst (.clk(clk), .rst_in_n(rst_n), .test_mode(test_mode), .rst_out_n(core_rst_n));
  ntt_rst u_port_rst_core (.clk(clk), .rst_in_n(rp_rst_n), .test_mode(test_mode), .rst_out_n(port_rst_core_n));
  ntt_rst u_port_rst (.clk(rp_clk), .rst_in_n(rp_rst_n), .test_mode(test_mode), .rst_out_n(port_rst_n));
  ntt_rst u_core_rst_port (.clk(rp_clk), .rst_in_n(rst_n), .test_mode(test_mode), .rst_out_n(core_rst_port_n));

  ntt_regs_port u_regs_port (
    .clk(rp_clk),
    .rst_n(port_rst_n),
    .core_rst_n(core_rst_port_n),
    .rp_req(rp_req),
    .rp_we(rp_we),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_err(rp_err),
    .rp_rdata(rp_rdata),
    .core_req(core_req),
    .core_addr(core_addr),
    .core_we(core_we),
    .core_wdata(core_wdata),
    .core_tw_data(core_tw_data),
    .core_tw_index(core_tw_index),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .core_stored(core_stored)
  );

  // The engine is idle throughout, so a twiddle write is stored.
  ntt_regs_core u_regs_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_core_n),
    .req(core_req),
    .req_addr(core_addr),
    .req_we(core_we),
    .req_wdata(core_wdata),
    .req_tw_index(core_tw_index),
    .ack(core_ack),
    .rdata(core_rdata),
    .stored(core_stored),
    .idle(1'b1),
    .loading(1'b0),
    .bist_busy(1'b0),
    .bist_done(1'b0),
    .bist_fail(1'b0),
    .bist_start(1'b0),
    .bist_refused(1'b0),
    .column_done(1'b0),
    .stall(1'b0),
    .ctrl_enable(ctrl_enable),
    .tw_valid(tw_valid),
    .tw_commit(tw_commit),
    .tw_lane(tw_lane),
    .tw_entry(tw_entry),
    .tw_round10(tw_round10)
  );

  always #(RP_PERIOD / 2) rp_clk = ~rp_clk;

  initial begin
    forever begin
      wait (clk_run);
      #(clk_phase);
      while (clk_run) begin
        #(clk_half) clk = ~clk;
      end
      clk = 1'b0;
    end
  end

  int failures = 0;
  task automatic fail(input string text);
    failures++;
    if (failures <= 10) begin
      $display("REGS CROSSING FAIL %s (%0.3f ns)", text, $realtime);
    end
  endtask

  // the word and index of the trial, and what the core committed
  logic [ELEM_W-1:0] trial_word;
  logic [11:0] trial_index;
  int commits;
  real commit_ns;

  // The lanes take the word in the cycle of tw_commit, from the held
  // request fields, and the index one cycle earlier (ntt_regs_core).
  always @(posedge clk) begin
    if (tw_commit === 1'b1) begin
      commits++;
      commit_ns = $realtime;
      if (core_tw_data !== trial_word) begin
        fail($sformatf("clk %0.4f ns: twiddle word %h committed, the trial wrote %h",
                       2 * clk_half, core_tw_data, trial_word));
      end
      if ({tw_round10, tw_lane, tw_entry} !== trial_index) begin
        fail($sformatf("clk %0.4f ns: index %h committed, the trial wrote %h",
                       2 * clk_half, {tw_round10, tw_lane, tw_entry}, trial_index));
      end
    end
  end

  // One register request: presented after a falling edge of rp_clk, held
  // until a falling edge sees rp_ack, or given up when rp_rst_n asserts.
  task automatic request(input bit we, input bit [7:0] addr, input bit [31:0] data);
    int waited = 0;
    @(negedge rp_clk);
    rp_req = 1'b1;
    rp_we = we;
    rp_addr = addr;
    rp_wdata = data;
    forever begin
      @(negedge rp_clk);
      waited++;
      if (rp_ack === 1'b1 || rp_rst_n === 1'b0) begin
        break;
      end
      if (waited > 200) begin
        fail($sformatf("no acknowledge to address %h", addr));
        break;
      end
    end
    rp_req = 1'b0;
    rp_we = 1'b0;
  endtask

  function automatic bit [31:0] random32();
    return $urandom();
  endfunction

  int trials = 0;
  int after_reset[PERIODS];
  int committed_trials[PERIODS];

  task automatic trial(input int period_index, input int phase, input int delay_index);
    real reset_at;
    real sent_ns;
    clk_run = 1'b0;
    #(3 * RP_PERIOD);
    clk_half = clk_period(period_index) / 2;
    clk_phase = clk_period(period_index) * phase / PHASES + 0.013;
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    clk_run = 1'b1;
    #(4 * RP_PERIOD + 4 * clk_period(period_index));
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    #(4 * RP_PERIOD + 8 * clk_period(period_index));

    trial_word = {random32(), random32(), random32(), random32()};
    trial_index = {1'b0, 11'(random32())};
    commits = 0;
    request(1'b1, 8'h04, {20'b0, trial_index});
    for (int word = 0; word < 4; word++) begin
      request(1'b1, 8'(8'h05 + word), trial_word[32 * word +: 32]);
    end

    // TW_WRITE, with the port reset a set time after it is presented
    reset_at = 0.35 * delay_index * (clk_period(period_index) > 1.0 ? clk_period(period_index) : 1.0);
    sent_ns = 0.0;
    fork
      request(1'b1, 8'h09, 32'b0);
      begin
        wait (rp_req === 1'b1 && rp_addr === 8'h09);
        sent_ns = $realtime;
        #(reset_at);
        rp_rst_n = 1'b0;
      end
    join
    wait (rp_rst_n === 1'b0);
    #(3 * RP_PERIOD + 6 * clk_period(period_index));
    rp_rst_n = 1'b1;
    #(4 * RP_PERIOD + 12 * clk_period(period_index));

    trials++;
    if (commits > 1) begin
      fail($sformatf("clk %0.4f ns: %0d commits of one request", clk_period(period_index), commits));
    end
    // The core commits within a few of its cycles of the launch, which
    // follows the presentation at the next rising edge of rp_clk.
    if (commits == 0 && reset_at > RP_PERIOD + 8 * clk_period(period_index)) begin
      fail($sformatf("clk %0.4f ns: no commit, with the port reset %0.3f ns after the request",
                     clk_period(period_index), reset_at));
    end
    if (commits == 1) begin
      committed_trials[period_index]++;
      if (commit_ns > sent_ns + reset_at) begin
        after_reset[period_index]++;
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    for (int p = 0; p < PERIODS; p++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int d = 0; d < DELAYS; d++) begin
          trial(p, phase, d);
        end
      end
      $display("REGS CROSSING clk %0.4f ns against rp_clk %0.1f ns: %0d of %0d trials committed, %0d of them after the port reset asserted",
               clk_period(p), RP_PERIOD, committed_trials[p], PHASES * DELAYS, after_reset[p]);
      if (committed_trials[p] == 0) begin
        fail($sformatf("clk %0.4f ns: no trial committed", clk_period(p)));
      end
    end
    if (failures == 0) begin
      $display("REGS CROSSING PASS %0d trials, seed %0d", trials, seed);
      $finish;
    end else begin
      $display("REGS CROSSING FAIL %0d failures in %0d trials, seed %0d", failures, trials, seed);
      $fatal(1);
    end
  end

endmodule
