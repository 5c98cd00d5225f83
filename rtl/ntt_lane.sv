// Butterfly lane of the engine
//
// A lane holds a 512-element stripe in two pairs of banks, used ping-pong,
// and its twiddles in two more banks. A round command walks 256 butterflies,
// one a cycle, reading one pair and writing the other. Rounds 10 and 9 pair
// the lane with a partner lane through the exchange ports, and round 0 sends
// its results out instead of writing them back.
module ntt_lane
  import ntt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   lane_id,
  input  logic         cmd_valid,
  input  logic [ROUND_W-1:0] cmd_round,
  input  logic         ld_valid,
  input  logic [7:0]   ld_row,
  input  logic         tw_we,
  input  logic [9:0]   tw_addr,
  input  logic [BEAT_W-1:0] xi_data,
  output logic         xo_valid,
  output logic [7:0]   xo_row,
  output logic [BEAT_W-1:0] xo_data,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [5:0]   bist_fail,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // macro numbers, also the bit order of bist_fail
  localparam int S0A = 0;
  localparam int S1A = 1;
  localparam int S0B = 2;
  localparam int S1B = 3;
  localparam int T0 = 4;
  localparam int T1 = 5;
  localparam int MACROS = 6;

  // pipeline stages, counted from the read address at the macros
  localparam int READ_STAGE = 1;
  localparam int OPERAND_STAGE = READ_STAGE + XCHG_PIPE;
  localparam int WRITE_STAGE = LANE_PIPE - 1;
  localparam int RESULT_STAGE = WRITE_STAGE + XCHG_PIPE;
  localparam int CROSS_WRITE_STAGE = CROSS_PIPE - 1;

  localparam int ROUND9_ENTRY = 511;
  localparam int ROUND10_ENTRY = 512;

  // lower address of a butterfly: step with a 0 put in at bit r
  function automatic logic [8:0] low_address(logic [3:0] local_round, logic [7:0] step);
    logic [8:0] wide_step;
    logic [8:0] below;
    wide_step = {1'b0, step};
    below = (9'd1 << local_round) - 9'd1;
    return ((wide_step >> local_round) << (local_round + 4'd1)) | (wide_step & below);
  endfunction

  // cross rounds walk rows as round 0 does
  function automatic logic [3:0] local_round_of(logic [3:0] round);
    return (round > 4'd8) ? 4'd0 : round;
  endfunction

  // input registers
  logic         reset_n_q;
  logic [1:0]   lane_id_q;
  logic         cmd_valid_q;
  logic [3:0]   cmd_round_q;
  logic         ld_valid_q;
  logic [7:0]   ld_row_q;
  logic         tw_we_q;
  logic [9:0]   tw_addr_q;
  logic [255:0] xi_q;
  logic         bist_en_q;
  logic         bist_we_q;
  logic         bist_re_q;
  logic [7:0]   bist_addr_q;
  logic         bist_data_q;
  logic         bist_clear_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    lane_id_q <= lane_id;
    cmd_round_q <= cmd_round;
    ld_row_q <= ld_row;
    tw_addr_q <= tw_addr;
    xi_q <= xi_data;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      cmd_valid_q <= 1'b0;
      ld_valid_q <= 1'b0;
      tw_we_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_re_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      ld_valid_q <= ld_valid;
      tw_we_q <= tw_we;
      bist_en_q <= bist_en;
      bist_we_q <= bist_we;
      bist_re_q <= bist_re;
      bist_clear_q <= bist_clear;
    end
  end

  // round state
  logic       active_q;
  logic [7:0] step_q;
  logic [3:0] round_q;
  logic       cross_q;
  logic       lower_q;
  logic       round0_q;
  logic       round10_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      active_q <= 1'b0;
      step_q <= '0;
    end else if (cmd_valid_q) begin
      active_q <= 1'b1;
      step_q <= 8'd1;
    end else if (active_q) begin
      active_q <= (step_q != 8'(STEPS - 1));
      step_q <= step_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      round_q <= '0;
      cross_q <= 1'b0;
      lower_q <= 1'b0;
      round0_q <= 1'b0;
      round10_q <= 1'b0;
    end else if (cmd_valid_q) begin
      round_q <= cmd_round_q;
      cross_q <= (cmd_round_q > 4'd8);
      lower_q <= (cmd_round_q == 4'd10) ? !lane_id_q[1] : !lane_id_q[0];
      round0_q <= (cmd_round_q == 4'd0);
      round10_q <= (cmd_round_q == 4'd10);
    end
  end

  // The first step is issued straight from the command register, so the
  // first read address reaches the macros on the edge after the command.
  logic       issue_valid;
  logic [3:0] issue_round;
  logic [7:0] issue_step;
  logic [3:0] issue_local_round;
  logic [8:0] issue_low;
  logic [7:0] issue_high_row;
  logic       issue_parity;
  logic [7:0] issue_row [2];
  logic       issue_read_pair;
  logic [8:0] issue_below;
  logic [8:0] issue_entry;
  logic       issue_tw_read;

  assign issue_valid = cmd_valid_q | active_q;
  assign issue_round = cmd_valid_q ? cmd_round_q : round_q;
  assign issue_step = cmd_valid_q ? 8'd0 : step_q;
  assign issue_local_round = local_round_of(issue_round);
  assign issue_low = low_address(issue_local_round, issue_step);
  assign issue_high_row = issue_low[8:1] | 8'((9'd1 << issue_local_round) >> 1);
  assign issue_parity = ^issue_low;
  assign issue_row[0] = issue_parity ? issue_high_row : issue_low[8:1];
  assign issue_row[1] = issue_parity ? issue_low[8:1] : issue_high_row;
  assign issue_read_pair = issue_round[0];

  // heap-order twiddle entry, read once a block
  assign issue_below = (9'd1 << issue_local_round) - 9'd1;

  always_comb begin
    if (issue_round == 4'd9) begin
      issue_entry = 9'(ROUND9_ENTRY);
      issue_tw_read = (issue_step == 8'd0);
    end else begin
      issue_entry = ((9'd1 << (4'd8 - issue_local_round)) - 9'd1) + ({1'b0, issue_step} >> issue_local_round);
      issue_tw_read = (issue_round != 4'd10) && (({1'b0, issue_step} & issue_below) == 9'd0);
    end
  end

  // step pipeline
  logic [CROSS_WRITE_STAGE:0] valid_q;
  logic [READ_STAGE:0]        parity_q;
  logic [READ_STAGE:0]        tw_read_q;
  logic [READ_STAGE:0]        tw_bank_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[CROSS_WRITE_STAGE-1:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    parity_q <= {parity_q[READ_STAGE-1:0], issue_parity};
    tw_read_q <= {tw_read_q[READ_STAGE-1:0], issue_valid & issue_tw_read};
    tw_bank_q <= {tw_bank_q[READ_STAGE-1:0], issue_entry[8]};
  end

  // write side
  logic       write_strobe;
  logic [7:0] write_step_q;
  logic [3:0] write_local_round;
  logic [8:0] write_low;
  logic [7:0] write_high_row;
  logic       write_parity;
  logic [7:0] write_row [2];
  logic       write_pair;
  logic       lane_write;
  logic       cross_write;

  assign write_strobe = cross_q ? valid_q[CROSS_WRITE_STAGE] : valid_q[WRITE_STAGE];
  assign lane_write = valid_q[WRITE_STAGE] && !cross_q && !round0_q;
  assign cross_write = valid_q[CROSS_WRITE_STAGE] && cross_q;

  // Rounds always run to the end, so the count is back at 0 for the next one.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      write_step_q <= '0;
    end else if (write_strobe) begin
      write_step_q <= write_step_q + 8'd1;
    end
  end

  assign write_local_round = local_round_of(round_q);
  assign write_low = low_address(write_local_round, write_step_q);
  assign write_high_row = write_low[8:1] | 8'((9'd1 << write_local_round) >> 1);
  assign write_parity = ^write_low;
  assign write_row[0] = write_parity ? write_high_row : write_low[8:1];
  assign write_row[1] = write_parity ? write_low[8:1] : write_high_row;
  assign write_pair = !round_q[0];

  // load and twiddle writes
  logic load_parity;
  logic tw_table_write;
  logic tw_register_write;

  assign load_parity = ^ld_row_q;
  assign tw_table_write = tw_we_q && (tw_addr_q < 10'(ROUND10_ENTRY));
  assign tw_register_write = tw_we_q && (tw_addr_q == 10'(ROUND10_ENTRY));

  // macro controls
  logic [7:0]   macro_addr_q [MACROS];
  logic [MACROS-1:0] macro_rd_q;
  logic [MACROS-1:0] macro_wr_q;
  logic [MACROS-1:0] macro_rd;
  logic [MACROS-1:0] macro_wr;
  logic [127:0] wdata_q [2];
  logic [127:0] macro_rdata [MACROS];

  logic [7:0]   read_addr [MACROS];
  logic [7:0]   write_addr [MACROS];
  logic [MACROS-1:0] read_en;
  logic [MACROS-1:0] write_en;
  logic         wdata_load;
  logic [127:0] wdata_low;
  logic [127:0] wdata_high;
  logic         wdata_parity;
  logic [127:0] u_next;
  logic [127:0] v_next;
  logic [127:0] own_result [XCHG_PIPE];

  always_comb begin
    read_en = '0;
    write_en = '0;
    for (int m = 0; m < MACROS; m++) begin
      read_addr[m] = '0;
      write_addr[m] = '0;
    end

    // stripe reads, both banks of one pair
    for (int bank = 0; bank < 2; bank++) begin
      read_en[2 * issue_read_pair + bank] = issue_valid;
      read_addr[2 * issue_read_pair + bank] = issue_row[bank];
    end

    // twiddle reads
    read_en[T0 + issue_entry[8]] = issue_valid & issue_tw_read;
    read_addr[T0 + issue_entry[8]] = issue_entry[7:0];

    // stripe writes from a round
    for (int bank = 0; bank < 2; bank++) begin
      if (lane_write || cross_write) begin
        write_en[2 * write_pair + bank] = 1'b1;
        write_addr[2 * write_pair + bank] = write_row[bank];
      end
    end

    // column load into pair A
    if (ld_valid_q) begin
      write_en[S0A] = 1'b1;
      write_en[S1A] = 1'b1;
      write_addr[S0A] = ld_row_q;
      write_addr[S1A] = ld_row_q;
    end

    // twiddle table
    if (tw_table_write) begin
      write_en[T0 + tw_addr_q[8]] = 1'b1;
      write_addr[T0 + tw_addr_q[8]] = tw_addr_q[7:0];
    end
  end

  // write data, low element to the bank of its parity
  always_comb begin
    wdata_load = 1'b1;
    wdata_parity = 1'b0;
    wdata_low = xi_q[127:0];
    wdata_high = xi_q[255:128];
    if (lane_write) begin
      wdata_parity = write_parity;
      wdata_low = u_next;
      wdata_high = v_next;
    end else if (cross_write) begin
      wdata_parity = write_parity;
      wdata_low = lower_q ? own_result[XCHG_PIPE-1] : xi_q[255:128];
      wdata_high = lower_q ? xi_q[255:128] : own_result[XCHG_PIPE-1];
    end else if (ld_valid_q) begin
      wdata_parity = load_parity;
    end else if (!tw_table_write) begin
      wdata_load = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      macro_rd_q <= '0;
      macro_wr_q <= '0;
    end else if (bist_en_q) begin
      macro_rd_q <= {MACROS{bist_re_q}};
      macro_wr_q <= {MACROS{bist_we_q}};
    end else begin
      macro_rd_q <= read_en;
      macro_wr_q <= write_en;
    end
  end

  // The enable registers are cleared only at the first clock edge in reset,
  // so the reset input holds the banks idle until then.
  assign macro_rd = macro_rd_q & {MACROS{rst_n}};
  assign macro_wr = macro_wr_q & {MACROS{rst_n}};

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (bist_en_q) begin
        macro_addr_q[m] <= bist_addr_q;
      end else if (write_en[m]) begin
        macro_addr_q[m] <= write_addr[m];
      end else if (read_en[m]) begin
        macro_addr_q[m] <= read_addr[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bist_en_q) begin
      wdata_q[0] <= {128{bist_data_q}};
      wdata_q[1] <= {128{bist_data_q}};
    end else if (wdata_load) begin
      wdata_q[0] <= wdata_parity ? wdata_high : wdata_low;
      wdata_q[1] <= wdata_parity ? wdata_low : wdata_high;
    end
  end

  // banks
  ntt_sram u_s0a (
    .clk(clk),
    .test_enable(test_mode),
    .rd_en(macro_rd[S0A]),
    .wr_en(macro_wr[S0A]),
    .addr(macro_addr_q[S0A]),
    .wdata(wdata_q[0]),
    .rdata(macro_rdata[S0A])
  );

  ntt_sram u_s1a (
    .clk(clk),
    .test_enable(test_mode),
    .rd_en(macro_rd[S1A]),
    .wr_en(macro_wr[S1A]),
    .addr(macro_addr_q[S1A]),
    .wdata(wdata_q[1]),
    .rdata(macro_rdata[S1A])
  );

  ntt_sram u_s0b (
    .clk(clk),
    .test_enable(test_mode),
    .rd_en(macro_rd[S0B]),
    .wr_en(macro_wr[S0B]),
    .addr(macro_addr_q[S0B]),
    .wdata(wdata_q[0]),
    .rdata(macro_rdata[S0B])
  );

  ntt_sram u_s1b (
    .clk(clk),
    .test_enable(test_mode),
    .rd_en(macro_rd[S1B]),
    .wr_en(macro_wr[S1B]),
    .addr(macro_addr_q[S1B]),
    .wdata(wdata_q[1]),
    .rdata(macro_rdata[S1B])
  );

  ntt_sram u_t0 (
    .clk(clk),
    .test_enable(test_mode),
    .rd_en(macro_rd[T0]),
    .wr_en(macro_wr[T0]),
    .addr(macro_addr_q[T0]),
    .wdata(wdata_q[0]),
    .rdata(macro_rdata[T0])
  );

  ntt_sram u_t1 (
    .clk(clk),
    .test_enable(test_mode),
    .rd_en(macro_rd[T1]),
    .wr_en(macro_wr[T1]),
    .addr(macro_addr_q[T1]),
    .wdata(wdata_q[0]),
    .rdata(macro_rdata[T1])
  );

  // read registers
  logic [127:0] read_low;
  logic [127:0] read_high;
  logic [127:0] read_twiddle;
  logic [127:0] u_q;
  logic [127:0] v_q;
  logic [127:0] t_q;
  logic [127:0] round10_twiddle_q;
  logic [127:0] keep_q [XCHG_PIPE];
  logic [255:0] xo_q;

  assign read_low = macro_rdata[2 * round_q[0] + parity_q[READ_STAGE]];
  assign read_high = macro_rdata[2 * round_q[0] + !parity_q[READ_STAGE]];
  assign read_twiddle = tw_bank_q[READ_STAGE] ? macro_rdata[T1] : macro_rdata[T0];

  always_ff @(posedge clk) begin
    if (valid_q[READ_STAGE] && !cross_q) begin
      u_q <= read_low;
      v_q <= read_high;
    end else if (valid_q[OPERAND_STAGE] && cross_q) begin
      u_q <= lower_q ? keep_q[XCHG_PIPE-1] : xi_q[127:0];
      v_q <= lower_q ? xi_q[127:0] : keep_q[XCHG_PIPE-1];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[READ_STAGE] && round10_q) begin
      t_q <= round10_twiddle_q;
    end else if (tw_read_q[READ_STAGE]) begin
      t_q <= read_twiddle;
    end
  end

  always_ff @(posedge clk) begin
    if (tw_register_write) begin
      round10_twiddle_q <= xi_q[127:0];
    end
  end

  // In a cross round the lower lane keeps the low element and sends the
  // high one, the upper lane the reverse. The kept one waits for the
  // partner's to come back through the exchange.
  always_ff @(posedge clk) begin
    if (valid_q[READ_STAGE] && cross_q) begin
      keep_q[0] <= lower_q ? read_low : read_high;
    end
    for (int i = 1; i < XCHG_PIPE; i++) begin
      keep_q[i] <= keep_q[i-1];
    end
  end

  // butterfly
  logic [127:0] product;
  logic [127:0] u_delay_q [MUL_STAGES];
  logic [127:0] v_delay_q [MUL_STAGES];

  ntt_tower_mul u_mul (
    .clk(clk),
    .a(t_q),
    .b(v_q),
    .product(product)
  );

  always_ff @(posedge clk) begin
    u_delay_q[0] <= u_q;
    v_delay_q[0] <= v_q;
    for (int i = 1; i < MUL_STAGES; i++) begin
      u_delay_q[i] <= u_delay_q[i-1];
      v_delay_q[i] <= v_delay_q[i-1];
    end
  end

  assign u_next = u_delay_q[MUL_STAGES-1] ^ product;
  assign v_next = v_delay_q[MUL_STAGES-1] ^ u_next;

  // results kept through a cross round's return
  always_ff @(posedge clk) begin
    if (valid_q[RESULT_STAGE] && cross_q) begin
      own_result[0] <= lower_q ? u_next : v_next;
    end
    for (int i = 1; i < XCHG_PIPE; i++) begin
      own_result[i] <= own_result[i-1];
    end
  end

  // exchange output
  logic       xo_valid_q;
  logic [7:0] xo_row_q;

  always_ff @(posedge clk) begin
    if (valid_q[WRITE_STAGE] && round0_q) begin
      xo_q <= {v_next, u_next};
    end else begin
      if (valid_q[READ_STAGE] && cross_q) begin
        xo_q[127:0] <= lower_q ? read_high : read_low;
      end
      if (valid_q[RESULT_STAGE] && cross_q) begin
        xo_q[255:128] <= lower_q ? v_next : u_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      xo_valid_q <= 1'b0;
      xo_row_q <= '0;
    end else begin
      xo_valid_q <= valid_q[WRITE_STAGE] && round0_q;
      if (valid_q[WRITE_STAGE] && round0_q) begin
        xo_row_q <= write_step_q;
      end
    end
  end

  assign xo_valid = xo_valid_q;
  assign xo_row = xo_row_q;
  assign xo_data = xo_q;

  // BIST compare against the background, a flag for each macro
  logic [1:0] bist_check_q;
  logic [1:0] bist_expect_q;
  logic [MACROS-1:0] bist_mismatch;
  logic [MACROS-1:0] bist_fail_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      bist_check_q <= '0;
    end else begin
      bist_check_q <= {bist_check_q[0], bist_en_q & bist_re_q};
    end
  end

  always_ff @(posedge clk) begin
    bist_expect_q <= {bist_expect_q[0], bist_data_q};
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      bist_mismatch[m] = bist_expect_q[1] ? !(&macro_rdata[m]) : (|macro_rdata[m]);
    end
  end

  // a mismatch in the cycle of a clear still sets its flag
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      bist_fail_q <= '0;
    end else begin
      bist_fail_q <= (bist_clear_q ? '0 : bist_fail_q) | (bist_check_q[1] ? bist_mismatch : '0);
    end
  end

  assign bist_fail = bist_fail_q;

  // chains are stitched in the layout
  assign scan_out = '0;

  // A new round must wait until the last write of the one before. The check
  // waits for the reset input as well, since reset_n_q itself is random
  // until the first clock edge.
  always_ff @(posedge clk) begin
    if (rst_n && reset_n_q && cmd_valid_q) begin
      assert (!active_q && !(cross_q ? |valid_q : |valid_q[WRITE_STAGE:0]))
        else $error("ntt_lane: round command while a round is in flight");
    end
  end

endmodule
