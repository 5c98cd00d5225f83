// Cells and the macro as boxes, whose pins the proofs compare
(* blackbox *)
module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule

(* blackbox *)
module AO21x1_ASAP7_75t_R (
  output Y,
  input  A1,
  input  A2,
  input  B
);
endmodule

// Identical in both copies, so its inputs are compared and its product is shared.
(* blackbox *)
module ntt_tower_mul #(
  parameter LEAF_WIDTH = 4
) (
  input          clk,
  input  [127:0] a,
  input  [127:0] b,
  output [127:0] product
);
endmodule
