// Weighted blend of two values in sixteenths

module tex_lerp #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0]   low,
  input  logic [WIDTH-1:0]   high,
  input  logic [3:0]         weight,
  output logic [WIDTH+3:0]   result
);

  // Form low (16 - weight) + high weight as 16 low + weight (high - low)
  logic signed [WIDTH:0]   difference;
  logic signed [WIDTH+5:0] sum;

  assign difference = signed'({1'b0, high}) - signed'({1'b0, low});
  assign sum = signed'({2'b00, low, 4'b0000}) + difference * signed'({1'b0, weight});
  assign result = sum[WIDTH+3:0];

endmodule
