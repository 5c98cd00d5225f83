// Column input: port register, load window and beat counter
//
// A load is opened by the sequencer and takes exactly one column of 1,024
// beats with in_ready registered at the port. The lanes never stall a load,
// so one register behind the port is all the skid the input needs, and its
// beat moves on to the crossbar in the next cycle.
module ntt_in_if
  import ntt_pkg::*;
(
  input  logic                    clk,
  input  logic                    gated_clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [BEAT_W-1:0]       in_data,

  input  logic                    load_allowed,
  output logic                    loading,
  output logic                    column_start,
  output logic                    load_done,

  output logic                    beat_valid,
  output logic [BEAT_INDEX_W-1:0] beat_index,
  output logic [BEAT_W-1:0]       beat_data
);

  logic                    ready_q;
  logic                    ready_next;
  logic                    take;
  logic [BEAT_INDEX_W-1:0] count_q;
  logic                    valid_q;
  logic [BEAT_INDEX_W-1:0] index_q;
  logic [BEAT_W-1:0]       data_q;

  assign take = in_valid & ready_q;
  assign column_start = take & (count_q == '0);
  assign load_done = take & (count_q == BEAT_INDEX_W'(BEATS - 1));

  // load window
  // An open load that has taken no beat closes as soon as the sequencer
  // withdraws it, so clearing CTRL.enable never leaves half a column.
  always_comb begin
    if (ready_q) begin
      ready_next = !load_done & (take | (count_q != '0) | load_allowed);
    end else begin
      ready_next = load_allowed;
    end
  end

  // port register
  // It resets synchronously so that it can be a scan flop, and the port is
  // gated with the reset synchronizer's output, which falls at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      valid_q <= 1'b0;
    end else begin
      valid_q <= take;
      if (take) begin
        count_q <= count_q + 1'b1;
      end
    end
  end

  // port register, clocked only while a load is open
  always_ff @(posedge gated_clk) begin
    data_q <= in_data;
    index_q <= count_q;
  end

  assign in_ready = ready_q & rst_n;
  assign loading = ready_q;
  assign beat_valid = valid_q;
  assign beat_index = index_q;
  assign beat_data = data_q;

endmodule
