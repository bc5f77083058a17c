// Gray-coded counter

module gray_counter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             increment,
  output logic [WIDTH-1:0] binary,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] binary_next;

  assign binary_next = binary + 1'b1;

  // Keep the Gray value in its own flops so the crossing sees no glitch
  always_ff @(posedge clk) begin
    if (rst) begin
      binary <= '0;
      gray <= '0;
    end else if (increment) begin
      binary <= binary_next;
      gray <= binary_next ^ (binary_next >> 1);
    end
  end

endmodule
