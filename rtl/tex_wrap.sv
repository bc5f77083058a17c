// Texel coordinate wrap on one axis

module tex_wrap (
  input  logic [11:0] coordinate,
  input  logic [3:0]  log2_size,
  input  logic        clamp,
  output logic [1:0][9:0] texel
);

  // Build the size mask
  logic [12:0] mask;

  always_comb begin
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      mask[bit_index] = 4'(bit_index) < log2_size;
    end
  end

  // Wrap the texel and its right or lower neighbor
  for (genvar side = 0; side < 2; side++) begin : gen_side
    logic [12:0] value;
    logic        outside;

    assign value = {1'b0, coordinate} + 13'(side);
    assign outside = |(value & ~mask);
    assign texel[side] = (clamp & outside) ? mask[9:0] : (value[9:0] & mask[9:0]);
  end

endmodule
