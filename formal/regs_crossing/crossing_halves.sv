// Port and core halves of the register crossing, wired as in ntt_engine
module crossing_halves
  import ntt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rp_clk,
  input  logic              rp_rst_n,
  input  logic              test_mode,

  input  logic              rp_req,
  input  logic              rp_we,
  input  logic [7:0]        rp_addr,
  input  logic [31:0]       rp_wdata,
  output logic              rp_ack,
  output logic              rp_err,
  output logic [31:0]       rp_rdata,

  input  logic              idle,
  input  logic              loading,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic              bist_start,
  input  logic              bist_refused,
  input  logic              column_done,
  input  logic              stall,

  output logic              core_ack,
  output logic [31:0]       core_rdata,
  output logic              core_stored,
  output logic [ELEM_W-1:0] core_tw_data,
  output logic              ctrl_enable,
  output logic              tw_valid,
  output logic              tw_commit,
  output logic [1:0]        tw_lane,
  output logic [8:0]        tw_entry,
  output logic              tw_round10,

  // for the proof's invariants
  output logic              request,
  output logic [ELEM_W-1:0] twiddle_data,
  output logic [324:0]       state
);

  logic        core_rst_n;
  logic        port_rst_core_n;
  logic        port_rst_n;
  logic        core_rst_port_n;
  logic        core_req;
  logic [3:0]  core_addr;
  logic        core_we;
  logic [1:0]  core_wdata;
  logic [11:0] core_tw_index;

  // reset synchronizers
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

  // register half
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

  // core half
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
    .stall(stall),
    .ctrl_enable(ctrl_enable),
    .tw_valid(tw_valid),
    .tw_commit(tw_commit),
    .tw_lane(tw_lane),
    .tw_entry(tw_entry),
    .tw_round10(tw_round10)
  );

  assign request = core_req;
  assign twiddle_data = u_regs_port.data_q;

  // every register but the held twiddle word
  assign state = {
    u_regs_port.u_ack_sync.stage1_q, u_regs_port.u_ack_sync.stage2_q,
    u_regs_port.req_q, u_regs_port.ack_q, u_regs_port.err_q, u_regs_port.rdata_q,
    u_regs_port.index_q, u_regs_port.data_q,
    u_regs_port.hold_addr_q, u_regs_port.hold_we_q, u_regs_port.hold_wdata_q, u_regs_port.hold_index_q,
    u_regs_core.u_req_sync.stage1_q, u_regs_core.u_req_sync.stage2_q,
    u_regs_core.armed_q, u_regs_core.ack_q, u_regs_core.rdata_q, u_regs_core.stored_q,
    u_regs_core.enable_q, u_regs_core.tw_valid_q, u_regs_core.tw_busy_q, u_regs_core.refused_q,
    u_regs_core.columns_q, u_regs_core.low_full_q,
    u_regs_core.stalls_q, u_regs_core.stalls_low_full_q, u_regs_core.stalls_high_full_q,
    u_regs_core.commit_q, u_regs_core.tw_index_q,
    u_core_rst.stages_q, u_port_rst_core.stages_q, u_port_rst.stages_q, u_core_rst_port.stages_q
  };

endmodule
