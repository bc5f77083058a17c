// Blend unit

module blend_unit
  import rop_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  settings_t   settings,

  input  logic        blend_valid,
  input  half_quad_t  blend_hq,
  input  texel_pair_t blend_texel,
  output logic        blend_ready,

  output logic        blend_retire,
  output logic        blend_unpin_valid,
  output logic [4:0]  blend_unpin_index,

  output logic [4:0]  blend_line_index,
  input  logic        blend_line_filled,
  input  logic        blend_read_stall,
  output logic        blend_read_enable,
  output logic [4:0]  blend_read_index,
  output logic [2:0]  blend_read_word,
  input  logic [63:0] blend_read_data,
  output logic        blend_write_enable,
  output logic [4:0]  blend_write_index,
  output logic [2:0]  blend_write_word,
  output logic [63:0] blend_write_data,
  output logic [1:0]  blend_write_mask,
  input  logic        color_bank_fill,
  input  logic [4:0]  color_bank_fill_index
);

  typedef struct packed {
    logic [1:0][31:0] color;
    texel_pair_t      texel;
    logic [1:0]       write;
    logic [4:0]       index;
    logic [2:0]       word;
  } blend_entry_t;

  // Take half-quads through a skid register, so blend_ready comes from a flop
  blend_entry_t incoming;
  blend_entry_t skid;
  blend_entry_t request;
  logic         skid_valid;
  logic         request_valid;
  logic         request_pixel;
  logic         request_done;
  logic         request_free;
  logic         request_load;
  logic         skid_load;
  logic         take;
  logic         request_enable;
  logic         request_clock;
  logic         skid_clock;

  assign incoming.color = {blend_hq.fragment[1].color, blend_hq.fragment[0].color};
  assign incoming.texel = blend_texel;
  assign incoming.write = blend_hq.pass & blend_hq.coverage;
  assign incoming.index = blend_hq.color_index;
  assign incoming.word = blend_hq.word;

  assign blend_ready = !skid_valid;
  assign take = blend_valid & blend_ready;
  assign request_free = !request_valid | request_done;
  assign request_load = request_free & (skid_valid | take);
  assign skid_load = take & !request_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid ? !request_free : skid_load;
      request_valid <= request_load | (request_valid & !request_done);
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid <= incoming;
  end

  // Issue one word operation, two per half-quad with one lane
  logic [LANES-1:0][31:0] op_texel;
  logic [LANES-1:0][31:0] op_color;
  logic [LANES-1:0]       op_write;
  logic                   op_writes;
  logic                   op_last;
  logic                   op_go;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_op
    assign op_texel[lane] = request.texel[lane];
    assign op_color[lane] = request.color[lane];
    assign op_write[lane] = request.write[lane];
  end

  assign op_writes = |op_write;
  assign op_last = (LANES == 2) | request_pixel;
  assign op_go = request_valid & (!op_writes | (blend_line_filled & !blend_read_stall));
  assign request_done = op_go & op_last;

  // Load the request register. With one lane the second pixel then moves into the first slot,
  // so the modulate multiplier reads a register instead of a pixel select.
  if (LANES == 1) begin : gen_request_single
    assign request_enable = request_load | (op_go & !op_last);

    always_ff @(posedge request_clock) begin
      if (request_load) begin
        request <= skid_valid ? skid : incoming;
      end else begin
        request.color[0] <= request.color[1];
        request.texel[0] <= request.texel[1];
        request.write[0] <= request.write[1];
      end
    end
  end else begin : gen_request_pair
    assign request_enable = request_load;

    always_ff @(posedge request_clock) begin
      request <= skid_valid ? skid : incoming;
    end
  end

  assign blend_line_index = request.index;
  assign blend_read_enable = request_valid & op_writes & blend_line_filled & !blend_read_stall;
  assign blend_read_index = request.index;
  assign blend_read_word = request.word;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_pixel <= 1'b0;
    end else if (request_load) begin
      request_pixel <= 1'b0;
    end else if (op_go) begin
      request_pixel <= 1'b1;
    end
  end

  // Modulate the texel by the fragment color
  logic [LANES-1:0][31:0] modulated;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int channel = 0; channel < 4; channel++) begin
        logic [7:0]  texel;
        logic [7:0]  color;
        logic [15:0] scaled;
        texel = op_texel[lane][8*channel +: 8];
        color = op_color[lane][8*channel +: 8];
        scaled = texel * color + 16'(texel);
        modulated[lane][8*channel +: 8] = scaled[15:8];
      end
    end
  end

  // Register the source stage
  logic [LANES-1:0]       source_write;
  logic                   source_last;
  logic [4:0]             source_index;
  logic [2:0]             source_word;
  logic                   source_pixel;
  logic [LANES-1:0][31:0] source_color;
  logic                   source_alpha;
  logic                   source_add;
  logic                   source_multiply;
  logic                   source_replace;
  logic [LANES-1:0][7:0]  source_weight;
  logic [LANES-1:0]       source_scale;
  logic                   source_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      source_write <= '0;
      source_last <= 1'b0;
    end else begin
      source_write <= op_go ? op_write : '0;
      source_last <= op_go & op_last;
    end
  end

  clock_gate u_source_gate (
    .clk         (clk),
    .enable      (op_go),
    .test_enable (scan_en),
    .gated_clk   (source_clock)
  );

  always_ff @(posedge source_clock) begin
    source_index <= request.index;
    source_word <= request.word;
    source_pixel <= request_pixel;
    source_color <= modulated;
  end

  // Select the mode-dependent product operands here, so that the next cycle holds only the
  // multiplier. The alpha weight a is alpha + (alpha >> 7), so S a = S alpha + S when alpha >= 128.
  logic alpha_mode;
  logic replace_mode;

  assign alpha_mode = (settings.blend_mode == BLEND_ALPHA);
  assign replace_mode = (settings.blend_mode == BLEND_REPLACE);

  always_ff @(posedge source_clock) begin
    source_alpha <= alpha_mode;
    source_add <= (settings.blend_mode == BLEND_ADD);
    source_multiply <= (settings.blend_mode == BLEND_MULTIPLY);
    source_replace <= replace_mode;
    for (int lane = 0; lane < LANES; lane++) begin
      source_weight[lane] <= alpha_mode ? modulated[lane][31:24] : 8'd0;
      source_scale[lane] <= !replace_mode & !(alpha_mode & !modulated[lane][31]);
    end
  end

  // Prepare the terms that do not depend on the destination
  logic [LANES-1:0][3:0][15:0] product;
  logic [LANES-1:0][3:0][7:0]  factor;
  logic [LANES-1:0]            keep;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] alpha;
      logic [7:0] inverse;
      alpha = source_color[lane][31:24];
      inverse = 8'(9'd256 - 9'(alpha) - 9'(alpha[7]));
      keep[lane] = source_alpha & (alpha == 8'd0);
      for (int channel = 0; channel < 4; channel++) begin
        logic [7:0]  source;
        logic [15:0] offset;
        source = source_color[lane][8*channel +: 8];
        offset = {source_replace ? source : 8'd0, source_scale[lane] ? source : 8'd0};
        product[lane][channel] = source * source_weight[lane] + offset;
        if (source_alpha) begin
          factor[lane][channel] = inverse;
        end else if (source_multiply) begin
          factor[lane][channel] = source;
        end else begin
          factor[lane][channel] = 8'd0;
        end
      end
    end
  end

  // Select the destination pixels of the read word
  logic [LANES-1:0][31:0] read_pixels;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_read
    if (LANES == 2) begin : gen_pair
      assign read_pixels[lane] = blend_read_data[32*lane +: 32];
    end else begin : gen_single
      assign read_pixels[lane] = source_pixel ? blend_read_data[63:32] : blend_read_data[31:0];
    end
  end

  // Match older writes that the read did not see
  logic [LANES-1:0] mix_write;
  logic             mix_last;
  logic [4:0]       mix_index;
  logic [2:0]       mix_word;
  logic             mix_pixel;

  logic [LANES-1:0]       result_write;
  logic                   result_last;
  logic [4:0]             result_index;
  logic [2:0]             result_word;
  logic                   result_pixel;
  logic [LANES-1:0][31:0] result_color;

  logic [LANES-1:0]       history1_write;
  logic [4:0]             history1_index;
  logic [2:0]             history1_word;
  logic                   history1_pixel;
  logic [LANES-1:0][31:0] history1_color;

  logic [LANES-1:0]       history2_write;
  logic [4:0]             history2_index;
  logic [2:0]             history2_word;
  logic                   history2_pixel;
  logic [LANES-1:0][31:0] history2_color;

  logic             result_stale;
  logic             history1_stale;
  logic [LANES-1:0] match_mix;
  logic [LANES-1:0] match_result;
  logic [LANES-1:0] match_history1;

  // Drop history entries whose index a fill overwrites
  assign result_stale = color_bank_fill & (color_bank_fill_index == result_index);
  assign history1_stale = color_bank_fill & (color_bank_fill_index == history1_index);

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_match
    logic same_mix;
    logic same_result;
    logic same_history1;

    assign same_mix = (mix_index == source_index) & (mix_word == source_word) & ((LANES == 2) | (mix_pixel == source_pixel));
    assign same_result = (result_index == source_index) & (result_word == source_word) & ((LANES == 2) | (result_pixel == source_pixel));
    assign same_history1 = (history1_index == source_index) & (history1_word == source_word) & ((LANES == 2) | (history1_pixel == source_pixel));
    // With one lane the ops alternate between the two pixels, so the same pixel never follows at distance 1
    assign match_mix[lane] = (LANES == 2) & mix_write[lane] & same_mix;
    assign match_result[lane] = result_write[lane] & same_result & !result_stale;
    assign match_history1[lane] = history1_write[lane] & same_history1 & !history1_stale;
  end

  // Register the mix stage
  logic [LANES-1:0][3:0][15:0] mix_product;
  logic [LANES-1:0][3:0][7:0]  mix_factor;
  logic [LANES-1:0]            mix_keep;
  logic                        mix_add;
  logic [LANES-1:0][31:0]      mix_dest;
  logic [LANES-1:0]            mix_from_result;
  logic [LANES-1:0]            mix_from_history1;
  logic [LANES-1:0]            mix_from_history2;
  logic [LANES-1:0]            mix_from_read;
  logic                        source_present;
  logic                        mix_clock;

  assign source_present = (source_write != '0) | source_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      mix_write <= '0;
      mix_last <= 1'b0;
    end else begin
      mix_write <= source_write;
      mix_last <= source_last;
    end
  end

  clock_gate u_mix_gate (
    .clk         (clk),
    .enable      (source_present),
    .test_enable (scan_en),
    .gated_clk   (mix_clock)
  );

  always_ff @(posedge mix_clock) begin
    mix_index <= source_index;
    mix_word <= source_word;
    mix_pixel <= source_pixel;
    mix_product <= product;
    mix_factor <= factor;
    mix_keep <= keep;
    mix_add <= source_add;
    mix_dest <= read_pixels;
    mix_from_result <= match_mix;
    mix_from_history1 <= match_result & ~match_mix;
    mix_from_history2 <= match_history1 & ~match_result & ~match_mix;
    mix_from_read <= ~(match_history1 | match_result | match_mix);
  end

  // Blend with the newest destination, forwarded or read
  logic [LANES-1:0][31:0] blended;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] dest;
      dest = ({32{mix_from_result[lane]}} & result_color[lane])
           | ({32{mix_from_history1[lane]}} & history1_color[lane])
           | ({32{mix_from_history2[lane]}} & history2_color[lane])
           | ({32{mix_from_read[lane]}} & mix_dest[lane]);
      for (int channel = 0; channel < 4; channel++) begin
        logic [7:0]  pixel;
        logic [15:0] sum;
        logic [8:0]  total;
        pixel = dest[8*channel +: 8];
        sum = pixel * mix_factor[lane][channel] + mix_product[lane][channel];
        total = 9'(mix_product[lane][channel][7:0]) + 9'(pixel);
        if (mix_add) begin
          blended[lane][8*channel +: 8] = total[8] ? 8'hff : total[7:0];
        end else if (mix_keep[lane]) begin
          blended[lane][8*channel +: 8] = pixel;
        end else begin
          blended[lane][8*channel +: 8] = sum[15:8];
        end
      end
    end
  end

  // Register the result, written to the bank at the end of this cycle
  logic mix_present;
  logic result_clock;

  assign mix_present = (mix_write != '0) | mix_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_write <= '0;
      result_last <= 1'b0;
    end else begin
      result_write <= mix_write;
      result_last <= mix_last;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (mix_present),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_index <= mix_index;
    result_word <= mix_word;
    result_pixel <= mix_pixel;
    result_color <= blended;
  end

  assign blend_write_enable = (result_write != '0);
  assign blend_write_index = result_index;
  assign blend_write_word = result_word;

  if (LANES == 2) begin : gen_write_pair
    assign blend_write_data = result_color;
    assign blend_write_mask = result_write;
  end else begin : gen_write_single
    assign blend_write_data = {2{result_color[0]}};
    assign blend_write_mask = result_pixel ? {result_write[0], 1'b0} : {1'b0, result_write[0]};
  end

  // Release the pin and retire as the last write lands
  assign blend_unpin_valid = result_last;
  assign blend_unpin_index = result_index;
  assign blend_retire = result_last;

  // Keep the two writes before it for reads that missed them
  logic history1_clock;
  logic history2_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      history1_write <= '0;
      history2_write <= '0;
    end else begin
      history1_write <= result_stale ? '0 : result_write;
      history2_write <= history1_stale ? '0 : history1_write;
    end
  end

  clock_gate u_history1_gate (
    .clk         (clk),
    .enable      (blend_write_enable),
    .test_enable (scan_en),
    .gated_clk   (history1_clock)
  );

  clock_gate u_history2_gate (
    .clk         (clk),
    .enable      (history1_write != '0),
    .test_enable (scan_en),
    .gated_clk   (history2_clock)
  );

  always_ff @(posedge history1_clock) begin
    history1_index <= result_index;
    history1_word <= result_word;
    history1_pixel <= result_pixel;
    history1_color <= result_color;
  end

  always_ff @(posedge history2_clock) begin
    history2_index <= history1_index;
    history2_word <= history1_word;
    history2_pixel <= history1_pixel;
    history2_color <= history1_color;
  end

endmodule
