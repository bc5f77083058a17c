// Slice-wide types and constants

package rop_pkg;

  // Link beat kinds
  localparam logic [1:0] KIND_QUAD = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;

  // Depth functions
  localparam logic [2:0] DEPTH_NEVER = 3'd0;
  localparam logic [2:0] DEPTH_LESS = 3'd1;
  localparam logic [2:0] DEPTH_EQUAL = 3'd2;
  localparam logic [2:0] DEPTH_LEQUAL = 3'd3;
  localparam logic [2:0] DEPTH_GREATER = 3'd4;
  localparam logic [2:0] DEPTH_NOTEQUAL = 3'd5;
  localparam logic [2:0] DEPTH_GEQUAL = 3'd6;
  localparam logic [2:0] DEPTH_ALWAYS = 3'd7;

  // Blend modes
  localparam logic [1:0] BLEND_REPLACE = 2'd0;
  localparam logic [1:0] BLEND_ALPHA = 2'd1;
  localparam logic [1:0] BLEND_ADD = 2'd2;
  localparam logic [1:0] BLEND_MULTIPLY = 2'd3;

  // Fabric request identifiers
  localparam logic [1:0] ID_DEPTH = 2'd0;
  localparam logic [1:0] ID_COLOR = 2'd1;
  localparam logic [1:0] ID_TEXTURE = 2'd2;

  localparam int LINE_ADDR_BITS = 26;
  localparam int OUTSTANDING_READS = 4;

  typedef logic [LINE_ADDR_BITS-1:0] line_addr_t;

  // Fragment as carried on the link
  typedef struct packed {
    logic [31:0] color;
    logic [15:0] v;
    logic [15:0] u;
    logic [23:0] depth;
  } fragment_t;

  // Half-quad beat, bits 255:0 of frag_data
  typedef struct packed {
    logic [1:0] kind;
    logic [9:0] quad_x;
    logic [9:0] quad_y;
    logic row;
    logic [1:0] coverage;
    logic span_start;
    logic [1:0] texture_index;
    logic [51:0] reserved;
    fragment_t [1:0] fragment;
  } quad_beat_t;

  // Texture descriptor
  typedef struct packed {
    logic clamp_v;
    logic clamp_u;
    logic [3:0] log2_height;
    logic [3:0] log2_width;
    line_addr_t base;
  } texture_desc_t;

  // Configuration beat, bits 255:0 of frag_data
  typedef struct packed {
    logic [1:0] kind;
    logic set_depth;
    logic set_color;
    logic [3:0] set_texture;
    logic flush;
    logic texture_invalidate;
    logic [35:0] reserved;
    texture_desc_t [3:0] texture;
    line_addr_t color_base;
    logic [3:0] color_pitch_log2;
    logic [1:0] blend_mode;
    line_addr_t depth_base;
    logic [3:0] depth_pitch_log2;
    logic depth_write;
    logic [2:0] depth_func;
  } config_beat_t;

  // Settings held by frag_in and read by every unit
  typedef struct packed {
    logic [2:0] depth_func;
    logic depth_write;
    logic [1:0] blend_mode;
    texture_desc_t [3:0] texture;
  } settings_t;

  // Half-quad between units after the address stage
  typedef struct packed {
    fragment_t [1:0] fragment;
    logic [1:0] coverage;
    logic [1:0] pass;
    logic late;
    logic span_start;
    logic [1:0] texture_index;
    logic [9:0] quad_x;
    logic [9:0] quad_y;
    logic row;
    line_addr_t depth_line;
    logic [5:0] depth_index;
    line_addr_t color_line;
    logic [4:0] color_index;
    logic [2:0] word;
  } half_quad_t;

  // Filtered texture color per fragment, after tex_filter
  typedef logic [1:0][31:0] texel_pair_t;

endpackage
