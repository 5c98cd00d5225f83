// Additive NTT engine: four butterfly lanes, crossbar, reorder buffer and control
//
// A column enters through in_if and is loaded beat by beat into the lane that
// holds its stripe. The sequencer then runs rounds 10 and 9 across lane pairs
// through the crossbar and rounds 8 to 0 inside the lanes, whose round-0
// results fill the reorder buffer, and out_if returns the column in natural
// order while the next column is loaded and transformed.
module ntt_engine
  import ntt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [BEAT_W-1:0] in_data,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [BEAT_W-1:0] out_data,
  input  logic              rp_clk,
  input  logic              rp_rst_n,
  input  logic              rp_req,
  input  logic              rp_we,
  input  logic [7:0]        rp_addr,
  input  logic [31:0]       rp_wdata,
  output logic              rp_ack,
  output logic              rp_err,
  output logic [31:0]       rp_rdata,
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [15:0]       scan_in,
  output logic [15:0]       scan_out
);

  // resets
  // The port registers of in_ready, out_valid and rp_ack clear at once,
  // every other flop of the domain clears on its next edge.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic port_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic port_rst_core_n;
  logic tap_rst_core_n;
  logic core_rst_port_n;
  logic tap_rst_n;
  logic core_rst_tap_n;

  // branch clocks
  logic [LANES-1:0] lane_clk;
  logic             in_clk;
  logic             xbar_clk;
  logic             rob_clk;
  logic             out_clk;
  logic             lane_clock_en;
  logic             in_clock_en;
  logic             xbar_clock_en;
  logic             rob_clock_en;
  logic             out_clock_en;

  // column input
  logic                    load_allowed;
  logic                    loading;
  logic                    column_start;
  logic                    load_done;
  logic                    beat_valid;
  logic [BEAT_INDEX_W-1:0] beat_index;
  logic [BEAT_W-1:0]       beat_data;

  // lanes
  logic                         cmd_valid;
  logic [ROUND_W-1:0]           cmd_round;
  logic                         pair_low;
  logic [LANES-1:0]             lane_rst_n;
  logic [LANES-1:0][BEAT_W-1:0] xi_data;
  logic [LANES-1:0]             ld_valid;
  logic [ROW_W-1:0]             ld_row;
  logic [LANES-1:0]             tw_we;
  logic [9:0]                   tw_addr;
  logic [LANES-1:0]             xo_valid;
  logic [LANES-1:0][ROW_W-1:0]  xo_row;
  logic [LANES-1:0][BEAT_W-1:0] xo_data;
  logic [LANES-1:0][5:0]        lane_fail;
  // lane chains are joined to the top's in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][3:0]        lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // reorder buffer and output
  logic [LANES-1:0]             rob_we;
  logic [LANES-1:0][ROW_W-1:0]  rob_row;
  logic [LANES-1:0][BEAT_W-1:0] rob_wdata;
  logic                         rob_column_written;
  logic                         rob_read_en;
  logic [1:0]                   rob_read_pair;
  logic [ROW_W-1:0]             rob_read_row;
  logic [1:0]                   rob_data_pair;
  logic [BEAT_W-1:0]            rob_read_data;
  logic [2*LANES-1:0]           rob_fail;
  logic                         unloading;
  logic                         out_active;
  logic                         column_done;
  logic                         out_stall;
  logic                         idle;

  // registers
  logic              core_req;
  logic [3:0]        core_addr;
  logic              core_we;
  logic [1:0]        core_wdata;
  logic [ELEM_W-1:0] core_tw_data;
  logic [11:0]       core_tw_index;
  logic              core_ack;
  logic [31:0]       core_rdata;
  logic              core_stored;
  logic              ctrl_enable;
  logic              tw_valid;
  logic              tw_commit;
  logic [1:0]        tw_lane;
  logic [8:0]        tw_entry;
  logic              tw_round10;

  // BIST
  logic              bist_start_req;
  logic              bist_start_ack;
  logic              bist_start;
  logic              bist_refused;
  logic              bist_en;
  logic              bist_we;
  logic              bist_re;
  logic [ROW_W-1:0]  bist_addr;
  logic              bist_data;
  logic              bist_clear;
  logic              bist_busy;
  logic              bist_done;
  logic              bist_fail;
  logic              bist_refused_status;
  logic [31:0]       bist_flags;

  // reset synchronizers, one per reset and clock
  ntt_rst u_core_rst (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  ntt_rst u_port_rst_core (
    .clk(clk),
    .rst_in_n(rp_rst_n),
    .test_mode(test_mode),
    .rst_out_n(port_rst_core_n)
  );

  ntt_rst u_tap_rst_core (
    .clk(clk),
    .rst_in_n(trst_n),
    .test_mode(test_mode),
    .rst_out_n(tap_rst_core_n)
  );

  ntt_rst u_port_rst (
    .clk(rp_clk),
    .rst_in_n(rp_rst_n),
    .test_mode(test_mode),
    .rst_out_n(port_rst_n)
  );

  ntt_rst u_core_rst_port (
    .clk(rp_clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_port_n)
  );

  // The TAP's rising-edge registers take trst_n at their reset pins, so that
  // the TAP follows TMS from the first rising edge after the release, and
  // trst_n is timed against the tck edge at the pin. Only the falling-edge
  // registers (IR, tdo, BIST request) go through this stage. In
  // Test-Logic-Reset and Run-Test/Idle they load or keep their reset values
  // anyway, so a release one falling edge late changes nothing.
  ntt_rst #(
    .STAGES(1),
    .FALLING(1'b1)
  ) u_tap_rst (
    .clk(tck),
    .rst_in_n(trst_n),
    .test_mode(test_mode),
    .rst_out_n(tap_rst_n)
  );

  ntt_rst u_core_rst_tap (
    .clk(tck),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_tap_n)
  );

  // branch clock gates
  ntt_clock_gate u_lane0_gate (
    .clk(clk),
    .enable(lane_clock_en),
    .test_enable(test_mode),
    .gated_clk(lane_clk[0])
  );

  ntt_clock_gate u_lane1_gate (
    .clk(clk),
    .enable(lane_clock_en),
    .test_enable(test_mode),
    .gated_clk(lane_clk[1])
  );

  ntt_clock_gate u_lane2_gate (
    .clk(clk),
    .enable(lane_clock_en),
    .test_enable(test_mode),
    .gated_clk(lane_clk[2])
  );

  ntt_clock_gate u_lane3_gate (
    .clk(clk),
    .enable(lane_clock_en),
    .test_enable(test_mode),
    .gated_clk(lane_clk[3])
  );

  ntt_clock_gate u_in_gate (
    .clk(clk),
    .enable(in_clock_en),
    .test_enable(test_mode),
    .gated_clk(in_clk)
  );

  ntt_clock_gate u_xbar_gate (
    .clk(clk),
    .enable(xbar_clock_en),
    .test_enable(test_mode),
    .gated_clk(xbar_clk)
  );

  ntt_clock_gate u_rob_gate (
    .clk(clk),
    .enable(rob_clock_en),
    .test_enable(test_mode),
    .gated_clk(rob_clk)
  );

  ntt_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_clock_en),
    .test_enable(test_mode),
    .gated_clk(out_clk)
  );

  // column path
  ntt_in_if u_in_if (
    .clk(clk),
    .gated_clk(in_clk),
    .rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .load_allowed(load_allowed),
    .loading(loading),
    .column_start(column_start),
    .load_done(load_done),
    .beat_valid(beat_valid),
    .beat_index(beat_index),
    .beat_data(beat_data)
  );

  ntt_xbar u_xbar (
    .clk(clk),
    .gated_clk(xbar_clk),
    .rst_n(core_rst_n),
    .beat_valid(beat_valid),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .tw_commit(tw_commit),
    .tw_lane(tw_lane),
    .tw_entry(tw_entry),
    .tw_round10(tw_round10),
    .tw_data(core_tw_data),
    .pair_low(pair_low),
    .xo_valid(xo_valid),
    .xo_row(xo_row),
    .xo_data(xo_data),
    .xi_data(xi_data),
    .ld_valid(ld_valid),
    .ld_row(ld_row),
    .tw_we(tw_we),
    .tw_addr(tw_addr),
    .rob_we(rob_we),
    .rob_row(rob_row),
    .rob_wdata(rob_wdata),
    .rob_column_written(rob_column_written)
  );

  ntt_lane u_lane0 (
    .clk(lane_clk[0]),
    .rst_n(lane_rst_n[0]),
    .lane_id(2'd0),
    .cmd_valid(cmd_valid),
    .cmd_round(cmd_round),
    .ld_valid(ld_valid[0]),
    .ld_row(ld_row),
    .tw_we(tw_we[0]),
    .tw_addr(tw_addr),
    .xi_data(xi_data[0]),
    .xo_valid(xo_valid[0]),
    .xo_row(xo_row[0]),
    .xo_data(xo_data[0]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(lane_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(lane_scan_out[0])
  );

  ntt_lane u_lane1 (
    .clk(lane_clk[1]),
    .rst_n(lane_rst_n[1]),
    .lane_id(2'd1),
    .cmd_valid(cmd_valid),
    .cmd_round(cmd_round),
    .ld_valid(ld_valid[1]),
    .ld_row(ld_row),
    .tw_we(tw_we[1]),
    .tw_addr(tw_addr),
    .xi_data(xi_data[1]),
    .xo_valid(xo_valid[1]),
    .xo_row(xo_row[1]),
    .xo_data(xo_data[1]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(lane_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(lane_scan_out[1])
  );

  ntt_lane u_lane2 (
    .clk(lane_clk[2]),
    .rst_n(lane_rst_n[2]),
    .lane_id(2'd2),
    .cmd_valid(cmd_valid),
    .cmd_round(cmd_round),
    .ld_valid(ld_valid[2]),
    .ld_row(ld_row),
    .tw_we(tw_we[2]),
    .tw_addr(tw_addr),
    .xi_data(xi_data[2]),
    .xo_valid(xo_valid[2]),
    .xo_row(xo_row[2]),
    .xo_data(xo_data[2]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(lane_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(lane_scan_out[2])
  );

  ntt_lane u_lane3 (
    .clk(lane_clk[3]),
    .rst_n(lane_rst_n[3]),
    .lane_id(2'd3),
    .cmd_valid(cmd_valid),
    .cmd_round(cmd_round),
    .ld_valid(ld_valid[3]),
    .ld_row(ld_row),
    .tw_we(tw_we[3]),
    .tw_addr(tw_addr),
    .xi_data(xi_data[3]),
    .xo_valid(xo_valid[3]),
    .xo_row(xo_row[3]),
    .xo_data(xo_data[3]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(lane_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(lane_scan_out[3])
  );

  ntt_rob u_rob (
    .clk(rob_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .write_en(rob_we),
    .write_row(rob_row),
    .write_data(rob_wdata),
    .read_en(rob_read_en),
    .read_pair(rob_read_pair),
    .read_row(rob_read_row),
    .data_pair(rob_data_pair),
    .read_data(rob_read_data),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(rob_fail)
  );

  ntt_out_if u_out_if (
    .clk(clk),
    .gated_clk(out_clk),
    .rst_n(core_rst_n),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .column_written(rob_column_written),
    .read_en(rob_read_en),
    .read_pair(rob_read_pair),
    .read_row(rob_read_row),
    .data_pair(rob_data_pair),
    .read_data(rob_read_data),
    .unloading(unloading),
    .active(out_active),
    .column_done(column_done),
    .stall(out_stall)
  );

  // control
  ntt_seq u_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .ctrl_enable(ctrl_enable),
    .tw_valid(tw_valid),
    .tw_commit(tw_commit),
    .bist_busy(bist_busy),
    .bist_start(bist_start),
    .loading(loading),
    .column_start(column_start),
    .load_done(load_done),
    .beat_valid(beat_valid),
    .load_allowed(load_allowed),
    .cmd_valid(cmd_valid),
    .cmd_round(cmd_round),
    .pair_low(pair_low),
    .lane_rst_n(lane_rst_n),
    .rob_column_written(rob_column_written),
    .unloading(unloading),
    .out_active(out_active),
    .column_done(column_done),
    .idle(idle),
    .lane_clock_en(lane_clock_en),
    .in_clock_en(in_clock_en),
    .xbar_clock_en(xbar_clock_en),
    .rob_clock_en(rob_clock_en),
    .out_clock_en(out_clock_en)
  );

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
    .idle(idle),
    .loading(loading),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_start(bist_start),
    .bist_refused(bist_refused),
    .column_done(column_done),
    .stall(out_stall),
    .ctrl_enable(ctrl_enable),
    .tw_valid(tw_valid),
    .tw_commit(tw_commit),
    .tw_lane(tw_lane),
    .tw_entry(tw_entry),
    .tw_round10(tw_round10)
  );

  // test
  ntt_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .trst_falling_n(tap_rst_n),
    .core_rst_n(core_rst_tap_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .start_req(bist_start_req),
    .start_ack(bist_start_ack),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_refused(bist_refused_status),
    .bist_flags(bist_flags)
  );

  // BIST runs only from idle with the reorder buffer empty
  ntt_mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .tap_rst_n(tap_rst_core_n),
    .start_req(bist_start_req),
    .start_ack(bist_start_ack),
    .allowed(idle & !out_active),
    .start(bist_start),
    .refused(bist_refused),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .lane_fail(lane_fail),
    .rob_fail(rob_fail),
    .status_busy(bist_busy),
    .status_done(bist_done),
    .status_fail(bist_fail),
    .status_refused(bist_refused_status),
    .status_flags(bist_flags)
  );

  // the chains are stitched in the layout
  assign scan_out = '0;

  // branch clocks must be running for every access they carry
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert ((lane_clock_en || !(cmd_valid || ld_valid != '0 || tw_we != '0 || bist_en)) !== 1'b0)
        else $error("ntt_engine: lane command with the lane clocks stopped");
      assert ((rob_clock_en || !(rob_we != '0 || rob_read_en || bist_en)) !== 1'b0)
        else $error("ntt_engine: reorder-buffer access with its clock stopped");
    end
  end

endmodule
