// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic [STAGES-1:0] stage;

  // Assert at once, release after STAGES edges
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage <= '1;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b0};
    end
  end

  assign reset_out = stage[STAGES-1];

endmodule
