// Pipelined Karatsuba multiplier of the tower field GF(2^128)
//
// The recursion of "Towards FPGA Acceleration of CKKS in Microsoft SEAL",
// section 3.2, over the binary tower, without the Barrett stage. Stage one
// forms the operand sums and the leaf products, stages two and three combine
// them, so the product leaves MUL_STAGES cycles after the operands.
module ntt_tower_mul #(
  // 4, 8 or 16
  parameter int LEAF_WIDTH = 4
) (
  input  logic                       clk,
  input  logic [ntt_pkg::ELEM_W-1:0] a,
  input  logic [ntt_pkg::ELEM_W-1:0] b,
  output logic [ntt_pkg::ELEM_W-1:0] product
);

  // the later combine levels are the wider ones, so stage three takes the lesser half
  localparam int COMBINE_LEVELS = $clog2(ntt_pkg::ELEM_W / LEAF_WIDTH);
  localparam int MIDDLE_WIDTH = ntt_pkg::ELEM_W >> (COMBINE_LEVELS / 2);

  ntt_tower_mul_node #(
    .WIDTH(ntt_pkg::ELEM_W),
    .LEAF_WIDTH(LEAF_WIDTH),
    .MIDDLE_WIDTH(MIDDLE_WIDTH)
  ) u_node (
    .clk(clk),
    .a(a),
    .b(b),
    .product(product)
  );

endmodule
