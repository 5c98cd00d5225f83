// Reset synchronizer, asynchronous assertion and synchronous release
module ntt_rst #(
  parameter int STAGES = 2,
  // release on the falling edge, for registers clocked on it
  parameter bit FALLING = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  // scan shift and capture take the reset straight from its pin
  input  logic test_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] stages_q;

  if (FALLING) begin : g_falling
    always_ff @(negedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stages_q <= '0;
      end else begin
        stages_q <= STAGES'({stages_q, 1'b1});
      end
    end
  end else begin : g_rising
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stages_q <= '0;
      end else begin
        stages_q <= STAGES'({stages_q, 1'b1});
      end
    end
  end

  // Test bypass as a kit cell, so that synthesis can't merge it into the
  // logic behind the reset. With test_mode held low the raw reset then
  // reaches only the synchronizer. In test mode the last stage is low
  // whenever rst_in_n is, so the OR gives the pin's level.
  AO21x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B(stages_q[STAGES-1]),
    .Y(rst_out_n)
  );

endmodule
