// Core registers and the core side of the register crossing
//
// A request is taken once its synchronized level rises, after having been
// seen low since the last reset, and is answered by holding the acknowledge
// and the response until the request falls. Either reset clears this half.
// A twiddle write is committed to the lanes only while the engine is idle,
// and is otherwise dropped and flagged in ERROR.tw_busy.
module ntt_regs_core
  import ntt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  // rp_rst_n, brought into this clock
  input  logic              port_rst_n,

  input  logic              req,
  input  logic [3:0]        req_addr,
  input  logic              req_we,
  input  logic [1:0]        req_wdata,
  input  logic [11:0]       req_tw_index,
  output logic              ack,
  output logic [31:0]       rdata,
  output logic              stored,

  input  logic              idle,
  input  logic              loading,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic              bist_start,
  input  logic              bist_refused,
  input  logic              column_done,
  input  logic              stall,

  output logic              ctrl_enable,
  output logic              tw_valid,
  output logic              tw_commit,
  output logic [1:0]        tw_lane,
  output logic [8:0]        tw_entry,
  output logic              tw_round10
);

  localparam logic [3:0] ADDR_CTRL = 4'h1;
  localparam logic [3:0] ADDR_STATUS = 4'h2;
  localparam logic [3:0] ADDR_ERROR = 4'h3;
  localparam logic [3:0] ADDR_COLUMNS = 4'hA;
  localparam logic [3:0] ADDR_TW_WRITE = 4'h9;
  localparam logic [3:0] ADDR_STALLS = 4'hB;

  logic        clear_n;
  logic        req_sync;
  logic        armed_q;
  logic        ack_q;
  logic        take;
  logic        write_ctrl;
  logic        write_error;
  logic        write_tw;
  logic        write_stalls;
  logic        store_tw;
  logic        enable_q;
  logic        tw_valid_q;
  logic        tw_busy_q;
  logic        refused_q;
  logic [31:0] columns_q;
  logic        low_full_q;
  logic [31:0] stalls_q;
  logic        stalls_low_full_q;
  logic        stalls_high_full_q;
  logic        stall_step;
  logic        stall_carry;
  logic [31:0] rdata_q;
  logic        stored_q;
  logic        commit_q;
  logic [11:0] tw_index_q;
  logic [31:0] read_value;

  assign clear_n = rst_n & port_rst_n;

  ntt_sync u_req_sync (
    .clk(clk),
    .clear_n(clear_n),
    .data_in(req),
    .data_out(req_sync)
  );

  // core half of the crossing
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

  // request fields are held by the register side while req is high
  assign write_ctrl = take & req_we & (req_addr == ADDR_CTRL);
  assign write_error = take & req_we & (req_addr == ADDR_ERROR);
  assign write_tw = take & req_we & (req_addr == ADDR_TW_WRITE);
  assign write_stalls = take & req_we & (req_addr == ADDR_STALLS);
  // a BIST that starts in this cycle clears the twiddles, so it wins
  assign store_tw = write_tw & idle & !bist_start;

  always_comb begin
    case (req_addr)
      ADDR_CTRL: read_value = {30'b0, tw_valid_q, enable_q};
      ADDR_STATUS: read_value = {26'b0, loading, bist_fail, bist_done, bist_busy, tw_valid_q, idle};
      ADDR_ERROR: read_value = {30'b0, refused_q, tw_busy_q};
      ADDR_COLUMNS: read_value = columns_q;
      ADDR_STALLS: read_value = stalls_q;
      default: read_value = '0;
    endcase
  end

  // response, held with the acknowledge
  always_ff @(posedge clk) begin
    if (take) begin
      rdata_q <= req_we ? '0 : read_value;
      stored_q <= store_tw;
    end
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      tw_valid_q <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable_q <= req_wdata[0];
      end
      if (bist_start) begin
        tw_valid_q <= 1'b0;
      end else if (write_ctrl) begin
        tw_valid_q <= req_wdata[1];
      end
    end
  end

  // ERROR, a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_busy_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      if (write_tw && !store_tw) begin
        tw_busy_q <= 1'b1;
      end else if (write_error && req_wdata[0]) begin
        tw_busy_q <= 1'b0;
      end
      if (bist_refused) begin
        refused_q <= 1'b1;
      end else if (write_error && req_wdata[1]) begin
        refused_q <= 1'b0;
      end
    end
  end

  // COLUMNS
  // Columns end at least 1,024 cycles apart, so the carry into the upper
  // half is taken from a register and the increment is two short adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      columns_q <= '0;
      low_full_q <= 1'b0;
    end else begin
      if (column_done) begin
        columns_q[15:0] <= columns_q[15:0] + 1'b1;
        if (low_full_q) begin
          columns_q[31:16] <= columns_q[31:16] + 1'b1;
        end
      end
      low_full_q <= &columns_q[15:0];
    end
  end

  // STALLS
  // stall is registered at the output port, so each cycle is counted one
  // cycle late. The count is kept as two halves, each with a flag that is
  // set while the half reads all ones, so that neither the carry into the
  // upper half nor the stop at all ones waits for a 32-bit increment. The
  // flags are prepared from the current count and the increment, for the
  // value that the half takes at the edge. A clear wins over a cycle
  // counted in the same edge.
  assign stall_step = stall & !(stalls_low_full_q & stalls_high_full_q);
  assign stall_carry = stall_step & stalls_low_full_q;

  always_ff @(posedge clk) begin
    if (!rst_n || write_stalls) begin
      stalls_q <= '0;
      stalls_low_full_q <= 1'b0;
      stalls_high_full_q <= 1'b0;
    end else begin
      if (stall_step) begin
        stalls_q[15:0] <= stalls_q[15:0] + 1'b1;
      end
      if (stall_carry) begin
        stalls_q[31:16] <= stalls_q[31:16] + 1'b1;
      end
      stalls_low_full_q <= stall_step ? (stalls_q[15:0] == 16'hFFFE) : stalls_low_full_q;
      stalls_high_full_q <= stall_carry ? (stalls_q[31:16] == 16'hFFFE) : stalls_high_full_q;
    end
  end

  // twiddle commit, with the index taken into this clock at the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= store_tw;
    end
  end

  always_ff @(posedge clk) begin
    if (store_tw) begin
      tw_index_q <= req_tw_index;
    end
  end

  assign ack = ack_q;
  assign rdata = rdata_q;
  assign stored = stored_q;
  assign ctrl_enable = enable_q;
  assign tw_valid = tw_valid_q;
  assign tw_commit = commit_q;
  assign tw_lane = tw_index_q[10:9];
  assign tw_entry = tw_index_q[8:0];
  assign tw_round10 = tw_index_q[11];

endmodule
