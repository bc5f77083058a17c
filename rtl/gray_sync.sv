// Gray count synchronizer

module gray_sync #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  for (genvar b = 0; b < WIDTH; b++) begin : gen_bit
    sync_bit u_sync (
      .clk      (clk),
      .rst      (rst),
      .data_in  (gray_in[b]),
      .data_out (gray[b])
    );
  end

  // Convert to binary
  always_comb begin
    binary[WIDTH-1] = gray[WIDTH-1];
    for (int b = WIDTH - 2; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
  end

endmodule
