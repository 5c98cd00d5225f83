// A lane driven as the engine's top drives it
module lane_legal
  import ntt_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         lane_id,
  input  logic               cmd_valid,
  input  logic [ROUND_W-1:0] cmd_round,
  input  logic               ld_valid,
  input  logic [7:0]         ld_row,
  input  logic               tw_we,
  input  logic [9:0]         tw_addr,
  input  logic [BEAT_W-1:0]  xi_data,
  output logic               xo_valid,
  output logic [7:0]         xo_row,
  output logic [BEAT_W-1:0]  xo_data,
  input  logic               bist_en,
  input  logic               bist_we,
  input  logic               bist_re,
  input  logic [7:0]         bist_addr,
  input  logic               bist_data,
  input  logic               bist_clear,
  output logic [5:0]         bist_fail,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out
);

  logic command;
  logic bist;

  // The constraints filter the inputs, so that every input sequence of the
  // proof is one that the top can give.

`ifdef QUIET_AFTER_RESET
  // The sequencer clears cmd_valid at the first edge of the reset that also
  // resets the lane, so no command follows a cycle with rst_n low.
  logic reset_seen_q;

  always_ff @(posedge clk) begin
    reset_seen_q <= rst_n;
  end

  assign command = cmd_valid & reset_seen_q;
`else
  assign command = cmd_valid;
`endif

`ifdef BIST_APART
  // A BIST starts only from idle and no round starts during one, so bist_en
  // is low from a command until its round has issued its last read.
  logic [8:0] round_left_q;

  always_ff @(posedge clk) begin
    if (command) begin
      round_left_q <= 9'(STEPS - 1);
    end else if (round_left_q != '0) begin
      round_left_q <= round_left_q - 1'b1;
    end
  end

  assign bist = bist_en & !command & (round_left_q == '0);
`else
  assign bist = bist_en;
`endif

  ntt_lane u_lane (
    .clk(clk),
    .rst_n(rst_n),
    .lane_id(lane_id),
    .cmd_valid(command),
    .cmd_round(cmd_round),
    .ld_valid(ld_valid),
    .ld_row(ld_row),
    .tw_we(tw_we),
    .tw_addr(tw_addr),
    .xi_data(xi_data),
    .xo_valid(xo_valid),
    .xo_row(xo_row),
    .xo_data(xo_data),
    .bist_en(bist),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
