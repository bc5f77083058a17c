// Depth test unit

module depth_unit
  import rop_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  settings_t   settings,

  // Entry from frag_in
  input  logic        hq_in_valid,
  input  half_quad_t  hq_in,
  output logic        hq_in_ready,

  // To the texture path
  output logic        tex_valid,
  output half_quad_t  tex_hq,
  input  logic        tex_ready,

  // Late point from tex_filter
  input  logic        late_valid,
  input  half_quad_t  late_hq,
  input  texel_pair_t late_texel,
  output logic        late_ready,

  // To blend
  output logic        blend_valid,
  output half_quad_t  blend_hq,
  output texel_pair_t blend_texel,
  input  logic        blend_ready,

  // Result port
  output logic        frag_result_valid,
  output logic [1:0]  frag_result_pass,
  output logic        frag_result_late,

  // Early drops
  output logic        color_unpin_valid,
  output logic [4:0]  color_unpin_index,
  output logic        drop_retire,

  // Depth cache
  output logic [5:0]  depth_ready_index,
  input  logic        depth_line_ready,
  input  logic        depth_evict_soon,
  input  logic        depth_evict_now,
  output logic        depth_read_valid,
  output logic [5:0]  depth_read_index,
  output logic [2:0]  depth_read_word,
  input  logic [63:0] depth_read_data,
  output logic        depth_write_valid,
  output logic [5:0]  depth_write_index,
  output logic [2:0]  depth_write_word,
  output logic [63:0] depth_write_data,
  output logic [1:0]  depth_write_mask,
  output logic        depth_unpin_valid,
  output logic [5:0]  depth_unpin_index
);

  localparam int HQ_BITS = $bits(half_quad_t);
  localparam int TEXEL_BITS = $bits(texel_pair_t);

  typedef logic [1:0][23:0] depth_pair_t;

  // One test in the shared pipeline
  typedef struct packed {
    logic        late;
    logic [5:0]  index;
    logic [2:0]  word;
    logic [1:0]  coverage;
    depth_pair_t depth;
  } test_t;

  // Depth word after a test, for forwarding
  typedef struct packed {
    logic        valid;
    logic [5:0]  index;
    logic [2:0]  word;
    depth_pair_t depth;
  } word_entry_t;

  // Prediction and drain
  logic       predict_visible;
  logic       drain_active;
  logic [5:0] late_count;

  // Shared test pipeline
  logic        test1_valid;
  logic        test1_fresh;
  test_t       test1;
  logic        test2_valid;
  test_t       test2;
  logic        test3_valid;
  test_t       test3;
  depth_pair_t test3_read;
  logic        test3_from_written;
  logic        test3_from_history1;
  logic        test3_from_history2;

  word_entry_t written;
  logic [1:0]  written_mask;
  word_entry_t history1;
  word_entry_t history2;

  logic        result_valid;
  logic        result_late;
  logic [1:0]  result_pass;

  // Admit tests from either point
  logic  test1_advance;
  logic  test1_open;
  logic  test_admit_open;
  logic  early_enable;
  logic  late_enable;
  logic  early_take;
  logic  early_test_take;
  logic  late_take;
  logic  late_test_take;
  test_t test_source;

  assign test1_advance = test1_valid & depth_line_ready & ~depth_evict_now;
  assign test1_open = ~test1_valid | test1_advance;

  // Keep new tests out the cycle before an eviction read, so a hit never waits for the read port
  assign test_admit_open = test1_open & ~depth_evict_soon;

  assign hq_in_ready = early_enable & ~drain_active & (predict_visible | test_admit_open);
  assign early_take = hq_in_valid & hq_in_ready;
  assign early_test_take = early_take & ~predict_visible;

  assign late_ready = late_enable & (~late_hq.late | test_admit_open);
  assign late_take = late_valid & late_ready;
  assign late_test_take = late_take & late_hq.late;

  // Select the test source. Only one point tests at a time, so the prediction bit decides.
  always_comb begin
    if (predict_visible) begin
      test_source.late = 1'b1;
      test_source.index = late_hq.depth_index;
      test_source.word = late_hq.word;
      test_source.coverage = late_hq.coverage;
      test_source.depth[0] = late_hq.fragment[0].depth;
      test_source.depth[1] = late_hq.fragment[1].depth;
    end else begin
      test_source.late = 1'b0;
      test_source.index = hq_in.depth_index;
      test_source.word = hq_in.word;
      test_source.coverage = hq_in.coverage;
      test_source.depth[0] = hq_in.fragment[0].depth;
      test_source.depth[1] = hq_in.fragment[1].depth;
    end
  end

  // Check line readiness and present the read
  always_ff @(posedge clk) begin
    if (rst) begin
      test1_valid <= 1'b0;
      test1_fresh <= 1'b0;
    end else begin
      test1_valid <= early_test_take | late_test_take | test1_valid & ~test1_advance;
      test1_fresh <= early_test_take | late_test_take;
    end
  end

  always_ff @(posedge clk) begin
    if (test1_open) begin
      test1 <= test_source;
    end
  end

  assign depth_ready_index = test1.index;
  assign depth_read_valid = test1_advance;
  assign depth_read_index = test1.index;
  assign depth_read_word = test1.word;

  // Match the words that will be forwarded at the compare
  logic match_test3;
  logic match_written;
  logic match_history1;

  assign match_test3 = test3_valid & (test3.index == test2.index) & (test3.word == test2.word);
  assign match_written = written.valid & (written.index == test2.index) & (written.word == test2.word);
  assign match_history1 = history1.valid & (history1.index == test2.index) & (history1.word == test2.word);

  // Register the bank-selected word
  always_ff @(posedge clk) begin
    if (rst) begin
      test2_valid <= 1'b0;
      test3_valid <= 1'b0;
    end else begin
      test2_valid <= test1_advance;
      test3_valid <= test2_valid;
    end
  end

  always_ff @(posedge clk) begin
    test2 <= test1;
    test3 <= test2;
    test3_read[0] <= depth_read_data[23:0];
    test3_read[1] <= depth_read_data[55:32];
    test3_from_written <= match_test3;
    test3_from_history1 <= match_written;
    test3_from_history2 <= match_history1;
  end

  // Forward the newest value of the word. The two history entries cover writes that land at or after this read.
  depth_pair_t stored;

  always_comb begin
    if (test3_from_written) begin
      stored = written.depth;
    end else if (test3_from_history1) begin
      stored = history1.depth;
    end else if (test3_from_history2) begin
      stored = history2.depth;
    end else begin
      stored = test3_read;
    end
  end

  // Compare per depth function
  logic [1:0]  test_pass;
  logic [1:0]  test_write;
  depth_pair_t test_word;
  logic        visible;

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      logic less;
      logic equal;
      logic greater;
      less = (test3.depth[pixel] < stored[pixel]);
      equal = (test3.depth[pixel] == stored[pixel]);
      greater = ~less & ~equal;
      test_pass[pixel] = test3.coverage[pixel]
                       & (settings.depth_func[0] & less | settings.depth_func[1] & equal | settings.depth_func[2] & greater);
      test_write[pixel] = test_pass[pixel] & settings.depth_write;
      test_word[pixel] = test_write[pixel] ? test3.depth[pixel] : stored[pixel];
    end
  end

  assign visible = |test_pass;

  // Register outcome, written word and history
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      written.valid <= 1'b0;
      history1.valid <= 1'b0;
      history2.valid <= 1'b0;
    end else begin
      result_valid <= test3_valid;
      written.valid <= test3_valid;
      history1.valid <= written.valid;
      history2.valid <= history1.valid;
    end
  end

  always_ff @(posedge clk) begin
    result_late <= test3.late;
    result_pass <= test_pass;
    written.index <= test3.index;
    written.word <= test3.word;
    written.depth <= test_word;
    written_mask <= test_write;
    history1.index <= written.index;
    history1.word <= written.word;
    history1.depth <= written.depth;
    history2.index <= history1.index;
    history2.word <= history1.word;
    history2.depth <= history1.depth;
  end

  assign frag_result_valid = result_valid & ~rst;
  assign frag_result_pass = result_pass;
  assign frag_result_late = result_late;

  // Write the word the cycle after the compare and release the pin with it
  assign depth_write_valid = written.valid & (|written_mask);
  assign depth_write_index = written.index;
  assign depth_write_word = written.word;
  assign depth_write_data = {8'h00, written.depth[1], 8'h00, written.depth[0]};
  assign depth_write_mask = written_mask;
  assign depth_unpin_valid = written.valid;
  assign depth_unpin_index = written.index;

  // Update prediction bit and drain
  logic       early_done;
  logic       late_done;
  logic       late_hidden;
  logic       late_entry;
  logic [5:0] late_count_kept;
  logic [5:0] late_count_entered;
  logic       drain_end;

  assign early_done = test3_valid & ~test3.late;
  assign late_done = test3_valid & test3.late;
  // Half-quads with no covered fragment leave the prediction bit alone
  assign late_hidden = late_done & ~visible & (|test3.coverage);

  // Form both counts ahead, so the entry handshake only selects one
  assign late_entry = early_take & predict_visible;
  assign late_count_kept = late_count - 6'(late_done);
  assign late_count_entered = late_count + 6'd1 - 6'(late_done);
  assign drain_end = (drain_active | late_hidden) & (late_entry ? (late_count_entered == '0) : (late_count_kept == '0));

  always_ff @(posedge clk) begin
    if (rst) begin
      predict_visible <= 1'b0;
      drain_active <= 1'b0;
      late_count <= '0;
    end else begin
      late_count <= late_entry ? late_count_entered : late_count_kept;
      if (drain_end) begin
        predict_visible <= 1'b0;
        drain_active <= 1'b0;
      end else if (late_hidden) begin
        drain_active <= 1'b1;
      end
      if (early_done & visible) begin
        predict_visible <= 1'b1;
      end
    end
  end

  // Carry entry-side half-quads through three stages
  half_quad_t entry_hq;
  logic       early_last_valid;
  half_quad_t early_last_hq;

  always_comb begin
    entry_hq = hq_in;
    entry_hq.pass = hq_in.coverage;
    entry_hq.late = predict_visible;
  end

  depth_stage_pipe #(
    .WIDTH (HQ_BITS)
  ) u_early_stages (
    .clk       (clk),
    .rst       (rst),
    .enable    (early_enable),
    .in_valid  (early_take),
    .in_data   (entry_hq),
    .out_valid (early_last_valid),
    .out_data  (early_last_hq)
  );

  // Join early outcomes to their payload. A stalled payload picks its outcome from the queue.
  logic       early_last_test;
  logic [1:0] early_result_pass;
  logic       early_drop;

  assign early_last_test = early_last_valid & ~early_last_hq.late;
  assign early_drop = early_enable & early_last_test & ~(|early_result_pass);

  depth_result_join u_early_join (
    .clk           (clk),
    .rst           (rst),
    .outcome_valid (early_done),
    .outcome_pass  (test_pass),
    .last_test     (early_last_test),
    .output_open   (~tex_valid | tex_ready),
    .enable        (early_enable),
    .result_pass   (early_result_pass)
  );

  // Drive the texture output and drop hidden half-quads
  always_ff @(posedge clk) begin
    if (rst) begin
      tex_valid <= 1'b0;
    end else if (early_enable) begin
      tex_valid <= early_last_valid & ~early_drop;
    end else if (tex_ready) begin
      tex_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (early_enable) begin
      tex_hq <= early_last_hq;
      if (early_last_test) begin
        tex_hq.pass <= early_result_pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_retire <= 1'b0;
      color_unpin_valid <= 1'b0;
    end else begin
      drop_retire <= early_drop;
      color_unpin_valid <= early_drop;
    end
  end

  always_ff @(posedge clk) begin
    color_unpin_index <= early_last_hq.color_index;
  end

  // Carry late-side half-quads through three stages
  logic        late_last_valid;
  half_quad_t  late_last_hq;
  texel_pair_t late_last_texel;

  depth_stage_pipe #(
    .WIDTH (HQ_BITS + TEXEL_BITS)
  ) u_late_stages (
    .clk       (clk),
    .rst       (rst),
    .enable    (late_enable),
    .in_valid  (late_take),
    .in_data   ({late_texel, late_hq}),
    .out_valid (late_last_valid),
    .out_data  ({late_last_texel, late_last_hq})
  );

  // Join late outcomes to their payload
  logic       late_last_test;
  logic [1:0] late_result_pass;

  assign late_last_test = late_last_valid & late_last_hq.late;

  depth_result_join u_late_join (
    .clk           (clk),
    .rst           (rst),
    .outcome_valid (late_done),
    .outcome_pass  (test_pass),
    .last_test     (late_last_test),
    .output_open   (~blend_valid | blend_ready),
    .enable        (late_enable),
    .result_pass   (late_result_pass)
  );

  // Drive the blend output
  always_ff @(posedge clk) begin
    if (rst) begin
      blend_valid <= 1'b0;
    end else if (late_enable) begin
      blend_valid <= late_last_valid;
    end else if (blend_ready) begin
      blend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (late_enable) begin
      blend_hq <= late_last_hq;
      blend_texel <= late_last_texel;
      if (late_last_test) begin
        blend_hq.pass <= late_result_pass;
      end
    end
  end

  // Check test-point and latency invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(early_test_take && late_test_take))
        else $error("both test points admitted a test in one cycle");
      assert (!(test1_valid && test1_fresh && depth_line_ready && !test1_advance))
        else $error("depth hit held at the line-ready check, outcome later than 3 cycles after entry");
      assert (!(early_done && visible && drain_end))
        else $error("prediction bit set and cleared in one cycle");
      assert (!(late_done && late_count == '0))
        else $error("late test without a late half-quad in flight");
      assert (!(early_take && predict_visible && late_count == '1))
        else $error("late half-quad count overflow");
    end
  end

endmodule
