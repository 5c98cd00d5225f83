// Single-port 256x128 bank, clocked only in cycles that access it
module ntt_sram (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         rd_en,
  input  logic         wr_en,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic access;
  logic macro_clk;

  assign access = rd_en | wr_en;

  ntt_clock_gate u_gate (
    .clk(clk),
    .enable(access),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  // Read data is valid in the cycle after the read and in no other.
  fakeram_256x128 u_macro (
    .clk(macro_clk),
    .ce_in(access),
    .we_in(wr_en),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

  // single port
  always_ff @(posedge clk) begin
    assert (!(rd_en === 1'b1 && wr_en === 1'b1))
      else $error("ntt_sram: read and write of one macro in the same cycle");
  end

endmodule
