// Texture cache

module tex_cache
  import rop_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,

  input  logic                                       addr_valid,
  output logic                                       addr_ready,
  input  half_quad_t                                 addr_hq,
  input  logic                                       addr_fragment,
  input  logic                                       addr_last,
  input  logic                                       addr_split,
  input  logic [LANES-1:0]                           addr_active,
  input  logic [LANES-1:0][3:0][LINE_ADDR_BITS-1:0]  addr_line,
  input  logic [LANES-1:0][3:0][5:0]                 addr_index,
  input  logic [LANES-1:0][3:0]                      addr_need,
  input  logic [LANES-1:0][3:0]                      addr_collide,
  input  logic [LANES-1:0][3:0]                      addr_kept,
  input  logic [LANES-1:0][7:0]                      addr_bank_use,
  input  logic [LANES-1:0][7:0][5:0]                 addr_bank_index,
  input  logic [LANES-1:0][1:0][1:0]                 addr_row,
  input  logic [LANES-1:0][1:0][1:0]                 addr_column,
  input  logic [LANES-1:0][3:0]                      addr_weight_u,
  input  logic [LANES-1:0][3:0]                      addr_weight_v,

  input  logic                                       texture_invalidate,

  output logic                                       texture_req_valid,
  input  logic                                       texture_req_ready,
  output logic                                       texture_req_write,
  output logic                                       texture_req_last,
  output line_addr_t                                 texture_req_addr,
  output logic [255:0]                               texture_req_data,

  input  logic                                       texture_fill_valid,
  output logic                                       texture_fill_ready,
  input  logic                                       texture_fill_last,
  input  logic [255:0]                               texture_fill_data,

  output logic                                       texel_valid,
  input  logic                                       texel_ready,
  output half_quad_t                                 texel_hq,
  output logic                                       texel_fragment,
  output logic                                       texel_last,
  output logic [LANES-1:0]                           texel_mask,
  output logic [LANES-1:0][3:0][31:0]                texel_data,
  output logic [LANES-1:0][3:0]                      texel_weight_u,
  output logic [LANES-1:0][3:0]                      texel_weight_v
);

  localparam int SLOTS = 4 * LANES;

  typedef logic [SLOTS-1:0] slot_set_t;

  // Lowest and second lowest member of a slot set
  function automatic slot_set_t first_slot(input slot_set_t pool);
    return pool & (~pool + SLOTS'(1));
  endfunction

  function automatic logic [5:0] slot_index_of(
    input slot_set_t                    select,
    input logic [SLOTS-1:0][5:0]        index
  );
    logic [5:0] result;
    result = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      result = result | (select[slot] ? index[slot] : 6'd0);
    end
    return result;
  endfunction

  function automatic line_addr_t slot_line_of(
    input slot_set_t                         select,
    input logic [SLOTS-1:0][LINE_ADDR_BITS-1:0] line
  );
    line_addr_t result;
    result = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      result = result | (select[slot] ? line[slot] : '0);
    end
    return result;
  endfunction

  // Line state
  line_addr_t tag [64];
  logic [63:0] line_valid;
  logic [63:0] line_filling;
  logic        kept_enable;

  // Request register and outstanding fills
  logic       request_fresh;
  logic [5:0] request_index;
  logic [3:0][5:0] fill_queue;
  logic [1:0] fill_head;
  logic [1:0] fill_tail;
  logic [2:0] outstanding;
  logic       invalidate_pending;

  // Step held by the probe and tag stages
  typedef struct packed {
    half_quad_t                           hq;
    logic                                 fragment;
    logic                                 last;
    logic                                 split;
    logic [LANES-1:0]                     active;
    logic [SLOTS-1:0][LINE_ADDR_BITS-1:0] line;
    logic [SLOTS-1:0][5:0]                index;
    slot_set_t                            collide;
    logic [LANES-1:0][7:0]                bank_use;
    logic [LANES-1:0][7:0][5:0]           bank_index;
    logic [LANES-1:0][1:0][1:0]           row;
    logic [LANES-1:0][1:0][1:0]           column;
    logic [LANES-1:0][3:0]                weight_u;
    logic [LANES-1:0][3:0]                weight_v;
  } step_t;

  step_t incoming;
  step_t probe;
  step_t tag_step;

  assign incoming.hq = addr_hq;
  assign incoming.fragment = addr_fragment;
  assign incoming.last = addr_last;
  assign incoming.split = addr_split;
  assign incoming.active = addr_active;
  assign incoming.line = addr_line;
  assign incoming.index = addr_index;
  assign incoming.collide = addr_collide;
  assign incoming.bank_use = addr_bank_use;
  assign incoming.bank_index = addr_bank_index;
  assign incoming.row = addr_row;
  assign incoming.column = addr_column;
  assign incoming.weight_u = addr_weight_u;
  assign incoming.weight_v = addr_weight_v;

  // Probe stage
  logic            probe_valid;
  slot_set_t       probe_pending;
  slot_set_t [1:0] probe_select;
  logic            probe_clk;

  // Tag stage
  logic            tag_valid;
  logic            tag_done;
  logic            tag_second;
  slot_set_t       tag_pending;
  slot_set_t       tag_requested;
  slot_set_t [1:0] tag_select;
  logic            tag_clk;

  // Lookup ports and the misses they found in the previous cycle
  logic            lookup_tag;
  logic [1:0][63:0] port_entry;
  logic [1:0]      miss_valid;
  slot_set_t [1:0] miss_select;

  // Read stage
  logic                               read_valid;
  half_quad_t                         read_hq;
  logic                               read_fragment;
  logic                               read_last;
  logic [LANES-1:0]                   read_mask;
  logic [LANES-1:0][1:0][1:0]         read_row;
  logic [LANES-1:0][1:0][1:0]         read_column;
  logic [LANES-1:0][3:0]              read_weight_u;
  logic [LANES-1:0][3:0]              read_weight_v;
  logic                               read_clk;
  logic                               texel_clk;

  // Select the probe slots of the incoming step. A clashing lane-1 slot is looked up again
  // even when kept, because the fill of its lane-0 partner may replace that line first.
  slot_set_t incoming_pending;
  slot_set_t incoming_pool;
  slot_set_t incoming_first;
  slot_set_t incoming_second;

  assign incoming_pending = addr_need & (~(addr_kept & {SLOTS{kept_enable}}) | addr_collide);
  assign incoming_pool = incoming_pending & ~addr_collide;
  assign incoming_first = first_slot(incoming_pool);
  assign incoming_second = first_slot(incoming_pool & ~incoming_first);

  // Stage handshakes. The probe moves only in a cycle in which the ports looked up its lines.
  logic tag_busy;
  logic tag_final;
  logic tag_emit;
  logic tag_exit;
  logic tag_free;
  logic probe_move;
  logic addr_move;
  logic served_tag;
  logic lookup_used;

  assign tag_busy = tag_valid & ~tag_done;
  assign tag_final = ~tag_step.split | tag_second;
  assign tag_emit = tag_valid & tag_done & texel_ready;
  assign tag_exit = tag_emit & tag_final;
  assign tag_free = ~tag_valid | tag_exit;
  assign probe_move = probe_valid & tag_free & ~lookup_tag;
  assign addr_ready = ~probe_valid | probe_move;
  assign addr_move = addr_valid & addr_ready;
  assign served_tag = lookup_tag & tag_busy;
  assign lookup_used = served_tag | probe_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_valid <= 1'b0;
    end else if (addr_ready) begin
      probe_valid <= addr_valid;
    end
  end

  clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (addr_move),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe <= incoming;
    probe_pending <= incoming_pending;
    probe_select[0] <= incoming_first;
    probe_select[1] <= incoming_second;
  end

  // Look up two tags, for the probe or for the waiting step
  logic [1:0]             port_active;
  logic [1:0]             port_valid;
  logic [1:0]             port_filling;
  line_addr_t [1:0]       port_tag;
  logic [1:0]             port_hit;
  logic [1:0]             port_miss;
  line_addr_t [1:0]       port_line;
  slot_set_t [1:0]        port_select;

  for (genvar port = 0; port < 2; port++) begin : gen_port
    line_addr_t probe_target;
    line_addr_t tag_target;

    assign probe_target = slot_line_of(probe_select[port], probe.line);
    assign tag_target = slot_line_of(tag_select[port], tag_step.line);
    assign port_select[port] = lookup_tag ? (tag_select[port] & tag_pending & ~tag_requested) : probe_select[port];
    assign port_active[port] = |port_select[port];
    assign port_line[port] = lookup_tag ? tag_target : probe_target;
    assign port_valid[port] = |(port_entry[port] & line_valid);
    assign port_filling[port] = |(port_entry[port] & line_filling);
    assign port_hit[port] = port_valid[port] & (port_tag[port] == port_line[port]);
    assign port_miss[port] = port_active[port] & ~port_hit[port] & ~port_filling[port];

    always_comb begin
      port_tag[port] = '0;
      for (int entry = 0; entry < 64; entry++) begin
        port_tag[port] = port_tag[port] | (port_entry[port][entry] ? tag[entry] : '0);
      end
    end
  end

  // Issue one line request a cycle, from the misses registered in the previous cycle
  logic            request_free;
  logic [1:0]      miss_open;
  logic [1:0]      issue;
  logic            issue_any;
  slot_set_t       issue_set;
  logic [5:0]      issue_index;
  logic            fill_take;
  logic            fill_complete;
  logic [5:0]      fill_index;

  assign request_free = (~texture_req_valid | texture_req_ready) & (outstanding != 3'(OUTSTANDING_READS));
  assign miss_open[0] = miss_valid[0] & ~|(miss_select[0] & tag_requested);
  assign miss_open[1] = miss_valid[1] & ~|(miss_select[1] & tag_requested);
  assign issue[0] = miss_open[0] & request_free;
  assign issue[1] = miss_open[1] & ~miss_open[0] & request_free;
  assign issue_any = |issue;
  assign issue_set = miss_open[0] ? miss_select[0] : miss_select[1];
  assign issue_index = slot_index_of(issue_set, tag_step.index);
  assign fill_take = texture_fill_valid & texture_fill_ready & (outstanding != 3'd0);
  assign fill_complete = fill_take & texture_fill_last;
  assign fill_index = fill_queue[fill_head];

  // Update the waiting step
  slot_set_t fill_done_set;
  slot_set_t tag_requested_next;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      fill_done_set[slot] = tag_requested[slot] & fill_complete & (tag_step.index[slot] == fill_index);
    end
  end

  assign tag_requested_next = (tag_requested | (issue_any ? issue_set : '0)) & ~fill_done_set;

  // Choose the next lookups of the waiting step
  logic            tag_second_next;
  slot_set_t       tag_mask_next;
  slot_set_t       tag_pool;
  slot_set_t       tag_retry;
  slot_set_t       tag_missed;
  slot_set_t [1:0] tag_select_next;

  assign tag_second_next = tag_second | (tag_emit & ~tag_final);
  assign tag_mask_next = tag_second_next ? '1 : ~tag_step.collide;
  assign tag_retry = served_tag ? (tag_select[0] | tag_select[1]) : '0;
  assign tag_missed = (miss_valid[0] ? miss_select[0] : '0) | (miss_valid[1] ? miss_select[1] : '0);
  assign tag_pool = tag_pending & ~tag_requested & ~tag_missed & tag_mask_next & ~tag_retry;

  always_comb begin
    if (served_tag && tag_pool != '0) begin
      tag_select_next[0] = first_slot(tag_pool);
      tag_select_next[1] = first_slot(tag_pool & ~first_slot(tag_pool));
    end else begin
      tag_select_next = tag_select;
    end
  end

  // Seed the tag stage from the probe
  slot_set_t seed_pool;
  slot_set_t seed_first;
  slot_set_t seed_second;

  assign seed_pool = probe_pending & ~probe.collide & ~(probe_select[0] | probe_select[1]);
  assign seed_first = (|seed_pool) ? first_slot(seed_pool) : probe_select[0];
  assign seed_second = (|seed_pool) ? first_slot(seed_pool & ~first_slot(seed_pool)) : probe_select[1];

  // Resolve the pending set and the done flag for each lookup outcome ahead of the compare
  slot_set_t  base_pending;
  slot_set_t  base_mask;
  logic [3:0] done_case;
  logic [1:0] hit_taken;
  slot_set_t  pending_next;
  logic       done_next;

  assign base_pending = probe_move ? probe_pending : (tag_pending & ~fill_done_set);
  assign base_mask = probe_move ? ~probe.collide : tag_mask_next;
  assign done_case[0] = (base_pending & base_mask) == '0;
  assign done_case[1] = (base_pending & base_mask & ~port_select[0]) == '0;
  assign done_case[2] = (base_pending & base_mask & ~port_select[1]) == '0;
  assign done_case[3] = (base_pending & base_mask & ~port_select[0] & ~port_select[1]) == '0;
  assign hit_taken = port_hit & {2{lookup_used}};
  assign done_next = done_case[hit_taken];
  assign pending_next = base_pending & ~(hit_taken[0] ? port_select[0] : '0) & ~(hit_taken[1] ? port_select[1] : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
      tag_done <= 1'b0;
      tag_second <= 1'b0;
      tag_pending <= '0;
      tag_requested <= '0;
    end else begin
      if (probe_move) begin
        tag_valid <= 1'b1;
      end else if (tag_exit) begin
        tag_valid <= 1'b0;
      end
      tag_done <= done_next;
      tag_second <= probe_move ? 1'b0 : tag_second_next;
      tag_pending <= pending_next;
      tag_requested <= probe_move ? '0 : tag_requested_next;
    end
  end

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (probe_move),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_step <= probe;
  end

  // Lookup ports stay on the free clock because they change every waiting cycle. A step that
  // waits in this cycle owns the ports in the next one, so no lookup result selects the index.
  always_ff @(posedge clk) begin
    if (probe_move) begin
      tag_select[0] <= seed_first;
      tag_select[1] <= seed_second;
    end else begin
      tag_select <= tag_select_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_tag <= 1'b0;
    end else begin
      lookup_tag <= tag_busy;
    end
  end

  // Hold each port's entry one-hot, so that no index bit fans out to the whole tag array
  logic [1:0][5:0] lookup_index;

  always_comb begin
    if (tag_busy) begin
      lookup_index[0] = slot_index_of(tag_select_next[0], tag_step.index);
      lookup_index[1] = slot_index_of(tag_select_next[1], tag_step.index);
    end else if (addr_move) begin
      lookup_index[0] = slot_index_of(incoming_first, addr_index);
      lookup_index[1] = slot_index_of(incoming_second, addr_index);
    end else begin
      lookup_index[0] = slot_index_of(probe_select[0], probe.index);
      lookup_index[1] = slot_index_of(probe_select[1], probe.index);
    end
  end

  always_ff @(posedge clk) begin
    port_entry[0] <= 64'd1 << lookup_index[0];
    port_entry[1] <= 64'd1 << lookup_index[1];
  end

  // Register the misses of the lookups that the stages use
  always_ff @(posedge clk) begin
    if (rst) begin
      miss_valid <= '0;
    end else begin
      miss_valid <= port_miss & {2{lookup_used}};
    end
  end

  always_ff @(posedge clk) begin
    miss_select <= port_select;
  end

  // Request register
  logic request_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      texture_req_valid <= 1'b0;
      request_fresh <= 1'b0;
    end else begin
      request_fresh <= issue_any;
      if (issue_any) begin
        texture_req_valid <= 1'b1;
      end else if (texture_req_ready) begin
        texture_req_valid <= 1'b0;
      end
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue_any),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    texture_req_addr <= slot_line_of(issue_set, tag_step.line);
    request_index <= issue_index;
  end

  assign texture_req_write = 1'b0;
  assign texture_req_last = 1'b1;
  assign texture_req_data = '0;

  // Queue of outstanding fill indexes
  logic fill_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_head <= '0;
      fill_tail <= '0;
      outstanding <= '0;
    end else begin
      if (issue_any) begin
        fill_tail <= fill_tail + 2'd1;
      end
      if (fill_complete) begin
        fill_head <= fill_head + 2'd1;
      end
      outstanding <= outstanding + 3'(issue_any) - 3'(fill_complete);
    end
  end

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (issue_any),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_queue[fill_tail] <= issue_index;
  end

  // Tags, written the cycle after their request
  for (genvar entry = 0; entry < 64; entry++) begin : gen_tag
    logic tag_write;
    logic entry_clk;

    assign tag_write = request_fresh & (request_index == 6'(entry));

    clock_gate u_tag_entry_gate (
      .clk         (clk),
      .enable      (tag_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    line_addr_t value;

    always_ff @(posedge entry_clk) begin
      value <= texture_req_addr;
    end

    assign tag[entry] = value;
  end

  // Invalidate once no fill is outstanding and no step holds a lookup result
  logic invalidate_apply;

  assign invalidate_apply = invalidate_pending & (outstanding == 3'd0) & ~addr_valid & ~probe_valid & ~tag_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      invalidate_pending <= 1'b0;
      kept_enable <= 1'b0;
    end else begin
      if (texture_invalidate) begin
        invalidate_pending <= 1'b1;
      end else if (invalidate_apply) begin
        invalidate_pending <= 1'b0;
      end
      if (invalidate_apply) begin
        kept_enable <= 1'b0;
      end else if (addr_move) begin
        kept_enable <= 1'b1;
      end
    end
  end

  // Line valid and fill state
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
      line_filling <= '0;
    end else begin
      for (int entry = 0; entry < 64; entry++) begin
        if (invalidate_apply) begin
          line_valid[entry] <= 1'b0;
        end else if (request_fresh && request_index == 6'(entry)) begin
          line_valid[entry] <= 1'b0;
        end else if (fill_complete && fill_index == 6'(entry)) begin
          line_valid[entry] <= 1'b1;
        end
        if (request_fresh && request_index == 6'(entry)) begin
          line_filling[entry] <= 1'b1;
        end else if (fill_complete && fill_index == 6'(entry)) begin
          line_filling[entry] <= 1'b0;
        end
      end
    end
  end

  assign texture_fill_ready = ~rst;

  // Bank read addresses of the emitted beat. Lane 1 reads a cycle later on a bank or index clash.
  logic [LANES-1:0] emit_mask;
  logic [7:0]       bank_read;
  logic [7:0][5:0]  bank_address;
  logic [7:0][63:0] bank_data;

  if (LANES == 2) begin : gen_emit
    assign emit_mask = tag_step.split ? {tag_second, ~tag_second} & tag_step.active : tag_step.active;

    for (genvar bank = 0; bank < 8; bank++) begin : gen_select
      logic first_lane;
      assign first_lane = emit_mask[0] & tag_step.bank_use[0][bank];
      assign bank_read[bank] = tag_emit & (first_lane | (emit_mask[1] & tag_step.bank_use[1][bank]));
      assign bank_address[bank] = first_lane ? tag_step.bank_index[0][bank] : tag_step.bank_index[1][bank];
    end
  end else begin : gen_emit
    assign emit_mask = tag_step.active;
    assign bank_read = {8{tag_emit}} & tag_step.bank_use[0];
    assign bank_address = tag_step.bank_index[0];
  end

  // Texture banks
  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    logic fill_write;

    assign fill_write = fill_take & (texture_fill_last == (bank >= 4));

    sram_1r1w_64x64 u_bank (
      .clk           (clk),
      .read_enable   (bank_read[bank]),
      .read_address  (bank_address[bank]),
      .read_data     (bank_data[bank]),
      .write_enable  (fill_write),
      .write_address (fill_index),
      .write_data    (texture_fill_data[64 * (bank % 4) +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (texel_ready) begin
      read_valid <= tag_emit;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (tag_emit),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hq <= tag_step.hq;
    read_fragment <= tag_step.fragment;
    read_last <= tag_final & tag_step.last;
    read_mask <= emit_mask;
    read_row <= tag_step.row;
    read_column <= tag_step.column;
    read_weight_u <= tag_step.weight_u;
    read_weight_v <= tag_step.weight_v;
  end

  // Crossbar from the banks to the lane texels
  logic [LANES-1:0][3:0][31:0] crossbar_texel;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_crossbar
    for (genvar texel = 0; texel < 4; texel++) begin : gen_texel
      logic [1:0]   row;
      logic [1:0]   column;
      logic [127:0] pair;

      assign row = read_row[lane][texel / 2];
      assign column = read_column[lane][texel % 2];
      assign pair = {bank_data[2 * row + 1], bank_data[2 * row]};
      assign crossbar_texel[lane][texel] = pair[32 * column +: 32];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      texel_valid <= 1'b0;
    end else if (texel_ready) begin
      texel_valid <= read_valid;
    end
  end

  clock_gate u_texel_gate (
    .clk         (clk),
    .enable      (read_valid & texel_ready),
    .test_enable (scan_en),
    .gated_clk   (texel_clk)
  );

  always_ff @(posedge texel_clk) begin
    texel_hq <= read_hq;
    texel_fragment <= read_fragment;
    texel_last <= read_last;
    texel_mask <= read_mask;
    texel_data <= crossbar_texel;
    texel_weight_u <= read_weight_u;
    texel_weight_v <= read_weight_v;
  end

  // Internal invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(texture_fill_valid && outstanding == 3'd0));
      assert (!(issue_any && outstanding == 3'(OUTSTANDING_READS)));
      assert (!(served_tag && port_active[0] && !port_hit[0] && port_filling[0] && port_tag[0] != port_line[0]));
      assert (!lookup_used || (port_entry[0] != '0 && (port_entry[0] & (port_entry[0] - 64'd1)) == '0));
      assert (!lookup_used || (port_entry[1] != '0 && (port_entry[1] & (port_entry[1] - 64'd1)) == '0));
      assert (!(miss_valid != '0 && !tag_busy));
    end
  end

endmodule
