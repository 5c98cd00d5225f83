
  // STALLS saturation, read into a copy of ntt_regs_core

  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  // Each half's all-ones flag agrees with the half. The proof starts from any
  // count with its flags in agreement, which covers every count that rst_n
  // can lead to, and then holds them to it.
  always @(*) begin
    if (!past_valid) begin
      assume (stalls_low_full_q == (stalls_q[15:0] == 16'hFFFF));
      assume (stalls_high_full_q == (stalls_q[31:16] == 16'hFFFF));
    end else begin
      low_flag: assert (stalls_low_full_q == (stalls_q[15:0] == 16'hFFFF));
      high_flag: assert (stalls_high_full_q == (stalls_q[31:16] == 16'hFFFF));
    end
  end

  always @(posedge clk) begin
    if (past_valid && $past(rst_n && !write_stalls)) begin
      if ($past(stall && (&stalls_q))) begin
        held_at_top: assert (&stalls_q);
      end
      if ($past(stalls_q != '0)) begin
        no_wrap: assert (stalls_q != '0);
      end
      if ($past(stall && !(&stalls_q))) begin
        counts_one: assert (stalls_q == $past(stalls_q) + 32'd1);
      end
      if ($past(!stall)) begin
        holds: assert (stalls_q == $past(stalls_q));
      end
    end
    if (past_valid && $past(!rst_n || write_stalls)) begin
      clears: assert (stalls_q == '0);
    end
  end

