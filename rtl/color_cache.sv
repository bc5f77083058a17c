// Color cache

module color_cache
  import rop_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         color_check_valid,
  input  line_addr_t   color_check_line,
  input  logic [4:0]   color_check_index,
  output logic         color_check_accept,

  input  logic         color_unpin_valid,
  input  logic [4:0]   color_unpin_index,
  input  logic         blend_unpin_valid,
  input  logic [4:0]   blend_unpin_index,

  input  logic         flush_start,
  output logic         color_flush_busy,

  input  logic [4:0]   blend_line_index,
  output logic         blend_line_filled,
  output logic         blend_read_stall,
  input  logic         blend_read_enable,
  input  logic [4:0]   blend_read_index,
  input  logic [2:0]   blend_read_word,
  output logic [63:0]  blend_read_data,
  input  logic         blend_write_enable,
  input  logic [4:0]   blend_write_index,
  input  logic [2:0]   blend_write_word,
  input  logic [63:0]  blend_write_data,
  input  logic [1:0]   blend_write_mask,
  output logic         color_bank_fill,
  output logic [4:0]   color_bank_fill_index,

  output logic         color_req_valid,
  input  logic         color_req_ready,
  output logic         color_req_write,
  output logic         color_req_last,
  output line_addr_t   color_req_addr,
  output logic [255:0] color_req_data,

  input  logic         color_fill_valid,
  output logic         color_fill_ready,
  input  logic         color_fill_last,
  input  logic [255:0] color_fill_data
);

  localparam int LINES = 32;
  localparam int BANKS = 4;

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_EVICT0,
    JOB_EVICT1,
    JOB_BEAT0,
    JOB_BEAT1,
    JOB_READ
  } job_state_t;

  line_addr_t [LINES-1:0] tag;
  logic [LINES-1:0] valid;
  logic [LINES-1:0] filled;
  logic [LINES-1:0] dirty;
  logic [5:0]       pin [LINES];

  logic             pin_pending;
  logic [4:0]       pin_pending_index;

  job_state_t       job_state;
  logic [4:0]       job_index;
  line_addr_t       job_evict_line;
  line_addr_t       job_read_line;
  logic             job_read;
  logic             evict_second_read;

  logic             flush_pending;
  logic             flush_any;
  logic             flush_finish;
  logic [4:0]       flush_index;

  logic [1:0]       fill_head;
  logic [1:0]       fill_tail;
  logic [2:0]       fill_count;
  logic [4:0]       fill_queue [OUTSTANDING_READS];
  logic             fill_held;
  logic             fill_last;
  logic [255:0]     fill_data;

  logic [255:0]     evict_beat0;
  logic [255:0]     evict_beat1;

  // Lookahead check registers
  logic             check_answer;
  logic [4:0]       check_index;
  line_addr_t       check_line;
  line_addr_t       check_tag;
  logic             check_tag_valid;
  logic             check_dirty;
  logic             check_unpinned;
  logic             check_settled;

  // Alternate the read and answer cycles of a check
  always_ff @(posedge clk) begin
    if (rst) begin
      check_answer <= 1'b0;
    end else begin
      check_answer <= color_check_valid & !check_answer;
    end
  end

  // Read the entry in the first cycle. A pin taken in the cycle before counts as held,
  // because its increment lands one cycle after the accept. Replace only a line whose
  // fill has completed, so no fill lands on the new tag.
  always_ff @(posedge clk) begin
    if (color_check_valid & !check_answer) begin
      check_index <= color_check_index;
      check_line <= color_check_line;
      check_tag <= tag[color_check_index];
      check_tag_valid <= valid[color_check_index];
      check_dirty <= dirty[color_check_index];
      check_unpinned <= (pin[color_check_index] == '0) & !(pin_pending & (pin_pending_index == color_check_index));
      check_settled <= !valid[color_check_index] | filled[color_check_index];
    end
  end

  // Answer in the second cycle from the registered entry. Only an unpin or a fill can
  // change the entry in between, and neither turns a wait into an accept.
  logic             check_hit;
  logic             replace_ok;
  logic             replace;

  assign check_hit = check_tag_valid & (check_tag == check_line);
  assign replace_ok = !check_hit & check_unpinned & check_settled & (job_state == JOB_IDLE) & (fill_count != 3'(OUTSTANDING_READS));
  assign color_check_accept = color_check_valid & check_answer & !flush_pending & (check_hit | replace_ok);
  assign replace = color_check_valid & check_answer & !flush_pending & replace_ok;

  // Update pin counts
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_pending <= 1'b0;
    end else begin
      pin_pending <= color_check_accept;
    end
    pin_pending_index <= check_index;
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (rst) begin
        pin[line] <= '0;
      end else begin
        pin[line] <= pin[line]
                     + 6'(pin_pending & (pin_pending_index == 5'(line)))
                     - 6'(color_unpin_valid & (color_unpin_index == 5'(line)))
                     - 6'(blend_unpin_valid & (blend_unpin_index == 5'(line)));
      end
    end
  end

  // Hold one fill beat until the write port is free
  logic fill_take;
  logic fill_write;
  logic fill_done;
  logic fill_clock;

  assign fill_write = fill_held & !blend_write_enable;
  assign fill_done = fill_write & fill_last;
  assign color_fill_ready = !fill_held | fill_write;
  assign fill_take = color_fill_valid & color_fill_ready;
  assign color_bank_fill = fill_write;
  assign color_bank_fill_index = fill_queue[fill_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_held <= 1'b0;
    end else begin
      fill_held <= fill_take | (fill_held & !fill_write);
    end
  end

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_take),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_last <= color_fill_last;
    fill_data <= color_fill_data;
  end

  // Queue fill indexes in read order
  logic read_issued;

  assign read_issued = color_req_valid & color_req_ready & !color_req_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_head <= '0;
      fill_tail <= '0;
      fill_count <= '0;
    end else begin
      fill_head <= fill_head + 2'(fill_done);
      fill_tail <= fill_tail + 2'(read_issued);
      fill_count <= fill_count + 3'(read_issued) - 3'(fill_done);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      fill_queue[fill_tail] <= job_index;
    end
  end

  // Update line state
  logic flush_job;

  assign flush_job = flush_pending & (job_state == JOB_IDLE) & flush_any;

  // End the flush by invalidating every line, once no fill is outstanding.
  // A line must not turn invalid under its fill, or a new tag could take that fill.
  assign flush_finish = flush_pending & (job_state == JOB_IDLE) & !flush_any & (fill_count == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      filled <= '0;
      dirty <= '0;
    end else begin
      if (flush_finish) begin
        valid <= '0;
      end
      if (replace) begin
        valid[check_index] <= 1'b1;
        filled[check_index] <= 1'b0;
        dirty[check_index] <= 1'b0;
      end
      if (fill_done) begin
        filled[fill_queue[fill_head]] <= 1'b1;
      end
      if (blend_write_enable) begin
        dirty[blend_write_index] <= 1'b1;
      end
      if (flush_job) begin
        dirty[flush_index] <= 1'b0;
      end
    end
  end

  // Gate each tag register on its own write, to spare an enable mux per bit
  for (genvar line = 0; line < LINES; line++) begin : gen_tag
    logic       tag_clock;
    line_addr_t line_tag;

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (replace & (check_index == 5'(line))),
      .test_enable (scan_en),
      .gated_clk   (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      line_tag <= check_line;
    end

    assign tag[line] = line_tag;
  end

  // Find the next dirty line for the flush
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_any <= 1'b0;
    end else begin
      flush_any <= |dirty;
    end
  end

  always_ff @(posedge clk) begin
    flush_index <= '0;
    for (int line = LINES - 1; line >= 0; line--) begin
      if (dirty[line]) begin
        flush_index <= 5'(line);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
    end else if (flush_start) begin
      flush_pending <= 1'b1;
    end else if (flush_finish) begin
      flush_pending <= 1'b0;
    end
  end

  assign color_flush_busy = flush_pending | flush_start;

  // Sequence eviction, write-back and read request
  logic request_taken;

  assign request_taken = color_req_valid & color_req_ready;

  // Read the tag under the flush walk on its own port
  always_ff @(posedge clk) begin
    if (job_state == JOB_IDLE) begin
      job_index <= flush_pending ? flush_index : check_index;
      job_evict_line <= flush_pending ? tag[flush_index] : check_tag;
      job_read_line <= check_line;
      job_read <= !flush_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_state <= JOB_IDLE;
      evict_second_read <= 1'b0;
    end else begin
      evict_second_read <= (job_state == JOB_EVICT1);
      case (job_state)
        JOB_IDLE: begin
          if (flush_job) begin
            job_state <= JOB_EVICT0;
          end else if (replace) begin
            job_state <= (check_tag_valid & check_dirty) ? JOB_EVICT0 : JOB_READ;
          end
        end
        JOB_EVICT0: begin
          job_state <= JOB_EVICT1;
        end
        JOB_EVICT1: begin
          job_state <= JOB_BEAT0;
        end
        JOB_BEAT0: begin
          if (request_taken) begin
            job_state <= JOB_BEAT1;
          end
        end
        JOB_BEAT1: begin
          if (request_taken) begin
            job_state <= job_read ? JOB_READ : JOB_IDLE;
          end
        end
        JOB_READ: begin
          if (request_taken) begin
            job_state <= JOB_IDLE;
          end
        end
        default: begin
          job_state <= JOB_IDLE;
        end
      endcase
    end
  end

  // Drive the request channel
  logic beat0_send;
  logic beat1_send;

  assign beat0_send = (job_state == JOB_BEAT0);
  assign beat1_send = (job_state == JOB_BEAT1);
  assign color_req_valid = beat0_send | beat1_send | (job_state == JOB_READ);
  assign color_req_write = beat0_send | beat1_send;
  assign color_req_last = !beat0_send;
  assign color_req_addr = color_req_write ? job_evict_line : job_read_line;
  assign color_req_data = ({256{beat0_send}} & evict_beat0) | ({256{beat1_send}} & evict_beat1);

  // Connect the banks, eviction reads take the read port first
  logic              evict_read;
  logic [5:0]        read_address;
  logic [5:0]        write_address;
  logic [1:0]        read_select;
  logic [BANKS-1:0]  bank_read_enable;
  logic [BANKS-1:0]  bank_write_enable;
  logic [63:0]       bank_read_data [BANKS];
  logic [63:0]       bank_write_data [BANKS];
  logic [63:0]       bank_write_mask [BANKS];
  logic [255:0]      line_half;

  assign evict_read = (job_state == JOB_EVICT0) | (job_state == JOB_EVICT1);
  assign blend_read_stall = evict_read;
  assign blend_line_filled = filled[blend_line_index];
  assign read_address = evict_read ? {job_index, job_state == JOB_EVICT1} : {blend_read_index, blend_read_word[2]};
  assign write_address = fill_write ? {fill_queue[fill_head], fill_last} : {blend_write_index, blend_write_word[2]};

  always_ff @(posedge clk) begin
    if (blend_read_enable) begin
      read_select <= blend_read_word[1:0];
    end
  end

  assign blend_read_data = bank_read_data[read_select];

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    assign bank_read_enable[bank] = evict_read | (blend_read_enable & (blend_read_word[1:0] == 2'(bank)));
    assign bank_write_enable[bank] = fill_write | (blend_write_enable & (blend_write_word[1:0] == 2'(bank)));
    assign bank_write_data[bank] = fill_write ? fill_data[64*bank +: 64] : blend_write_data;
    assign bank_write_mask[bank] = fill_write ? '1 : {{32{blend_write_mask[1]}}, {32{blend_write_mask[0]}}};
    assign line_half[64*bank +: 64] = bank_read_data[bank];

    sram_1r1w_64x64 u_bank (
      .clk           (clk),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (read_address),
      .read_data     (bank_read_data[bank]),
      .write_enable  (bank_write_enable[bank]),
      .write_address (write_address),
      .write_data    (bank_write_data[bank]),
      .write_mask    (bank_write_mask[bank])
    );
  end

  // Capture the evicted line, one half per read cycle
  logic beat0_capture;
  logic beat0_clock;
  logic beat1_clock;

  assign beat0_capture = (job_state == JOB_EVICT1);

  clock_gate u_beat0_gate (
    .clk         (clk),
    .enable      (beat0_capture),
    .test_enable (scan_en),
    .gated_clk   (beat0_clock)
  );

  clock_gate u_beat1_gate (
    .clk         (clk),
    .enable      (evict_second_read),
    .test_enable (scan_en),
    .gated_clk   (beat1_clock)
  );

  always_ff @(posedge beat0_clock) begin
    evict_beat0 <= line_half;
  end

  always_ff @(posedge beat1_clock) begin
    evict_beat1 <= line_half;
  end

  // Check protocol invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(color_fill_valid & color_fill_ready) | (fill_count != '0))
        else $error("color fill without an outstanding read");
      assert (!blend_read_enable | filled[blend_read_index])
        else $error("blend read of a line not filled");
      assert (!blend_write_enable | filled[blend_write_index])
        else $error("blend write to a line not filled");
      assert (!(evict_read & blend_read_enable))
        else $error("blend read during an eviction read");
      assert (!color_unpin_valid | (pin[color_unpin_index] != '0) | (pin_pending & (pin_pending_index == color_unpin_index)))
        else $error("color unpin of an index without a pin");
      assert (!blend_unpin_valid | (pin[blend_unpin_index] != '0) | (pin_pending & (pin_pending_index == blend_unpin_index)))
        else $error("blend unpin of an index without a pin");
      assert (!check_answer | color_check_valid & (color_check_index == check_index) & (color_check_line == check_line))
        else $error("color check request changed before its answer");
    end
  end

endmodule
