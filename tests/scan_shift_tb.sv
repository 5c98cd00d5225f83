// Scan shift through every chain of a final netlist, lane or engine (SCAN_ENGINE)
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_ENGINE
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_WINDOW = 64;
  localparam real PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;

  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic rp_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
`ifdef SCAN_ENGINE
  logic rp_req = 1'b0;
  logic [7:0] rp_addr = 8'd0;
  logic rp_ack;
  logic rp_err;
  logic [31:0] rp_rdata;
`endif

`ifdef SCAN_ENGINE
  ntt_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_ready(),
    .in_data('0),
    .out_valid(),
    .out_ready(1'b0),
    .out_data(),
    .rp_clk(rp_clk),
    .rp_rst_n(rp_rst_n),
    .rp_req(rp_req),
    .rp_we(1'b0),
    .rp_addr(rp_addr),
    .rp_wdata(32'd0),
    .rp_ack(rp_ack),
    .rp_err(rp_err),
    .rp_rdata(rp_rdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  ntt_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_id(2'd0),
    .cmd_valid(1'b0),
    .cmd_round(4'd0),
    .ld_valid(1'b0),
    .ld_row(8'd0),
    .tw_we(1'b0),
    .tw_addr(10'd0),
    .xi_data('0),
    .xo_valid(),
    .xo_row(),
    .xo_data(),
    .bist_en(1'b0),
    .bist_we(1'b0),
    .bist_re(1'b0),
    .bist_addr(8'd0),
    .bist_data(1'b0),
    .bist_clear(1'b0),
    .bist_fail(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // shift clocks in phase, tck on its own
  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) rp_clk = ~rp_clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  int expected [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  bit [63:0] random_state;
  int cycles;
  int failures;

  function automatic bit next_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[0];
  endfunction

  task automatic fail(string message);
    $display("SCAN FAIL %s", message);
    $fatal(1, "scan shift failed");
  endtask

  task automatic read_expected(string path);
    int file;
    int chain;
    int length;
    string line;
    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = -1;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    while ($fgets(line, file)) begin
      if (line.len() <= 1 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d", chain, length) != 2 || chain < 0 || chain >= CHAINS || length < 0) begin
        fail($sformatf("%s: line not understood: %s", path, line));
      end
      expected[chain] = length;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (expected[c] < 0) begin
        fail($sformatf("%s gives no length for chain %0d", path, c));
      end
    end
  endtask

  // The shift delay is the first d at which the output repeats an input d
  // cycles late, in one polarity, over the whole rest of the run.
  function automatic bit repeats(int chain, int source, int delay, bit polarity);
    for (int t = delay; t < cycles; t++) begin
      if (seen[chain][t] !== (pattern[source][t - delay] ^ polarity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit find_delay(int chain, int source, output int delay, output bit polarity);
    for (delay = 0; delay <= cycles - MIN_WINDOW; delay++) begin
      for (int p = 0; p < 2; p++) begin
        if (repeats(chain, source, delay, 1'(p))) begin
          polarity = 1'(p);
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic string describe(int delay, bit polarity);
    return $sformatf("%0d %s", delay, polarity ? "inverting" : "non-inverting");
  endfunction

  task automatic judge(int chain);
    int length;
    int unknown;
    int delay;
    bit polarity;
    string seen_text;

    length = expected[chain];
    unknown = 0;
    for (int t = length; t < cycles; t++) begin
      if ($isunknown(seen[chain][t])) begin
        unknown++;
      end
    end

    if (find_delay(chain, chain, delay, polarity)) begin
      seen_text = describe(delay, polarity);
      if (delay == length && polarity == 1'(length % 2) && unknown == 0) begin
        $display("CHAIN %0d seen %s, expected %s: ok", chain, seen_text,
                 describe(length, 1'(length % 2)));
        return;
      end
    end else begin
      // a chain wired into another one repeats that chain's input
      seen_text = "no match";
      for (int source = 0; source < CHAINS; source++) begin
        if (source != chain && find_delay(chain, source, delay, polarity)) begin
          seen_text = $sformatf("no match, but chain %0d's input after %s", source,
                                describe(delay, polarity));
          break;
        end
      end
    end
    $display("CHAIN %0d seen %s, expected %s, %0d unknown bits: FAIL", chain, seen_text,
             describe(length, 1'(length % 2)), unknown);
    failures++;
  endtask

`ifdef SCAN_ENGINE
  // STALLS after the shift, cleared by rst_n

  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_STALLS = 8'h0B;
  localparam bit [31:0] ID_VALUE = 32'h4E54_0101;
  localparam int RESET_CYCLES = 32;
  localparam int ACK_CYCLES = 32;

  // The counter's flops by their names in the final netlist. Each holds the
  // complement of its bit at QN.
  wire [31:0] stalls_flops_n = {
    dut.\u_regs_core.stalls_q[31]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[30]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[29]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[28]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[27]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[26]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[25]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[24]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[23]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[22]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[21]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[20]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[19]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[18]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[17]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[16]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[15]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[14]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[13]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[12]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[11]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[10]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[9]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[8]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[7]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[6]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[5]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[4]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[3]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[2]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[1]$_SDFFE_PP0P_ .QN,
    dut.\u_regs_core.stalls_q[0]$_SDFFE_PP0P_ .QN
  };
  wire stall_flop_n = dut.\u_out_if.stall_q$_SDFF_PP0_ .QN;

  // A read is presented at a falling edge of rp_clk and held until the
  // falling edge after the one that sees rp_ack.
  task automatic read_register(string name, bit [7:0] address, output logic [31:0] data);
    int waited;
    @(negedge rp_clk);
    rp_addr = address;
    rp_req = 1'b1;
    waited = 0;
    do begin
      @(negedge rp_clk);
      waited++;
    end while (rp_ack !== 1'b1 && waited < ACK_CYCLES);
    if (rp_ack !== 1'b1) begin
      fail($sformatf("%s read after rst_n not acknowledged in %0d rp_clk cycles (rp_ack %b)", name, ACK_CYCLES, rp_ack));
    end
    data = rp_rdata;
    if (rp_err !== 1'b0) begin
      fail($sformatf("%s read after rst_n answered with rp_err %b", name, rp_err));
    end
    @(negedge rp_clk);
    rp_req = 1'b0;
  endtask

  task automatic check_reset_after_shift();
    logic [31:0] stalls;
    logic [31:0] id;

    stalls = ~stalls_flops_n;
    $display("SCAN STALLS after the shift: %0d of 32 count bits at 1, %0d unknown, stall flop %b",
             $countones(stalls), $countbits(stalls, 1'bx, 1'bz), ~stall_flop_n);
    if ($isunknown(stalls) || stalls == '0) begin
      fail("the shift left the STALLS count at 0 or unknown, so rst_n would have nothing to clear");
    end

    // Functional mode is entered with every clock stopped low. rp_clk then
    // starts half a period after clk, so that requests cross between the
    // two with half a period to spare rather than racing the skew between
    // their trees.
    @(negedge tck);
    #(1.0);
    force clk = 1'b0;
    force rp_clk = 1'b0;
    force tck = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    trst_n = 1'b0;
    #(1.0);
    release clk;
    release tck;
    #(PERIOD / 2.0);
    release rp_clk;

    // every reset at once, well past each minimum length
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge rp_clk);

    read_register("ID", ADDR_ID, id);
    read_register("STALLS", ADDR_STALLS, stalls);
    $display("SCAN STALLS reads 32'h%h and ID 32'h%h after rst_n", stalls, id);
    if (id !== ID_VALUE) begin
      fail($sformatf("ID reads 32'h%h after rst_n, expected 32'h%h", id, ID_VALUE));
    end
    if (stalls !== 32'h0) begin
      fail($sformatf("STALLS reads 32'h%h after rst_n, expected 0", stalls));
    end
  endtask
`endif

  initial begin
    string path;
    bit [63:0] seed;
    int longest;

    if (!$value$plusargs("chains=%s", path)) begin
      fail("no +chains=FILE");
    end
    seed = 64'd1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed ^ 64'h5CA1_1F7E_0000_0001;
    read_expected(path);

    // a pattern more than twice the longest chain, so that every flop is
    // loaded and unloaded with random data
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = expected[c] > longest ? expected[c] : longest;
    end
    cycles = 2 * longest + MIN_WINDOW;
    if (cycles > MAX_CYCLES) begin
      fail($sformatf("chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES));
    end
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < cycles; t++) begin
        pattern[c][t] = next_bit();
      end
    end
    $display("%0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Resets come straight from their pins in test mode. They are held for
    // the longest minimum of any domain and released before the shift.
    repeat (16) @(posedge clk);
    #(1.0);
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (2) @(posedge clk);

    // drive at the falling edge, sample just before the rising edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][t];
      end
      #(PERIOD / 2.0 - 1.0);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
      end
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      judge(c);
    end
    if (failures > 0) begin
      fail($sformatf("%0d of %0d chains", failures, CHAINS));
    end
`ifdef SCAN_ENGINE
    check_reset_after_shift();
`endif
    $display("SCAN PASS");
    $finish;
  end

  initial begin
    #(1.0e6);
    fail("watchdog expired");
  end

endmodule
