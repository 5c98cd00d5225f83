// One Karatsuba level of the tower multiplier
//
// A product of WIDTH bits is built from three half-width products of the
// halves and of their sums, down to the leaf width. The combine below is
// registered at the middle width and at the full width, so together with the
// leaf registers the multiplier has three stages at every leaf width.
module ntt_tower_mul_node #(
  parameter int WIDTH = 128,
  parameter int LEAF_WIDTH = 4,
  parameter int MIDDLE_WIDTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] product
);

  localparam int HALF = WIDTH / 2;

  if (WIDTH == LEAF_WIDTH) begin : g_leaf

    ntt_tower_mul_leaf #(
      .WIDTH(WIDTH)
    ) u_leaf (
      .clk(clk),
      .a(a),
      .b(b),
      .product(product)
    );

  end else begin : g_split

    logic [HALF-1:0] a_sum;
    logic [HALF-1:0] b_sum;
    logic [HALF-1:0] m0;
    logic [HALF-1:0] m1;
    logic [HALF-1:0] m2;
    logic [HALF-1:0] m1_shifted;
    logic [WIDTH-1:0] combined;

    // operand sums
    assign a_sum = a[HALF-1:0] ^ a[WIDTH-1:HALF];
    assign b_sum = b[HALF-1:0] ^ b[WIDTH-1:HALF];

    ntt_tower_mul_node #(
      .WIDTH(HALF),
      .LEAF_WIDTH(LEAF_WIDTH),
      .MIDDLE_WIDTH(MIDDLE_WIDTH)
    ) u_low (
      .clk(clk),
      .a(a[HALF-1:0]),
      .b(b[HALF-1:0]),
      .product(m0)
    );

    ntt_tower_mul_node #(
      .WIDTH(HALF),
      .LEAF_WIDTH(LEAF_WIDTH),
      .MIDDLE_WIDTH(MIDDLE_WIDTH)
    ) u_high (
      .clk(clk),
      .a(a[WIDTH-1:HALF]),
      .b(b[WIDTH-1:HALF]),
      .product(m1)
    );

    ntt_tower_mul_node #(
      .WIDTH(HALF),
      .LEAF_WIDTH(LEAF_WIDTH),
      .MIDDLE_WIDTH(MIDDLE_WIDTH)
    ) u_sum (
      .clk(clk),
      .a(a_sum),
      .b(b_sum),
      .product(m2)
    );

    // m1 times the top variable of the half
    for (genvar i = 0; i < HALF; i++) begin : g_shift
      localparam logic [HALF-1:0] MASK = HALF'(ntt_tower_mul_pkg::top_variable_mask(6'(i), HALF));
      assign m1_shifted[i] = ^(m1 & MASK);
    end

    // combine
    assign combined[HALF-1:0] = m0 ^ m1;
    assign combined[WIDTH-1:HALF] = m2 ^ m0 ^ m1 ^ m1_shifted;

    if (WIDTH == MIDDLE_WIDTH || WIDTH == ntt_pkg::ELEM_W) begin : g_register
      always_ff @(posedge clk) begin
        product <= combined;
      end
    end else begin : g_pass
      assign product = combined;
    end

  end

endmodule
