// Direct product of two tower elements at the leaf width, registered
module ntt_tower_mul_leaf #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] product
);

  logic [WIDTH*WIDTH-1:0] terms;
  logic [WIDTH-1:0] sum;

  // partial products
  for (genvar j = 0; j < WIDTH; j++) begin : g_row
    for (genvar k = 0; k < WIDTH; k++) begin : g_term
      assign terms[j * WIDTH + k] = a[j] & b[k];
    end
  end

  // bilinear form of the leaf field
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    localparam logic [WIDTH*WIDTH-1:0] MASK = (WIDTH * WIDTH)'(ntt_tower_mul_pkg::leaf_mask(6'(i), WIDTH));
    assign sum[i] = ^(terms & MASK);
  end

  always_ff @(posedge clk) begin
    product <= sum;
  end

endmodule
