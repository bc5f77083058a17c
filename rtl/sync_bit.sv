// Two-flop synchronizer

module sync_bit (
  input  logic clk,
  input  logic rst,
  input  logic data_in,
  output logic data_out
);

  logic capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
      data_out <= 1'b0;
    end else begin
      capture <= data_in;
      data_out <= capture;
    end
  end

endmodule
