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
    .rp_req(1'b0),
    .rp_we(1'b0),
    .rp_addr(8'd0),
    .rp_wdata(32'd0),
    .rp_ack(),
    .rp_err(),
    .rp_rdata(),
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
    $display("SCAN PASS");
    $finish;
  end

  initial begin
    #(1.0e6);
    fail("watchdog expired");
  end

endmodule
