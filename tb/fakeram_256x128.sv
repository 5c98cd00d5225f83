// Bench model of the kit's 256x128 macro, with a fault hook and an access count
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  import ntt_ref_pkg::*;

  reg [127:0] mem [0:255];
  int macro;

  initial begin
    macro = macro_index($sformatf("%m"));
  end

  // As the kit's model, but a write replaces the word rather than ORing
  // into it, and the read data passes the fault hook.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int row = 0; row < 256; row++) begin
          mem[row] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= macro_read(macro, int'(addr_in), mem[addr_in]);
      macro_access(macro, we_in, int'(addr_in), wd_in, $realtime);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
