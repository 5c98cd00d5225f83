// IEEE 1149.1 TAP with IDCODE, MBIST, MBSTAT and BYPASS
//
// Update-DR of MBIST with a 1 raises the BIST start request, which stays up
// until the core acknowledges it. MBSTAT takes the BIST status through
// synchronizers, and the per-macro flags only once the synchronized done is
// set, because the flags are held from then until the next start.
module ntt_tap (
  input  logic        tck,
  // trst_n straight from the pin for the rising-edge registers, and released
  // on a falling edge for the falling-edge ones
  input  logic        trst_n,
  input  logic        trst_falling_n,
  // rst_n of the core, brought into this clock
  input  logic        core_rst_n,

  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        start_req,
  input  logic        start_ack,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic [31:0] bist_flags
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_MBSTAT = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h14E5_4001;
  localparam int DR_W = 36;

  state_t            state_q;
  state_t            state_next;
  logic [3:0]        ir_q;
  logic [3:0]        ir_shift_q;
  logic [DR_W-1:0]   dr_q;
  logic [DR_W-1:0]   mbstat;
  logic              tdo_q;
  logic              req_q;
  logic              ack_sync;
  logic [2:0]        status_sync;
  logic              done_sync;
  logic [31:0]       flags_seen;

  // state machine
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register, updated on the falling edge as the standard asks
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= '0;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_falling_n) begin
    if (!trst_falling_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // BIST status from the core
  ntt_sync #(
    .WIDTH(3)
  ) u_status_sync (
    .clk(tck),
    .clear_n(core_rst_n),
    .data_in({bist_refused, bist_busy, bist_done}),
    .data_out(status_sync)
  );

  assign done_sync = status_sync[0];
  assign flags_seen = done_sync ? bist_flags : '0;
  assign mbstat = {flags_seen, status_sync[2], status_sync[1], |flags_seen, done_sync};

  // data registers, all shifting out of bit 0
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE: dr_q <= {4'b0, IDCODE};
        IR_MBSTAT: dr_q <= mbstat;
        default: dr_q <= '0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (ir_q)
        IR_IDCODE: dr_q <= {4'b0, tdi, dr_q[31:1]};
        IR_MBSTAT: dr_q <= {tdi, dr_q[DR_W-1:1]};
        default: dr_q <= {{DR_W-1{1'b0}}, tdi};
      endcase
    end
  end

  // test data out, on the falling edge
  always_ff @(negedge tck or negedge trst_falling_n) begin
    if (!trst_falling_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

  // TAP half of the BIST start crossing
  // trst_n clears the request at once. The acknowledge synchronizer is
  // cleared by rst_n alone, because after trst_n the core half drops the
  // acknowledge within a few core cycles and the TAP needs far more TCK
  // edges than that to reach the next Update-DR.
  ntt_sync u_ack_sync (
    .clk(tck),
    .clear_n(core_rst_n),
    .data_in(start_ack),
    .data_out(ack_sync)
  );

  // the request rises on the falling edge in Update-DR
  always_ff @(negedge tck or negedge trst_falling_n) begin
    if (!trst_falling_n) begin
      req_q <= 1'b0;
    end else if (!core_rst_n) begin
      req_q <= 1'b0;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end else if (state_q == UPDATE_DR && ir_q == IR_MBIST && dr_q[0]) begin
      req_q <= 1'b1;
    end
  end

  assign start_req = req_q;

endmodule
