// Fragment link entry

module frag_in
  import rop_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst,

  // Fragment link
  input  logic         frag_valid,
  input  logic [255:0] frag_data,
  output logic         frag_ready,

  output settings_t    settings,

  // Lookahead checks
  output logic         depth_check_valid,
  output line_addr_t   depth_check_line,
  output logic [5:0]   depth_check_index,
  input  logic         depth_check_accept,
  output logic         color_check_valid,
  output line_addr_t   color_check_line,
  output logic [4:0]   color_check_index,
  input  logic         color_check_accept,

  // To depth_unit
  output logic         hq_in_valid,
  output half_quad_t   hq_in,
  input  logic         hq_in_ready,

  // Half-quads leaving the slice
  input  logic         drop_retire,
  input  logic         blend_retire,

  // Flush and texture invalidate
  output logic         flush_start,
  input  logic         depth_flush_busy,
  input  logic         color_flush_busy,
  input  logic         writeback_pending,
  output logic         texture_invalidate,
  output logic         frag_result_flush_done
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int IN_FLIGHT_BITS = 6;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_BUSY,
    FLUSH_SETTLE,
    FLUSH_PENDING
  } flush_state_t;

  // Link register and spare entry
  logic         link_ready;
  logic         link_take;
  logic         main_valid;
  logic [255:0] main_data;
  logic         spare_valid;
  logic [255:0] spare_data;
  logic         main_open;

  // Two check slots filled in turn by the address stage
  half_quad_t slot_hq [2];
  logic [1:0] slot_valid;
  logic       slot_fill;
  logic       slot_check;
  logic       slot_load;

  // Half-quad under the lookahead check
  logic       check_valid;
  half_quad_t check_hq;
  logic       depth_done;
  logic       color_done;
  logic       check_hold;
  logic       both_done;
  logic       check_leave;

  // Lookahead queue
  half_quad_t              queue_entry [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] queue_head;
  logic [POINTER_BITS-1:0] queue_tail;
  logic [POINTER_BITS:0]   queue_count;
  logic                    queue_empty;
  logic                    queue_full;
  logic                    queue_push;
  logic                    queue_pop;

  // Settings and flush sequencing
  logic [2:0]               depth_func;
  logic                     depth_write;
  line_addr_t               depth_base;
  logic [3:0]               depth_pitch_log2;
  logic [1:0]               blend_mode;
  line_addr_t               color_base;
  logic [3:0]               color_pitch_log2;
  texture_desc_t [3:0]      texture;
  logic [IN_FLIGHT_BITS-1:0] in_flight;
  flush_state_t             flush_state;
  logic                     flush_report;
  logic                     settle_count;
  logic                     flush_done;

  quad_beat_t   main_quad;
  config_beat_t main_config;
  logic         main_is_config;
  logic         config_apply;
  logic         buffer_move;
  logic         cache_flush;

  assign main_quad = quad_beat_t'(main_data);
  assign main_config = config_beat_t'(main_data);
  assign main_is_config = (main_data[255:254] == KIND_CONFIG);

  // Apply a configuration packet once every older half-quad has left
  assign config_apply = main_valid & main_is_config & (in_flight == '0) & (slot_valid == '0) & queue_empty & (flush_state == FLUSH_IDLE);

  // Move a half-quad on only into a free slot, so no wide register waits for the check result
  assign slot_load = main_valid & ~main_is_config & ~slot_valid[slot_fill];
  assign main_open = ~main_valid | (main_is_config ? config_apply : ~slot_valid[slot_fill]);

  // Take link beats. Ready comes from a register and is forced low in reset.
  assign frag_ready = link_ready & ~rst;
  assign link_take = frag_valid & frag_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      link_ready <= 1'b1;
    end else begin
      if (main_open) begin
        main_valid <= spare_valid | link_take;
        spare_valid <= 1'b0;
        link_ready <= 1'b1;
      end else if (link_take) begin
        spare_valid <= 1'b1;
        link_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_open) begin
      main_data <= spare_valid ? spare_data : frag_data;
    end
    if (~main_open & link_take) begin
      spare_data <= frag_data;
    end
  end

  // Form tile, row address, index and word
  // The line fields carry the address of the tile row here. The column is added in the first
  // check cycle, where the caches only store the line, to keep the adder out of this stage.
  logic [8:0] tile_x;
  logic [8:0] tile_y;
  half_quad_t address_hq;

  assign tile_x = main_quad.quad_x[9:1];
  assign tile_y = main_quad.quad_y[9:1];

  always_comb begin
    address_hq.fragment = main_quad.fragment;
    address_hq.coverage = main_quad.coverage;
    address_hq.pass = main_quad.coverage;
    address_hq.late = 1'b0;
    address_hq.span_start = main_quad.span_start;
    address_hq.texture_index = main_quad.texture_index;
    address_hq.quad_x = main_quad.quad_x;
    address_hq.quad_y = main_quad.quad_y;
    address_hq.row = main_quad.row;
    address_hq.depth_line = depth_base + (LINE_ADDR_BITS'(tile_y) << depth_pitch_log2);
    address_hq.depth_index = {tile_x[2:0], tile_y[2:0]};
    address_hq.color_line = color_base + (LINE_ADDR_BITS'(tile_y) << color_pitch_log2);
    address_hq.color_index = {tile_x[2:0], tile_y[1:0]};
    address_hq.word = {main_quad.quad_y[0], main_quad.row, main_quad.quad_x[0]};
  end

  // Fill the slots in turn
  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_hq[slot_fill] <= address_hq;
    end
  end

  assign check_hq = slot_hq[slot_check];

  // Keep the valid bit of the slot under check in its own register, away from the wide slot select
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else if (check_leave) begin
      check_valid <= slot_valid[~slot_check] | slot_load & (slot_fill != slot_check);
    end else begin
      check_valid <= check_valid | slot_load & (slot_fill == slot_check);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_fill <= 1'b0;
      slot_check <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_load && slot_fill == 1'(slot)) begin
          slot_valid[slot] <= 1'b1;
        end else if (check_leave && slot_check == 1'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end
      end
      slot_fill <= slot_fill ^ slot_load;
      slot_check <= slot_check ^ check_leave;
    end
  end

  // Ask each cache only until it has accepted, so no line is pinned twice.
  // A cache reads its entry in the first cycle of a request and answers in the second.
  assign check_hold = (flush_state == FLUSH_BUSY);
  assign depth_check_valid = check_valid & ~depth_done & ~check_hold;
  assign depth_check_line = check_hq.depth_line + LINE_ADDR_BITS'(check_hq.quad_x[9:1]);
  assign depth_check_index = check_hq.depth_index;
  assign color_check_valid = check_valid & ~color_done & ~check_hold;
  assign color_check_line = check_hq.color_line + LINE_ADDR_BITS'(check_hq.quad_x[9:1]);
  assign color_check_index = check_hq.color_index;

  assign both_done = (depth_done | depth_check_valid & depth_check_accept) & (color_done | color_check_valid & color_check_accept);
  assign check_leave = check_valid & both_done & ~queue_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      depth_done <= 1'b0;
      color_done <= 1'b0;
    end else begin
      depth_done <= check_valid & ~check_leave & (depth_done | depth_check_valid & depth_check_accept);
      color_done <= check_valid & ~check_leave & (color_done | color_check_valid & color_check_accept);
    end
  end

  // Bypass the queue when it is empty
  assign queue_empty = (queue_count == '0);
  assign queue_full = (queue_count == (POINTER_BITS+1)'(QUEUE_DEPTH));
  assign hq_in_valid = queue_empty ? (check_valid & both_done) : 1'b1;
  assign hq_in = queue_empty ? check_hq : queue_entry[queue_head];
  assign queue_push = check_leave & ~(queue_empty & hq_in_ready);
  assign queue_pop = ~queue_empty & hq_in_ready;

  // Write the tail slot every cycle. Only the tail pointer waits for the check result.
  always_ff @(posedge clk) begin
    if (~queue_full) begin
      queue_entry[queue_tail] <= check_hq;
    end
  end

  // Form every count and pointer result ahead, so the check result only selects one
  logic [POINTER_BITS:0]     queue_count_up;
  logic [POINTER_BITS:0]     queue_count_down;
  logic                      hq_take;
  logic [IN_FLIGHT_BITS-1:0] in_flight_kept;
  logic [IN_FLIGHT_BITS-1:0] in_flight_taken;

  assign queue_count_up = queue_count + 1'b1;
  assign queue_count_down = queue_count - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_push & ~queue_pop) begin
        queue_count <= queue_count_up;
      end else if (queue_pop & ~queue_push) begin
        queue_count <= queue_count_down;
      end
    end
  end

  // Count half-quads past frag_in
  assign hq_take = hq_in_valid & hq_in_ready;
  assign in_flight_kept = in_flight - IN_FLIGHT_BITS'(drop_retire) - IN_FLIGHT_BITS'(blend_retire);
  assign in_flight_taken = in_flight + 1'b1 - IN_FLIGHT_BITS'(drop_retire) - IN_FLIGHT_BITS'(blend_retire);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= hq_take ? in_flight_taken : in_flight_kept;
    end
  end

  // Load settings
  always_ff @(posedge clk) begin
    if (rst) begin
      depth_func <= DEPTH_NEVER;
      depth_write <= 1'b0;
      depth_base <= '0;
      depth_pitch_log2 <= '0;
      blend_mode <= BLEND_REPLACE;
      color_base <= '0;
      color_pitch_log2 <= '0;
      texture <= '0;
    end else if (config_apply) begin
      if (main_config.set_depth) begin
        depth_func <= main_config.depth_func;
        depth_write <= main_config.depth_write;
        depth_base <= main_config.depth_base;
        depth_pitch_log2 <= main_config.depth_pitch_log2;
      end
      if (main_config.set_color) begin
        blend_mode <= main_config.blend_mode;
        color_base <= main_config.color_base;
        color_pitch_log2 <= main_config.color_pitch_log2;
      end
      for (int descriptor = 0; descriptor < 4; descriptor++) begin
        if (main_config.set_texture[descriptor]) begin
          texture[descriptor] <= main_config.texture[descriptor];
        end
      end
    end
  end

  assign settings.depth_func = depth_func;
  assign settings.depth_write = depth_write;
  assign settings.blend_mode = blend_mode;
  assign settings.texture = texture;

  // Flush both caches also when a buffer moves. The caches index by tile and tag by line,
  // so a new base or pitch could otherwise leave one memory line in two entries.
  assign buffer_move = main_config.set_depth & ((main_config.depth_base != depth_base) | (main_config.depth_pitch_log2 != depth_pitch_log2))
                     | main_config.set_color & ((main_config.color_base != color_base) | (main_config.color_pitch_log2 != color_pitch_log2));
  assign cache_flush = main_config.flush | buffer_move;

  // Pulse invalidate and flush after the settings
  always_ff @(posedge clk) begin
    if (rst) begin
      texture_invalidate <= 1'b0;
      flush_start <= 1'b0;
    end else begin
      texture_invalidate <= config_apply & main_config.texture_invalidate;
      flush_start <= config_apply & cache_flush;
    end
  end

  // Sequence the flush. New checks wait while the caches scan.
  // Only a requested flush waits for the L2 and reports done.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_IDLE;
      flush_report <= 1'b0;
      settle_count <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (config_apply & cache_flush) begin
            flush_state <= FLUSH_BUSY;
            flush_report <= main_config.flush;
          end
        end
        FLUSH_BUSY: begin
          // Ignore the busy flags until the cycle after the start pulse
          if (~flush_start & ~depth_flush_busy & ~color_flush_busy) begin
            flush_state <= flush_report ? FLUSH_SETTLE : FLUSH_IDLE;
            settle_count <= 1'b0;
          end
        end
        FLUSH_SETTLE: begin
          // Wait two cycles so the last write-back shows in writeback_pending
          settle_count <= 1'b1;
          if (settle_count) begin
            flush_state <= FLUSH_PENDING;
          end
        end
        FLUSH_PENDING: begin
          if (~writeback_pending) begin
            flush_state <= FLUSH_IDLE;
            flush_done <= 1'b1;
          end
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  assign frag_result_flush_done = flush_done & ~rst;

  // Check count and slot invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (check_valid == slot_valid[slot_check])
        else $error("check valid bit differs from its slot");
      assert (!(hq_take && in_flight == '1))
        else $error("in-flight count overflow");
      assert (!(in_flight == '0 && (drop_retire || blend_retire)))
        else $error("retire with no half-quad in flight");
      assert (!(in_flight == IN_FLIGHT_BITS'(1) && drop_retire && blend_retire && !hq_take))
        else $error("two retires with one half-quad in flight");
    end
  end

endmodule
