// Texture address generation

module tex_addr
  import rop_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,
  input  settings_t                                  settings,

  input  logic                                       tex_valid,
  input  half_quad_t                                 tex_hq,
  output logic                                       tex_ready,

  output logic                                       addr_valid,
  input  logic                                       addr_ready,
  output half_quad_t                                 addr_hq,
  output logic                                       addr_fragment,
  output logic                                       addr_last,
  output logic                                       addr_split,
  output logic [LANES-1:0]                           addr_active,
  output logic [LANES-1:0][3:0][LINE_ADDR_BITS-1:0]  addr_line,
  output logic [LANES-1:0][3:0][5:0]                 addr_index,
  output logic [LANES-1:0][3:0]                      addr_need,
  output logic [LANES-1:0][3:0]                      addr_collide,
  output logic [LANES-1:0][3:0]                      addr_kept,
  output logic [LANES-1:0][7:0]                      addr_bank_use,
  output logic [LANES-1:0][7:0][5:0]                 addr_bank_index,
  output logic [LANES-1:0][1:0][1:0]                 addr_row,
  output logic [LANES-1:0][1:0][1:0]                 addr_column,
  output logic [LANES-1:0][3:0]                      addr_weight_u,
  output logic [LANES-1:0][3:0]                      addr_weight_v
);

  // Input register
  logic       input_valid;
  logic       input_second;
  half_quad_t input_hq;
  logic       input_clk;
  logic       input_load;

  // Wrap stage
  logic                       wrap_valid;
  half_quad_t                 wrap_hq;
  logic                       wrap_fragment;
  logic                       wrap_last;
  line_addr_t                 wrap_base;
  logic [3:0]                 wrap_log2_width;
  logic [LANES-1:0]           wrap_active;
  logic [LANES-1:0][1:0][9:0] wrap_x;
  logic [LANES-1:0][1:0][9:0] wrap_y;
  logic [LANES-1:0][3:0]      wrap_weight_u;
  logic [LANES-1:0][3:0]      wrap_weight_v;
  logic                       wrap_clk;

  // Kept-line key of the step in the output register
  line_addr_t                 addr_base;
  logic [3:0]                 addr_log2_width;
  logic [LANES-1:0][1:0][7:0] addr_tile_u;
  logic [LANES-1:0][1:0][7:0] addr_tile_v;
  logic [LANES-1:0][3:0]      addr_keep;
  logic                       addr_clk;

  // Handshakes
  logic       output_free;
  logic       wrap_move;
  logic       wrap_free;
  logic       step_move;
  logic       step_fragment;
  logic       step_last;
  logic [1:0] input_live;

  assign output_free = ~addr_valid | addr_ready;
  assign wrap_move = wrap_valid & output_free;
  assign wrap_free = ~wrap_valid | output_free;
  assign step_move = input_valid & wrap_free;
  assign tex_ready = ~input_valid | (step_move & step_last);
  assign input_load = tex_valid & tex_ready;
  assign input_live = input_hq.coverage & input_hq.pass;

  // Split a half-quad into fragment steps on one lane
  if (LANES == 1) begin : gen_steps
    assign step_fragment = input_second | (~input_live[0] & input_live[1]);
    assign step_last = input_second | ~(&input_live);
  end else begin : gen_steps
    assign step_fragment = 1'b0;
    assign step_last = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_second <= 1'b0;
    end else begin
      if (input_load) begin
        input_valid <= 1'b1;
        input_second <= 1'b0;
      end else if (step_move) begin
        input_valid <= ~step_last;
        input_second <= ~step_last;
      end
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_hq <= tex_hq;
  end

  // Select the descriptor
  texture_desc_t descriptor;
  assign descriptor = settings.texture[input_hq.texture_index];

  // Wrap texel coordinates per lane
  logic [LANES-1:0]           next_active;
  logic [LANES-1:0][1:0][9:0] next_x;
  logic [LANES-1:0][1:0][9:0] next_y;
  logic [LANES-1:0][3:0]      next_weight_u;
  logic [LANES-1:0][3:0]      next_weight_v;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_wrap
    logic      fragment;
    fragment_t source;

    assign fragment = (LANES == 1) ? step_fragment : 1'(lane);
    assign source = input_hq.fragment[fragment];
    assign next_active[lane] = input_live[fragment];
    assign next_weight_u[lane] = source.u[3:0];
    assign next_weight_v[lane] = source.v[3:0];

    tex_wrap u_wrap_u (
      .coordinate (source.u[15:4]),
      .log2_size  (descriptor.log2_width),
      .clamp      (descriptor.clamp_u),
      .texel      (next_x[lane])
    );

    tex_wrap u_wrap_v (
      .coordinate (source.v[15:4]),
      .log2_size  (descriptor.log2_height),
      .clamp      (descriptor.clamp_v),
      .texel      (next_y[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wrap_valid <= 1'b0;
    end else if (wrap_free) begin
      wrap_valid <= input_valid;
    end
  end

  clock_gate u_wrap_gate (
    .clk         (clk),
    .enable      (step_move),
    .test_enable (scan_en),
    .gated_clk   (wrap_clk)
  );

  always_ff @(posedge wrap_clk) begin
    wrap_hq <= input_hq;
    wrap_fragment <= step_fragment;
    wrap_last <= step_last;
    wrap_base <= descriptor.base;
    wrap_log2_width <= descriptor.log2_width;
    wrap_active <= next_active;
    wrap_x <= next_x;
    wrap_y <= next_y;
    wrap_weight_u <= next_weight_u;
    wrap_weight_v <= next_weight_v;
  end

  // Tiles, slots and texel banks per lane
  logic [LANES-1:0][1:0][7:0]                tile_u;
  logic [LANES-1:0][1:0][7:0]                tile_v;
  logic [LANES-1:0][3:0]                     slot_used;
  logic [LANES-1:0][3:0][LINE_ADDR_BITS-1:0] slot_line;
  logic [LANES-1:0][3:0][5:0]                slot_index;
  logic [LANES-1:0][7:0]                     bank_use;
  logic [LANES-1:0][7:0][5:0]                bank_index;
  logic [LANES-1:0][1:0][1:0]                texel_row;
  logic [LANES-1:0][1:0][1:0]                texel_column;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_slot
    logic       cross_u;
    logic       cross_v;
    logic [3:0] shift;

    assign shift = wrap_log2_width - 4'd2;

    for (genvar side = 0; side < 2; side++) begin : gen_side
      assign tile_u[lane][side] = wrap_x[lane][side][9:2];
      assign tile_v[lane][side] = wrap_y[lane][side][9:2];
      assign texel_column[lane][side] = wrap_x[lane][side][1:0];
      assign texel_row[lane][side] = wrap_y[lane][side][1:0];
    end

    assign cross_u = tile_u[lane][0] != tile_u[lane][1];
    assign cross_v = tile_v[lane][0] != tile_v[lane][1];

    // Line address and index of each tile slot
    for (genvar slot = 0; slot < 4; slot++) begin : gen_line
      logic [7:0]  column;
      logic [7:0]  row;
      logic [15:0] offset;

      assign column = tile_u[lane][slot % 2];
      assign row = tile_v[lane][slot / 2];
      assign offset = (16'(row) << shift) | 16'(column);
      assign slot_line[lane][slot] = wrap_base + LINE_ADDR_BITS'(offset);
      assign slot_index[lane][slot] = {row[2:0], column[2:0]};
    end

    assign slot_used[lane][0] = wrap_active[lane];
    assign slot_used[lane][1] = wrap_active[lane] & cross_u;
    assign slot_used[lane][2] = wrap_active[lane] & cross_v;
    assign slot_used[lane][3] = wrap_active[lane] & cross_u & cross_v;

    // Collect the bank words of the four texels
    logic [3:0][2:0] texel_bank;
    logic [3:0][5:0] texel_index;

    for (genvar texel = 0; texel < 4; texel++) begin : gen_texel
      logic [9:0] x;
      logic [9:0] y;

      assign x = wrap_x[lane][texel % 2];
      assign y = wrap_y[lane][texel / 2];
      assign texel_bank[texel] = {y[1:0], x[1]};
      assign texel_index[texel] = {y[4:2], x[4:2]};
    end

    always_comb begin
      bank_use[lane] = '0;
      bank_index[lane] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        for (int texel = 0; texel < 4; texel++) begin
          if (texel_bank[texel] == 3'(bank)) begin
            bank_use[lane][bank] = wrap_active[lane];
            bank_index[lane][bank] = bank_index[lane][bank] | texel_index[texel];
          end
        end
      end
    end
  end

  // Compare the lanes
  logic [LANES-1:0][3:0] slot_need;
  logic [LANES-1:0][3:0] slot_collide;
  logic [LANES-1:0][3:0] slot_keep;
  logic                  step_split;

  if (LANES == 2) begin : gen_pair
    logic [3:0]      duplicate;
    logic [3:0][3:0] clash;
    logic [3:0]      lane0_clash;
    logic            bank_conflict;

    // A lane-1 slot either repeats a lane-0 line or, on a shared index, clashes with it
    always_comb begin
      for (int slot1 = 0; slot1 < 4; slot1++) begin
        duplicate[slot1] = 1'b0;
        for (int slot0 = 0; slot0 < 4; slot0++) begin
          logic same_line;
          logic same_index;
          same_line = tile_u[1][slot1 % 2] == tile_u[0][slot0 % 2]
                    && tile_v[1][slot1 / 2] == tile_v[0][slot0 / 2];
          same_index = slot_index[1][slot1] == slot_index[0][slot0];
          duplicate[slot1] = duplicate[slot1] | (slot_used[0][slot0] & same_line);
          clash[slot1][slot0] = slot_used[0][slot0] & slot_used[1][slot1] & same_index & ~same_line;
        end
      end
    end

    always_comb begin
      for (int slot0 = 0; slot0 < 4; slot0++) begin
        lane0_clash[slot0] = |{clash[3][slot0], clash[2][slot0], clash[1][slot0], clash[0][slot0]};
      end
    end

    always_comb begin
      bank_conflict = 1'b0;
      for (int bank = 0; bank < 8; bank++) begin
        bank_conflict = bank_conflict
                      | (bank_use[0][bank] & bank_use[1][bank] & (bank_index[0][bank] != bank_index[1][bank]));
      end
    end

    for (genvar slot = 0; slot < 4; slot++) begin : gen_flag
      assign slot_need[0][slot] = slot_used[0][slot];
      assign slot_need[1][slot] = slot_used[1][slot] & ~duplicate[slot];
      assign slot_collide[0][slot] = 1'b0;
      assign slot_collide[1][slot] = |clash[slot];
      assign slot_keep[0][slot] = slot_used[0][slot] & ~lane0_clash[slot];
      assign slot_keep[1][slot] = slot_used[1][slot] & ~duplicate[slot];
    end

    assign step_split = (|slot_collide[1]) | bank_conflict;
  end else begin : gen_pair
    assign slot_need = slot_used;
    assign slot_collide = '0;
    assign slot_keep = slot_used;
    assign step_split = 1'b0;
  end

  // Match slots against the lines kept from the previous step. Only the fill of a clash can
  // replace a kept line before this step reads, so clashing lane-0 slots are never kept.
  logic                  same_descriptor;
  logic [LANES-1:0][3:0] slot_kept;

  assign same_descriptor = (wrap_base == addr_base) && (wrap_log2_width == addr_log2_width);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        slot_kept[lane][slot] = 1'b0;
        for (int previous_lane = 0; previous_lane < LANES; previous_lane++) begin
          for (int previous_slot = 0; previous_slot < 4; previous_slot++) begin
            if (tile_u[lane][slot % 2] == addr_tile_u[previous_lane][previous_slot % 2]
                && tile_v[lane][slot / 2] == addr_tile_v[previous_lane][previous_slot / 2]) begin
              slot_kept[lane][slot] = slot_kept[lane][slot] | addr_keep[previous_lane][previous_slot];
            end
          end
        end
        slot_kept[lane][slot] = slot_kept[lane][slot] & same_descriptor & slot_need[lane][slot];
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      addr_valid <= 1'b0;
    end else if (output_free) begin
      addr_valid <= wrap_valid;
    end
  end

  clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (wrap_move),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_hq <= wrap_hq;
    addr_fragment <= wrap_fragment;
    addr_last <= wrap_last;
    addr_split <= step_split;
    addr_active <= wrap_active;
    addr_line <= slot_line;
    addr_index <= slot_index;
    addr_need <= slot_need;
    addr_collide <= slot_collide;
    addr_kept <= slot_kept;
    addr_bank_use <= bank_use;
    addr_bank_index <= bank_index;
    addr_row <= texel_row;
    addr_column <= texel_column;
    addr_weight_u <= wrap_weight_u;
    addr_weight_v <= wrap_weight_v;
    addr_base <= wrap_base;
    addr_log2_width <= wrap_log2_width;
    addr_tile_u <= tile_u;
    addr_tile_v <= tile_v;
    addr_keep <= slot_keep;
  end

endmodule
