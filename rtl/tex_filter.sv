// Bilinear texture filter

module tex_filter
  import rop_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        texel_valid,
  output logic                        texel_ready,
  input  half_quad_t                  texel_hq,
  input  logic                        texel_fragment,
  input  logic                        texel_last,
  input  logic [LANES-1:0]            texel_mask,
  input  logic [LANES-1:0][3:0][31:0] texel_data,
  input  logic [LANES-1:0][3:0]       texel_weight_u,
  input  logic [LANES-1:0][3:0]       texel_weight_v,

  output logic                        late_valid,
  input  logic                        late_ready,
  output half_quad_t                  late_hq,
  output texel_pair_t                 late_texel
);

  // Row stage
  logic                             row_valid;
  half_quad_t                       row_hq;
  logic                             row_fragment;
  logic                             row_last;
  logic [LANES-1:0]                 row_mask;
  logic [LANES-1:0][1:0][3:0][11:0] row_sum;
  logic [LANES-1:0][3:0]            row_weight_v;
  logic                             row_clk;

  // Skid register behind the output
  logic        skid_valid;
  half_quad_t  skid_hq;
  texel_pair_t skid_texel;
  logic        skid_clk;

  texel_pair_t partial;
  logic        partial_clk;
  logic        late_clk;

  // The pipeline moves only while the skid register is empty
  assign texel_ready = ~skid_valid;

  // Blend each texel row horizontally
  logic [LANES-1:0][1:0][3:0][11:0] next_row_sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_row
    for (genvar row = 0; row < 2; row++) begin : gen_pair
      for (genvar channel = 0; channel < 4; channel++) begin : gen_channel
        logic [7:0] left;
        logic [7:0] right;

        assign left = texel_data[lane][2 * row][8 * channel +: 8];
        assign right = texel_data[lane][2 * row + 1][8 * channel +: 8];

        tex_lerp #(
          .WIDTH (8)
        ) u_lerp (
          .low    (left),
          .high   (right),
          .weight (texel_weight_u[lane]),
          .result (next_row_sum[lane][row][channel])
        );
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else if (texel_ready) begin
      row_valid <= texel_valid;
    end
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (texel_valid & texel_ready),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_hq <= texel_hq;
    row_fragment <= texel_fragment;
    row_last <= texel_last;
    row_mask <= texel_mask;
    row_sum <= next_row_sum;
    row_weight_v <= texel_weight_v;
  end

  // Blend the two rows vertically and scale by 1/256
  logic [LANES-1:0][31:0] filtered;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_column
    for (genvar channel = 0; channel < 4; channel++) begin : gen_channel
      logic [15:0] sum;

      tex_lerp #(
        .WIDTH (12)
      ) u_lerp (
        .low    (row_sum[lane][0][channel]),
        .high   (row_sum[lane][1][channel]),
        .weight (row_weight_v[lane]),
        .result (sum)
      );

      assign filtered[lane][8 * channel +: 8] = sum[15:8];
    end
  end

  // Place the lanes at their fragments
  texel_pair_t assembled;

  if (LANES == 2) begin : gen_assemble
    for (genvar fragment = 0; fragment < 2; fragment++) begin : gen_fragment
      assign assembled[fragment] = row_mask[fragment] ? filtered[fragment] : partial[fragment];
    end
  end else begin : gen_assemble
    for (genvar fragment = 0; fragment < 2; fragment++) begin : gen_fragment
      assign assembled[fragment] = (row_mask[0] && row_fragment == 1'(fragment)) ? filtered[0] : partial[fragment];
    end
  end

  // Keep the lanes of an earlier beat of the same half-quad
  logic row_take;
  logic result_valid;

  assign row_take = row_valid & texel_ready;
  assign result_valid = row_take & row_last;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (row_take),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= assembled;
  end

  // Output and skid registers
  logic late_load;
  logic late_fill;
  logic skid_fill;

  assign late_load = ~late_valid | late_ready;
  assign late_fill = late_load & (skid_valid | result_valid);
  assign skid_fill = result_valid & ~late_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (late_load) begin
        late_valid <= skid_valid | result_valid;
      end
      if (late_load) begin
        skid_valid <= 1'b0;
      end else if (skid_fill) begin
        skid_valid <= 1'b1;
      end
    end
  end

  clock_gate u_late_gate (
    .clk         (clk),
    .enable      (late_fill),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk) begin
    late_hq <= skid_valid ? skid_hq : row_hq;
    late_texel <= skid_valid ? skid_texel : assembled;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_fill),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_hq <= row_hq;
    skid_texel <= assembled;
  end

endmodule
