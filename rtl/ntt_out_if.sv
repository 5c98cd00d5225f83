// Column output: natural-order unload of the reorder buffer
//
// Beat m is read from bank pair m[9:8] at row m[7:0]. The macros hold read
// data for one cycle only, so every read is caught in the read register in
// the cycle after it, and reads are issued only while the read register and
// the three-beat output queue have room for everything in flight. The head
// of the queue is the port register, which holds until the beat is taken.
module ntt_out_if
  import ntt_pkg::*;
(
  input  logic                    clk,
  input  logic                    gated_clk,
  input  logic                    rst_n,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [BEAT_W-1:0]       out_data,

  input  logic                    column_written,
  output logic                    read_en,
  output logic [1:0]              read_pair,
  output logic [ROW_W-1:0]        read_row,
  output logic [1:0]              data_pair,
  input  logic [BEAT_W-1:0]       read_data,

  output logic                    unloading,
  output logic                    active,
  output logic                    column_done,
  output logic                    stall
);

  localparam int DEPTH = 3;

  logic                    unload_q;
  logic [BEAT_INDEX_W-1:0] read_count_q;
  logic                    pending_q;
  logic [1:0]              pending_pair_q;
  logic                    held_q;
  logic [1:0]              count_q;
  logic                    valid_q;
  logic [BEAT_INDEX_W-1:0] sent_count_q;
  logic                    done_q;
  logic [2:0]              in_flight;
  logic                    issue;
  logic                    pop;
  logic                    push_stay;
  logic [1:0]              count_pop;
  logic [1:0]              count_stay;
  logic                    held_stay;
  logic                    stall_q;
  logic [BEAT_W-1:0]       held_data_q;
  logic [BEAT_W-1:0]       queue_q [DEPTH];
  logic [BEAT_W-1:0]       queue_pop [DEPTH];
  logic [BEAT_W-1:0]       queue_stay [DEPTH];

  // read issue
  // The credit counts the queue, the read register and the read now in the
  // macro, so a stalled port never drops a beat.
  assign in_flight = 3'(count_q) + 3'(held_q) + 3'(pending_q);
  assign issue = unload_q & (in_flight < 3'(DEPTH + 1));
  assign read_en = issue;
  assign read_pair = read_count_q[BEAT_INDEX_W-1 -: 2];
  assign read_row = read_count_q[ROW_W-1:0];
  assign data_pair = pending_pair_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_q <= 1'b0;
      read_count_q <= '0;
      pending_q <= 1'b0;
      pending_pair_q <= '0;
    end else begin
      if (column_written) begin
        unload_q <= 1'b1;
      end else if (issue && read_count_q == BEAT_INDEX_W'(BEATS - 1)) begin
        unload_q <= 1'b0;
      end
      if (issue) begin
        read_count_q <= read_count_q + 1'b1;
      end
      pending_q <= issue;
      pending_pair_q <= read_pair;
    end
  end

  // output queue
  // out_ready arrives late in the cycle, so every register behind it takes
  // one of two values prepared from registered state, and out_ready only
  // selects between them. After a pop there is always room for the read
  // register.
  assign pop = valid_q & out_ready;
  assign push_stay = held_q & (count_q != 2'(DEPTH));
  assign count_pop = count_q - 1'b1 + 2'(held_q);
  assign count_stay = count_q + 2'(push_stay);
  assign held_stay = pending_q | (held_q & !push_stay);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      count_q <= '0;
      sent_count_q <= '0;
      done_q <= 1'b0;
    end else begin
      held_q <= pop ? pending_q : held_stay;
      count_q <= pop ? count_pop : count_stay;
      if (pop) begin
        sent_count_q <= sent_count_q + 1'b1;
      end
      done_q <= pop & (sent_count_q == BEAT_INDEX_W'(BEATS - 1));
    end
  end

  // port register
  // It resets synchronously so that it can be a scan flop, and the port is
  // gated with the reset synchronizer's output, which falls at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= pop ? (count_pop != '0) : (count_stay != '0);
    end
  end

  // read register and queue, on the unload branch clock
  always_ff @(posedge gated_clk) begin
    if (pending_q) begin
      held_data_q <= read_data;
    end
  end

  // Slots at and above the count are empty, so they may take the read
  // register whether or not it holds a beat. With the queue empty both
  // choices are the same, so out_ready selects them without out_valid.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      queue_stay[i] = (2'(i) < count_q) ? queue_q[i] : held_data_q;
      queue_pop[i] = held_data_q;
    end
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (2'(i + 1) < count_q) begin
        queue_pop[i] = queue_q[i + 1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      queue_q[i] <= out_ready ? queue_pop[i] : queue_stay[i];
    end
  end

  // Stall for STALLS, a port register of out_ready. The branch gate is open
  // whenever out_valid is high, so the flop falls with out_valid and is
  // never left at 1.
  always_ff @(posedge gated_clk) begin
    stall_q <= out_valid & !out_ready;
  end

  assign out_valid = valid_q & rst_n;
  assign out_data = queue_q[0];
  assign unloading = unload_q;
  assign active = unload_q | pending_q | held_q | (count_q != '0);
  assign column_done = done_q;
  assign stall = stall_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((!(column_written && unload_q)) !== 1'b0)
        else $error("ntt_out_if: new column written before the last was read");
      assert ((!(pending_q && held_q && !pop && !push_stay)) !== 1'b0)
        else $error("ntt_out_if: read data lost");
    end
  end

endmodule
