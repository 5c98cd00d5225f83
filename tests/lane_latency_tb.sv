// Butterfly latency of one lane: cycles from a stripe macro's first read of
// an in-lane round to the first write of its results
module lane_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LIMIT = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic [3:0] cmd_round = 4'd8;
  logic xo_valid;
  logic [7:0] xo_row;
  logic [255:0] xo_data;
  logic [5:0] bist_fail;
  logic [3:0] scan_out;

  ntt_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_id(2'd0),
    .cmd_valid(cmd_valid),
    .cmd_round(cmd_round),
    .ld_valid(1'b0),
    .ld_row(8'd0),
    .tw_we(1'b0),
    .tw_addr(10'd0),
    .xi_data('0),
    .xo_valid(xo_valid),
    .xo_row(xo_row),
    .xo_data(xo_data),
    .bist_en(1'b0),
    .bist_we(1'b0),
    .bist_re(1'b0),
    .bist_addr(8'd0),
    .bist_data(1'b0),
    .bist_clear(1'b0),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  // stripe macro pins, in-lane rounds read pair A and write pair B
  wire read_a = (dut.u_s0a.rd_en === 1'b1) || (dut.u_s1a.rd_en === 1'b1);
  wire write_b = (dut.u_s0b.wr_en === 1'b1) || (dut.u_s1b.wr_en === 1'b1);

  int cycle = 0;
  int first_read = -1;
  int first_write = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (read_a && first_read < 0) begin
      first_read = cycle;
    end
    if (write_b && first_write < 0) begin
      first_write = cycle;
    end
  end

  initial begin
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);
    cmd_valid <= 1'b1;
    @(posedge clk);
    cmd_valid <= 1'b0;
    repeat (40) @(posedge clk);
    if (first_read < 0 || first_write < 0) begin
      $display("LATENCY FAIL no stripe read or write seen (read %0d, write %0d)", first_read, first_write);
      $fatal(1);
    end
    $display("FIGURE butterfly_latency_cycles %0d", first_write - first_read);
    if (first_write - first_read > LIMIT) begin
      $display("LATENCY FAIL %0d cycles from read to write, limit %0d", first_write - first_read, LIMIT);
      $fatal(1);
    end
    $display("LATENCY PASS");
    $finish;
  end

endmodule
