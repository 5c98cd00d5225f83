// Memory BIST: March C- on all 32 macros at once
//
// A start request from the TAP crosses as a four-phase handshake, and is
// taken only after it has been seen low since the last reset. The test runs
// only from idle with the reorder buffer empty, and is otherwise refused.
// The elements are w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and r0,
// one operation a cycle on every macro, with each macro comparing its own
// read data. The fail flags are taken once the last compare has finished.
module ntt_mbist
  import ntt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  // trst_n, brought into this clock
  input  logic                   tap_rst_n,

  input  logic                   start_req,
  output logic                   start_ack,
  input  logic                   allowed,
  output logic                   start,
  output logic                   refused,

  output logic                   bist_en,
  output logic                   bist_we,
  output logic                   bist_re,
  output logic [ROW_W-1:0]       bist_addr,
  output logic                   bist_data,
  output logic                   bist_clear,
  input  logic [LANES-1:0][5:0]  lane_fail,
  input  logic [2*LANES-1:0]     rob_fail,

  output logic                   status_busy,
  output logic                   status_done,
  output logic                   status_fail,
  output logic                   status_refused,
  output logic [31:0]            status_flags
);

  localparam int DRAIN_W = $clog2(MBIST_DRAIN + 1);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  logic                clear_n;
  logic                req_sync;
  logic                armed_q;
  logic                ack_q;
  logic                take;
  state_t              state_q;
  logic [2:0]          element_q;
  logic [ROW_W-1:0]    row_q;
  logic                second_q;
  logic [DRAIN_W-1:0]  drain_q;
  logic                two_ops;
  logic                descending;
  logic                op_write;
  logic                op_value;
  logic                last_row;
  logic                last_op;
  logic                en_q;
  logic                we_q;
  logic                re_q;
  logic [ROW_W-1:0]    addr_q;
  logic                data_q;
  logic                clear_q;
  logic                busy_q;
  logic                done_q;
  logic                fail_q;
  logic                refused_q;
  logic [31:0]         flags_q;
  logic [31:0]         flags;

  assign clear_n = rst_n & tap_rst_n;

  ntt_sync u_start_sync (
    .clk(clk),
    .clear_n(clear_n),
    .data_in(start_req),
    .data_out(req_sync)
  );

  // core half of the start crossing
  assign take = armed_q & req_sync & !ack_q;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      armed_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed_q <= 1'b1;
      end
      if (take) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign start = take & allowed & !busy_q;
  assign refused = take & !start;

  // March C- element table
  always_comb begin
    two_ops = (element_q != 3'd0) & (element_q != 3'd5);
    descending = (element_q == 3'd3) | (element_q == 3'd4);
    op_write = (element_q == 3'd0) | second_q;
    case (element_q)
      3'd1: op_value = second_q;
      3'd2: op_value = !second_q;
      3'd3: op_value = second_q;
      3'd4: op_value = !second_q;
      default: op_value = 1'b0;
    endcase
    last_row = row_q == '1;
    last_op = last_row & (!two_ops | second_q);
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      element_q <= '0;
      row_q <= '0;
      second_q <= 1'b0;
      drain_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= CLEAR;
          end
        end
        CLEAR: begin
          state_q <= MARCH;
          element_q <= '0;
          row_q <= '0;
          second_q <= 1'b0;
        end
        MARCH: begin
          if (two_ops && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            row_q <= row_q + 1'b1;
          end
          if (last_op) begin
            element_q <= element_q + 1'b1;
            if (element_q == 3'd5) begin
              state_q <= DRAIN;
              drain_q <= DRAIN_W'(MBIST_DRAIN);
            end
          end
        end
        DRAIN: begin
          drain_q <= drain_q - 1'b1;
          if (drain_q == '0) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // macro operations, registered toward every macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      we_q <= 1'b0;
      re_q <= 1'b0;
      addr_q <= '0;
      data_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      en_q <= (state_q == CLEAR) | (state_q == MARCH) | ((state_q == DRAIN) & (drain_q != '0));
      we_q <= (state_q == MARCH) & op_write;
      re_q <= (state_q == MARCH) & !op_write;
      addr_q <= descending ? ~row_q : row_q;
      data_q <= op_value;
      clear_q <= state_q == CLEAR;
    end
  end

  // status, flags taken when the drain ends
  assign flags = {rob_fail, lane_fail[3], lane_fail[2], lane_fail[1], lane_fail[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
      refused_q <= 1'b0;
      flags_q <= '0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
        done_q <= 1'b0;
        fail_q <= 1'b0;
        refused_q <= 1'b0;
      end else if (state_q == DRAIN && drain_q == '0) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
        fail_q <= |flags;
        flags_q <= flags;
      end
      if (refused) begin
        refused_q <= 1'b1;
      end
    end
  end

  assign start_ack = ack_q;
  assign bist_en = en_q;
  assign bist_we = we_q;
  assign bist_re = re_q;
  assign bist_addr = addr_q;
  assign bist_data = data_q;
  assign bist_clear = clear_q;
  assign status_busy = busy_q;
  assign status_done = done_q;
  assign status_fail = fail_q;
  assign status_refused = refused_q;
  assign status_flags = flags_q;

endmodule
