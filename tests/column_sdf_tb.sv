// Whole columns of the fixed cases through the engine's ports, for the final netlist with routed delays
module column_sdf_tb;
  timeunit 1ns;
  timeprecision 10fs;

  localparam bit [7:0] ADDR_CTRL = 8'h01;
  localparam bit [7:0] ADDR_STATUS = 8'h02;
  localparam bit [7:0] ADDR_ERROR = 8'h03;
  localparam bit [7:0] ADDR_TW_INDEX = 8'h04;
  localparam bit [7:0] ADDR_TW_DATA0 = 8'h05;
  localparam bit [7:0] ADDR_TW_WRITE = 8'h09;
  localparam bit [7:0] ADDR_COLUMNS = 8'h0A;
  localparam bit [7:0] ADDR_STALLS = 8'h0B;
  localparam bit [31:0] ROUND10_INDEX = 32'h800;
  localparam int CASES = 2;
  localparam int ELEMENTS = 2048;
  localparam int TWIDDLES = 2049;
  localparam int BEATS = 1024;
  localparam int ACK_CYCLES = 64;
  localparam int IDLE_READS = 400;
  localparam int COLUMN_CYCLES = 20000;
  localparam int COLUMNS = 4;
  localparam int WAIT_COLUMN = 1;
  localparam int PROBE_MARGIN = 100;

  // Round-0 timing. The skid buffer may still hold four beats of a column
  // whose reorder buffer has been read out, and round 0 sends 256 reads. A
  // column can reach round 0 2,654 cycles after its last beat: 4 for the
  // load's last write and 2 x 269 + 8 x 264 for rounds 10 to 1.
  localparam int SKID_BEATS = 4;
  localparam int ROUND0_STEPS = 256;
  localparam int TO_ROUND0_CYCLES = 2654;

  // Port timing, from each rising edge of clk at the port. The clock reaches
  // the registers 0.28 ns (FF) to 0.47 ns (SS) later, so outputs are read
  // before the new edge can reach them and inputs change where the input
  // budget of 0 to 0.42 ns after that arrival holds at both corners.
  localparam real SAMPLE_NS = 0.15;
  localparam real DRIVE_NS = 0.6;

  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic rp_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [255:0] out_data;
  logic rp_req = 1'b0;
  logic rp_we = 1'b0;
  logic [7:0] rp_addr = 8'd0;
  logic [31:0] rp_wdata = 32'd0;
  logic rp_ack;
  logic rp_err;
  logic [31:0] rp_rdata;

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
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out()
  );

  real clk_period = 0.9375;
  real rp_period = 5.0 * 1.000731;
  real tck_period = 20.0 * 1.001129;
  real watchdog_us = 1000.0;

  // clocks
  // As in the BIST through the TAP, rp_clk and tck run a little off their
  // nominal periods, and the clocks start once the inputs have settled
  // through the netlist's delays.
  initial begin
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
        fail($sformatf("watchdog expired after %0.1f us", watchdog_us));
      end
    join_none
  end

  task automatic fail(string message);
    $display("COLUMN SDF FAIL %s (%0.3f ns)", message, $realtime);
    $fatal(1, "column with routed delays failed");
  endtask

  // random source
  bit [63:0] random_state;

  function automatic bit [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return int'(next_random() % 64'(limit));
  endfunction

  // case files
  string case_names [CASES] = '{"coset", "subspace"};
  logic [127:0] twiddles [CASES][TWIDDLES];
  logic [127:0] inputs [CASES][ELEMENTS];
  logic [127:0] outputs [CASES][ELEMENTS];

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The header line names what the file holds, so a file of the wrong kind
  // is refused before its words are used.
  task automatic check_header(string path, string holds);
    int file;
    string header;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("can't open %s", path));
    end
    if ($fgets(header, file) == 0 || !contains(header, holds)) begin
      fail($sformatf("%s does not begin with a header naming %s", path, holds));
    end
    $fclose(file);
  endtask

  logic [127:0] twiddle_words [TWIDDLES];
  logic [127:0] element_words [ELEMENTS];

  task automatic read_cases(string folder);
    string path;
    for (int index = 0; index < CASES; index++) begin
      path = {folder, "/", case_names[index], "_twiddle.hex"};
      check_header(path, "lane l entry e at line 512l+e, round 10 last");
      foreach (twiddle_words[word]) twiddle_words[word] = 'x;
      $readmemh(path, twiddle_words);
      foreach (twiddle_words[word]) begin
        if ($isunknown(twiddle_words[word])) begin
          fail($sformatf("%s: entry %0d missing or unreadable", path, word));
        end
        twiddles[index][word] = twiddle_words[word];
      end

      path = {folder, "/", case_names[index], "_input.hex"};
      check_header(path, "coefficients c(0) to c(2047)");
      foreach (element_words[word]) element_words[word] = 'x;
      $readmemh(path, element_words);
      foreach (element_words[word]) begin
        if ($isunknown(element_words[word])) begin
          fail($sformatf("%s: element %0d missing or unreadable", path, word));
        end
        inputs[index][word] = element_words[word];
      end

      path = {folder, "/", case_names[index], "_output.hex"};
      check_header(path, "values at w(0) to w(2047)");
      foreach (element_words[word]) element_words[word] = 'x;
      $readmemh(path, element_words);
      foreach (element_words[word]) begin
        if ($isunknown(element_words[word])) begin
          fail($sformatf("%s: element %0d missing or unreadable", path, word));
        end
        outputs[index][word] = element_words[word];
      end
    end
  endtask

  // register port host
  // A request is presented at a falling edge of rp_clk and held until the
  // falling edge after the one that sees rp_ack. The next request may be
  // presented at that same falling edge.
  realtime request_free_at = -1.0;

  task automatic access(bit write, bit [7:0] address, bit [31:0] data, output logic [31:0] read_data,
                        output logic error);
    int waited;
    if ($realtime != request_free_at) begin
      @(negedge rp_clk);
    end
    rp_req = 1'b1;
    rp_we = write;
    rp_addr = address;
    rp_wdata = data;
    waited = 0;
    do begin
      @(negedge rp_clk);
      waited++;
    end while (rp_ack !== 1'b1 && waited < ACK_CYCLES);
    if (rp_ack !== 1'b1) begin
      fail($sformatf("request to 0x%h not acknowledged in %0d rp_clk cycles (rp_ack %b)", address, ACK_CYCLES, rp_ack));
    end
    read_data = rp_rdata;
    error = rp_err;
    if ($isunknown(error) || (!write && !error && $isunknown(read_data))) begin
      fail($sformatf("response to 0x%h unknown: rp_err %b, rp_rdata %h", address, rp_err, rp_rdata));
    end
    @(negedge rp_clk);
    rp_req = 1'b0;
    request_free_at = $realtime;
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    logic [31:0] unused;
    logic error;
    access(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("write of %h to 0x%h answered with rp_err", data, address));
    end
  endtask

  task automatic read_register(bit [7:0] address, output logic [31:0] data);
    logic error;
    access(1'b0, address, 32'd0, data, error);
    if (error) begin
      fail($sformatf("read of 0x%h answered with rp_err", address));
    end
  endtask

  // STATUS until the core answers and reads idle. Core requests get rp_err
  // until the core's release has reached the register port.
  task automatic wait_idle(output int reads, output logic [31:0] status);
    logic error;
    reads = 0;
    do begin
      access(1'b0, ADDR_STATUS, 32'd0, status, error);
      reads++;
      if (reads > IDLE_READS) begin
        fail($sformatf("STATUS not idle after %0d reads (rp_err %b, STATUS %h)", IDLE_READS, error, status));
      end
    end while (error || !status[0]);
  endtask

  // Columns after reset: coset alone, then subspace three times. The first
  // beat of a column that follows on is offered as soon as the one before
  // is in.
  int column_case [COLUMNS] = '{0, 1, 1, 1};
  bit follows_on [COLUMNS] = '{1'b0, 1'b0, 1'b1, 1'b1};

  function automatic string column_name(int column);
    if (column < CASES) begin
      return case_names[column];
    end
    return $sformatf("%s, column %0d", case_names[column_case[column]], column + 1);
  endfunction

  // column ports
  // One process per core cycle: it reads the ports SAMPLE_NS after the
  // edge, which gives the handshake of that edge, and drives in_valid,
  // in_data and out_ready for the next edge DRIVE_NS after it. Beats go to
  // the lowest column not yet fully in and come from the lowest column not
  // yet fully out, so the load of one column and the unload of the one
  // before it can run at once.
  int unsigned cycle;
  bit ports_quiet;
  int columns_open;
  int column_in;
  int column_out;
  int beats_in [COLUMNS];
  int beats_out [COLUMNS];
  int unsigned first_input_cycle [COLUMNS];
  int unsigned last_input_cycle [COLUMNS];
  int unsigned first_valid_cycle [COLUMNS];
  int unsigned four_left_cycle [COLUMNS];
  int unsigned last_output_cycle [COLUMNS];
  int unsigned ready_low_cycles [COLUMNS];
  int unsigned stalled_cycles [COLUMNS];
  int unsigned stalls_seen;
  bit holding;
  logic [255:0] held_data;
  int hold_at_beat [COLUMNS];
  int hold_cycles [COLUMNS];
  int hold_column;
  int hold_left;
  int unsigned hold_started [COLUMNS];
  int unsigned hold_stalls [COLUMNS];
  bit hold_ended_stalled [COLUMNS];
  int unsigned ready_back_cycle [COLUMNS];
  int gap_percent;
  int ready_low_percent;
  int flip_case;
  int flip_beat;
  int flip_bit;

  function automatic logic [255:0] expected_beat(int column, int beat);
    logic [255:0] expected;
    int index;
    index = column_case[column];
    expected = {outputs[index][2 * beat + 1], outputs[index][2 * beat]};
    if (index == flip_case && beat == flip_beat) begin
      expected[flip_bit] = ~expected[flip_bit];
    end
    return expected;
  endfunction

  task automatic check_beat(int column, int beat, logic [255:0] data);
    logic [255:0] expected;
    string other;
    expected = expected_beat(column, beat);
    for (int half = 0; half < 2; half++) begin
      if (data[128 * half +: 128] !== expected[128 * half +: 128]) begin
        other = "";
        if (half == 0 && data[255:128] !== expected[255:128]) begin
          other = ", and the high half differs too";
        end
        fail($sformatf("%s beat %0d %s half (element %0d): expected %h, read %h%s", column_name(column), beat,
                       half ? "high" : "low", 2 * beat + half, expected[128 * half +: 128], data[128 * half +: 128],
                       other));
      end
    end
  endtask

  initial begin
    hold_column = -1;
    forever begin
      @(posedge clk);
      cycle++;
      #(SAMPLE_NS);

      if (!ports_quiet && ($isunknown(in_ready) || $isunknown(out_valid))) begin
        fail($sformatf("in_ready %b, out_valid %b", in_ready, out_valid));
      end

      // input handshake
      if (in_valid && in_ready === 1'b1) begin
        if (beats_in[column_in] == 0) begin
          first_input_cycle[column_in] = cycle;
        end
        beats_in[column_in]++;
        if (beats_in[column_in] == BEATS) begin
          last_input_cycle[column_in] = cycle;
          column_in++;
        end
      end

      // output handshake and hold rule
      if (holding && (out_valid !== 1'b1 || out_data !== held_data)) begin
        fail($sformatf("%s beat %0d not held while out_ready was low: out_valid %b, out_data %h, was %h",
                       column_name(column_out), beats_out[column_out], out_valid, out_data, held_data));
      end
      holding = 1'b0;
      if (out_valid === 1'b1) begin
        if (column_out >= column_in) begin
          fail($sformatf("out_valid high with no loaded column left to come out (%0d columns delivered)",
                         column_out));
        end
        if (beats_out[column_out] == 0 && first_valid_cycle[column_out] == 0) begin
          first_valid_cycle[column_out] = cycle;
        end
        if (out_ready) begin
          check_beat(column_out, beats_out[column_out], out_data);
          beats_out[column_out]++;
          if (beats_out[column_out] == BEATS - SKID_BEATS) begin
            four_left_cycle[column_out] = cycle;
          end
          if (beats_out[column_out] == BEATS) begin
            last_output_cycle[column_out] = cycle;
            column_out++;
          end
        end else begin
          holding = 1'b1;
          held_data = out_data;
          stalls_seen++;
          stalled_cycles[column_out]++;
        end
      end
      if (!out_ready) begin
        for (int column = 0; column < COLUMNS; column++) begin
          if (beats_in[column] > 0 && beats_out[column] < BEATS) begin
            ready_low_cycles[column]++;
          end
        end
      end
      if (hold_left > 0) begin
        if (out_valid === 1'b1) begin
          hold_stalls[hold_column]++;
        end
        hold_ended_stalled[hold_column] = out_valid === 1'b1;
      end else if (hold_column >= 0 && ready_back_cycle[hold_column] == 0 && out_ready) begin
        ready_back_cycle[hold_column] = cycle;
      end

      #(DRIVE_NS - SAMPLE_NS);

      // Next input beat, with random gaps; a beat offered stays until taken.
      // The first beat of a column that follows on is offered at once, so
      // it is taken as soon as the load opens.
      if (!(in_valid && in_ready !== 1'b1)) begin
        in_valid = column_in < columns_open
                   && ((follows_on[column_in] && beats_in[column_in] == 0) || random_below(100) >= gap_percent);
        in_data = in_valid ? {inputs[column_case[column_in]][2 * beats_in[column_in] + 1],
                              inputs[column_case[column_in]][2 * beats_in[column_in]]} : '0;
      end

      // out_ready: random low cycles, and one long stretch a column
      if (hold_left > 0) begin
        hold_left--;
      end else if (column_out < column_in && hold_cycles[column_out] > 0 && hold_started[column_out] == 0
                   && beats_out[column_out] == hold_at_beat[column_out]) begin
        hold_column = column_out;
        hold_left = hold_cycles[column_out];
        hold_started[column_out] = cycle;
      end
      out_ready = hold_left == 0 && random_below(100) >= ready_low_percent;
    end
  end

  // twiddle load
  // TW_DATA0 to TW_DATA3 keep their values across TW_WRITE, so only the
  // words that differ from the entry before are written. Most round-0 and
  // round-1 entries differ in their low word alone, which cuts the load to
  // about half.
  logic [127:0] data_written;
  bit data_known;

  task automatic write_twiddle(bit [127:0] value);
    for (int word = 0; word < 4; word++) begin
      if (!data_known || value[32 * word +: 32] != data_written[32 * word +: 32]) begin
        write_register(ADDR_TW_DATA0 + 8'(word), value[32 * word +: 32]);
      end
    end
    data_written = value;
    data_known = 1'b1;
    write_register(ADDR_TW_WRITE, 32'd0);
  endtask

  task automatic load_twiddles(int index);
    logic [31:0] value;
    data_known = 1'b0;
    write_register(ADDR_TW_INDEX, 32'd0);
    for (int entry = 0; entry < TWIDDLES - 1; entry++) begin
      write_twiddle(twiddles[index][entry]);
    end
    read_register(ADDR_TW_INDEX, value);
    if (value !== 32'd0) begin
      fail($sformatf("%s: TW_INDEX reads %h after 2,048 writes, expected 0", case_names[index], value));
    end
    write_register(ADDR_TW_INDEX, ROUND10_INDEX);
    write_twiddle(twiddles[index][TWIDDLES - 1]);
    read_register(ADDR_ERROR, value);
    if (value !== 32'd0) begin
      fail($sformatf("%s: ERROR reads %h after the load", case_names[index], value));
    end
  endtask

  // column runs
  int stretch_cycles;
  int wait_cycles;

  task automatic open_columns(int count);
    for (int column = columns_open; column < count; column++) begin
      if (column == WAIT_COLUMN) begin
        hold_at_beat[column] = 100 + random_below(300);
        hold_cycles[column] = wait_cycles;
      end else begin
        hold_at_beat[column] = 100 + random_below(BEATS - 400);
        hold_cycles[column] = stretch_cycles;
      end
    end
    columns_open = count;
  endtask

  task automatic wait_loaded(int column);
    int waited = 0;
    while (beats_in[column] < BEATS) begin
      @(posedge clk);
      if (++waited > COLUMN_CYCLES) begin
        fail($sformatf("%s: %0d of 1,024 beats taken in %0d cycles", column_name(column), beats_in[column],
                       COLUMN_CYCLES));
      end
    end
  endtask

  task automatic wait_unloaded(int column);
    int waited = 0;
    while (beats_out[column] < BEATS) begin
      @(posedge clk);
      if (++waited > COLUMN_CYCLES) begin
        fail($sformatf("%s: %0d of 1,024 beats delivered in %0d cycles", column_name(column), beats_out[column],
                       COLUMN_CYCLES));
      end
    end
  endtask

  // Once the engine is idle, COLUMNS and STALLS must match the ports.
  task automatic finish_columns(int first, int last);
    int reads;
    logic [31:0] status;
    logic [31:0] columns;
    logic [31:0] stalls;
    wait_idle(reads, status);
    read_register(ADDR_COLUMNS, columns);
    read_register(ADDR_STALLS, stalls);
    if (columns !== 32'(last)) begin
      fail($sformatf("%s: COLUMNS reads %0d, expected %0d", column_name(last - 1), columns, last));
    end
    for (int column = first; column < last; column++) begin
      if (hold_cycles[column] > 0
          && (hold_started[column] == 0 || hold_stalls[column] == 0 || !hold_ended_stalled[column])) begin
        fail($sformatf("%s: the stretch of out_ready low from beat %0d did not hold the engine off (%0d stalled cycles)",
                       column_name(column), hold_at_beat[column], hold_stalls[column]));
      end
    end
    if (stalls !== 32'(stalls_seen)) begin
      fail($sformatf("%s: STALLS reads %0d, but %0d stalled cycles were seen at the port", column_name(last - 1),
                     stalls, stalls_seen));
    end
    for (int column = first; column < last; column++) begin
      $display("CASE %s: %0d beats in and out, %0d cycles from first input to last output, out_ready low in %0d of them (%0d stalled, %0d in a stretch of %0d from beat %0d), STALLS %0d",
               column_name(column), BEATS, last_output_cycle[column] - first_input_cycle[column],
               ready_low_cycles[column], stalled_cycles[column], hold_stalls[column], hold_cycles[column],
               hold_at_beat[column], stalls);
    end
  endtask

  initial begin
    bit [63:0] seed;
    string folder;
    string flip;
    int reads;
    int probes;
    logic [31:0] status;
    logic [31:0] columns;
    realtime started;
    int unsigned round0_from;
    int unsigned stretch_end;

    seed = 64'd1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed ^ 64'hC01D_5DF0_0000_0001;
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    gap_percent = 25;
    void'($value$plusargs("gap_percent=%d", gap_percent));
    ready_low_percent = 25;
    void'($value$plusargs("ready_low_percent=%d", ready_low_percent));
    stretch_cycles = 600;
    void'($value$plusargs("hold_cycles=%d", stretch_cycles));
    wait_cycles = 4000;
    void'($value$plusargs("wait_cycles=%d", wait_cycles));
    flip_case = -1;
    if ($value$plusargs("flip=%s", flip)) begin
      for (int index = 0; index < CASES; index++) begin
        if (flip.substr(0, case_names[index].len()) == {case_names[index], ":"}
            && $sscanf(flip.substr(case_names[index].len() + 1, flip.len() - 1), "%d:%d", flip_beat, flip_bit) == 2) begin
          flip_case = index;
        end
      end
      if (flip_case < 0 || flip_beat < 0 || flip_beat >= BEATS || flip_bit < 0 || flip_bit > 255) begin
        fail($sformatf("+flip=%s is not CASE:BEAT:BIT", flip));
      end
      $display("FLIP %s beat %0d bit %0d (%s half) of the expected output", case_names[flip_case], flip_beat,
               flip_bit, flip_bit < 128 ? "low" : "high");
    end
    read_cases(folder);
    ports_quiet = 1'b1;

    // Every reset is held from time 0 past the longest minimum of any
    // domain, 4 tck edges, and released between tck edges.
    wait (tck === 1'b1);
    repeat (6) @(posedge tck);
    #(tck_period / 4.0);
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    trst_n = 1'b1;
    wait_idle(reads, status);
    ports_quiet = 1'b0;

    // coset alone
    started = $realtime;
    load_twiddles(0);
    $display("LOAD %s: 2,048 entries and the round-10 register in %0.1f us", case_names[0],
             ($realtime - started) / 1000.0);
    open_columns(1);
    write_register(ADDR_CTRL, 32'h3);
    wait_loaded(0);
    write_register(ADDR_CTRL, 32'h0);
    wait_unloaded(0);
    finish_columns(0, 1);

    // The interface lets the host reload twiddles once the engine is idle.
    started = $realtime;
    load_twiddles(1);
    $display("LOAD %s: 2,048 entries and the round-10 register in %0.1f us", case_names[1],
             ($realtime - started) / 1000.0);

    // subspace three times, back to back on the same twiddles
    open_columns(COLUMNS);
    write_register(ADDR_CTRL, 32'h3);
    wait_loaded(WAIT_COLUMN + 1);

    // With the next column in and the stretch on, no load may be open and
    // the column in the stretch can't have been counted.
    probes = 0;
    while (hold_column == WAIT_COLUMN && hold_left > PROBE_MARGIN) begin
      read_register(ADDR_STATUS, status);
      if (status[5] !== 1'b0 || status[0] !== 1'b0) begin
        fail($sformatf("STATUS reads %h in the stretch with %s in, expected loading 0 and idle 0", status,
                       column_name(WAIT_COLUMN + 1)));
      end
      if (probes == 0) begin
        read_register(ADDR_COLUMNS, columns);
        if (columns !== 32'(WAIT_COLUMN)) begin
          fail($sformatf("COLUMNS reads %0d in the stretch, expected %0d", columns, WAIT_COLUMN));
        end
      end
      probes++;
    end
    stretch_end = hold_started[WAIT_COLUMN] + hold_cycles[WAIT_COLUMN];
    if (probes == 0) begin
      fail($sformatf("round 0 of %s was not held back: the stretch in %s ended at cycle %0d, and %s was in at cycle %0d",
                     column_name(WAIT_COLUMN + 1), column_name(WAIT_COLUMN), stretch_end, column_name(WAIT_COLUMN + 1),
                     last_input_cycle[WAIT_COLUMN + 1]));
    end

    for (int column = WAIT_COLUMN + 2; column < COLUMNS; column++) begin
      wait_loaded(column);
    end
    write_register(ADDR_CTRL, 32'h0);
    wait_unloaded(COLUMNS - 1);
    finish_columns(1, COLUMNS);

    // round 0 against the unload before it
    round0_from = last_input_cycle[WAIT_COLUMN + 1] + TO_ROUND0_CYCLES;
    if (stretch_end < round0_from) begin
      fail($sformatf("round 0 of %s was not held back: the stretch in %s ended at cycle %0d, before %s could reach round 0 at about cycle %0d",
                     column_name(WAIT_COLUMN + 1), column_name(WAIT_COLUMN), stretch_end, column_name(WAIT_COLUMN + 1),
                     round0_from));
    end
    for (int column = WAIT_COLUMN + 1; column < COLUMNS; column++) begin
      if (first_input_cycle[column] >= last_output_cycle[column - 1]) begin
        fail($sformatf("%s was loaded from cycle %0d, after %s had left at cycle %0d", column_name(column),
                       first_input_cycle[column], column_name(column - 1), last_output_cycle[column - 1]));
      end
    end
    if (first_valid_cycle[WAIT_COLUMN + 1] < four_left_cycle[WAIT_COLUMN] + ROUND0_STEPS
        || first_input_cycle[WAIT_COLUMN + 2] < four_left_cycle[WAIT_COLUMN] + ROUND0_STEPS) begin
      fail($sformatf("%s's first out_valid at cycle %0d or %s's first beat in at cycle %0d came less than %0d cycles after %s's beat %0d left at cycle %0d",
                     column_name(WAIT_COLUMN + 1), first_valid_cycle[WAIT_COLUMN + 1], column_name(WAIT_COLUMN + 2),
                     first_input_cycle[WAIT_COLUMN + 2], ROUND0_STEPS, column_name(WAIT_COLUMN),
                     BEATS - SKID_BEATS - 1, four_left_cycle[WAIT_COLUMN]));
    end
    $display("STRETCH %s: out_ready low from cycle %0d to %0d (%0d cycles from beat %0d), %s in from cycle %0d to %0d, so its round 0 could start from about cycle %0d; STATUS read %0d times in the stretch with loading 0, COLUMNS %0d",
             column_name(WAIT_COLUMN), hold_started[WAIT_COLUMN] + 1, stretch_end, hold_cycles[WAIT_COLUMN],
             hold_at_beat[WAIT_COLUMN], column_name(WAIT_COLUMN + 1), first_input_cycle[WAIT_COLUMN + 1],
             last_input_cycle[WAIT_COLUMN + 1], round0_from, probes, WAIT_COLUMN);
    $display("ROUND0 %s: out_ready back at cycle %0d, %s's beat %0d out at %0d and its last at %0d; %s's first out_valid at %0d (%0d cycles after beat %0d) and %s's first beat in at %0d (%0d cycles after), against round 0's %0d reads",
             column_name(WAIT_COLUMN + 1), ready_back_cycle[WAIT_COLUMN], column_name(WAIT_COLUMN),
             BEATS - SKID_BEATS - 1, four_left_cycle[WAIT_COLUMN], last_output_cycle[WAIT_COLUMN],
             column_name(WAIT_COLUMN + 1), first_valid_cycle[WAIT_COLUMN + 1],
             first_valid_cycle[WAIT_COLUMN + 1] - four_left_cycle[WAIT_COLUMN], BEATS - SKID_BEATS - 1,
             column_name(WAIT_COLUMN + 2), first_input_cycle[WAIT_COLUMN + 2],
             first_input_cycle[WAIT_COLUMN + 2] - four_left_cycle[WAIT_COLUMN], ROUND0_STEPS);

    if (stalls_seen == 0) begin
      fail("no stalled cycle in any column");
    end
    $display("%0.1f us simulated", $realtime / 1000.0);
    $display("COLUMN SDF PASS");
    $finish;
  end

endmodule
