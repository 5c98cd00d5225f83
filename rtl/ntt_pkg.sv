// Shared sizes and pipeline depths of the engine
package ntt_pkg;

  localparam int ELEM_W = 128;
  localparam int BEAT_W = 2 * ELEM_W;
  localparam int ROW_W = 8;
  localparam int ROWS = 1 << ROW_W;
  localparam int LANES = 4;

  // butterfly pipeline, read address to write, in cycles
  localparam int MUL_STAGES = 3;
  localparam int LANE_PIPE = MUL_STAGES + 3;

  // cross rounds add the lane's xo, the crossbar and the partner's xi, both ways
  localparam int XCHG_PIPE = 3;
  localparam int CROSS_PIPE = LANE_PIPE + 2 * XCHG_PIPE;

  // round lengths, from the first read to the cycle after the last write
  localparam int STEPS = ROWS;
  localparam int CROSS_ROUND = STEPS + CROSS_PIPE + 1;
  localparam int LANE_ROUND = STEPS + LANE_PIPE + 2;

  // lane command rounds
  localparam int ROUND_W = 4;

endpackage
