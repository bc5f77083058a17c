// Reference model of the slice

package rop_ref_pkg;

  import rop_pkg::*;
  import rop_tb_pkg::*;

  // Half-quads that may still enter early after the early test of a visible one
  // sets the prediction bit. The depth unit decides 3 cycles after entry and takes
  // at most one half-quad a cycle, so at most 3 enter before the bit is set.
  localparam int SET_WINDOW = 3;

  // Half-quads that may still be tested late after a late test finds one hidden.
  // They are the ones already past entry, at most the 12 cycles from entry to the
  // late point plus the 3 of the test.
  localparam int CLEAR_WINDOW = 15;

  // Buffer that each line belongs to, so that a test never lets two overlap
  string line_use [line_addr_t];

  function automatic void note_line(line_addr_t address, string buffer);
    if (!line_use.exists(address)) begin
      line_use[address] = buffer;
    end else if (line_use[address] != buffer) begin
      fail("bench", $sformatf("line 0x%07h used for %s and %s", address, line_use[address], buffer));
    end
  endfunction

  // Depth function
  function automatic bit depth_passes(logic [2:0] depth_func, logic [23:0] incoming, logic [23:0] stored);
    case (depth_func)
      DEPTH_NEVER:    return 0;
      DEPTH_LESS:     return incoming < stored;
      DEPTH_EQUAL:    return incoming == stored;
      DEPTH_LEQUAL:   return incoming <= stored;
      DEPTH_GREATER:  return incoming > stored;
      DEPTH_NOTEQUAL: return incoming != stored;
      DEPTH_GEQUAL:   return incoming >= stored;
      default:        return 1;
    endcase
  endfunction

  // Texel coordinate on one axis
  function automatic int wrap_texel(int coordinate, int log2_size, logic clamp);
    int size = 1 << log2_size;
    if (clamp) begin
      return (coordinate > size - 1) ? size - 1 : coordinate;
    end
    return coordinate & (size - 1);
  endfunction

  // Bilinear sample of one texture descriptor
  function automatic logic [31:0] sample_texture(line_memory memory, texture_desc_t texture,
                                                 logic [15:0] u, logic [15:0] v);
    int u_integer = int'(u[15:4]);
    int v_integer = int'(v[15:4]);
    int u_fraction = int'(u[3:0]);
    int v_fraction = int'(v[3:0]);
    int weight [4];
    int sum [4];
    logic [31:0] result;

    weight[0] = (16 - u_fraction) * (16 - v_fraction);
    weight[1] = u_fraction * (16 - v_fraction);
    weight[2] = (16 - u_fraction) * v_fraction;
    weight[3] = u_fraction * v_fraction;
    sum = '{default: 0};

    for (int corner = 0; corner < 4; corner++) begin
      int x = wrap_texel(u_integer + corner % 2, int'(texture.log2_width), texture.clamp_u);
      int y = wrap_texel(v_integer + corner / 2, int'(texture.log2_height), texture.clamp_v);
      line_addr_t line = tile_line(texture.base, int'(texture.log2_width) - 2, x / 4, y / 4);
      logic [31:0] texel = memory.read_element(line, element_index(x, y));
      note_line(line, "texture");
      for (int channel = 0; channel < 4; channel++) begin
        sum[channel] += weight[corner] * int'(texel[8*channel +: 8]);
      end
    end

    for (int channel = 0; channel < 4; channel++) begin
      result[8*channel +: 8] = 8'(sum[channel] >> 8);
    end
    return result;
  endfunction

  // Texture modulate and blend of one fragment
  function automatic logic [31:0] blend_color(logic [1:0] blend_mode, logic [31:0] texel,
                                              logic [31:0] fragment_color, logic [31:0] stored);
    logic [7:0] source [4];
    logic [31:0] written;
    int alpha;

    for (int channel = 0; channel < 4; channel++) begin
      source[channel] = 8'((int'(texel[8*channel +: 8]) * (int'(fragment_color[8*channel +: 8]) + 1)) >> 8);
    end
    alpha = int'(source[3]) + (int'(source[3]) >> 7);

    for (int channel = 0; channel < 4; channel++) begin
      int s = int'(source[channel]);
      int d = int'(stored[8*channel +: 8]);
      int value;
      case (blend_mode)
        BLEND_REPLACE: value = s;
        BLEND_ALPHA:   value = (s * alpha + d * (256 - alpha)) >> 8;
        BLEND_ADD:     value = (s + d > 255) ? 255 : s + d;
        default:       value = (s * (d + 1)) >> 8;
      endcase
      written[8*channel +: 8] = 8'(value);
    end
    return written;
  endfunction

  // Settings and buffers, updated in link order
  class reference_model;
    line_memory memory;
    config_beat_t settings;

    function new(line_memory memory);
      this.memory = memory;
      reset();
    endfunction

    function void reset();
      settings = '0;
    endfunction

    function void apply_config(config_beat_t beat);
      if (beat.set_depth) begin
        settings.depth_func = beat.depth_func;
        settings.depth_write = beat.depth_write;
        settings.depth_pitch_log2 = beat.depth_pitch_log2;
        settings.depth_base = beat.depth_base;
      end
      if (beat.set_color) begin
        settings.blend_mode = beat.blend_mode;
        settings.color_pitch_log2 = beat.color_pitch_log2;
        settings.color_base = beat.color_base;
      end
      for (int t = 0; t < 4; t++) begin
        if (beat.set_texture[t]) begin
          settings.texture[t] = beat.texture[t];
        end
      end
    endfunction

    // Test, write depth and blend one half-quad, and return its pass bits
    function logic [1:0] run_half_quad(quad_beat_t beat);
      logic [1:0] pass;
      int y;
      line_addr_t depth_line;
      line_addr_t color_line;

      pass = '0;
      y = 2 * int'(beat.quad_y) + int'(beat.row);
      depth_line = tile_line(settings.depth_base, int'(settings.depth_pitch_log2), int'(beat.quad_x) / 2, y / 4);
      color_line = tile_line(settings.color_base, int'(settings.color_pitch_log2), int'(beat.quad_x) / 2, y / 4);

      note_line(depth_line, "depth");
      note_line(color_line, "color");
      pass[0] = beat.coverage[0] && run_fragment(beat.fragment[0], element_index(2 * int'(beat.quad_x), y),
                                                 depth_line, color_line, beat.texture_index);
      pass[1] = beat.coverage[1] && run_fragment(beat.fragment[1], element_index(2 * int'(beat.quad_x) + 1, y),
                                                 depth_line, color_line, beat.texture_index);
      return pass;
    endfunction

    // Test one covered fragment, then write its depth and color when it passes
    function bit run_fragment(fragment_t fragment, int element, line_addr_t depth_line,
                              line_addr_t color_line, logic [1:0] texture_index);
      logic [31:0] stored_depth;
      texture_desc_t texture;

      stored_depth = memory.read_element(depth_line, element);
      if (stored_depth[31:24] != 0) begin
        fail("model", $sformatf("depth line 0x%07h was never preset", depth_line));
      end
      if (!depth_passes(settings.depth_func, fragment.depth, stored_depth[23:0])) begin
        return 0;
      end

      if (settings.depth_write) begin
        memory.write_element(depth_line, element, {8'h00, fragment.depth});
      end

      texture = settings.texture[texture_index];
      if (texture.log2_width < 2 || texture.log2_width > 10 ||
          texture.log2_height < 2 || texture.log2_height > 10) begin
        fail("model", $sformatf("texture %0d is not set up", texture_index));
      end
      memory.write_element(color_line, element,
                           blend_color(settings.blend_mode,
                                       sample_texture(memory, texture, fragment.u, fragment.v),
                                       fragment.color, memory.read_element(color_line, element)));
      return 1;
    endfunction
  endclass

  // Test point of each half-quad, checked in link order
  class prediction_checker;
    typedef enum {HIDDEN, SETTING, VISIBLE, CLEARING} phase_e;
    phase_e phase;
    int count;

    function new();
      reset();
    endfunction

    function void reset();
      phase = HIDDEN;
      count = 0;
    endfunction

    // Take the phase that an outcome shows. A half-quad with no covered fragment
    // never changes the bit, so it only confirms the bit it entered with.
    function void follow(logic late, logic visible, logic covered);
      count = 0;
      if (!covered) begin
        phase = late ? VISIBLE : HIDDEN;
      end else if (!late) begin
        phase = visible ? SETTING : HIDDEN;
      end else begin
        phase = visible ? VISIBLE : CLEARING;
      end
    endfunction

    // Return an empty string when the test point is allowed. The result and the
    // resynchronization are members and the phase is followed once at the end,
    // because Verilator 5.046 drops a local assigned in a nested branch when a
    // method call follows in the enclosing branch.
    string problem;
    bit resync;

    function string check(logic late, logic visible, logic covered);
      problem = "";
      resync = 1;
      if (phase == HIDDEN && late) begin
        problem = "tested late while the bit must be 0";
      end
      if (phase == VISIBLE && !late) begin
        problem = "tested early without a late hidden half-quad before it";
      end
      if (phase == SETTING && !late) begin
        count++;
        resync = count > SET_WINDOW;
        if (resync) begin
          problem = $sformatf("still tested early %0d half-quads after an early visible one", count);
        end
      end
      if (phase == CLEARING && late) begin
        count++;
        resync = count > CLEAR_WINDOW;
        if (resync) begin
          problem = $sformatf("still tested late %0d half-quads after a late hidden one", count);
        end
      end
      if (resync) begin
        follow(late, visible, covered);
      end
      return problem;
    endfunction

    // Whether the next half-quad on an idle slice is tested late
    function bit idle_bit();
      return phase == SETTING || phase == VISIBLE;
    endfunction
  endclass

endpackage
