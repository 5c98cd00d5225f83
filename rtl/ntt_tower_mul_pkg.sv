// Constant tables of the tower multiplier
package ntt_tower_mul_pkg;

  localparam int MAX_LEAF_WIDTH = 16;
  localparam int MAX_HALF_WIDTH = 64;

  // Monomial index times X(variable) as a set of monomials. X(m)^2 is
  // X(m-1)X(m) + 1, so each reduction leaves one term and passes the rest one
  // variable down, with X(m) set in every later term. X(-1) is 1.
  function automatic logic [MAX_HALF_WIDTH-1:0] monomial_times_variable(int index, int variable);
    logic [MAX_HALF_WIDTH-1:0] result;
    int term;
    int carry;
    bit done;
    result = '0;
    term = index;
    carry = 0;
    done = 1'b0;
    for (int level = variable; level >= 0; level--) begin
      if (!done) begin
        if (((term >> level) & 1) == 0) begin
          result[term | carry | (1 << level)] ^= 1'b1;
          done = 1'b1;
        end else begin
          term = term & ~(1 << level);
          result[term | carry] ^= 1'b1;
          carry = carry | (1 << level);
        end
      end
    end
    if (!done) begin
      result[term | carry] ^= 1'b1;
    end
    return result;
  endfunction

  function automatic logic [MAX_HALF_WIDTH-1:0] times_variable(logic [MAX_HALF_WIDTH-1:0] value, int variable, int width);
    logic [MAX_HALF_WIDTH-1:0] result;
    result = '0;
    for (int i = 0; i < width; i++) begin
      if (value[i]) begin
        result ^= monomial_times_variable(i, variable);
      end
    end
    return result;
  endfunction

  // inputs of output bit "bit_index" of the multiply by the top variable of a half
  function automatic logic [MAX_HALF_WIDTH-1:0] top_variable_mask(logic [5:0] bit_index, int width);
    logic [MAX_HALF_WIDTH-1:0] mask;
    logic [MAX_HALF_WIDTH-1:0] column;
    mask = '0;
    for (int j = 0; j < width; j++) begin
      column = monomial_times_variable(j, $clog2(width) - 1);
      mask[j] = column[bit_index];
    end
    return mask;
  endfunction

  // terms a[j]·b[k], at j * width + k, that feed output bit "bit_index" of a leaf
  function automatic logic [MAX_LEAF_WIDTH*MAX_LEAF_WIDTH-1:0] leaf_mask(logic [5:0] bit_index, int width);
    logic [MAX_LEAF_WIDTH*MAX_LEAF_WIDTH-1:0] mask;
    logic [MAX_HALF_WIDTH-1:0] monomial;
    mask = '0;
    for (int j = 0; j < width; j++) begin
      for (int k = 0; k < width; k++) begin
        monomial = '0;
        monomial[j] = 1'b1;
        for (int m = 0; m < $clog2(width); m++) begin
          if (((k >> m) & 1) == 1) begin
            monomial = times_variable(monomial, m, width);
          end
        end
        mask[j * width + k] = monomial[bit_index];
      end
    end
    return mask;
  endfunction

endpackage
