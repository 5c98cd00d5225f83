// Reference model of the engine for the testbench: tower field, twiddles and transform
package ntt_ref_pkg;

  typedef bit [127:0] elem_t;

  localparam int POINTS = 2048;
  localparam int LOG_POINTS = 11;
  localparam int BEATS = POINTS / 2;
  localparam int LANE_ENTRIES = 512;

  // tower multiply, T(k+1) = T(k)[X(k)] / (X(k)^2 + X(k-1) X(k) + 1)

  // A product at width 2h takes m0 = a0 b0, m1 = a1 b1 and m2 = (a0 + a1)(b0 + b1)
  // at width h, and gives m0 + m1 in the low half and m2 + m0 + m1 + m1 X(k-1) in
  // the high half. The mulx functions multiply by that X(k-1): with c = c0 + c1 X(k-1),
  // c X(k-1) = c1 + (c0 + c1 X(k-2)) X(k-1). Products of 8 bits come from a table.

  function automatic bit [1:0] mulx2(bit [1:0] c);
    return {c[0] ^ c[1], c[1]};
  endfunction

  function automatic bit [3:0] mulx4(bit [3:0] c);
    return {c[1:0] ^ mulx2(c[3:2]), c[3:2]};
  endfunction

  function automatic bit [7:0] mulx8(bit [7:0] c);
    return {c[3:0] ^ mulx4(c[7:4]), c[7:4]};
  endfunction

  function automatic bit [15:0] mulx16(bit [15:0] c);
    return {c[7:0] ^ mulx8(c[15:8]), c[15:8]};
  endfunction

  function automatic bit [31:0] mulx32(bit [31:0] c);
    return {c[15:0] ^ mulx16(c[31:16]), c[31:16]};
  endfunction

  function automatic bit [63:0] mulx64(bit [63:0] c);
    return {c[31:0] ^ mulx32(c[63:32]), c[63:32]};
  endfunction

  function automatic bit [1:0] mul2(bit [1:0] a, bit [1:0] b);
    bit m0;
    bit m1;
    bit m2;
    m0 = a[0] & b[0];
    m1 = a[1] & b[1];
    m2 = (a[0] ^ a[1]) & (b[0] ^ b[1]);
    return {m2 ^ m0 ^ m1 ^ m1, m0 ^ m1};
  endfunction

  function automatic bit [3:0] mul4(bit [3:0] a, bit [3:0] b);
    bit [1:0] m0;
    bit [1:0] m1;
    bit [1:0] m2;
    m0 = mul2(a[1:0], b[1:0]);
    m1 = mul2(a[3:2], b[3:2]);
    m2 = mul2(a[1:0] ^ a[3:2], b[1:0] ^ b[3:2]);
    return {m2 ^ m0 ^ m1 ^ mulx2(m1), m0 ^ m1};
  endfunction

  bit [7:0] mul8_table [65536];

  // Loop limits live in variables set by init_model, so that a compiler sees no
  // constant bounds and keeps the model's loops as loops.
  int rounds;
  int points;
  int inverse_steps;

  function automatic void init_model();
    for (int index = 0; index < 65536; index++) begin
      bit [7:0] a;
      bit [7:0] b;
      bit [3:0] m0;
      bit [3:0] m1;
      bit [3:0] m2;
      a = index[15:8];
      b = index[7:0];
      m0 = mul4(a[3:0], b[3:0]);
      m1 = mul4(a[7:4], b[7:4]);
      m2 = mul4(a[3:0] ^ a[7:4], b[3:0] ^ b[7:4]);
      mul8_table[index] = {m2 ^ m0 ^ m1 ^ mulx4(m1), m0 ^ m1};
    end
    rounds = LOG_POINTS;
    points = POINTS;
    inverse_steps = 127;
  endfunction

  function automatic bit [15:0] mul16(bit [15:0] a, bit [15:0] b);
    bit [7:0] m0;
    bit [7:0] m1;
    bit [7:0] m2;
    m0 = mul8_table[{a[7:0], b[7:0]}];
    m1 = mul8_table[{a[15:8], b[15:8]}];
    m2 = mul8_table[{a[7:0] ^ a[15:8], b[7:0] ^ b[15:8]}];
    return {m2 ^ m0 ^ m1 ^ mulx8(m1), m0 ^ m1};
  endfunction

  function automatic bit [31:0] mul32(bit [31:0] a, bit [31:0] b);
    bit [15:0] m0;
    bit [15:0] m1;
    bit [15:0] m2;
    m0 = mul16(a[15:0], b[15:0]);
    m1 = mul16(a[31:16], b[31:16]);
    m2 = mul16(a[15:0] ^ a[31:16], b[15:0] ^ b[31:16]);
    return {m2 ^ m0 ^ m1 ^ mulx16(m1), m0 ^ m1};
  endfunction

  function automatic bit [63:0] mul64(bit [63:0] a, bit [63:0] b);
    bit [31:0] m0;
    bit [31:0] m1;
    bit [31:0] m2;
    m0 = mul32(a[31:0], b[31:0]);
    m1 = mul32(a[63:32], b[63:32]);
    m2 = mul32(a[31:0] ^ a[63:32], b[31:0] ^ b[63:32]);
    return {m2 ^ m0 ^ m1 ^ mulx32(m1), m0 ^ m1};
  endfunction

  function automatic elem_t mul(elem_t a, elem_t b);
    bit [63:0] m0;
    bit [63:0] m1;
    bit [63:0] m2;
    m0 = mul64(a[63:0], b[63:0]);
    m1 = mul64(a[127:64], b[127:64]);
    m2 = mul64(a[63:0] ^ a[127:64], b[63:0] ^ b[127:64]);
    return {m2 ^ m0 ^ m1 ^ mulx64(m1), m0 ^ m1};
  endfunction

  // a^(2^128 - 2), the product of a^(2^i) for i = 1 to 127
  function automatic elem_t inverse(elem_t a);
    elem_t power;
    elem_t result;
    power = a;
    result = 128'd1;
    for (int i = 0; i < inverse_steps; i++) begin
      power = mul(power, power);
      result = mul(result, power);
    end
    return result;
  endfunction

  // domain and twiddles

  // Basis element beta_i is 1 << i, so the domain point w(i) is offset + i.
  // W_0(x) = x and W_{i+1}(x) = W_i(x) (W_i(x) + W_i(beta_i)).
  function automatic elem_t vanishing(int level, elem_t x, const ref elem_t norm [LOG_POINTS]);
    elem_t value;
    value = x;
    for (int i = 0; i < level; i++) begin
      value = mul(value, value ^ norm[i]);
    end
    return value;
  endfunction

  // twiddle t(r, j) lives at tw[2^(10 - r) - 1 + j], the heap order over the whole column
  function automatic int heap_index(int round, int block);
    return (1 << (LOG_POINTS - 1 - round)) - 1 + block;
  endfunction

  function automatic void make_twiddles(elem_t offset, ref elem_t tw [POINTS - 1]);
    elem_t norm [LOG_POINTS];
    elem_t scale [LOG_POINTS];

    for (int i = 0; i < rounds; i++) begin
      norm[i] = vanishing(i, elem_t'(1) << i, norm);
    end
    for (int i = 0; i < rounds; i++) begin
      scale[i] = inverse(norm[i]);
    end

    for (int round = 0; round < rounds; round++) begin
      for (int block = 0; block < (1 << (rounds - 1 - round)); block++) begin
        elem_t point;
        point = offset ^ (elem_t'(block) << (round + 1));
        tw[heap_index(round, block)] = mul(vanishing(round, point, norm), scale[round]);
      end
    end
  endfunction

  // Entry e of lane l. Entries 0 to 510 hold rounds 8 to 0 in heap order over the
  // lane's own blocks, entry 511 the round-9 twiddle of the lane's pair.
  function automatic elem_t lane_entry(int lane, int entry, const ref elem_t tw [POINTS - 1]);
    int round;
    int block;
    if (entry == LANE_ENTRIES - 1) begin
      return tw[heap_index(9, lane >> 1)];
    end
    round = 8;
    while (entry >= (1 << (9 - round)) - 1) begin
      round--;
    end
    block = entry - ((1 << (8 - round)) - 1);
    return tw[heap_index(round, (lane << (8 - round)) + block)];
  endfunction

  // forward transform in place, rounds 10 down to 0
  function automatic void transform(ref elem_t column [POINTS], const ref elem_t tw [POINTS - 1]);
    for (int round = rounds - 1; round >= 0; round--) begin
      for (int n = 0; n < points; n++) begin
        if (((n >> round) & 1) == 0) begin
          elem_t u;
          elem_t v;
          u = column[n] ^ mul(tw[heap_index(round, n >> (round + 1))], column[n + (1 << round)]);
          v = column[n + (1 << round)] ^ u;
          column[n] = u;
          column[n + (1 << round)] = v;
        end
      end
    end
  endfunction

  // splitmix64, so every simulator draws the same data for a seed
  function automatic bit [63:0] next_random(ref bit [63:0] state);
    bit [63:0] z;
    state = state + 64'h9E37_79B9_7F4A_7C15;
    z = state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // rounds from first down to last, in place, as transform does them
  function automatic void transform_rounds(ref elem_t column [POINTS], const ref elem_t tw [POINTS - 1],
                                           input int first, input int last);
    for (int round = first; round >= last; round--) begin
      for (int n = 0; n < points; n++) begin
        if (((n >> round) & 1) == 0) begin
          elem_t u;
          elem_t v;
          u = column[n] ^ mul(tw[heap_index(round, n >> (round + 1))], column[n + (1 << round)]);
          v = column[n + (1 << round)] ^ u;
          column[n] = u;
          column[n + (1 << round)] = v;
        end
      end
    end
  endfunction

  // macro and clock-gate probes

  // The bench's own models of the macro and of the clock gate cell report
  // here, so that the bench can count accesses and clock edges and give a
  // macro a faulty bit without reaching into the design. A macro is numbered
  // as its MBSTAT flag (6l + k in lane l, 24 + b for reorder-buffer bank b).
  localparam int MACROS = 32;
  localparam int MACRO_ROWS = 256;
  localparam int LANE_MACROS = 6;
  localparam int ROB_MACRO0 = 24;

  // branch gates: lanes 0 to 3, then rob, xbar, in_if and out_if
  localparam int BRANCHES = 8;
  localparam int BRANCH_ROB = 4;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK0 = 1;
  localparam int FAULT_STUCK1 = 2;
  localparam int FAULT_FLIP = 3;

  int fault_kind [MACROS];
  int fault_row [MACROS];
  int fault_bit [MACROS];
  int unsigned macro_accesses [MACROS];
  real macro_last_ns [MACROS];
  elem_t macro_words [MACROS][MACRO_ROWS];
  int unsigned branch_edges [BRANCHES];
  real branch_last_ns [BRANCHES];
  bit branch_seen [BRANCHES];

  function automatic int find_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int digit_after(string text, int from);
    for (int i = from; i < text.len(); i++) begin
      if (text.getc(i) >= "0" && text.getc(i) <= "9") begin
        return text.getc(i) - "0";
      end
    end
    return -1;
  endfunction

  // Instance names differ between the RTL, the flat mutant copy and the
  // netlists (u_rob.g_bank[3] or u_rob.g_bank_3_), so only the parts that
  // all of them keep are matched.
  function automatic int macro_index(string path);
    string names [LANE_MACROS];
    int at;
    int lane;
    names = '{"u_s0a", "u_s1a", "u_s0b", "u_s1b", "u_t0", "u_t1"};
    at = find_text(path, "g_bank");
    if (at >= 0) begin
      return ROB_MACRO0 + digit_after(path, at);
    end
    at = find_text(path, "u_lane");
    if (at < 0) begin
      return -1;
    end
    lane = digit_after(path, at);
    for (int k = 0; k < LANE_MACROS; k++) begin
      if (find_text(path, names[k]) >= 0) begin
        return LANE_MACROS * lane + k;
      end
    end
    return -1;
  endfunction

  function automatic int branch_index(string path);
    string names [BRANCHES];
    names = '{"u_lane0_gate", "u_lane1_gate", "u_lane2_gate", "u_lane3_gate",
              "u_rob_gate", "u_xbar_gate", "u_in_gate", "u_out_gate"};
    for (int b = 0; b < BRANCHES; b++) begin
      if (find_text(path, names[b]) >= 0) begin
        return b;
      end
    end
    return -1;
  endfunction

  function automatic void clear_faults();
    for (int m = 0; m < MACROS; m++) begin
      fault_kind[m] = FAULT_NONE;
      fault_row[m] = -1;
      fault_bit[m] = 0;
    end
  endfunction

  // row -1 puts the fault in every row
  function automatic void set_fault(int macro, int kind, int row, int bit_index);
    fault_kind[macro] = kind;
    fault_row[macro] = row;
    fault_bit[macro] = bit_index;
  endfunction

  function automatic void clear_counts();
    for (int m = 0; m < MACROS; m++) begin
      macro_accesses[m] = 0;
      macro_last_ns[m] = 0.0;
    end
    for (int b = 0; b < BRANCHES; b++) begin
      branch_edges[b] = 0;
      branch_last_ns[b] = 0.0;
    end
  endfunction

  function automatic elem_t macro_read(int macro, int row, elem_t word);
    elem_t data;
    data = word;
    if (macro >= 0 && (fault_row[macro] < 0 || fault_row[macro] == row)) begin
      case (fault_kind[macro])
        FAULT_STUCK0: data[fault_bit[macro]] = 1'b0;
        FAULT_STUCK1: data[fault_bit[macro]] = 1'b1;
        FAULT_FLIP: data[fault_bit[macro]] = !data[fault_bit[macro]];
        default: ;
      endcase
    end
    return data;
  endfunction

  function automatic void macro_access(int macro, bit write, int row, elem_t word, real now);
    if (macro < 0) begin
      return;
    end
    macro_accesses[macro]++;
    macro_last_ns[macro] = now;
    if (write) begin
      macro_words[macro][row] = word;
    end
  endfunction

  function automatic void branch_edge(int branch, real now);
    if (branch >= 0) begin
      branch_edges[branch]++;
      branch_last_ns[branch] = now;
      branch_seen[branch] = 1'b1;
    end
  endfunction

  // A gate that has never passed an edge may not be modelled at all: the
  // sign-off command's netlist runs replace cells by their Liberty function.
  function automatic void clear_seen();
    for (int b = 0; b < BRANCHES; b++) begin
      branch_seen[b] = 1'b0;
    end
  endfunction

endpackage
