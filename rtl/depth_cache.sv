// Depth cache

module depth_cache
  import rop_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Lookahead check from frag_in
  input  logic         depth_check_valid,
  input  line_addr_t   depth_check_line,
  input  logic [5:0]   depth_check_index,
  output logic         depth_check_accept,

  // Line-ready check and read-port notice to depth_unit
  input  logic [5:0]   depth_ready_index,
  output logic         depth_line_ready,
  output logic         depth_evict_soon,
  output logic         depth_evict_now,

  // Test pipeline read
  input  logic         depth_read_valid,
  input  logic [5:0]   depth_read_index,
  input  logic [2:0]   depth_read_word,
  output logic [63:0]  depth_read_data,

  // Test pipeline write and unpin
  input  logic         depth_write_valid,
  input  logic [5:0]   depth_write_index,
  input  logic [2:0]   depth_write_word,
  input  logic [63:0]  depth_write_data,
  input  logic [1:0]   depth_write_mask,
  input  logic         depth_unpin_valid,
  input  logic [5:0]   depth_unpin_index,

  // Flush
  input  logic         flush_start,
  output logic         depth_flush_busy,

  // Requests to l2_port
  output logic         depth_req_valid,
  input  logic         depth_req_ready,
  output logic         depth_req_write,
  output logic         depth_req_last,
  output line_addr_t   depth_req_addr,
  output logic [255:0] depth_req_data,

  // Fills from l2_port
  input  logic         depth_fill_valid,
  output logic         depth_fill_ready,
  input  logic         depth_fill_last,
  input  logic [255:0] depth_fill_data
);

  localparam int LINES = 64;
  localparam int BANKS = 8;
  localparam int PIN_BITS = 6;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_ANNOUNCE,
    ENGINE_EVICT_READ,
    ENGINE_CAPTURE,
    ENGINE_WRITE_LOW,
    ENGINE_WRITE_HIGH,
    ENGINE_READ
  } engine_state_t;

  // Line state
  line_addr_t          line_tag [LINES];
  logic [LINES-1:0]    line_valid;
  logic [LINES-1:0]    line_filled;
  logic [LINES-1:0]    line_dirty;
  logic [PIN_BITS-1:0] pin_count [LINES];

  // Request engine
  engine_state_t       engine_state;
  logic                read_after_write;
  line_addr_t          victim_tag;
  logic [5:0]          victim_index;
  line_addr_t          read_line;
  logic [511:0]        evict_data;

  // Flush scan
  logic                flush_active;
  logic                flush_scan_done;
  logic                flush_finish;
  logic [5:0]          flush_index;

  // Outstanding fills
  logic [5:0]          fill_queue [OUTSTANDING_READS];
  logic [1:0]          fill_head;
  logic [1:0]          fill_tail;
  logic [2:0]          fill_count;

  logic [2:0]          read_word_held;
  logic [63:0]         bank_read_data [BANKS];

  // Lookahead check registers
  logic                check_answer;
  logic [5:0]          check_index;
  line_addr_t          check_line;
  line_addr_t          check_tag;
  logic                check_tag_valid;
  logic                check_dirty;
  logic                check_unpinned;
  logic                pin_pending;
  logic [5:0]          pin_pending_index;

  // Alternate the read and answer cycles of a check
  always_ff @(posedge clk) begin
    if (rst) begin
      check_answer <= 1'b0;
    end else begin
      check_answer <= depth_check_valid & ~check_answer;
    end
  end

  // Read the entry in the first cycle. A pin taken in the cycle before counts as held,
  // because its increment lands one cycle after the accept.
  always_ff @(posedge clk) begin
    if (depth_check_valid & ~check_answer) begin
      check_index <= depth_check_index;
      check_line <= depth_check_line;
      check_tag <= line_tag[depth_check_index];
      check_tag_valid <= line_valid[depth_check_index];
      check_dirty <= line_dirty[depth_check_index];
      check_unpinned <= (pin_count[depth_check_index] == '0) & ~(pin_pending & (pin_pending_index == depth_check_index));
    end
  end

  // Answer in the second cycle from the registered entry. Only an unpin or a fill can
  // change the entry in between, and neither turns a wait into an accept.
  logic                check_hit;
  logic                engine_free;
  logic                miss_take;

  assign check_hit = check_tag_valid & (check_tag == check_line);
  assign engine_free = (engine_state == ENGINE_IDLE) & (fill_count != 3'(OUTSTANDING_READS));
  assign depth_check_accept = depth_check_valid & check_answer & ~flush_active & (check_hit | check_unpinned & engine_free);
  assign miss_take = depth_check_accept & ~check_hit;

  // Read the entry under the flush scan on its own port
  logic                flush_step;
  logic                flush_evict;
  logic                victim_load;

  assign flush_step = flush_active & ~flush_scan_done & (engine_state == ENGINE_IDLE);
  assign flush_evict = flush_step & line_valid[flush_index] & line_dirty[flush_index];
  assign victim_load = miss_take | flush_evict;

  // Check line readiness on the second port. A pinned line keeps its tag, so the filled bit alone decides.
  assign depth_line_ready = line_filled[depth_ready_index];

  assign depth_evict_soon = (engine_state == ENGINE_ANNOUNCE);
  assign depth_evict_now = (engine_state == ENGINE_EVICT_READ);

  // Write each fill beat by its last flag. A test pipeline write to the same bank group goes first.
  logic       fill_take;
  logic       fill_done;
  logic [5:0] fill_index;

  assign depth_fill_ready = ~(depth_write_valid & (depth_write_word[2] == depth_fill_last));
  assign fill_take = depth_fill_valid & depth_fill_ready;
  assign fill_done = fill_take & depth_fill_last;
  assign fill_index = fill_queue[fill_head];

  // Update line state
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
      line_filled <= '0;
      line_dirty <= '0;
    end else begin
      if (flush_finish) begin
        line_valid <= '0;
      end
      if (miss_take) begin
        line_valid[check_index] <= 1'b1;
        line_filled[check_index] <= 1'b0;
        line_dirty[check_index] <= 1'b0;
      end
      if (flush_evict) begin
        line_dirty[flush_index] <= 1'b0;
      end
      if (depth_write_valid) begin
        line_dirty[depth_write_index] <= 1'b1;
      end
      if (fill_done) begin
        line_filled[fill_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss_take) begin
      line_tag[check_index] <= check_line;
    end
  end

  // Count pins one cycle after the accept
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_pending <= 1'b0;
    end else begin
      pin_pending <= depth_check_accept;
    end
    pin_pending_index <= check_index;
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (rst) begin
        pin_count[line] <= '0;
      end else begin
        pin_count[line] <= pin_count[line]
                         + PIN_BITS'(pin_pending && pin_pending_index == 6'(line))
                         - PIN_BITS'(depth_unpin_valid && depth_unpin_index == 6'(line));
      end
    end
  end

  // Sequence eviction, write-back and read
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_state <= ENGINE_IDLE;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (flush_evict) begin
            engine_state <= ENGINE_ANNOUNCE;
          end else if (miss_take) begin
            engine_state <= (check_tag_valid & check_dirty) ? ENGINE_ANNOUNCE : ENGINE_READ;
          end
        end
        ENGINE_ANNOUNCE: begin
          engine_state <= ENGINE_EVICT_READ;
        end
        ENGINE_EVICT_READ: begin
          engine_state <= ENGINE_CAPTURE;
        end
        ENGINE_CAPTURE: begin
          engine_state <= ENGINE_WRITE_LOW;
        end
        ENGINE_WRITE_LOW: begin
          if (depth_req_ready) begin
            engine_state <= ENGINE_WRITE_HIGH;
          end
        end
        ENGINE_WRITE_HIGH: begin
          if (depth_req_ready) begin
            engine_state <= read_after_write ? ENGINE_READ : ENGINE_IDLE;
          end
        end
        ENGINE_READ: begin
          if (depth_req_ready) begin
            engine_state <= ENGINE_IDLE;
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Hold the victim and the new line
  logic victim_clk;

  clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (victim_load),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    victim_tag <= flush_active ? line_tag[flush_index] : check_tag;
    victim_index <= flush_active ? flush_index : check_index;
    read_line <= check_line;
    read_after_write <= miss_take;
  end

  // Capture the eight-bank eviction read
  logic evict_clk;

  clock_gate u_evict_gate (
    .clk         (clk),
    .enable      (engine_state == ENGINE_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (evict_clk)
  );

  always_ff @(posedge evict_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      evict_data[64*bank +: 64] <= bank_read_data[bank];
    end
  end

  // Drive the request channel
  always_comb begin
    depth_req_valid = 1'b0;
    depth_req_write = 1'b0;
    depth_req_last = 1'b1;
    depth_req_addr = read_line;
    depth_req_data = '0;
    case (engine_state)
      ENGINE_WRITE_LOW: begin
        depth_req_valid = 1'b1;
        depth_req_write = 1'b1;
        depth_req_last = 1'b0;
        depth_req_addr = victim_tag;
        depth_req_data = evict_data[255:0];
      end
      ENGINE_WRITE_HIGH: begin
        depth_req_valid = 1'b1;
        depth_req_write = 1'b1;
        depth_req_addr = victim_tag;
        depth_req_data = evict_data[511:256];
      end
      ENGINE_READ: begin
        depth_req_valid = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Scan every entry on flush, then invalidate every line
  assign flush_finish = flush_active & flush_scan_done & (engine_state == ENGINE_IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_active <= 1'b0;
      flush_scan_done <= 1'b0;
      flush_index <= '0;
    end else if (flush_start) begin
      flush_active <= 1'b1;
      flush_scan_done <= 1'b0;
      flush_index <= '0;
    end else if (flush_step) begin
      flush_index <= flush_index + 6'd1;
      flush_scan_done <= (flush_index == 6'(LINES - 1));
    end else if (flush_finish) begin
      flush_active <= 1'b0;
      flush_scan_done <= 1'b0;
    end
  end

  assign depth_flush_busy = flush_active;

  // Queue fill indexes in read order
  logic fill_queue_clk;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (miss_take),
    .test_enable (scan_en),
    .gated_clk   (fill_queue_clk)
  );

  always_ff @(posedge fill_queue_clk) begin
    fill_queue[fill_tail] <= check_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_head <= '0;
      fill_tail <= '0;
      fill_count <= '0;
    end else begin
      fill_head <= fill_head + 2'(fill_done);
      fill_tail <= fill_tail + 2'(miss_take);
      fill_count <= fill_count + 3'(miss_take) - 3'(fill_done);
    end
  end

  // Data banks
  always_ff @(posedge clk) begin
    if (depth_read_valid) begin
      read_word_held <= depth_read_word;
    end
  end

  assign depth_read_data = bank_read_data[read_word_held];

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic        read_enable;
    logic [5:0]  read_address;
    logic        pipe_write;
    logic        fill_write;
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    // Give the read port to the eviction. depth_unit was told a cycle ahead and holds its read.
    assign read_enable = depth_evict_now | depth_read_valid & (depth_read_word == 3'(bank));
    assign read_address = depth_evict_now ? victim_index : depth_read_index;

    assign pipe_write = depth_write_valid & (depth_write_word == 3'(bank));
    assign fill_write = fill_take & (depth_fill_last == bank[2]);
    assign write_enable = pipe_write | fill_write;
    assign write_address = pipe_write ? depth_write_index : fill_index;
    assign write_data = pipe_write ? depth_write_data : depth_fill_data[64*(bank%4) +: 64];
    assign write_mask = pipe_write ? {{32{depth_write_mask[1]}}, {32{depth_write_mask[0]}}} : '1;

    sram_1r1w_64x64 u_bank (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (bank_read_data[bank]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // Check pin, fill and write-port invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (pin_pending && !(depth_unpin_valid && depth_unpin_index == pin_pending_index)) begin
        assert (pin_count[pin_pending_index] != '1)
          else $error("depth pin count overflow at entry %0d", pin_pending_index);
      end
      if (depth_unpin_valid) begin
        assert (pin_count[depth_unpin_index] != '0 || (pin_pending && pin_pending_index == depth_unpin_index))
          else $error("depth unpin of unpinned entry %0d", depth_unpin_index);
      end
      if (miss_take) begin
        assert (!line_valid[check_index] || line_filled[check_index])
          else $error("depth miss replaces entry %0d with a fill outstanding", check_index);
      end
      if (check_answer) begin
        assert (depth_check_valid && depth_check_index == check_index && depth_check_line == check_line)
          else $error("depth check request changed before its answer");
      end
      if (depth_fill_valid) begin
        assert (fill_count != '0)
          else $error("depth fill without an outstanding read");
      end
      if (depth_write_valid) begin
        assert (line_filled[depth_write_index] && pin_count[depth_write_index] != '0)
          else $error("depth write to entry %0d that is not pinned and filled", depth_write_index);
      end
      if (flush_finish) begin
        assert (fill_count == '0)
          else $error("depth flush invalidates with a fill outstanding");
      end
      if (depth_evict_now) begin
        assert (!depth_read_valid)
          else $error("depth read collides with the eviction read");
        assert (!(depth_write_valid && depth_write_index == victim_index))
          else $error("depth eviction read of entry %0d with a write in flight", victim_index);
      end
    end
  end

endmodule
