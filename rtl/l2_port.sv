// Core side of the L2 port

module l2_port
  import rop_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         fifo_reset,
  input  logic         fabric_clk,
  input  logic         fabric_fifo_reset,
  input  logic         scan_en,

  // Depth cache
  input  logic         depth_req_valid,
  output logic         depth_req_ready,
  input  logic         depth_req_write,
  input  logic         depth_req_last,
  input  line_addr_t   depth_req_addr,
  input  logic [255:0] depth_req_data,
  output logic         depth_fill_valid,
  input  logic         depth_fill_ready,
  output logic         depth_fill_last,
  output logic [255:0] depth_fill_data,

  // Color cache
  input  logic         color_req_valid,
  output logic         color_req_ready,
  input  logic         color_req_write,
  input  logic         color_req_last,
  input  line_addr_t   color_req_addr,
  input  logic [255:0] color_req_data,
  output logic         color_fill_valid,
  input  logic         color_fill_ready,
  output logic         color_fill_last,
  output logic [255:0] color_fill_data,

  // Texture cache
  input  logic         texture_req_valid,
  output logic         texture_req_ready,
  input  logic         texture_req_write,
  input  logic         texture_req_last,
  input  line_addr_t   texture_req_addr,
  input  logic [255:0] texture_req_data,
  output logic         texture_fill_valid,
  input  logic         texture_fill_ready,
  output logic         texture_fill_last,
  output logic [255:0] texture_fill_data,

  output logic         writeback_pending,

  // Fabric side of the crossing
  output logic         request_valid,
  input  logic         request_ready,
  output logic         request_write,
  output logic         request_last,
  output logic [1:0]   request_id,
  output line_addr_t   request_addr,
  output logic [255:0] request_data,
  input  logic         response_valid,
  output logic [3:0]   response_free,
  input  logic [1:0]   response_id,
  input  logic         response_last,
  input  logic [255:0] response_data,
  input  logic [2:0]   accepted_count
);

  localparam int READ_ENTRIES = 3 * OUTSTANDING_READS;
  localparam int WRITEBACKS = 4;
  localparam int FIFO_DEPTH = 8;
  localparam int REQUEST_WIDTH = 2 + 2 + 1 + 1 + LINE_ADDR_BITS;
  localparam int RESPONSE_WIDTH = 2 + 1 + 256;
  localparam logic [2:0] SHARE_FULL = 3'(OUTSTANDING_READS);

  // Advance a read queue position, wrapping at READ_ENTRIES
  function automatic logic [3:0] read_step(input logic [3:0] position, input logic [1:0] amount);
    logic [4:0] sum;
    sum = 5'(position) + 5'(amount);
    if (sum >= 5'(READ_ENTRIES)) begin
      sum = sum - 5'(READ_ENTRIES);
    end
    return sum[3:0];
  endfunction

  // Read queue, in issue order
  logic [1:0]  read_id    [READ_ENTRIES];
  line_addr_t  read_addr  [READ_ENTRIES];
  logic [4:0]  read_order [READ_ENTRIES];
  logic [3:0]  read_head;
  logic [3:0]  read_issue;
  logic [3:0]  read_tail;
  logic [3:0]  read_count;
  logic [3:0]  read_issued;
  logic [2:0]  reads_of [3];

  // Write-back queue and replay buffer
  logic                  writeback_color [WRITEBACKS];
  line_addr_t            writeback_addr  [WRITEBACKS];
  logic [4:0]            writeback_order [WRITEBACKS];
  logic [255:0]          replay [WRITEBACKS][2];
  logic [1:0]            writeback_head;
  logic [1:0]            writeback_issue;
  logic [1:0]            writeback_tail;
  logic [1:0]            writeback_newest;
  logic [2:0]            writeback_count;
  logic [2:0]            writeback_issued;

  // Write grant
  // One write-back is taken at a time, from the cache holding the grant, so the
  // replay rows share one data input. The grant passes to the other cache
  // between write-backs when that cache is waiting with one.
  logic writer_color;
  logic writing;

  logic [4:0] order_count;

  // Request handshakes
  logic depth_take;
  logic color_take;
  logic texture_take;
  logic depth_read;
  logic color_read;
  logic texture_read;
  logic depth_start;
  logic color_start;
  logic write_open;
  logic start_writeback;
  logic end_writeback;
  logic depth_write_ready;
  logic color_write_ready;

  assign write_open = writing | writeback_count != 3'(WRITEBACKS);
  assign depth_write_ready = ~writer_color & write_open;
  assign color_write_ready = writer_color & write_open;

  assign depth_req_ready = depth_req_write ? depth_write_ready : reads_of[ID_DEPTH] != SHARE_FULL;
  assign color_req_ready = color_req_write ? color_write_ready : reads_of[ID_COLOR] != SHARE_FULL;
  assign texture_req_ready = reads_of[ID_TEXTURE] != SHARE_FULL;

  assign depth_take = depth_req_valid & depth_req_ready;
  assign color_take = color_req_valid & color_req_ready;
  assign texture_take = texture_req_valid & texture_req_ready;

  assign depth_read = depth_take & ~depth_req_write;
  assign color_read = color_take & ~color_req_write;
  assign texture_read = texture_take;

  assign start_writeback = ~writing & ((depth_take & depth_req_write) | (color_take & color_req_write));
  assign end_writeback = writing & ((depth_take & depth_req_write) | (color_take & color_req_write));

  assign depth_start = depth_read | (start_writeback & ~writer_color);
  assign color_start = color_read | (start_writeback & writer_color);

  // Request order
  // A request takes its place at its first beat, depth ahead of color ahead of
  // texture within one cycle.
  logic [4:0] depth_order;
  logic [4:0] color_order;
  logic [4:0] texture_order;

  assign depth_order = order_count;
  assign color_order = order_count + 5'(depth_start);
  assign texture_order = color_order + 5'(color_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      order_count <= '0;
    end else begin
      order_count <= texture_order + 5'(texture_read);
    end
  end

  // Read queue positions
  logic [3:0] tail_next_one;
  logic [3:0] tail_next_two;
  logic [3:0] color_position;
  logic [3:0] texture_position;

  assign tail_next_one = read_step(read_tail, 2'd1);
  assign tail_next_two = read_step(read_tail, 2'd2);
  assign color_position = depth_read ? tail_next_one : read_tail;

  always_comb begin
    case ({depth_read, color_read})
      2'b00: texture_position = read_tail;
      2'b11: texture_position = tail_next_two;
      default: texture_position = tail_next_one;
    endcase
  end

  // Insert reads
  always_ff @(posedge clk) begin
    for (int i = 0; i < READ_ENTRIES; i++) begin
      if (depth_read && read_tail == 4'(i)) begin
        read_id[i] <= ID_DEPTH;
        read_addr[i] <= depth_req_addr;
        read_order[i] <= depth_order;
      end else if (color_read && color_position == 4'(i)) begin
        read_id[i] <= ID_COLOR;
        read_addr[i] <= color_req_addr;
        read_order[i] <= color_order;
      end else if (texture_read && texture_position == 4'(i)) begin
        read_id[i] <= ID_TEXTURE;
        read_addr[i] <= texture_req_addr;
        read_order[i] <= texture_order;
      end
    end
  end

  // Insert write-backs
  always_ff @(posedge clk) begin
    for (int s = 0; s < WRITEBACKS; s++) begin
      if (start_writeback && writeback_tail == 2'(s)) begin
        writeback_color[s] <= writer_color;
        writeback_addr[s] <= writer_color ? color_req_addr : depth_req_addr;
        writeback_order[s] <= writer_color ? color_order : depth_order;
      end
    end
  end

  // Replay rows, one clock gate per half line
  // The core reset closes the row gates at once. Its first edge can leave the
  // write-back logic in a mixed state, and the fabric side may still read an
  // issued row until it sees the reset.
  logic [255:0] write_data;
  logic         lower_write;
  logic         upper_write;

  assign lower_write = start_writeback & ~rst;
  assign upper_write = end_writeback & ~rst;

  assign write_data = writer_color ? color_req_data : depth_req_data;
  assign writeback_newest = writeback_tail - 2'd1;

  for (genvar s = 0; s < WRITEBACKS; s++) begin : gen_slot
    logic         lower_clk;
    logic         upper_clk;
    logic [255:0] lower_half;
    logic [255:0] upper_half;

    clock_gate u_lower_gate (
      .clk         (clk),
      .enable      (lower_write && writeback_tail == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (lower_clk)
    );

    clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (upper_write && writeback_newest == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (upper_clk)
    );

    always_ff @(posedge lower_clk) begin
      lower_half <= write_data;
    end

    always_ff @(posedge upper_clk) begin
      upper_half <= write_data;
    end

    assign replay[s][0] = lower_half;
    assign replay[s][1] = upper_half;
  end

  // Pass the write grant
  logic depth_waiting;
  logic color_waiting;
  logic writing_next;

  assign depth_waiting = depth_req_valid & depth_req_write;
  assign color_waiting = color_req_valid & color_req_write;
  assign writing_next = (writing | start_writeback) & ~end_writeback;

  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= 1'b0;
      writer_color <= 1'b0;
    end else begin
      writing <= writing_next;
      if (!writing_next) begin
        if (writer_color ? depth_waiting : color_waiting) begin
          writer_color <= ~writer_color;
        end
      end
    end
  end

  // Issue choice
  // The older of the next unissued read and the next unissued write-back goes
  // first. A write-back waits until both its beats are held, and sends them
  // back to back.
  logic       have_read;
  logic       have_writeback;
  logic       second_beat;
  logic [4:0] order_difference;
  logic       pick_writeback;
  logic       writeback_whole;
  logic       request_space;
  logic       push;
  logic       issue_read;
  logic       issue_writeback_end;
  logic [REQUEST_WIDTH-1:0] push_word;

  assign have_read = read_issued != read_count;
  assign have_writeback = writeback_issued != writeback_count;
  assign order_difference = read_order[read_issue] - writeback_order[writeback_issue];
  assign pick_writeback = second_beat | (have_writeback & ~(have_read & order_difference[4]));
  assign writeback_whole = ~(writing & writeback_issue == writeback_newest);
  assign push = ~fifo_reset & request_space
              & (pick_writeback ? writeback_whole : have_read);
  assign issue_read = push & ~pick_writeback;
  assign issue_writeback_end = push & pick_writeback & second_beat;

  assign push_word = pick_writeback
                   ? {writeback_issue, 1'b0, writeback_color[writeback_issue], 1'b1,
                      second_beat, writeback_addr[writeback_issue]}
                   : {writeback_issue, read_id[read_issue], 1'b0, 1'b1, read_addr[read_issue]};

  // Response handoff to the caches
  logic                      fill_valid;
  logic [1:0]                fill_id;
  logic                      fill_last;
  logic [255:0]              fill_data;
  logic                      fill_taken;
  logic                      fill_load;
  logic                      fill_clk;
  logic                      response_ready_core;
  logic [RESPONSE_WIDTH-1:0] response_word;
  logic [1:0]                response_word_id;
  logic                      response_word_last;
  logic                      retire_read;

  assign fill_taken = fill_valid
                    & ((fill_id == ID_DEPTH & depth_fill_ready)
                       | (fill_id == ID_COLOR & color_fill_ready)
                       | (fill_id == ID_TEXTURE & texture_fill_ready));
  assign fill_load = ~fifo_reset & response_ready_core & (~fill_valid | fill_taken);
  assign response_word_id = response_word[RESPONSE_WIDTH-1 -: 2];
  assign response_word_last = response_word[256];
  assign retire_read = fill_load & response_word_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else if (fill_load) begin
      fill_valid <= 1'b1;
    end else if (fill_taken) begin
      fill_valid <= 1'b0;
    end
  end

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_id <= response_word_id;
    fill_last <= response_word_last;
    fill_data <= response_word[255:0];
  end

  assign depth_fill_valid = fill_valid & fill_id == ID_DEPTH;
  assign color_fill_valid = fill_valid & fill_id == ID_COLOR;
  assign texture_fill_valid = fill_valid & fill_id == ID_TEXTURE;
  assign depth_fill_last = fill_last;
  assign color_fill_last = fill_last;
  assign texture_fill_last = fill_last;
  assign depth_fill_data = fill_data;
  assign color_fill_data = fill_data;
  assign texture_fill_data = fill_data;

  // Write-back acceptance reported by the fabric side
  logic [2:0] accepted_binary;
  logic [2:0] acknowledged;
  logic       retire_writeback;

  gray_sync #(
    .WIDTH (3)
  ) u_accepted_sync (
    .clk     (clk),
    .rst     (fifo_reset),
    .gray_in (accepted_count),
    .gray    (),
    .binary  (accepted_binary)
  );

  assign retire_writeback = accepted_binary != acknowledged;

  always_ff @(posedge clk) begin
    if (fifo_reset) begin
      acknowledged <= '0;
    end else if (retire_writeback) begin
      acknowledged <= acknowledged + 3'd1;
    end
  end

  // Queue pointers and counts
  // While the core FIFO end is in reset, the issue positions return to the oldest
  // entries, so every read without its last beat and every write-back not yet
  // reported is sent again in its first order.
  logic [3:0] read_head_next;
  logic [1:0] writeback_head_next;

  assign read_head_next = retire_read ? read_step(read_head, 2'd1) : read_head;
  assign writeback_head_next = writeback_head + 2'(retire_writeback);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_head <= '0;
      read_issue <= '0;
      read_tail <= '0;
      read_count <= '0;
      read_issued <= '0;
      second_beat <= 1'b0;
    end else begin
      read_head <= read_head_next;
      read_count <= read_count + 4'(depth_read) + 4'(color_read) + 4'(texture_read)
                  - 4'(retire_read);
      read_tail <= read_step(read_tail, 2'(depth_read) + 2'(color_read) + 2'(texture_read));

      if (fifo_reset) begin
        read_issue <= read_head_next;
        read_issued <= '0;
        second_beat <= 1'b0;
      end else begin
        read_issue <= issue_read ? read_step(read_issue, 2'd1) : read_issue;
        read_issued <= read_issued + 4'(issue_read) - 4'(retire_read);
        if (push & pick_writeback) begin
          second_beat <= ~second_beat;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_head <= '0;
      writeback_issue <= '0;
      writeback_tail <= '0;
      writeback_count <= '0;
      writeback_issued <= '0;
    end else begin
      writeback_head <= writeback_head_next;
      writeback_tail <= writeback_tail + 2'(start_writeback);
      writeback_count <= writeback_count + 3'(start_writeback) - 3'(retire_writeback);

      if (fifo_reset) begin
        writeback_issue <= writeback_head_next;
        writeback_issued <= '0;
      end else begin
        writeback_issue <= writeback_issue + 2'(issue_writeback_end);
        writeback_issued <= writeback_issued + 3'(issue_writeback_end)
                          - 3'(retire_writeback);
      end
    end
  end

  // Read shares per cache
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 3; c++) begin
        reads_of[c] <= '0;
      end
    end else begin
      reads_of[ID_DEPTH] <= reads_of[ID_DEPTH] + 3'(depth_read)
                          - 3'(retire_read & response_word_id == ID_DEPTH);
      reads_of[ID_COLOR] <= reads_of[ID_COLOR] + 3'(color_read)
                          - 3'(retire_read & response_word_id == ID_COLOR);
      reads_of[ID_TEXTURE] <= reads_of[ID_TEXTURE] + 3'(texture_read)
                            - 3'(retire_read & response_word_id == ID_TEXTURE);
    end
  end

  assign writeback_pending = writeback_count != 3'd0;

  // Request crossing
  logic [REQUEST_WIDTH-1:0] request_word;
  logic [1:0]               request_slot;

  async_fifo #(
    .WIDTH (REQUEST_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_request_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk),
    .write_rst   (fifo_reset),
    .write_valid (push),
    .write_ready (request_space),
    .write_free  (),
    .write_data  (push_word),
    .read_clk    (fabric_clk),
    .read_rst    (fabric_fifo_reset),
    .read_valid  (request_valid),
    .read_ready  (request_ready),
    .read_data   (request_word)
  );

  assign {request_slot, request_id, request_write, request_last, request_addr} = request_word;

  // Read write-back data from the replay buffer
  // The fabric side takes a write beat straight from the replay row. The row is
  // written before its FIFO word and stays unchanged until the write-back is
  // reported accepted, so it is stable whenever the word can be read.
  assign request_data = request_write ? replay[request_slot][request_last] : '0;

  // Response crossing
  async_fifo #(
    .WIDTH (RESPONSE_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_response_fifo (
    .scan_en     (scan_en),
    .write_clk   (fabric_clk),
    .write_rst   (fabric_fifo_reset),
    .write_valid (response_valid),
    .write_ready (),
    .write_free  (response_free),
    .write_data  ({response_id, response_last, response_data}),
    .read_clk    (clk),
    .read_rst    (fifo_reset),
    .read_valid  (response_ready_core),
    .read_ready  (fill_load),
    .read_data   (response_word)
  );

  // Invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (fill_load) begin
        assert (read_issued != 4'd0 && read_id[read_head] == response_word_id);
      end
      if (retire_writeback) begin
        assert (writeback_issued != 3'd0);
      end
      if (start_writeback) begin
        assert (writer_color ? !color_req_last : !depth_req_last);
      end
      if (end_writeback) begin
        assert (writer_color ? color_req_last : depth_req_last);
      end
      if (writing) begin
        assert (!(writer_color ? depth_take : color_take) || !(writer_color ? depth_req_write : color_req_write));
      end
      if (texture_req_valid) begin
        assert (!texture_req_write && texture_req_last);
      end
    end
  end

endmodule
