// Register port: local registers and the register side of the core crossing
//
// ID, TW_INDEX and TW_DATA0 to TW_DATA3 are answered in the cycle after the
// request. A request for a core register is held in the request registers
// and crosses by a four-phase handshake, and the next one crosses only once
// both halves are back at rest. Either reset clears this half, and while the
// core is in reset a core request is answered at once with an error.
module ntt_regs_port
  import ntt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  // rst_n of the core, brought into this clock
  input  logic              core_rst_n,

  input  logic              rp_req,
  input  logic              rp_we,
  input  logic [7:0]        rp_addr,
  input  logic [31:0]       rp_wdata,
  output logic              rp_ack,
  output logic              rp_err,
  output logic [31:0]       rp_rdata,

  output logic              core_req,
  output logic [3:0]        core_addr,
  output logic              core_we,
  output logic [1:0]        core_wdata,
  output logic [ELEM_W-1:0] core_tw_data,
  output logic [11:0]       core_tw_index,
  input  logic              core_ack,
  input  logic [31:0]       core_rdata,
  input  logic              core_stored
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ERROR = 8'h03;
  localparam logic [7:0] ADDR_TW_INDEX = 8'h04;
  localparam logic [7:0] ADDR_TW_DATA0 = 8'h05;
  localparam logic [7:0] ADDR_TW_DATA3 = 8'h08;
  localparam logic [7:0] ADDR_TW_WRITE = 8'h09;
  localparam logic [7:0] ADDR_COLUMNS = 8'h0A;
  localparam logic [7:0] ADDR_STALLS = 8'h0B;
  localparam logic [31:0] ID_VALUE = 32'h4E54_0101;
  localparam logic [3:0] CORE_TW_WRITE = 4'h9;

  logic                  clear_n;
  logic                  ack_sync;
  logic                  req_q;
  logic                  ack_q;
  logic                  err_q;
  logic [31:0]           rdata_q;
  logic [11:0]           index_q;
  logic [3:0][31:0]      data_q;
  logic [3:0]            hold_addr_q;
  logic                  hold_we_q;
  logic [1:0]            hold_wdata_q;
  logic [ELEM_W-1:0]     hold_tw_data_q;
  logic [11:0]           hold_index_q;
  logic                  start;
  logic                  is_local;
  logic                  is_core;
  logic                  is_data;
  logic [1:0]            data_word;
  logic [31:0]           local_rdata;
  logic                  launch;
  logic                  finish;
  logic                  advance;
  logic                  refuse;

  assign clear_n = rst_n & core_rst_n;

  ntt_sync u_ack_sync (
    .clk(clk),
    .clear_n(clear_n),
    .data_in(core_ack),
    .data_out(ack_sync)
  );

  // request decode
  assign start = rp_req & !ack_q & !req_q;
  assign is_data = (rp_addr >= ADDR_TW_DATA0) & (rp_addr <= ADDR_TW_DATA3);
  assign data_word = 2'(rp_addr - ADDR_TW_DATA0);
  assign is_local = (rp_addr == ADDR_ID) | (rp_addr == ADDR_TW_INDEX) | is_data;
  assign is_core = (rp_addr == ADDR_CTRL) | (rp_addr == ADDR_STATUS) | (rp_addr == ADDR_ERROR)
                 | (rp_addr == ADDR_TW_WRITE) | (rp_addr == ADDR_COLUMNS) | (rp_addr == ADDR_STALLS);

  always_comb begin
    if (rp_addr == ADDR_ID) begin
      local_rdata = ID_VALUE;
    end else if (rp_addr == ADDR_TW_INDEX) begin
      local_rdata = {20'b0, index_q};
    end else begin
      local_rdata = data_q[data_word];
    end
  end

  // a core request waits until both halves of the crossing are at rest
  assign launch = start & is_core & core_rst_n & !ack_sync;
  assign finish = req_q & ack_sync;
  assign advance = finish & hold_we_q & (hold_addr_q == CORE_TW_WRITE) & core_stored & !hold_index_q[11];

  // response
  assign refuse = start & (!is_core | !core_rst_n) & !is_local;

  // It resets synchronously so that it can be a scan flop, and the port is
  // gated with the reset synchronizer's output, which falls at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= finish | (start & is_local) | refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      err_q <= refuse;
      rdata_q <= '0;
      if (finish && !hold_we_q) begin
        rdata_q <= core_rdata;
      end else if (start && is_local && !rp_we) begin
        rdata_q <= local_rdata;
      end
    end
  end

  // twiddle index and data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_q <= '0;
      data_q <= '0;
    end else if (advance) begin
      index_q[10:0] <= index_q[10:0] + 1'b1;
    end else if (start && rp_we && rp_addr == ADDR_TW_INDEX) begin
      index_q <= rp_wdata[11:0];
    end else if (start && rp_we && is_data) begin
      data_q[data_word] <= rp_wdata;
    end
  end

  // register half of the crossing
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      req_q <= 1'b0;
    end else if (launch) begin
      req_q <= 1'b1;
    end else if (finish) begin
      req_q <= 1'b0;
    end
  end

  // Held request, stable from launch to the next launch. It has no reset,
  // so that a reset of this port during a transfer cannot change what the
  // core may still be sampling.
  always_ff @(posedge clk) begin
    if (launch) begin
      hold_addr_q <= rp_addr[3:0];
      hold_we_q <= rp_we;
      hold_wdata_q <= rp_wdata[1:0];
      hold_tw_data_q <= {data_q[3], data_q[2], data_q[1], data_q[0]};
      hold_index_q <= index_q;
    end
  end

  assign rp_ack = ack_q & rst_n;
  assign rp_err = err_q;
  assign rp_rdata = rdata_q;
  assign core_req = req_q;
  assign core_addr = hold_addr_q;
  assign core_we = hold_we_q;
  assign core_wdata = hold_wdata_q;
  assign core_tw_data = hold_tw_data_q;
  assign core_tw_index = hold_index_q;

endmodule
