// rst_n in mid-column against the twiddle tables, for the final netlist with routed delays
module reset_twiddle_tb;
  timeunit 1ns;
  timeprecision 10fs;

  localparam bit [7:0] ADDR_CTRL = 8'h01;
  localparam bit [7:0] ADDR_STATUS = 8'h02;
  localparam bit [7:0] ADDR_ERROR = 8'h03;
  localparam bit [7:0] ADDR_TW_INDEX = 8'h04;
  localparam bit [7:0] ADDR_TW_DATA0 = 8'h05;
  localparam bit [7:0] ADDR_TW_WRITE = 8'h09;
  localparam bit [31:0] ROUND10_INDEX = 32'h800;
  localparam int LANES = 4;
  localparam int ENTRIES = 512;
  localparam int ROWS = 256;
  localparam int BEATS = 1024;
  localparam int ACK_CYCLES = 64;
  localparam int IDLE_READS = 200;
  localparam int COLUMN_CYCLES = 8000;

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
    .out_ready(1'b1),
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
        fail("watchdog expired");
      end
    join_none
  end

  task automatic fail(string message);
    $display("RESET TWIDDLE FAIL %s (%0.3f ns)", message, $realtime);
    $fatal(1, "reset against the twiddle tables failed");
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

  // twiddle macros and round-10 registers
  // T0 of lane l holds entries 0 to 255 of that lane, T1 entries 256 to
  // 511, each at row entry mod 256.
  function automatic logic [127:0] macro_word(int lane, int bank, int row);
    case (2 * lane + bank)
      0: return dut.u_lane0.\u_t0.u_macro .mem[row];
      1: return dut.u_lane0.\u_t1.u_macro .mem[row];
      2: return dut.u_lane1.\u_t0.u_macro .mem[row];
      3: return dut.u_lane1.\u_t1.u_macro .mem[row];
      4: return dut.u_lane2.\u_t0.u_macro .mem[row];
      5: return dut.u_lane2.\u_t1.u_macro .mem[row];
      6: return dut.u_lane3.\u_t0.u_macro .mem[row];
      default: return dut.u_lane3.\u_t1.u_macro .mem[row];
    endcase
  endfunction

  task automatic flip_macro_bit(int lane, int bank, int row, int position);
    case (2 * lane + bank)
      0: dut.u_lane0.\u_t0.u_macro .mem[row][position] = ~dut.u_lane0.\u_t0.u_macro .mem[row][position];
      1: dut.u_lane0.\u_t1.u_macro .mem[row][position] = ~dut.u_lane0.\u_t1.u_macro .mem[row][position];
      2: dut.u_lane1.\u_t0.u_macro .mem[row][position] = ~dut.u_lane1.\u_t0.u_macro .mem[row][position];
      3: dut.u_lane1.\u_t1.u_macro .mem[row][position] = ~dut.u_lane1.\u_t1.u_macro .mem[row][position];
      4: dut.u_lane2.\u_t0.u_macro .mem[row][position] = ~dut.u_lane2.\u_t0.u_macro .mem[row][position];
      5: dut.u_lane2.\u_t1.u_macro .mem[row][position] = ~dut.u_lane2.\u_t1.u_macro .mem[row][position];
      6: dut.u_lane3.\u_t0.u_macro .mem[row][position] = ~dut.u_lane3.\u_t0.u_macro .mem[row][position];
      default: dut.u_lane3.\u_t1.u_macro .mem[row][position] = ~dut.u_lane3.\u_t1.u_macro .mem[row][position];
    endcase
  endtask

  // The round-10 register is 128 scan flops in each lane, which keep the
  // complement of their bit at QN.
`define ROUND10_QN(lane) { \
    dut.u_lane``lane.\round10_twiddle_q[127]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[126]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[125]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[124]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[123]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[122]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[121]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[120]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[119]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[118]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[117]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[116]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[115]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[114]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[113]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[112]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[111]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[110]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[109]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[108]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[107]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[106]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[105]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[104]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[103]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[102]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[101]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[100]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[99]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[98]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[97]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[96]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[95]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[94]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[93]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[92]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[91]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[90]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[89]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[88]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[87]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[86]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[85]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[84]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[83]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[82]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[81]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[80]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[79]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[78]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[77]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[76]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[75]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[74]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[73]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[72]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[71]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[70]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[69]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[68]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[67]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[66]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[65]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[64]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[63]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[62]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[61]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[60]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[59]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[58]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[57]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[56]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[55]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[54]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[53]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[52]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[51]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[50]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[49]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[48]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[47]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[46]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[45]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[44]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[43]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[42]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[41]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[40]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[39]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[38]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[37]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[36]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[35]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[34]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[33]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[32]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[31]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[30]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[29]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[28]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[27]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[26]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[25]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[24]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[23]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[22]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[21]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[20]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[19]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[18]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[17]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[16]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[15]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[14]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[13]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[12]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[11]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[10]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[9]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[8]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[7]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[6]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[5]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[4]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[3]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[2]$_DFFE_PP_ .QN, \
    dut.u_lane``lane.\round10_twiddle_q[1]$_DFFE_PP_ .QN, dut.u_lane``lane.\round10_twiddle_q[0]$_DFFE_PP_ .QN }

  wire [127:0] round10_lane0_n = `ROUND10_QN(0);
  wire [127:0] round10_lane1_n = `ROUND10_QN(1);
  wire [127:0] round10_lane2_n = `ROUND10_QN(2);
  wire [127:0] round10_lane3_n = `ROUND10_QN(3);

  function automatic logic [127:0] round10_word(int lane);
    case (lane)
      0: return ~round10_lane0_n;
      1: return ~round10_lane1_n;
      2: return ~round10_lane2_n;
      default: return ~round10_lane3_n;
    endcase
  endfunction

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

  // column ports
  // One process per core cycle: it reads the ports SAMPLE_NS after the
  // edge, which gives the handshake of that edge, and drives the next input
  // beat DRIVE_NS after it.
  int unsigned cycle;
  bit streaming;
  int beats_in;
  int beats_out;
  int unsigned first_beat_cycle;
  int unsigned last_output_cycle;
  bit [255:0] beat_data;
  realtime reset_at = -1.0;
  bit ports_quiet;
  int outputs_in_flight;

  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      #(SAMPLE_NS);

      if (rst_n && !ports_quiet && ($isunknown(in_ready) || $isunknown(out_valid))) begin
        fail($sformatf("in_ready %b, out_valid %b", in_ready, out_valid));
      end
      if (reset_at >= 0.0) begin
        // the reset has had a whole core cycle to reach the ports
        if ($realtime > reset_at + clk_period) begin
          if (out_valid !== 1'b0) begin
            fail($sformatf("out_valid %b %0.3f ns after rst_n fell, with %0d beats out", out_valid,
                           $realtime - reset_at, beats_out));
          end
          if (ports_quiet && in_ready !== 1'b0) begin
            fail($sformatf("in_ready %b %0.3f ns after rst_n fell, before a load was opened", in_ready,
                           $realtime - reset_at));
          end
        end else if (out_valid === 1'b1) begin
          outputs_in_flight++;
        end
      end

      if (in_valid && in_ready === 1'b1) begin
        if (beats_in == 0) begin
          first_beat_cycle = cycle;
          reset_at = -1.0;
        end
        beats_in++;
        beat_data = {next_random(), next_random(), next_random(), next_random()};
      end
      if (out_valid === 1'b1 && reset_at < 0.0) begin
        if ($isunknown(out_data)) begin
          fail($sformatf("output beat %0d unknown", beats_out));
        end
        beats_out++;
        last_output_cycle = cycle;
      end

      #(DRIVE_NS - SAMPLE_NS);
      in_valid = streaming && beats_in < BEATS;
      in_data = in_valid ? beat_data : '0;
    end
  end

  // returns at the reading of the edge that takes the first beat
  task automatic start_column();
    beats_in = 0;
    beats_out = 0;
    beat_data = {next_random(), next_random(), next_random(), next_random()};
    streaming = 1'b1;
    fork
      wait (beats_in > 0);
      begin
        repeat (COLUMN_CYCLES) @(posedge clk);
        fail($sformatf("no beat taken in %0d cycles after the column was offered", COLUMN_CYCLES));
      end
    join_any
    disable fork;
  endtask

  // twiddle load
  bit [127:0] loaded [LANES][ENTRIES];
  bit [127:0] loaded_round10;

  task automatic write_twiddle(bit [127:0] value);
    for (int word = 0; word < 4; word++) begin
      write_register(ADDR_TW_DATA0 + 8'(word), value[32 * word +: 32]);
    end
    write_register(ADDR_TW_WRITE, 32'd0);
  endtask

  task automatic load_twiddles();
    logic [31:0] value;
    write_register(ADDR_TW_INDEX, 32'd0);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        loaded[lane][entry] = {next_random(), next_random()};
        write_twiddle(loaded[lane][entry]);
      end
    end
    read_register(ADDR_TW_INDEX, value);
    if (value !== 32'd0) begin
      fail($sformatf("TW_INDEX reads %h after 2,048 writes, expected 0", value));
    end
    write_register(ADDR_TW_INDEX, ROUND10_INDEX);
    loaded_round10 = {next_random(), next_random()};
    write_twiddle(loaded_round10);
    read_register(ADDR_ERROR, value);
    if (value !== 32'd0) begin
      fail($sformatf("ERROR reads %h after the load", value));
    end
  endtask

  function automatic string bank_name(int bank);
    return bank ? "T1" : "T0";
  endfunction

  // every written entry at its macro word, by the table layout
  task automatic check_load();
    int mismatches;
    logic [127:0] word;
    mismatches = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        word = macro_word(lane, entry / ROWS, entry % ROWS);
        if (word !== loaded[lane][entry]) begin
          if (mismatches < 8) begin
            $display("MISMATCH lane %0d entry %0d (%s word %0d): wrote %h, reads %h", lane, entry,
                     bank_name(entry / ROWS), entry % ROWS, loaded[lane][entry], word);
          end
          mismatches++;
        end
      end
      if (round10_word(lane) !== loaded_round10) begin
        $display("MISMATCH lane %0d round-10 register: wrote %h, holds %h", lane, loaded_round10, round10_word(lane));
        mismatches++;
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d twiddle words differ from the load", mismatches));
    end
  endtask

  // snapshot and compare
  logic [127:0] snapshot [LANES][2][ROWS];
  logic [127:0] snapshot_round10 [LANES];

  task automatic take_snapshot();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int row = 0; row < ROWS; row++) begin
          snapshot[lane][bank][row] = macro_word(lane, bank, row);
        end
      end
      snapshot_round10[lane] = round10_word(lane);
    end
  endtask

  task automatic compare_snapshot(int trial);
    int changed;
    string first;
    logic [127:0] word;
    logic [127:0] difference;
    changed = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int row = 0; row < ROWS; row++) begin
          word = macro_word(lane, bank, row);
          if (word !== snapshot[lane][bank][row] || $isunknown(word)) begin
            difference = word ^ snapshot[lane][bank][row];
            if (changed == 0) begin
              first = $sformatf("lane %0d %s word %0d", lane, bank_name(bank), row);
            end
            if (changed < 8) begin
              $display("CHANGED lane %0d %s word %0d: %h before rst_n, %h after (difference %h)", lane,
                       bank_name(bank), row, snapshot[lane][bank][row], word, difference);
            end
            changed++;
          end
        end
      end
      word = round10_word(lane);
      if (word !== snapshot_round10[lane] || $isunknown(word)) begin
        if (changed == 0) begin
          first = $sformatf("lane %0d round-10 register", lane);
        end
        $display("CHANGED lane %0d round-10 register: %h before rst_n, %h after", lane, snapshot_round10[lane], word);
        changed++;
      end
    end
    if (changed > 0) begin
      fail($sformatf("trial %0d: %s changed across rst_n, %0d %s in all", trial, first, changed,
                     changed == 1 ? "word" : "words"));
    end
  endtask

  // resets
  task automatic hold_reset();
    fork
      repeat (16) @(posedge clk);
      repeat (4) @(posedge rp_clk);
      repeat (4) @(posedge tck);
    join
  endtask

  initial begin
    bit [63:0] seed;
    int trials;
    int span;
    int cycles_to_reset;
    real offset;
    real held;
    int reads;
    int in_at_reset;
    int out_at_reset;
    logic [31:0] status;
    logic [31:0] control;
    string flip;
    int flip_lane;
    int flip_bank;
    int flip_row;
    int flip_bit;
    realtime started;

    seed = 64'd1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed ^ 64'h7E51_D0A5_0000_0001;
    trials = 8;
    void'($value$plusargs("trials=%d", trials));
    flip_lane = -1;
    if ($value$plusargs("flip=%s", flip)) begin
      if ($sscanf(flip, "%d:%d:%d:%d", flip_lane, flip_bank, flip_row, flip_bit) != 4 || flip_lane < 0
          || flip_lane >= LANES || flip_bank < 0 || flip_bank > 1 || flip_row < 0 || flip_row >= ROWS
          || flip_bit < 0 || flip_bit > 127) begin
        fail($sformatf("+flip=%s is not LANE:BANK:WORD:BIT", flip));
      end
    end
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

    // load, then the layout check
    started = $realtime;
    load_twiddles();
    check_load();
    $display("LOAD 2,048 entries and the round-10 register in %0.1f us, each at its word in T0 or T1 and in all four lanes' registers",
             ($realtime - started) / 1000.0);

    // first column, whole, for the span from first beat to last output
    write_register(ADDR_CTRL, 32'h3);
    read_register(ADDR_STATUS, status);
    if (status[1] !== 1'b1) begin
      fail($sformatf("STATUS %h after CTRL.tw_valid was set", status));
    end
    start_column();
    while (beats_out < BEATS && cycle < first_beat_cycle + COLUMN_CYCLES) begin
      @(posedge clk);
    end
    if (beats_in != BEATS || beats_out != BEATS) begin
      fail($sformatf("first column: %0d beats in and %0d out in %0d cycles", beats_in, beats_out, COLUMN_CYCLES));
    end
    streaming = 1'b0;
    span = int'(last_output_cycle - first_beat_cycle);
    $display("COLUMN 0 whole: 1,024 beats in and out, last output %0d cycles after the first beat", span);

    for (int trial = 1; trial <= trials; trial++) begin
      // one reset cycle in each of the column's equal parts, so that the
      // trials fall in the load, the rounds and the unload
      cycles_to_reset = 1 + (trial - 1) * (span - 1) / trials + random_below((span - 1) / trials);
      offset = clk_period * real'(random_below(1000)) / 1000.0;

      // in_ready may rise before the write is acknowledged
      if (trial > 1) begin
        ports_quiet = 1'b0;
        write_register(ADDR_CTRL, 32'h3);
      end
      start_column();
      repeat (cycles_to_reset) @(posedge clk);

      take_snapshot();
      if (flip_lane >= 0) begin
        flip_macro_bit(flip_lane, flip_bank, flip_row, flip_bit);
        $display("FLIP lane %0d %s word %0d bit %0d, after the snapshot", flip_lane, bank_name(flip_bank),
                 flip_row, flip_bit);
      end
      #(offset);
      in_at_reset = beats_in;
      out_at_reset = beats_out;
      if (out_at_reset >= BEATS) begin
        fail($sformatf("trial %0d: the column ended before its reset", trial));
      end
      outputs_in_flight = 0;
      rst_n = 1'b0;
      reset_at = $realtime;
      streaming = 1'b0;
      ports_quiet = 1'b1;
      hold_reset();
      #(1.0 + 4.0 * real'(random_below(1000)) / 1000.0);
      rst_n = 1'b1;
      held = $realtime - reset_at;

      wait_idle(reads, status);
      read_register(ADDR_CTRL, control);
      if (status[1] !== 1'b0 || control[1:0] !== 2'b00) begin
        fail($sformatf("trial %0d: STATUS %h and CTRL %h after rst_n, tw_valid must read 0", trial, status, control));
      end
      compare_snapshot(trial);
      $display("TRIAL %0d cycle %0d of %0d, offset %0.3f ns, rst_n fell at %0.5f ns: %0d beats in, %0d out, %0d in flight; held %0.1f ns, idle after %0d reads, tw_valid 0, every word unchanged",
               trial, cycles_to_reset, span, offset, reset_at, in_at_reset, out_at_reset, outputs_in_flight, held, reads);
    end

    $display("%0.1f us simulated", $realtime / 1000.0);
    $display("RESET TWIDDLE PASS");
    $finish;
  end

endmodule
