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

  // lane timing at its ports, counted from the cycle a command or beat is
  // presented to the cycle whose closing edge takes the macro address
  localparam int LANE_CMD_READ = 2;
  localparam int LANE_LOAD_WRITE = 2;

  // column schedule of the top
  localparam int BEATS = LANES * ROWS;
  localparam int BEAT_INDEX_W = $clog2(BEATS);

  // last beat taken to the round-10 command, so that its first read follows
  // the last load write, and at least two for the registered start
  localparam int LOAD_LAND = 3 + LANE_LOAD_WRITE - LANE_CMD_READ;
  localparam int LOAD_TO_CMD = (LOAD_LAND > 2) ? LOAD_LAND : 2;

  // branch clocks stay on this long after their last activity or a reset
  localparam int GATE_TAIL = 8;

  // last BIST read to the fail flags being final at the top
  localparam int MBIST_DRAIN = 8;

endpackage
