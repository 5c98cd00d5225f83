// Memory BIST through the TAP alone, for the final netlist with routed delays
module bist_tap_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [31:0] IDCODE_VALUE = 32'h14E5_4001;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST = 4'b1000;
  localparam bit [3:0] IR_MBSTAT = 4'b1001;
  localparam bit [3:0] IR_CAPTURE = 4'b0101;
  localparam int MARCH_CYCLES = 2560;
  localparam int MAX_POLLS = 20;

  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic rp_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic in_ready;
  logic out_valid;
  logic rp_ack;
  logic rp_err;

  ntt_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data('0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data(),
    .rp_clk(rp_clk),
    .rp_rst_n(rp_rst_n),
    .rp_req(1'b0),
    .rp_we(1'b0),
    .rp_addr(8'd0),
    .rp_wdata(32'd0),
    .rp_ack(rp_ack),
    .rp_err(rp_err),
    .rp_rdata(),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out()
  );

  real clk_period = 0.9375;
  real rp_period = 5.0 * 1.000731;
  real tck_period = 20.0 * 1.001129;
  real watchdog_us = 40.0;

  // rp_clk and tck run a little off their nominal periods, as in the bench.
  // The clocks start once the inputs have settled through the netlist's
  // delays, so that no first edge races the inputs out of the unknown state.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(20.0);
    fork
      begin
        #(0.3 * clk_period);
        forever begin
          clk = 1'b1;
          #(clk_period / 2.0);
          clk = 1'b0;
          #(clk_period / 2.0);
        end
      end
      begin
        #(1.713);
        forever begin
          rp_clk = 1'b1;
          #(rp_period / 2.0);
          rp_clk = 1'b0;
          #(rp_period / 2.0);
        end
      end
      begin
        #(7.391);
        forever begin
          tck = 1'b1;
          #(tck_period / 2.0);
          tck = 1'b0;
          #(tck_period / 2.0);
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog expired");
      end
    join_none
  end

  task automatic fail(string message);
    $display("BIST FAIL %s (%0.3f ns)", message, $realtime);
    $fatal(1, "BIST through the TAP failed");
  endtask

  // TAP host
  // tms and tdi change at the falling edge of tck, and tdo is read a quarter
  // period later, the value that the next rising edge sees.
  typedef enum int {TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
                    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR} tap_state_t;
  tap_state_t tap_state = TLR;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SEL_DR : RTI;
      SEL_DR: return mode ? SEL_IR : CAP_DR;
      CAP_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPD_DR : SHIFT_DR;
      UPD_DR: return mode ? SEL_DR : RTI;
      SEL_IR: return mode ? TLR : CAP_IR;
      CAP_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPD_IR : SHIFT_IR;
      default: return mode ? SEL_DR : RTI;
    endcase
  endfunction

  task automatic tap_step(bit mode, bit data, output bit captured);
    @(negedge tck);
    tms = mode;
    tdi = data;
    #(tck_period / 4.0);
    if ($isunknown(tdo)) begin
      fail("tdo unknown");
    end
    if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
      fail("tdo high outside Shift-IR and Shift-DR");
    end
    captured = tdo;
    tap_state = tap_next(tap_state, mode);
  endtask

  // from Test-Logic-Reset or Run-Test/Idle to Shift-IR or Shift-DR
  task automatic tap_enter_shift(bit ir);
    bit unused;
    if (tap_state == TLR) begin
      tap_step(1'b0, 1'b0, unused);
    end
    tap_step(1'b1, 1'b0, unused);
    if (ir) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // shifts and returns to Run-Test/Idle through Update
  task automatic tap_shift(int length, bit [63:0] data_in, output bit [63:0] data_out);
    bit bit_out;
    bit unused;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(bit [3:0] code);
    bit [63:0] captured;
    tap_enter_shift(1'b1);
    tap_shift(4, 64'(code), captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      fail($sformatf("instruction register captured %b", captured[3:0]));
    end
  endtask

  task automatic read_mbstat(output bit [35:0] status);
    bit [63:0] captured;
    tap_instruction(IR_MBSTAT);
    tap_enter_shift(1'b0);
    tap_shift(36, 64'hA5A5_A5A5_A5A5_A5A5, captured);
    status = captured[35:0];
  endtask

  initial begin
    bit [63:0] captured;
    bit [35:0] status;
    bit unused;
    real start_ns;
    real busy_ns;
    int polls;

    // Every reset is held for eight tck periods, past the longest minimum of
    // any domain, and released midway between two tck edges.
    repeat (8) @(negedge tck);
    #(tck_period / 4.0);
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(negedge tck);

    // port handshakes stay low with nothing asked
    if (in_ready !== 1'b0 || out_valid !== 1'b0 || rp_ack !== 1'b0 || rp_err !== 1'b0) begin
      fail($sformatf("ports after reset: in_ready %b, out_valid %b, rp_ack %b, rp_err %b",
                     in_ready, out_valid, rp_ack, rp_err));
    end

    // IDCODE from Test-Logic-Reset
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_enter_shift(1'b0);
    tap_shift(32, 64'h0123_4567_89AB_CDEF, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %h", captured[31:0]));
    end

    // start: Update-DR of MBIST with a 1
    tap_instruction(IR_MBIST);
    tap_enter_shift(1'b0);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b1, 1'b0, unused);
    if (tap_state != UPD_DR) begin
      fail("TAP model not in Update-DR");
    end
    tap_step(1'b0, 1'b0, unused);
    start_ns = $realtime;

    // The first read comes well inside the March, so it must see busy. Done
    // before the March's own length is a fault too.
    read_mbstat(status);
    if (status[2:0] !== 3'b100) begin
      fail($sformatf("MBSTAT %h at the first read after the start", status));
    end
    busy_ns = $realtime - start_ns;
    polls = 1;
    forever begin
      read_mbstat(status);
      polls++;
      if (status[0]) begin
        break;
      end
      if (status[2] !== 1'b1) begin
        fail($sformatf("MBSTAT %h: neither busy nor done", status));
      end
      busy_ns = $realtime - start_ns;
      if (polls > MAX_POLLS) begin
        fail($sformatf("MBSTAT.done not set after %0d reads", polls));
      end
    end
    if (($realtime - start_ns) < MARCH_CYCLES * clk_period) begin
      fail($sformatf("MBSTAT.done after %0.1f ns, shorter than the March", $realtime - start_ns));
    end
    $display("MBSTAT %h after %0d reads, busy at %0.1f ns and done by %0.1f ns after the start",
             status, polls, busy_ns, $realtime - start_ns);
    if (status !== 36'h1) begin
      fail($sformatf("BIST finished with MBSTAT %h", status));
    end

    // the TAP still answers
    tap_instruction(IR_IDCODE);
    tap_enter_shift(1'b0);
    tap_shift(32, 64'hFEDC_BA98_7654_3210, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %h after the BIST", captured[31:0]));
    end

    $display("%0.1f us simulated", $realtime / 1000.0);
    $display("BIST PASS");
    $finish;
  end

endmodule
