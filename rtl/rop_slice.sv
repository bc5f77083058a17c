// Pixel backend slice top

module rop_slice
  import rop_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         frag_valid,
  input  logic [255:0] frag_data,
  output logic         frag_ready,

  output logic         frag_result_valid,
  output logic [1:0]   frag_result_pass,
  output logic         frag_result_late,
  output logic         frag_result_flush_done,

  output logic         fab_req_valid,
  input  logic         fab_req_ready,
  output logic         fab_req_write,
  output logic         fab_req_last,
  output logic [1:0]   fab_req_id,
  output logic [25:0]  fab_req_addr,
  output logic [255:0] fab_req_data,
  input  logic         fab_rsp_valid,
  output logic         fab_rsp_ready,
  input  logic [1:0]   fab_rsp_id,
  input  logic         fab_rsp_last,
  input  logic [255:0] fab_rsp_data,

  input  logic [255:0] xbus_in,
  output logic [255:0] xbus_out,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int CORE_PIN = 0;
  localparam int FABRIC_PIN = 1;

  logic       core_rst;
  logic       fabric_rst;
  logic       core_fifo_rst;
  logic       fabric_fifo_rst;
  logic       core_reset_at_fabric;
  logic [1:0] reset_pins_n;
  logic [1:0] released_at_core;
  logic [1:0] released_at_fabric;

  settings_t settings;

  // Reset synchronizers of each domain's own logic
  reset_sync u_core_reset (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (core_rst)
  );

  reset_sync u_fabric_reset (
    .clk        (fabric_clk),
    .reset_n_in (fabric_rst_n),
    .reset_out  (fabric_rst)
  );

  // See both reset pins in both domains
  // These synchronize the assertion as well as the release, so that a domain that keeps
  // running sees the other domain's reset only at its own edges. The running domain stops
  // its pushes and pops through these, at the same depth as its pointer synchronizers, so
  // it has stopped before any pointer change of the resetting domain can reach it.
  assign reset_pins_n[CORE_PIN] = core_rst_n;
  assign reset_pins_n[FABRIC_PIN] = fabric_rst_n;

  for (genvar pin = 0; pin < 2; pin++) begin : gen_core_side
    sync_bit u_sync (
      .clk      (core_clk),
      .rst      (1'b0),
      .data_in  (reset_pins_n[pin]),
      .data_out (released_at_core[pin])
    );
  end

  for (genvar pin = 0; pin < 2; pin++) begin : gen_fabric_side
    sync_bit u_sync (
      .clk      (fabric_clk),
      .rst      (1'b0),
      .data_in  (reset_pins_n[pin]),
      .data_out (released_at_fabric[pin])
    );
  end

  // Hold each FIFO end in reset while either pin is seen
  assign core_fifo_rst = ~&released_at_core;
  assign fabric_fifo_rst = ~&released_at_fabric;
  assign core_reset_at_fabric = ~released_at_fabric[CORE_PIN];

  // Scan outputs, driven once the chains are stitched
  assign scan_out = '0;

  // Fragment entry to depth unit
  logic       depth_check_valid;
  line_addr_t depth_check_line;
  logic [5:0] depth_check_index;
  logic       depth_check_accept;
  logic       color_check_valid;
  line_addr_t color_check_line;
  logic [4:0] color_check_index;
  logic       color_check_accept;
  logic       hq_in_valid;
  half_quad_t hq_in;
  logic       hq_in_ready;
  logic       drop_retire;
  logic       blend_retire;
  logic       flush_start;
  logic       depth_flush_busy;
  logic       color_flush_busy;
  logic       writeback_pending;
  logic       texture_invalidate;

  frag_in u_frag_in (
    .clk                    (core_clk),
    .rst                    (core_rst),
    .frag_valid             (frag_valid),
    .frag_data              (frag_data),
    .frag_ready             (frag_ready),
    .settings               (settings),
    .depth_check_valid      (depth_check_valid),
    .depth_check_line       (depth_check_line),
    .depth_check_index      (depth_check_index),
    .depth_check_accept     (depth_check_accept),
    .color_check_valid      (color_check_valid),
    .color_check_line       (color_check_line),
    .color_check_index      (color_check_index),
    .color_check_accept     (color_check_accept),
    .hq_in_valid            (hq_in_valid),
    .hq_in                  (hq_in),
    .hq_in_ready            (hq_in_ready),
    .drop_retire            (drop_retire),
    .blend_retire           (blend_retire),
    .flush_start            (flush_start),
    .depth_flush_busy       (depth_flush_busy),
    .color_flush_busy       (color_flush_busy),
    .writeback_pending      (writeback_pending),
    .texture_invalidate     (texture_invalidate),
    .frag_result_flush_done (frag_result_flush_done)
  );

  // Depth test and depth cache
  logic        tex_valid;
  half_quad_t  tex_hq;
  logic        tex_ready;
  logic        late_valid;
  half_quad_t  late_hq;
  texel_pair_t late_texel;
  logic        late_ready;
  logic        blend_valid;
  half_quad_t  blend_hq;
  texel_pair_t blend_texel;
  logic        blend_ready;
  logic        color_unpin_valid;
  logic [4:0]  color_unpin_index;
  logic [5:0]  depth_ready_index;
  logic        depth_line_ready;
  logic        depth_evict_soon;
  logic        depth_evict_now;
  logic        depth_read_valid;
  logic [5:0]  depth_read_index;
  logic [2:0]  depth_read_word;
  logic [63:0] depth_read_data;
  logic        depth_write_valid;
  logic [5:0]  depth_write_index;
  logic [2:0]  depth_write_word;
  logic [63:0] depth_write_data;
  logic [1:0]  depth_write_mask;
  logic        depth_unpin_valid;
  logic [5:0]  depth_unpin_index;

  depth_unit u_depth_unit (
    .clk               (core_clk),
    .rst               (core_rst),
    .settings          (settings),
    .hq_in_valid       (hq_in_valid),
    .hq_in             (hq_in),
    .hq_in_ready       (hq_in_ready),
    .tex_valid         (tex_valid),
    .tex_hq            (tex_hq),
    .tex_ready         (tex_ready),
    .late_valid        (late_valid),
    .late_hq           (late_hq),
    .late_texel        (late_texel),
    .late_ready        (late_ready),
    .blend_valid       (blend_valid),
    .blend_hq          (blend_hq),
    .blend_texel       (blend_texel),
    .blend_ready       (blend_ready),
    .frag_result_valid (frag_result_valid),
    .frag_result_pass  (frag_result_pass),
    .frag_result_late  (frag_result_late),
    .color_unpin_valid (color_unpin_valid),
    .color_unpin_index (color_unpin_index),
    .drop_retire       (drop_retire),
    .depth_ready_index (depth_ready_index),
    .depth_line_ready  (depth_line_ready),
    .depth_evict_soon  (depth_evict_soon),
    .depth_evict_now   (depth_evict_now),
    .depth_read_valid  (depth_read_valid),
    .depth_read_index  (depth_read_index),
    .depth_read_word   (depth_read_word),
    .depth_read_data   (depth_read_data),
    .depth_write_valid (depth_write_valid),
    .depth_write_index (depth_write_index),
    .depth_write_word  (depth_write_word),
    .depth_write_data  (depth_write_data),
    .depth_write_mask  (depth_write_mask),
    .depth_unpin_valid (depth_unpin_valid),
    .depth_unpin_index (depth_unpin_index)
  );

  logic         depth_req_valid;
  logic         depth_req_ready;
  logic         depth_req_write;
  logic         depth_req_last;
  line_addr_t   depth_req_addr;
  logic [255:0] depth_req_data;
  logic         depth_fill_valid;
  logic         depth_fill_ready;
  logic         depth_fill_last;
  logic [255:0] depth_fill_data;

  depth_cache u_depth_cache (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .depth_check_valid  (depth_check_valid),
    .depth_check_line   (depth_check_line),
    .depth_check_index  (depth_check_index),
    .depth_check_accept (depth_check_accept),
    .depth_ready_index  (depth_ready_index),
    .depth_line_ready   (depth_line_ready),
    .depth_evict_soon   (depth_evict_soon),
    .depth_evict_now    (depth_evict_now),
    .depth_read_valid   (depth_read_valid),
    .depth_read_index   (depth_read_index),
    .depth_read_word    (depth_read_word),
    .depth_read_data    (depth_read_data),
    .depth_write_valid  (depth_write_valid),
    .depth_write_index  (depth_write_index),
    .depth_write_word   (depth_write_word),
    .depth_write_data   (depth_write_data),
    .depth_write_mask   (depth_write_mask),
    .depth_unpin_valid  (depth_unpin_valid),
    .depth_unpin_index  (depth_unpin_index),
    .flush_start        (flush_start),
    .depth_flush_busy   (depth_flush_busy),
    .depth_req_valid    (depth_req_valid),
    .depth_req_ready    (depth_req_ready),
    .depth_req_write    (depth_req_write),
    .depth_req_last     (depth_req_last),
    .depth_req_addr     (depth_req_addr),
    .depth_req_data     (depth_req_data),
    .depth_fill_valid   (depth_fill_valid),
    .depth_fill_ready   (depth_fill_ready),
    .depth_fill_last    (depth_fill_last),
    .depth_fill_data    (depth_fill_data)
  );

  // Texture path
  logic                                      addr_valid;
  logic                                      addr_ready;
  half_quad_t                                addr_hq;
  logic                                      addr_fragment;
  logic                                      addr_last;
  logic                                      addr_split;
  logic [LANES-1:0]                          addr_active;
  logic [LANES-1:0][3:0][LINE_ADDR_BITS-1:0] addr_line;
  logic [LANES-1:0][3:0][5:0]                addr_index;
  logic [LANES-1:0][3:0]                     addr_need;
  logic [LANES-1:0][3:0]                     addr_collide;
  logic [LANES-1:0][3:0]                     addr_kept;
  logic [LANES-1:0][7:0]                     addr_bank_use;
  logic [LANES-1:0][7:0][5:0]                addr_bank_index;
  logic [LANES-1:0][1:0][1:0]                addr_row;
  logic [LANES-1:0][1:0][1:0]                addr_column;
  logic [LANES-1:0][3:0]                     addr_weight_u;
  logic [LANES-1:0][3:0]                     addr_weight_v;
  logic                                      texel_valid;
  logic                                      texel_ready;
  half_quad_t                                texel_hq;
  logic                                      texel_fragment;
  logic                                      texel_last;
  logic [LANES-1:0]                          texel_mask;
  logic [LANES-1:0][3:0][31:0]               texel_data;
  logic [LANES-1:0][3:0]                     texel_weight_u;
  logic [LANES-1:0][3:0]                     texel_weight_v;
  logic                                      texture_req_valid;
  logic                                      texture_req_ready;
  logic                                      texture_req_write;
  logic                                      texture_req_last;
  line_addr_t                                texture_req_addr;
  logic [255:0]                              texture_req_data;
  logic                                      texture_fill_valid;
  logic                                      texture_fill_ready;
  logic                                      texture_fill_last;
  logic [255:0]                              texture_fill_data;

  tex_addr #(
    .LANES (LANES)
  ) u_tex_addr (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .settings        (settings),
    .tex_valid       (tex_valid),
    .tex_hq          (tex_hq),
    .tex_ready       (tex_ready),
    .addr_valid      (addr_valid),
    .addr_ready      (addr_ready),
    .addr_hq         (addr_hq),
    .addr_fragment   (addr_fragment),
    .addr_last       (addr_last),
    .addr_split      (addr_split),
    .addr_active     (addr_active),
    .addr_line       (addr_line),
    .addr_index      (addr_index),
    .addr_need       (addr_need),
    .addr_collide    (addr_collide),
    .addr_kept       (addr_kept),
    .addr_bank_use   (addr_bank_use),
    .addr_bank_index (addr_bank_index),
    .addr_row        (addr_row),
    .addr_column     (addr_column),
    .addr_weight_u   (addr_weight_u),
    .addr_weight_v   (addr_weight_v)
  );

  tex_cache #(
    .LANES (LANES)
  ) u_tex_cache (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .addr_valid         (addr_valid),
    .addr_ready         (addr_ready),
    .addr_hq            (addr_hq),
    .addr_fragment      (addr_fragment),
    .addr_last          (addr_last),
    .addr_split         (addr_split),
    .addr_active        (addr_active),
    .addr_line          (addr_line),
    .addr_index         (addr_index),
    .addr_need          (addr_need),
    .addr_collide       (addr_collide),
    .addr_kept          (addr_kept),
    .addr_bank_use      (addr_bank_use),
    .addr_bank_index    (addr_bank_index),
    .addr_row           (addr_row),
    .addr_column        (addr_column),
    .addr_weight_u      (addr_weight_u),
    .addr_weight_v      (addr_weight_v),
    .texture_invalidate (texture_invalidate),
    .texture_req_valid  (texture_req_valid),
    .texture_req_ready  (texture_req_ready),
    .texture_req_write  (texture_req_write),
    .texture_req_last   (texture_req_last),
    .texture_req_addr   (texture_req_addr),
    .texture_req_data   (texture_req_data),
    .texture_fill_valid (texture_fill_valid),
    .texture_fill_ready (texture_fill_ready),
    .texture_fill_last  (texture_fill_last),
    .texture_fill_data  (texture_fill_data),
    .texel_valid        (texel_valid),
    .texel_ready        (texel_ready),
    .texel_hq           (texel_hq),
    .texel_fragment     (texel_fragment),
    .texel_last         (texel_last),
    .texel_mask         (texel_mask),
    .texel_data         (texel_data),
    .texel_weight_u     (texel_weight_u),
    .texel_weight_v     (texel_weight_v)
  );

  tex_filter #(
    .LANES (LANES)
  ) u_tex_filter (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .texel_valid    (texel_valid),
    .texel_ready    (texel_ready),
    .texel_hq       (texel_hq),
    .texel_fragment (texel_fragment),
    .texel_last     (texel_last),
    .texel_mask     (texel_mask),
    .texel_data     (texel_data),
    .texel_weight_u (texel_weight_u),
    .texel_weight_v (texel_weight_v),
    .late_valid     (late_valid),
    .late_ready     (late_ready),
    .late_hq        (late_hq),
    .late_texel     (late_texel)
  );

  // Blend and color cache
  logic         blend_unpin_valid;
  logic [4:0]   blend_unpin_index;
  logic [4:0]   blend_line_index;
  logic         blend_line_filled;
  logic         blend_read_stall;
  logic         blend_read_enable;
  logic [4:0]   blend_read_index;
  logic [2:0]   blend_read_word;
  logic [63:0]  blend_read_data;
  logic         blend_write_enable;
  logic [4:0]   blend_write_index;
  logic [2:0]   blend_write_word;
  logic [63:0]  blend_write_data;
  logic [1:0]   blend_write_mask;
  logic         color_bank_fill;
  logic [4:0]   color_bank_fill_index;
  logic         color_req_valid;
  logic         color_req_ready;
  logic         color_req_write;
  logic         color_req_last;
  line_addr_t   color_req_addr;
  logic [255:0] color_req_data;
  logic         color_fill_valid;
  logic         color_fill_ready;
  logic         color_fill_last;
  logic [255:0] color_fill_data;

  blend_unit #(
    .LANES (LANES)
  ) u_blend_unit (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .settings              (settings),
    .blend_valid           (blend_valid),
    .blend_hq              (blend_hq),
    .blend_texel           (blend_texel),
    .blend_ready           (blend_ready),
    .blend_retire          (blend_retire),
    .blend_unpin_valid     (blend_unpin_valid),
    .blend_unpin_index     (blend_unpin_index),
    .blend_line_index      (blend_line_index),
    .blend_line_filled     (blend_line_filled),
    .blend_read_stall      (blend_read_stall),
    .blend_read_enable     (blend_read_enable),
    .blend_read_index      (blend_read_index),
    .blend_read_word       (blend_read_word),
    .blend_read_data       (blend_read_data),
    .blend_write_enable    (blend_write_enable),
    .blend_write_index     (blend_write_index),
    .blend_write_word      (blend_write_word),
    .blend_write_data      (blend_write_data),
    .blend_write_mask      (blend_write_mask),
    .color_bank_fill       (color_bank_fill),
    .color_bank_fill_index (color_bank_fill_index)
  );

  color_cache u_color_cache (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .color_check_valid     (color_check_valid),
    .color_check_line      (color_check_line),
    .color_check_index     (color_check_index),
    .color_check_accept    (color_check_accept),
    .color_unpin_valid     (color_unpin_valid),
    .color_unpin_index     (color_unpin_index),
    .blend_unpin_valid     (blend_unpin_valid),
    .blend_unpin_index     (blend_unpin_index),
    .flush_start           (flush_start),
    .color_flush_busy      (color_flush_busy),
    .blend_line_index      (blend_line_index),
    .blend_line_filled     (blend_line_filled),
    .blend_read_stall      (blend_read_stall),
    .blend_read_enable     (blend_read_enable),
    .blend_read_index      (blend_read_index),
    .blend_read_word       (blend_read_word),
    .blend_read_data       (blend_read_data),
    .blend_write_enable    (blend_write_enable),
    .blend_write_index     (blend_write_index),
    .blend_write_word      (blend_write_word),
    .blend_write_data      (blend_write_data),
    .blend_write_mask      (blend_write_mask),
    .color_bank_fill       (color_bank_fill),
    .color_bank_fill_index (color_bank_fill_index),
    .color_req_valid       (color_req_valid),
    .color_req_ready       (color_req_ready),
    .color_req_write       (color_req_write),
    .color_req_last        (color_req_last),
    .color_req_addr        (color_req_addr),
    .color_req_data        (color_req_data),
    .color_fill_valid      (color_fill_valid),
    .color_fill_ready      (color_fill_ready),
    .color_fill_last       (color_fill_last),
    .color_fill_data       (color_fill_data)
  );

  // L2 fabric port
  logic         request_valid;
  logic         request_ready;
  logic         request_write;
  logic         request_last;
  logic [1:0]   request_id;
  line_addr_t   request_addr;
  logic [255:0] request_data;
  logic         response_valid;
  logic [3:0]   response_free;
  logic [1:0]   response_id;
  logic         response_last;
  logic [255:0] response_data;
  logic [2:0]   accepted_count;

  l2_port u_l2_port (
    .clk                (core_clk),
    .rst                (core_rst),
    .fifo_reset         (core_fifo_rst),
    .fabric_clk         (fabric_clk),
    .fabric_fifo_reset  (fabric_fifo_rst),
    .scan_en            (scan_en),
    .depth_req_valid    (depth_req_valid),
    .depth_req_ready    (depth_req_ready),
    .depth_req_write    (depth_req_write),
    .depth_req_last     (depth_req_last),
    .depth_req_addr     (depth_req_addr),
    .depth_req_data     (depth_req_data),
    .depth_fill_valid   (depth_fill_valid),
    .depth_fill_ready   (depth_fill_ready),
    .depth_fill_last    (depth_fill_last),
    .depth_fill_data    (depth_fill_data),
    .color_req_valid    (color_req_valid),
    .color_req_ready    (color_req_ready),
    .color_req_write    (color_req_write),
    .color_req_last     (color_req_last),
    .color_req_addr     (color_req_addr),
    .color_req_data     (color_req_data),
    .color_fill_valid   (color_fill_valid),
    .color_fill_ready   (color_fill_ready),
    .color_fill_last    (color_fill_last),
    .color_fill_data    (color_fill_data),
    .texture_req_valid  (texture_req_valid),
    .texture_req_ready  (texture_req_ready),
    .texture_req_write  (texture_req_write),
    .texture_req_last   (texture_req_last),
    .texture_req_addr   (texture_req_addr),
    .texture_req_data   (texture_req_data),
    .texture_fill_valid (texture_fill_valid),
    .texture_fill_ready (texture_fill_ready),
    .texture_fill_last  (texture_fill_last),
    .texture_fill_data  (texture_fill_data),
    .writeback_pending  (writeback_pending),
    .request_valid      (request_valid),
    .request_ready      (request_ready),
    .request_write      (request_write),
    .request_last       (request_last),
    .request_id         (request_id),
    .request_addr       (request_addr),
    .request_data       (request_data),
    .response_valid     (response_valid),
    .response_free      (response_free),
    .response_id        (response_id),
    .response_last      (response_last),
    .response_data      (response_data),
    .accepted_count     (accepted_count)
  );

  fabric_if u_fabric_if (
    .fabric_clk     (fabric_clk),
    .fabric_rst     (fabric_rst),
    .fifo_reset     (fabric_fifo_rst),
    .core_reset     (core_reset_at_fabric),
    .scan_en        (scan_en),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request_write  (request_write),
    .request_last   (request_last),
    .request_id     (request_id),
    .request_addr   (request_addr),
    .request_data   (request_data),
    .response_valid (response_valid),
    .response_free  (response_free),
    .response_id    (response_id),
    .response_last  (response_last),
    .response_data  (response_data),
    .accepted_count (accepted_count),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_write  (fab_req_write),
    .fab_req_last   (fab_req_last),
    .fab_req_id     (fab_req_id),
    .fab_req_addr   (fab_req_addr),
    .fab_req_data   (fab_req_data),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_ready  (fab_rsp_ready),
    .fab_rsp_id     (fab_rsp_id),
    .fab_rsp_last   (fab_rsp_last),
    .fab_rsp_data   (fab_rsp_data)
  );

  // Pass-through bus
  xbus_pipe u_xbus_pipe (
    .fabric_clk (fabric_clk),
    .xbus_in    (xbus_in),
    .xbus_out   (xbus_out)
  );

endmodule
