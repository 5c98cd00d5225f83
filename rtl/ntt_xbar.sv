// Lane crossbar: load beats, twiddle writes, pair exchange and round-0 results
//
// Every path through the crossbar is one register. A lane's xi_data carries
// a load beat, a twiddle or, in rounds 10 and 9, the xo_data of lane l^2 or
// l^1. Round-0 results from each lane's xo_data go to the reorder-buffer
// write registers, and the write of the column's last row is reported.
module ntt_xbar
  import ntt_pkg::*;
(
  input  logic                               clk,
  input  logic                               gated_clk,
  input  logic                               rst_n,

  input  logic                               beat_valid,
  input  logic [BEAT_INDEX_W-1:0]            beat_index,
  input  logic [BEAT_W-1:0]                  beat_data,

  input  logic                               tw_commit,
  input  logic [1:0]                         tw_lane,
  input  logic [8:0]                         tw_entry,
  input  logic                               tw_round10,
  input  logic [ELEM_W-1:0]                  tw_data,

  // partner is lane l^1 (round 9) instead of l^2 (round 10)
  input  logic                               pair_low,

  input  logic [LANES-1:0]                   xo_valid,
  input  logic [LANES-1:0][ROW_W-1:0]        xo_row,
  input  logic [LANES-1:0][BEAT_W-1:0]       xo_data,

  output logic [LANES-1:0][BEAT_W-1:0]       xi_data,
  output logic [LANES-1:0]                   ld_valid,
  output logic [ROW_W-1:0]                   ld_row,
  output logic [LANES-1:0]                   tw_we,
  output logic [9:0]                         tw_addr,

  output logic [LANES-1:0]                   rob_we,
  output logic [LANES-1:0][ROW_W-1:0]        rob_row,
  output logic [LANES-1:0][BEAT_W-1:0]       rob_wdata,
  output logic                               rob_column_written
);

  logic [LANES-1:0][BEAT_W-1:0] xi_next;
  logic [LANES-1:0]             ld_next;
  logic [LANES-1:0]             tw_next;
  logic [ROW_W-1:0]             rows_written_q;

  // lane inputs
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (beat_valid) begin
        xi_next[l] = beat_data;
      end else if (tw_commit) begin
        xi_next[l] = {{ELEM_W{1'b0}}, tw_data};
      end else if (pair_low) begin
        xi_next[l] = xo_data[l ^ 1];
      end else begin
        xi_next[l] = xo_data[l ^ 2];
      end
      ld_next[l] = beat_valid & (beat_index[BEAT_INDEX_W-1 -: 2] == 2'(l));
      tw_next[l] = tw_commit & (tw_round10 | (tw_lane == 2'(l)));
    end
  end

  // strobes on the free clock, so that a closed gate never holds one high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= '0;
      tw_we <= '0;
      rob_we <= '0;
      rows_written_q <= '0;
    end else begin
      ld_valid <= ld_next;
      tw_we <= tw_next;
      rob_we <= xo_valid;
      if (rob_we[0]) begin
        rows_written_q <= rows_written_q + 1'b1;
      end
    end
  end

  // the gate is open in every cycle that sets a strobe
  always_ff @(posedge gated_clk) begin
    xi_data <= xi_next;
    ld_row <= beat_index[ROW_W-1:0];
    tw_addr <= tw_round10 ? 10'd512 : {1'b0, tw_entry};
    rob_row <= xo_row;
    rob_wdata <= xo_data;
  end

  // the lanes run in lockstep, so lane 0 counts the rows for all four
  assign rob_column_written = rob_we[0] & (rows_written_q == ROW_W'(ROWS - 1));

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((rob_we == '0 || rob_we == '1) !== 1'b0)
        else $error("ntt_xbar: round-0 results of the lanes out of step");
      assert ((!(beat_valid && tw_commit)) !== 1'b0)
        else $error("ntt_xbar: load beat and twiddle write in one cycle");
    end
  end

endmodule
