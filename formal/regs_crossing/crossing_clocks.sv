// Register crossing, RTL against the copy whose held twiddle word is retaken at every rp_clk edge
//
// Both copies run on one global clock whose tick stands for 0.15625 ns.
// clk has a period of CLOCK_TICKS ticks at a free phase, and each high and
// low phase of rp_clk lasts PORT_PHASE_TICKS ticks or more, as the solver
// chooses, so every rp_clk period from 5 ns up, changing from cycle to
// cycle, and every phase against clk are reached to the tick, both clocks
// rising in the same tick included. Both copies start from zeros, and the
// resets and every input are free in every tick. Read with read_verilog
// -formal, for $global_clock.
module crossing_clocks #(
  parameter int CLOCK_TICKS = 6,
  parameter int PORT_PHASE_TICKS = 16
) (
  input logic        rst_n,
  input logic        rp_rst_n,
  input logic        port_toggle,

  input logic        rp_req,
  input logic        rp_we,
  input logic [7:0]  rp_addr,
  input logic [31:0] rp_wdata,

  input logic        idle,
  input logic        loading,
  input logic        bist_busy,
  input logic        bist_done,
  input logic        bist_fail,
  input logic        bist_start,
  input logic        bist_refused,
  input logic        column_done,
  input logic        stall
);

  localparam int WORD = ntt_pkg::ELEM_W;

  // clk, free phase
  logic [5:0] clock_count;
  logic       clk;

  always @($global_clock) begin
    clock_count <= (clock_count == 6'(CLOCK_TICKS - 1)) ? 6'd0 : clock_count + 6'd1;
  end

  assign clk = clock_count < 6'(CLOCK_TICKS / 2);

  // rp_clk, each phase as long as the solver likes
  logic       rp_clk;
  logic [5:0] phase_ticks;

  always @($global_clock) begin
    rp_clk <= rp_clk ^ port_toggle;
    if (port_toggle) begin
      phase_ticks <= 6'd1;
    end else if (phase_ticks < 6'(PORT_PHASE_TICKS)) begin
      phase_ticks <= phase_ticks + 6'd1;
    end
  end

  // The counters start free, inside their ranges. A phase of rp_clk ends
  // only after 16 ticks, half of the shortest period.
  always_comb begin
    clock_range: assume (clock_count < 6'(CLOCK_TICKS));
    phase_range: assume (phase_ticks >= 6'd1 && phase_ticks <= 6'(PORT_PHASE_TICKS));
    if (port_toggle) begin
      phase_length: assume (phase_ticks == 6'(PORT_PHASE_TICKS));
    end
  end

  // The port inputs are free in every tick, and the host protocol is not
  // assumed. The port samples them only at a rising rp_clk edge and no
  // output follows them directly, so this takes in inputs that change just
  // after each edge and adds nothing the port could see. rst_n and rp_rst_n
  // can assert and release in any tick, shorter than the minimum lengths of
  // the interface as well.

  // outputs of the two copies
  logic            reference_rp_ack;
  logic            reference_rp_err;
  logic [31:0]     reference_rp_rdata;
  logic            reference_ack;
  logic [31:0]     reference_rdata;
  logic            reference_stored;
  logic [WORD-1:0] reference_tw_data;
  logic            reference_ctrl_enable;
  logic            reference_tw_valid;
  logic            reference_tw_commit;
  logic [1:0]      reference_tw_lane;
  logic [8:0]      reference_tw_entry;
  logic            reference_tw_round10;
  logic            reference_request;
  logic [WORD-1:0] reference_twiddle_data;
  logic [324:0]    reference_state;
  logic [324:0]    mutant_state;

  logic            mutant_rp_ack;
  logic            mutant_rp_err;
  logic [31:0]     mutant_rp_rdata;
  logic            mutant_ack;
  logic [31:0]     mutant_rdata;
  logic            mutant_stored;
  logic [WORD-1:0] mutant_tw_data;
  logic            mutant_ctrl_enable;
  logic            mutant_tw_valid;
  logic            mutant_tw_commit;
  logic [1:0]      mutant_tw_lane;
  logic [8:0]      mutant_tw_entry;
  logic            mutant_tw_round10;

  // The core's engine inputs are free in every tick, which takes in every
  // value that the sequencer, the BIST controller and the output port can
  // drive. test_mode is held low, as in functional use.
  crossing_halves u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .rp_clk(rp_clk),
    .rp_rst_n(rp_rst_n),
    .test_mode(1'b0),
    .rp_req(rp_req),
    .rp_we(rp_we),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(reference_rp_ack),
    .rp_err(reference_rp_err),
    .rp_rdata(reference_rp_rdata),
    .idle(idle),
    .loading(loading),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_start(bist_start),
    .bist_refused(bist_refused),
    .column_done(column_done),
    .stall(stall),
    .core_ack(reference_ack),
    .core_rdata(reference_rdata),
    .core_stored(reference_stored),
    .core_tw_data(reference_tw_data),
    .ctrl_enable(reference_ctrl_enable),
    .tw_valid(reference_tw_valid),
    .tw_commit(reference_tw_commit),
    .tw_lane(reference_tw_lane),
    .tw_entry(reference_tw_entry),
    .tw_round10(reference_tw_round10),
    .request(reference_request),
    .twiddle_data(reference_twiddle_data),
    .state(reference_state)
  );

  crossing_halves_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .rp_clk(rp_clk),
    .rp_rst_n(rp_rst_n),
    .test_mode(1'b0),
    .rp_req(rp_req),
    .rp_we(rp_we),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(mutant_rp_ack),
    .rp_err(mutant_rp_err),
    .rp_rdata(mutant_rp_rdata),
    .idle(idle),
    .loading(loading),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_start(bist_start),
    .bist_refused(bist_refused),
    .column_done(column_done),
    .stall(stall),
    .core_ack(mutant_ack),
    .core_rdata(mutant_rdata),
    .core_stored(mutant_stored),
    .core_tw_data(mutant_tw_data),
    .ctrl_enable(mutant_ctrl_enable),
    .tw_valid(mutant_tw_valid),
    .tw_commit(mutant_tw_commit),
    .tw_lane(mutant_tw_lane),
    .tw_entry(mutant_tw_entry),
    .tw_round10(mutant_tw_round10),
    .request(),
    .twiddle_data(),
    .state(mutant_state)
  );

  // Every output is compared in every tick from the start, but for the
  // held twiddle word, which the mutant's copy lets follow TW_DATA*. The
  // crossbar takes it only at a clk edge that ends a cycle of tw_commit, so
  // it is compared while tw_commit is high.
  always_comb begin
    same_rp_ack: assert (reference_rp_ack == mutant_rp_ack);
    same_rp_err: assert (reference_rp_err == mutant_rp_err);
    same_rp_rdata: assert (reference_rp_rdata == mutant_rp_rdata);
    same_ack: assert (reference_ack == mutant_ack);
    same_response: assert (reference_rdata == mutant_rdata && reference_stored == mutant_stored);
    same_ctrl_enable: assert (reference_ctrl_enable == mutant_ctrl_enable);
    same_tw_valid: assert (reference_tw_valid == mutant_tw_valid);
    same_tw_commit: assert (reference_tw_commit == mutant_tw_commit);
    same_twiddle_index: assert (reference_tw_lane == mutant_tw_lane && reference_tw_entry == mutant_tw_entry
                                && reference_tw_round10 == mutant_tw_round10);
    if (reference_tw_commit) begin
      same_twiddle_word: assert (reference_tw_data == mutant_tw_data);
    end
  end

  // Lemmas for the induction. We count rising rp_clk edges since the
  // request flag was last high, up to two. TW_DATA* can differ from the
  // held word only after one such edge, and the mutant's copy from the RTL's
  // only after two. tw_commit is high at most three clk cycles after the
  // flag was last high, and rising edges of rp_clk are 32 ticks or more
  // apart, so at the specified clk no commit sees two of them.
  logic       rp_clk_last;
  logic [1:0] quiet_edges;
  logic [1:0] quiet_edges_last = 2'd0;

  always @($global_clock) begin
    rp_clk_last <= rp_clk;
    quiet_edges_last <= quiet_edges;
  end

  always_comb begin
    if (reference_request) begin
      quiet_edges = 2'd0;
    end else if (rp_clk && !rp_clk_last && quiet_edges_last < 2'd2) begin
      quiet_edges = quiet_edges_last + 2'd1;
    end else begin
      quiet_edges = quiet_edges_last;
    end
  end

  always_comb begin
    if (reference_twiddle_data != reference_tw_data) begin
      data_after_launch: assert (!reference_request && quiet_edges != 2'd0);
    end
    if (mutant_tw_data != reference_tw_data) begin
      mutant_after_launch: assert (!reference_request && quiet_edges >= 2'd2);
    end
    // every register of the two halves but the held word
    same_state: assert (reference_state == mutant_state);
    if (reference_tw_commit) begin
      commit_window: assert (quiet_edges < 2'd2);
    end
  end

endmodule
