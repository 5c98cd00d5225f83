// Reorder buffer: eight banks at bank {b10, b9, b0}, row b8..b1
//
// In round 0 lane l writes banks 2l and 2l+1 at the row it sends, so the
// eight writes of a cycle never meet. The unload reads both banks of one
// pair at one row, and the read data leaves through the pair mux in the
// cycle after the read. In a BIST every macro takes the March operations,
// and a compare at each macro sets its sticky fail flag.
module ntt_rob
  import ntt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic [LANES-1:0]            write_en,
  input  logic [LANES-1:0][ROW_W-1:0] write_row,
  input  logic [LANES-1:0][BEAT_W-1:0] write_data,

  input  logic                        read_en,
  input  logic [1:0]                  read_pair,
  input  logic [ROW_W-1:0]            read_row,
  // pair of the read one cycle earlier
  input  logic [1:0]                  data_pair,
  output logic [BEAT_W-1:0]           read_data,

  input  logic                        bist_en,
  input  logic                        bist_we,
  input  logic                        bist_re,
  input  logic [ROW_W-1:0]            bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_clear,
  output logic [2*LANES-1:0]          bist_fail
);

  localparam int BANKS = 2 * LANES;

  logic [BANKS-1:0]             func_re;
  logic [BANKS-1:0]             func_we;
  logic [BANKS-1:0]             bank_re;
  logic [BANKS-1:0]             bank_we;
  logic [BANKS-1:0][ROW_W-1:0]  bank_addr;
  logic [BANKS-1:0][ELEM_W-1:0] bank_wdata;
  logic [BANKS-1:0][ELEM_W-1:0] bank_rdata;
  logic                         reduce_q;
  logic                         compare_q;
  logic [1:0]                   expect_q;
  logic [BANKS-1:0]             all_ones_q;
  logic [BANKS-1:0]             any_one_q;
  logic [BANKS-1:0]             fail_q;

  // macro collars
  // A BIST and a column never overlap, so the enables are ORed rather than
  // muxed, which keeps bist_en off the path to the macro clock gates. The
  // reset holds every macro still, whatever state its drivers wake up in.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      func_we[b] = write_en[b / 2];
      func_re[b] = read_en & (read_pair == 2'(b / 2));
      bank_we[b] = (func_we[b] | bist_we) & rst_n;
      bank_re[b] = (func_re[b] | bist_re) & rst_n;
      if (bist_en) begin
        bank_addr[b] = bist_addr;
      end else if (func_we[b]) begin
        bank_addr[b] = write_row[b / 2];
      end else begin
        bank_addr[b] = read_row;
      end
      if (bist_en) begin
        bank_wdata[b] = {ELEM_W{bist_data}};
      end else begin
        bank_wdata[b] = write_data[b / 2][(b % 2) * ELEM_W +: ELEM_W];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ntt_sram u_sram (
      .clk(clk),
      .test_enable(test_mode),
      .rd_en(bank_re[b]),
      .wr_en(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata[b]),
      .rdata(bank_rdata[b])
    );
  end

  // unload data
  always_comb begin
    read_data = {bank_rdata[2 * data_pair + 1], bank_rdata[2 * data_pair]};
  end

  // BIST compare
  // The read data is reduced to all-ones and any-one in the cycle after the
  // read and compared with the background in the next, so that the macro's
  // clock-to-output and the 128-bit reduction have a cycle of their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_q <= 1'b0;
      compare_q <= 1'b0;
      fail_q <= '0;
    end else begin
      reduce_q <= bist_en & bist_re;
      compare_q <= reduce_q;
      if (bist_clear) begin
        fail_q <= '0;
      end else if (compare_q) begin
        fail_q <= fail_q | (expect_q[1] ? ~all_ones_q : any_one_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= {expect_q[0], bist_data};
    for (int b = 0; b < BANKS; b++) begin
      all_ones_q[b] <= &bank_rdata[b];
      any_one_q[b] <= |bank_rdata[b];
    end
  end

  assign bist_fail = fail_q;

  // one access a macro a cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        assert ((!(func_we[b] && func_re[b])) !== 1'b0)
          else $error("ntt_rob: write and unload read of bank %0d in one cycle", b);
        assert ((!(bist_en && (func_we[b] || func_re[b]))) !== 1'b0)
          else $error("ntt_rob: functional access to bank %0d during BIST", b);
      end
    end
  end

endmodule
