// trst_n released at every phase of tck, on the engine's RTL
module tap_reset_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam bit [31:0] IDCODE_VALUE = 32'h14E5_4001;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_CAPTURE = 4'b0101;

  localparam real CLK_PERIOD = 0.9375;
  localparam real RP_PERIOD = 5.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real CLK_START = 0.113;
  localparam real RP_START = 1.713;
  localparam real TCK_START = 7.391;

  localparam int PHASES = 40;
  localparam real PHASE_FIRST = 0.25;
  localparam real PHASE_STEP = 0.5;
  localparam int TRST_TCK_EDGES = 1;
  localparam int TRST_CLK_EDGES = 4;
  localparam int MID_SCAN_BITS = 16;
  localparam real WATCHDOG_NS = 200_000.0;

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
    .out_ready(1'b1),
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

  // clocks
  initial begin
    #(CLK_START);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    #(RP_START);
    forever begin
      rp_clk = 1'b1;
      #(RP_PERIOD / 2.0);
      rp_clk = 1'b0;
      #(RP_PERIOD / 2.0);
    end
  end

  initial begin
    #(TCK_START);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // The bench places trst_n against clk edges that have not happened yet, so
  // the clocks must keep the exact periods and starts given above.
  function automatic real clk_rise_before(real limit);
    real rise;
    rise = CLK_START + $floor((limit - CLK_START) / CLK_PERIOD) * CLK_PERIOD;
    if (rise >= limit) begin
      rise -= CLK_PERIOD;
    end
    return rise;
  endfunction

  // edges seen while trst_n is asserted
  int reset_tck_edges;
  int reset_clk_edges;
  real reset_tck_time;
  real reset_first_clk_time;

  always @(posedge tck) begin
    if (trst_n === 1'b0) begin
      reset_tck_edges++;
      reset_tck_time = $realtime;
    end
  end

  always @(posedge clk) begin
    if (trst_n === 1'b0) begin
      if (reset_clk_edges == 0) begin
        reset_first_clk_time = $realtime;
      end
      reset_clk_edges++;
    end
  end

  // results
  string phase_name = "start";
  int phase_errors;
  int passed_high;
  int passed_low;

  function automatic void mismatch(string message);
    $display("ERROR %s: %s (%0.3f ns)", phase_name, message, $realtime);
    phase_errors++;
  endfunction

  // TAP host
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

  // tdo as the state that the last rising edge entered drives it
  function automatic void check_tdo();
    if ($isunknown(tdo)) begin
      mismatch($sformatf("tdo %b in %s", tdo, tap_state.name()));
    end else if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
      mismatch($sformatf("tdo high in %s", tap_state.name()));
    end
  endfunction

  // tms and tdi at the falling edge, tdo read 5 ns before the rising edge
  task automatic tap_step(bit mode, bit data, output logic captured);
    @(negedge tck);
    tms = mode;
    tdi = data;
    #(TCK_PERIOD / 4.0);
    captured = tdo;
    check_tdo();
    tap_state = tap_next(tap_state, mode);
  endtask

  task automatic tap_walk(string modes);
    logic unused;
    foreach (modes[i]) begin
      tap_step(modes[i] == "1", 1'b0, unused);
    end
  endtask

  // the last bit leaves the shift state when exit is set
  task automatic tap_shift(int length, bit [31:0] data_in, bit exit, output logic [31:0] data_out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(exit && i == length - 1, data_in[i], data_out[i]);
    end
  endtask

  task automatic run_phase(real phase);
    logic [31:0] captured;
    bit tck_low;
    real tck_rise;
    real release_time;
    real bound;
    real edge_time;
    real assert_time;
    real sample_time;

    tck_low = phase > TCK_PERIOD / 2.0;
    phase_name = $sformatf("phase %0.2f ns (tck %s)", phase, tck_low ? "low" : "high");
    phase_errors = 0;

    // mid-scan of IDCODE
    tap_walk("11111");
    tap_walk("0100");
    tap_shift(MID_SCAN_BITS, '0, 1'b0, captured);
    if (captured[MID_SCAN_BITS-1:0] !== IDCODE_VALUE[MID_SCAN_BITS-1:0]) begin
      mismatch($sformatf("IDCODE before the reset began %h, expected %h",
                         captured[MID_SCAN_BITS-1:0], IDCODE_VALUE[MID_SCAN_BITS-1:0]));
    end

    // assertion as late as one tck and four clk edges allow
    @(negedge tck);
    tms = 1'b0;
    tdi = 1'b0;
    tck_rise = $realtime + TCK_PERIOD / 2.0;
    release_time = tck_rise + phase;
    edge_time = release_time;
    repeat (TRST_CLK_EDGES) begin
      edge_time = clk_rise_before(edge_time);
    end
    bound = edge_time < tck_rise ? edge_time : tck_rise;
    assert_time = (clk_rise_before(bound) + bound) / 2.0;

    // The next bit of IDCODE is a 1, so a reset that fails to clear tdo shows.
    #(TCK_PERIOD / 4.0);
    if (tdo !== IDCODE_VALUE[MID_SCAN_BITS]) begin
      mismatch($sformatf("tdo %b in mid-scan, expected %b", tdo, IDCODE_VALUE[MID_SCAN_BITS]));
    end

    #(assert_time - $realtime);
    reset_tck_edges = 0;
    reset_clk_edges = 0;
    trst_n = 1'b0;
    tap_state = TLR;

    #(release_time - $realtime);
    if (tdo !== 1'b0) begin
      mismatch($sformatf("tdo %b with trst_n asserted", tdo));
    end
    if (reset_tck_edges != TRST_TCK_EDGES || reset_clk_edges < TRST_CLK_EDGES
        || (reset_clk_edges > TRST_CLK_EDGES && reset_first_clk_time < reset_tck_time)) begin
      mismatch($sformatf("trst_n held for %0d tck and %0d clk edges, not the minimum",
                         reset_tck_edges, reset_clk_edges));
    end
    if (tck !== (tck_low ? 1'b0 : 1'b1)) begin
      mismatch($sformatf("tck %b at the release", tck));
    end
    trst_n = 1'b1;

    // TMS 0 at the first rising edge after the release
    if (!tck_low) begin
      @(negedge tck);
      tms = 1'b0;
    end
    sample_time = tck_rise + TCK_PERIOD * 0.75;
    if ($realtime < sample_time) begin
      #(sample_time - $realtime);
    end
    check_tdo();
    tap_state = tap_next(tap_state, 1'b0);

    // instruction capture, IDCODE shifted in
    tap_walk("1100");
    tap_shift(4, 32'(IR_IDCODE), 1'b1, captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      mismatch($sformatf("Capture-IR shifted out %b, expected %b", captured[3:0], IR_CAPTURE));
    end

    // IDCODE scan
    tap_walk("1100");
    tap_shift(32, '0, 1'b1, captured);
    if (captured !== IDCODE_VALUE) begin
      mismatch($sformatf("IDCODE read %h, expected %h", captured, IDCODE_VALUE));
    end
    tap_walk("10");

    if (phase_errors == 0) begin
      $display("%s: pass", phase_name);
      if (tck_low) begin
        passed_low++;
      end else begin
        passed_high++;
      end
    end else begin
      $display("%s: fail, %0d errors", phase_name, phase_errors);
    end
  endtask

  initial begin
    int phases_low;

    // resets, released once
    fork
      repeat (16) @(posedge clk);
      repeat (4) @(posedge rp_clk);
      repeat (4) @(posedge tck);
    join
    #0.17;
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    trst_n = 1'b1;
    tap_state = TLR;

    phases_low = 0;
    for (int i = 0; i < PHASES; i++) begin
      if (PHASE_FIRST + i * PHASE_STEP > TCK_PERIOD / 2.0) begin
        phases_low++;
      end
      run_phase(PHASE_FIRST + i * PHASE_STEP);
    end

    $display("tap reset: %0d of %0d release phases passed, %0d of %0d with tck high, %0d of %0d with tck low",
             passed_high + passed_low, PHASES, passed_high, PHASES - phases_low, passed_low, phases_low);
    if (passed_high + passed_low == PHASES) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL");
    $fatal(1, "trst_n release failed at %0d phases", PHASES - passed_high - passed_low);
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR %s: watchdog expired", phase_name);
    $display("BENCH FAIL");
    $fatal(1, "trst_n release bench stopped by its watchdog");
  end

endmodule
