// Four-state check: no control output of ntt_engine is unknown once the resets have acted
module ntt_engine_xcheck_tb;

  timeunit 1ns;
  timeprecision 1fs;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic [255:0] in_data;
  logic out_valid;
  logic out_ready;
  logic [255:0] out_data;
  logic rp_clk;
  logic rp_rst_n;
  logic rp_req;
  logic rp_we;
  logic [7:0] rp_addr;
  logic [31:0] rp_wdata;
  logic rp_ack;
  logic rp_err;
  logic [31:0] rp_rdata;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ntt_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .rp_clk(rp_clk),
    .rp_rst_n(rp_rst_n),
    .rp_req(rp_req),
    .rp_we(rp_we),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_err(rp_err),
    .rp_rdata(rp_rdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit judge;
  int checked;

  function automatic void fail(string message);
    $display("BENCH FAIL %s at %0.3f ns", message, $realtime);
    $error("four-state check failed");
    $finish;
  endfunction

  // clocks at their nominal periods, with unrelated phases
  initial begin
    clk = 1'b0;
    #0.3;
    forever #0.46875 clk = ~clk;
  end

  initial begin
    rp_clk = 1'b0;
    #1.713;
    forever #2.5 rp_clk = ~rp_clk;
  end

  initial begin
    tck = 1'b0;
    #7.391;
    forever #10.0 tck = ~tck;
  end

  // checks at the middle of each clock's low phase
  always @(negedge clk) begin
    if (judge) begin
      checked++;
      if ($isunknown({in_ready, out_valid})) begin
        fail($sformatf("in_ready %b, out_valid %b", in_ready, out_valid));
      end
    end
  end

  always @(negedge rp_clk) begin
    if (judge && $isunknown({rp_ack, rp_err})) begin
      fail($sformatf("rp_ack %b, rp_err %b", rp_ack, rp_err));
    end
  end

  always @(negedge tck) begin
    #5.0;
    if (judge && $isunknown(tdo)) begin
      fail($sformatf("tdo %b", tdo));
    end
  end

  // register port and TAP traffic
  task automatic rp_access(bit we, bit [7:0] addr, bit [31:0] data);
    int waited;
    @(negedge rp_clk);
    rp_req = 1'b1;
    rp_we = we;
    rp_addr = addr;
    rp_wdata = data;
    waited = 0;
    do begin
      @(negedge rp_clk);
      waited++;
      if (waited > 64) begin
        fail($sformatf("no acknowledge at address %h", addr));
      end
    end while (rp_ack !== 1'b1);
    @(negedge rp_clk);
    rp_req = 1'b0;
  endtask

  task automatic tap_step(bit mode, bit data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  task automatic tap_shift_dr(int length);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, 1'b1);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // The resets are asserted from the start and held for the specification's
  // minimum edges of every clock.
  initial begin
    judge = 1'b0;
    checked = 0;
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    trst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    rp_req = 1'b0;
    rp_we = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    fork
      repeat (16) @(posedge clk);
      repeat (4) @(posedge rp_clk);
      repeat (4) @(posedge tck);
    join
    #0.17;
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    trst_n = 1'b1;
    judge = 1'b1;

    // a column offered with no twiddles loaded is never taken
    in_valid = 1'b1;
    fork
      begin
        rp_access(1'b0, 8'h00, '0);
        rp_access(1'b0, 8'h02, '0);
        rp_access(1'b1, 8'h01, 32'h1);
        rp_access(1'b0, 8'h0B, '0);
        rp_access(1'b0, 8'h0C, '0);
        rp_access(1'b1, 8'h04, 32'h0);
        rp_access(1'b1, 8'h09, 32'h0);
        rp_access(1'b0, 8'h03, '0);
      end
      tap_shift_dr(32);
    join
    repeat (200) @(negedge clk);

    if (checked == 0) begin
      fail("nothing was checked");
    end
    $display("%0d core cycles checked", checked);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #20000.0;
    fail("watchdog expired");
  end

endmodule
