// Bench model of the kit's clock gate cell, counting the edges it passes
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  import ntt_ref_pkg::*;

  logic open_q;
  int branch;

  initial begin
    branch = branch_index($sformatf("%m"));
  end

  // latch open while CLK is low, as the cell's Liberty function
  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

  always @(posedge GCLK) begin
    branch_edge(branch, $realtime);
  end

endmodule
