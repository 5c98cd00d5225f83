// Column sequencer: round commands to the four lanes and the branch clocks
//
// The 1,024th load beat starts the rounds. The round-10 command follows once
// the last load write has landed, and each later round starts one round
// length after the one before, which the lanes define as first read to the
// cycle after the last write. Round 0 also waits until the previous column
// has been read out of the reorder buffer, and the next load may open once
// the lanes have read all of round 0.
module ntt_seq
  import ntt_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               ctrl_enable,
  input  logic               tw_valid,
  input  logic               tw_commit,
  input  logic               bist_busy,
  input  logic               bist_start,

  input  logic               loading,
  input  logic               column_start,
  input  logic               load_done,
  input  logic               beat_valid,
  output logic               load_allowed,

  output logic               cmd_valid,
  output logic [ROUND_W-1:0] cmd_round,
  output logic               pair_low,
  output logic [LANES-1:0]   lane_rst_n,

  input  logic               rob_column_written,
  input  logic               unloading,
  input  logic               out_active,
  input  logic               column_done,
  output logic               idle,

  output logic               lane_clock_en,
  output logic               in_clock_en,
  output logic               xbar_clock_en,
  output logic               rob_clock_en,
  output logic               out_clock_en
);

  localparam int WAIT_W = 12;
  localparam int TAIL_W = $clog2(GATE_TAIL + 1);

  typedef enum logic [1:0] {
    FREE,
    RUN,
    DRAIN
  } phase_t;

  phase_t             phase_q;
  logic [ROUND_W-1:0] round_q;
  logic [WAIT_W-1:0]  wait_q;
  logic               issue;
  logic               cmd_valid_q;
  logic [ROUND_W-1:0] cmd_round_q;
  logic               pair_low_q;
  logic               round0_q;
  logic [1:0]         columns_q;
  logic [LANES-1:0]   lane_rst_q;
  logic [TAIL_W-1:0]  reset_tail_q;
  logic [TAIL_W-1:0]  lane_tail_q;
  logic               reset_open;
  logic               lane_busy;
  logic               exchange;

  // round issue
  assign issue = (phase_q == RUN) & (wait_q == '0) & ((round_q != '0) | !unloading);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= FREE;
      round_q <= '0;
      wait_q <= '0;
      cmd_valid_q <= 1'b0;
      cmd_round_q <= '0;
      pair_low_q <= 1'b0;
    end else begin
      cmd_valid_q <= issue;
      if (issue) begin
        cmd_round_q <= round_q;
      end

      case (phase_q)
        FREE: begin
          if (load_done) begin
            phase_q <= RUN;
            round_q <= ROUND_W'(10);
            wait_q <= WAIT_W'(LOAD_TO_CMD - 2);
            pair_low_q <= 1'b0;
          end
        end
        RUN: begin
          if (issue) begin
            round_q <= round_q - 1'b1;
            if (round_q == '0) begin
              phase_q <= DRAIN;
              wait_q <= WAIT_W'(LANE_CMD_READ + STEPS - 2);
            end else if (round_q >= ROUND_W'(9)) begin
              wait_q <= WAIT_W'(CROSS_ROUND - 1);
            end else begin
              wait_q <= WAIT_W'(LANE_ROUND - 1);
            end
          end else if (wait_q != '0) begin
            wait_q <= wait_q - 1'b1;
          end
          // round 9 pairs l^1 from its first read, after the last round-10 result
          if (round_q == ROUND_W'(8) && wait_q == WAIT_W'(CROSS_ROUND - 1 - LANE_CMD_READ)) begin
            pair_low_q <= 1'b1;
          end
        end
        DRAIN: begin
          if (wait_q == '0) begin
            phase_q <= FREE;
          end else begin
            wait_q <= wait_q - 1'b1;
          end
        end
        default: begin
          phase_q <= FREE;
        end
      endcase
    end
  end

  // round-0 results still on their way to the reorder buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round0_q <= 1'b0;
    end else if (issue && round_q == '0) begin
      round0_q <= 1'b1;
    end else if (rob_column_written) begin
      round0_q <= 1'b0;
    end
  end

  // columns started and not yet fully unloaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      columns_q <= '0;
    end else if (column_start && !column_done) begin
      columns_q <= columns_q + 1'b1;
    end else if (column_done && !column_start) begin
      columns_q <= columns_q - 1'b1;
    end
  end

  assign load_allowed = ctrl_enable & tw_valid & !bist_busy & !bist_start & (phase_q == FREE);
  assign idle = (columns_q == '0) & !beat_valid & !loading & !bist_busy;

  // lane resets, registered here so that the lanes see a clean synchronous reset
  always_ff @(posedge clk) begin
    lane_rst_q <= {LANES{rst_n}};
  end

  // branch clocks
  // Every branch runs during a reset and for GATE_TAIL edges after it, and
  // the lanes also for GATE_TAIL edges after their last command, beat or
  // twiddle, so that their input registers are seen back at rest before the
  // clock stops.
  assign lane_busy = (phase_q != FREE) | beat_valid | round0_q | tw_commit | bist_busy;
  assign exchange = (phase_q == RUN) & ((round_q == ROUND_W'(9)) | (round_q == ROUND_W'(8)));
  assign reset_open = reset_tail_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_tail_q <= TAIL_W'(GATE_TAIL);
      lane_tail_q <= '0;
    end else begin
      if (reset_open) begin
        reset_tail_q <= reset_tail_q - 1'b1;
      end
      if (lane_busy) begin
        lane_tail_q <= TAIL_W'(GATE_TAIL);
      end else if (lane_tail_q != '0) begin
        lane_tail_q <= lane_tail_q - 1'b1;
      end
    end
  end

  assign lane_clock_en = lane_busy | (lane_tail_q != '0) | reset_open;
  assign in_clock_en = loading | bist_busy | reset_open;
  assign xbar_clock_en = beat_valid | tw_commit | exchange | round0_q | bist_busy | reset_open;
  assign rob_clock_en = round0_q | unloading | bist_busy | reset_open;
  assign out_clock_en = out_active | bist_busy | reset_open;

  assign cmd_valid = cmd_valid_q;
  assign cmd_round = cmd_round_q;
  assign pair_low = pair_low_q;
  // The registered copy is cleared only by the first clock edge in reset, so
  // the synchronized reset holds the lanes (and their banks) from its start.
  assign lane_rst_n = lane_rst_q & {LANES{rst_n}};

endmodule
