// Top-level testbench of the pixel slice

module rop_slice_tb;

  import rop_pkg::*;
  import rop_tb_pkg::*;

  // Buffer placement, line addresses
  localparam line_addr_t DEPTH_BASE = 26'h010_0000;
  localparam line_addr_t COLOR_BASE = 26'h020_0000;
  localparam line_addr_t TEXTURE_BASE = 26'h030_0000;
  localparam line_addr_t TEXTURE_STRIDE = 26'h001_0000;

  // Run limits
  localparam realtime WATCHDOG_NS = 400_000;
  localparam int IDLE_TIMEOUT_CYCLES = 5_000;
  localparam int IDLE_MARGIN_CYCLES = 40;
  localparam realtime RESET_PULSE_NS = 3.75;
  localparam int RESET_SWEEP_STEPS = 24;
  localparam int WINDOW_READS_LATE = 3;
  localparam realtime LATE_SYNC_AFTER_EDGE_NS = 0.01;

  // Clocks and resets
  real core_period_ns = 1.0;
  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;

  // Fragment link and result port
  logic         frag_valid;
  logic [255:0] frag_data;
  logic         frag_ready;
  logic         frag_result_valid;
  logic [1:0]   frag_result_pass;
  logic         frag_result_late;
  logic         frag_result_flush_done;

  // Fabric port
  logic         fab_req_valid;
  logic         fab_req_ready;
  logic         fab_req_write;
  logic         fab_req_last;
  logic [1:0]   fab_req_id;
  logic [25:0]  fab_req_addr;
  logic [255:0] fab_req_data;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready;
  logic [1:0]   fab_rsp_id;
  logic         fab_rsp_last;
  logic [255:0] fab_rsp_data;

  // Pass-through bus and scan
  logic [255:0] xbus_in;
  logic [255:0] xbus_out;
  logic [19:0]  scan_out;

  // The slice at its built LANES. The project's two-lane bench run
  // (scripts/bench_lanes.sh) defines ROP_TB_LANES to build the same bench at two lanes;
  // sign-off's runs leave it undefined, so their dut overrides no parameter.
`ifdef ROP_TB_LANES
  initial $display("bench: the slice is built with LANES=%0d", `ROP_TB_LANES);
  rop_slice #(.LANES(`ROP_TB_LANES)) dut (
`else
  rop_slice dut (
`endif
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .fabric_clk             (fabric_clk),
    .fabric_rst_n           (fabric_rst_n),
    .frag_valid             (frag_valid),
    .frag_data              (frag_data),
    .frag_ready             (frag_ready),
    .frag_result_valid      (frag_result_valid),
    .frag_result_pass       (frag_result_pass),
    .frag_result_late       (frag_result_late),
    .frag_result_flush_done (frag_result_flush_done),
    .fab_req_valid          (fab_req_valid),
    .fab_req_ready          (fab_req_ready),
    .fab_req_write          (fab_req_write),
    .fab_req_last           (fab_req_last),
    .fab_req_id             (fab_req_id),
    .fab_req_addr           (fab_req_addr),
    .fab_req_data           (fab_req_data),
    .fab_rsp_valid          (fab_rsp_valid),
    .fab_rsp_ready          (fab_rsp_ready),
    .fab_rsp_id             (fab_rsp_id),
    .fab_rsp_last           (fab_rsp_last),
    .fab_rsp_data           (fab_rsp_data),
    .xbus_in                (xbus_in),
    .xbus_out               (xbus_out),
    .scan_en                (1'b0),
    .scan_in                (20'd0),
    .scan_out               (scan_out)
  );

  link_agent u_link (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .frag_valid             (frag_valid),
    .frag_data              (frag_data),
    .frag_ready             (frag_ready),
    .frag_result_valid      (frag_result_valid),
    .frag_result_pass       (frag_result_pass),
    .frag_result_late       (frag_result_late),
    .frag_result_flush_done (frag_result_flush_done)
  );

  l2_model u_l2 (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .req_valid (fab_req_valid),
    .req_ready (fab_req_ready),
    .req_write (fab_req_write),
    .req_last  (fab_req_last),
    .req_id    (fab_req_id),
    .req_addr  (fab_req_addr),
    .req_data  (fab_req_data),
    .rsp_valid (fab_rsp_valid),
    .rsp_ready (fab_rsp_ready),
    .rsp_id    (fab_rsp_id),
    .rsp_last  (fab_rsp_last),
    .rsp_data  (fab_rsp_data)
  );

  xbus_checker u_xbus (
    .clk      (fabric_clk),
    .xbus_in  (xbus_in),
    .xbus_out (xbus_out)
  );

  // End the core reset window of the L2 model once the link takes new work
  config_beat_t offered_config;
  assign offered_config = frag_data;

  always @(posedge core_clk) begin
    if (core_rst_n && frag_valid && frag_ready && (offered_config.kind == KIND_QUAD || offered_config.flush)) begin
      u_l2.core_reset_window = 0;
    end
  end

  // Track the layout that the slice holds and how long it has been quiet. A
  // flush or a base or pitch change taken after QUIET_CYCLES without a half-quad
  // in flight or a request on the fabric port opens the L2 model's write-back
  // window, so that no read of an older half-quad can fall inside it.
  localparam int QUIET_CYCLES = 32;

  // Request log position and half-quads in flight at the latest flush or base or pitch change
  int packet_log_position;
  int packet_in_flight;

  line_addr_t held_depth_base;
  line_addr_t held_color_base;
  logic [3:0] held_depth_pitch;
  logic [3:0] held_color_pitch;
  int quiet_cycles;

  function automatic bit layout_changes(config_beat_t beat);
    return (beat.set_depth && (beat.depth_base != held_depth_base || beat.depth_pitch_log2 != held_depth_pitch)) ||
           (beat.set_color && (beat.color_base != held_color_base || beat.color_pitch_log2 != held_color_pitch));
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_depth_base = '0;
      held_color_base = '0;
      held_depth_pitch = '0;
      held_color_pitch = '0;
      quiet_cycles = 0;
      u_l2.layout_window = 0;
    end else begin
      if (frag_valid && frag_ready && offered_config.kind == KIND_QUAD) begin
        u_l2.layout_window = 0;
      end
      if (frag_valid && frag_ready && offered_config.kind == KIND_CONFIG) begin
        if ((offered_config.flush || layout_changes(offered_config)) && quiet_cycles >= QUIET_CYCLES) begin
          u_l2.layout_window = 1;
          u_l2.layout_windows++;
        end
        if (offered_config.flush || layout_changes(offered_config)) begin
          packet_log_position = u_l2.request_log.size();
          packet_in_flight = u_link.half_quads_in_flight();
        end
        if (offered_config.set_depth) begin
          held_depth_base = offered_config.depth_base;
          held_depth_pitch = offered_config.depth_pitch_log2;
        end
        if (offered_config.set_color) begin
          held_color_base = offered_config.color_base;
          held_color_pitch = offered_config.color_pitch_log2;
        end
      end

      // Count quiet cycles
      if (u_link.half_quads_in_flight() == 0 && u_l2.reads.size() == 0 && !fab_req_valid && fabric_rst_n) begin
        quiet_cycles++;
      end else begin
        quiet_cycles = 0;
      end
    end
  end

  // Core clock from the run's period
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Fabric clock at 1.25 ns. Every other cycle is 1 ps short so that its phase
  // drifts through the core clock's instead of repeating every 5 ns.
  initial begin
    #0.37;
    forever begin
      fabric_clk = 1;
      #0.625;
      fabric_clk = 0;
      #0.625;
      fabric_clk = 1;
      #0.625;
      fabric_clk = 0;
      #0.624;
    end
  end

  // Stimulus state
  stimulus_stream stimulus;
  rop_ref_pkg::reference_model sent;
  config_beat_t layout;
  logic [255:0] last_quad;
  int early_hit_cycles = -1;
  int late_hit_cycles = -1;
  string test_name;

  // Waits
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_idle(int margin = IDLE_MARGIN_CYCLES);
    int waited = 0;
    int progress = u_link.outcomes + u_link.beats_taken + u_link.flushes_done;
    while (!u_link.idle()) begin
      @(posedge core_clk);
      waited++;
      if (u_link.outcomes + u_link.beats_taken + u_link.flushes_done != progress) begin
        progress = u_link.outcomes + u_link.beats_taken + u_link.flushes_done;
        waited = 0;
      end
      if (waited > IDLE_TIMEOUT_CYCLES) begin
        fail("watchdog", $sformatf("no progress for %0d cycles in phase \"%s\": %0d beats queued, %0d half-quads in flight",
                                   waited, current_phase, u_link.send_queue.size(), u_link.half_quads_in_flight()));
        end_run();
      end
    end
    wait_core(margin);
  endtask

  // Beats
  task automatic send_config(config_beat_t beat, int gap = 0);
    beat.kind = KIND_CONFIG;
    sent.apply_config(beat);
    u_link.send(beat, gap);
  endtask

  task automatic send_quad(int quad_x, int quad_y, int row, logic [1:0] coverage, logic span_start,
                           int texture_index, fragment_t left, fragment_t right, int gap = 0);
    last_quad = link_beats::make_quad(quad_x, quad_y, row, coverage, span_start, texture_index, left, right);
    u_link.send(last_quad, gap);
  endtask

  function automatic texture_desc_t make_texture(int slot, int log2_width, int log2_height,
                                                 bit clamp_u, bit clamp_v);
    texture_desc_t texture;
    texture.base = TEXTURE_BASE + line_addr_t'(slot) * TEXTURE_STRIDE;
    texture.log2_width = 4'(log2_width);
    texture.log2_height = 4'(log2_height);
    texture.clamp_u = clamp_u;
    texture.clamp_v = clamp_v;
    return texture;
  endfunction

  // Set the default layout: 16-tile pitches and four small textures
  function automatic void default_layout(int depth_func, bit depth_write, int blend_mode);
    layout = '0;
    layout.kind = KIND_CONFIG;
    layout.set_depth = 1;
    layout.set_color = 1;
    layout.set_texture = 4'hF;
    layout.depth_func = 3'(depth_func);
    layout.depth_write = depth_write;
    layout.depth_base = DEPTH_BASE;
    layout.depth_pitch_log2 = 4;
    layout.blend_mode = 2'(blend_mode);
    layout.color_base = COLOR_BASE;
    layout.color_pitch_log2 = 4;
    layout.texture[0] = make_texture(0, 5, 5, 0, 0);
    layout.texture[1] = make_texture(1, 3, 4, 1, 0);
    layout.texture[2] = make_texture(2, 4, 2, 0, 1);
    layout.texture[3] = make_texture(3, 2, 3, 1, 1);
  endfunction

  // Change only the depth group of the current settings
  task automatic send_depth(int depth_func, bit depth_write, int gap = 0);
    config_beat_t beat = '0;
    beat.set_depth = 1;
    beat.depth_func = 3'(depth_func);
    beat.depth_write = depth_write;
    beat.depth_base = sent.settings.depth_base;
    beat.depth_pitch_log2 = sent.settings.depth_pitch_log2;
    send_config(beat, gap);
  endtask

  // Change only the blend mode of the current settings
  task automatic send_blend(int blend_mode, int gap = 0);
    config_beat_t beat = '0;
    beat.set_color = 1;
    beat.blend_mode = 2'(blend_mode);
    beat.color_base = sent.settings.color_base;
    beat.color_pitch_log2 = sent.settings.color_pitch_log2;
    send_config(beat, gap);
  endtask

  // Preset depth tiles in both memories, each element drawn from the choices
  function automatic void preset_depth(int x, int y, int width, int height, logic [23:0] choices [$]);
    for (int tile_y = y / 4; tile_y <= (y + height - 1) / 4; tile_y++) begin
      for (int tile_x = x / 4; tile_x <= (x + width - 1) / 4; tile_x++) begin
        line_addr_t address = tile_line(layout.depth_base, int'(layout.depth_pitch_log2), tile_x, tile_y);
        line_t line;
        for (int element = 0; element < 16; element++) begin
          line[32*element +: 32] = {8'h00, choices[stimulus.below(choices.size())]};
        end
        l2_memory.write_line(address, line);
        reference_memory.write_line(address, line);
      end
    end
  endfunction

  // Preset every texel of one descriptor in both memories
  function automatic void preset_texture(texture_desc_t texture, logic [31:0] texel, bit scrambled);
    int tiles_wide = 1 << (int'(texture.log2_width) - 2);
    int tiles_high = 1 << (int'(texture.log2_height) - 2);
    for (int tile_y = 0; tile_y < tiles_high; tile_y++) begin
      for (int tile_x = 0; tile_x < tiles_wide; tile_x++) begin
        line_addr_t address = tile_line(texture.base, int'(texture.log2_width) - 2, tile_x, tile_y);
        line_t line;
        for (int element = 0; element < 16; element++) begin
          line[32*element +: 32] = scrambled ? scramble(texel ^ {address, element[5:0]}) : texel;
        end
        l2_memory.write_line(address, line);
        reference_memory.write_line(address, line);
      end
    end
  endfunction

  // Mixed traffic over a region of quads, with repeats, neighbors and far jumps
  task automatic send_random_traffic(int count, int quads_wide, int quads_high, int config_percent);
    int quad_x = 0;
    int quad_y = 0;
    int row = 0;
    for (int n = 0; n < count; n++) begin
      logic [23:0] depth [2];
      int texture_index = stimulus.below(4);
      texture_desc_t texture = sent.settings.texture[texture_index];
      int gap = stimulus.chance(10) ? stimulus.below(3) : 0;

      case (stimulus.below(10))
        0, 1, 2: begin
          quad_x = stimulus.below(quads_wide);
          quad_y = stimulus.below(quads_high);
          row = stimulus.below(2);
        end
        3: begin
          quad_x = (quad_x + 1) % quads_wide;
        end
        4, 5: begin
          row = 1 - row;
        end
        6: begin
          quad_y = (quad_y + 2) % quads_high;
        end
        default: begin
        end
      endcase

      for (int i = 0; i < 2; i++) begin
        depth[i] = stimulus.chance(50) ? 24'h400000 + 24'(stimulus.below(4)) : 24'(stimulus.next());
      end

      if (stimulus.chance(config_percent)) begin
        case (stimulus.below(4))
          0: send_depth(1 + stimulus.below(7), stimulus.below(2));
          1: send_blend(stimulus.below(4));
          2: send_depth(DEPTH_LEQUAL, 1);
          default: begin
            config_beat_t beat = '0;
            beat.texture_invalidate = 1;
            send_config(beat);
          end
        endcase
      end

      send_quad(quad_x, quad_y, row, stimulus.coverage(25), stimulus.chance(10), texture_index,
                link_beats::make_fragment(depth[0], stimulus.coordinate(int'(texture.log2_width)),
                              stimulus.coordinate(int'(texture.log2_height)), stimulus.color()),
                link_beats::make_fragment(depth[1], stimulus.coordinate(int'(texture.log2_width)),
                              stimulus.coordinate(int'(texture.log2_height)), stimulus.color()),
                gap);
    end
  endtask

  // Depth-cache hit latency on an idle slice, at the early and at the late point
  task automatic measure_hit_latency();
    quad_beat_t probe = last_quad;
    config_beat_t restore = '0;

    restore.set_depth = 1;
    restore.depth_func = sent.settings.depth_func;
    restore.depth_write = sent.settings.depth_write;
    restore.depth_base = sent.settings.depth_base;
    restore.depth_pitch_log2 = sent.settings.depth_pitch_log2;
    probe.coverage = 2'b11;

    // Repeat the last half-quad hidden until it is tested early
    $display("[%0.1f ns] measuring the depth hit latency", $realtime);
    wait_idle();
    send_depth(DEPTH_NEVER, 0);
    for (int attempt = 0; attempt < 2; attempt++) begin
      u_link.send(probe);
      wait_idle();
    end
    if (u_link.last_late) begin
      fail("latency", "hidden probe on an idle slice was not tested early");
    end
    early_hit_cycles = u_link.last_latency;

    // Make it visible early, which sets the bit, then repeat it for the late point
    send_depth(DEPTH_ALWAYS, 0);
    for (int attempt = 0; attempt < 2; attempt++) begin
      u_link.send(probe);
      wait_idle();
    end
    if (!u_link.last_late) begin
      fail("latency", "visible probe after a visible early test was not tested late");
    end
    late_hit_cycles = u_link.last_latency;

    send_config(restore);
    // The late figure also holds the bypass and texture path between entry and the late point
    $display("FIGURE depth_hit_cycles %0d", early_hit_cycles);
    $display("FIGURE depth_hit_late_cycles %0d", late_hit_cycles);
  endtask

  // Flush and compare the L2 with the model's buffers
  // Compare at the done pulse itself, since the L2 must hold every write-back by then
  task automatic flush_and_compare(string step);
    config_beat_t beat = '0;
    beat.flush = 1;
    send_config(beat);
    wait_idle(0);
    u_link.settle_memory();
    $display("[%0.1f ns] flushed after %s", $realtime, step);
    void'(compare_memories(l2_memory, reference_memory, "memory"));
  endtask

  // Report and stop
  task automatic end_run();
    $display("[%0.1f ns] %s: %0d beats taken, %0d outcomes (%0d late), %0d fragments", $realtime, test_name,
             u_link.beats_taken, u_link.outcomes, u_link.late_outcomes, u_link.fragments);
    $display("[%0.1f ns] %s: L2 took %0d reads and %0d writes, peak %0d reads outstanding per id, %0d xbus cycles checked",
             $realtime, test_name, u_l2.reads_taken, u_l2.writes_taken, u_l2.peak_outstanding, u_xbus.compared);
    $display("[%0.1f ns] %s: %0d fabric resets, %0d requests dropped by them sent again", $realtime, test_name,
             u_l2.fabric_resets, u_l2.reissued);
    $display("[%0.1f ns] %s: %0d flushes or base and pitch changes checked for reads, %0d write-backs in them", $realtime,
             test_name, u_l2.layout_windows, u_l2.layout_window_writes);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", error_count);
    end
    $finish;
  endtask

  task automatic finish_run();
    measure_hit_latency();
    flush_and_compare("the final flush");
    if (u_l2.reads.size() != 0 || u_l2.write_open) begin
      fail("fabric", $sformatf("%0d reads unanswered or a write open after the final flush", u_l2.reads.size()));
    end
    if (u_l2.owed.size() != 0) begin
      fail("fabric", $sformatf("%0d requests dropped by a fabric reset never sent again, the first to line 0x%07h",
                               u_l2.owed.size(), u_l2.owed[0].address));
    end
    if (u_link.outcomes == 0) begin
      fail("result", "no outcome in the whole run");
    end
    end_run();
  endtask

  // Assert a reset for exactly the minimum width
  task automatic pulse_core_reset();
    $display("[%0.1f ns] core reset", $realtime);
    core_rst_n = 0;
    u_l2.open_core_reset_window();
    u_link.discard_in_flight();
    sent.reset();
    send_config(layout);
    #(RESET_PULSE_NS);
    core_rst_n = 1;
  endtask

  task automatic pulse_fabric_reset();
    $display("[%0.1f ns] fabric reset with the L2 end of the port", $realtime);
    fabric_rst_n = 0;
    #(RESET_PULSE_NS);
    fabric_rst_n = 1;
  endtask

  // Tests
  task automatic test_workload();
    logic [23:0] layer_depth [4][2] = '{'{24'h800000, 24'h800000}, '{24'h400000, 24'hC00000},
                                        '{24'h600000, 24'h200000}, '{24'hF00000, 24'hF00000}};
    int fragments;
    longint cycles;
    int percent;

    default_layout(DEPTH_LESS, 1, BLEND_ALPHA);
    preset_depth(0, 0, 32, 32, '{24'hFFFFFF});
    send_config(layout);
    wait_idle();

    u_link.announce("workload: 4 layers over 32 x 32 pixels");
    fragments = u_link.fragments;
    for (int layer = 0; layer < 4; layer++) begin
      for (int quad_y = 0; quad_y < 16; quad_y++) begin
        for (int quad_x = 0; quad_x < 16; quad_x++) begin
          for (int row = 0; row < 2; row++) begin
            fragment_t fragment [2];
            for (int i = 0; i < 2; i++) begin
              int x = 2 * quad_x + i;
              int y = 2 * quad_y + row;
              fragment[i] = link_beats::make_fragment(layer_depth[layer][quad_y % 2] + 24'(x + y), 16'(8 * x),
                                          16'(8 * y), scramble({8'(layer), 12'(x), 12'(y)}));
            end
            send_quad(quad_x, quad_y, row, 2'b11, quad_x == 0 && row == 0, 0, fragment[0], fragment[1]);
          end
        end
      end
    end
    wait_idle();

    fragments = u_link.fragments - fragments;
    cycles = u_link.last_outcome_cycle - u_link.first_take_cycle;
    percent = int'((100 * longint'(fragments)) / cycles);
    $display("[%0.1f ns] workload: %0d fragments in %0d cycles", $realtime, fragments, cycles);
    $display("FIGURE throughput_pct %0d", percent);
  endtask

  task automatic test_depth();
    logic [23:0] choices [$] = '{24'h000000, 24'h400000, 24'h400001, 24'h7FFFFF, 24'hFFFFFF};
    default_layout(DEPTH_LESS, 1, BLEND_REPLACE);
    preset_depth(0, 0, 16, 8, choices);
    send_config(layout);

    for (int depth_func = 0; depth_func < 8; depth_func++) begin
      for (int depth_write = 0; depth_write < 2; depth_write++) begin
        u_link.announce($sformatf("depth: function %0d, writes %0d", depth_func, depth_write));
        send_depth(depth_func, depth_write);
        for (int n = 0; n < 64; n++) begin
          logic [1:0] coverage = stimulus.chance(5) ? 2'b00 : stimulus.coverage(40);
          send_quad(stimulus.below(8), stimulus.below(4), stimulus.below(2), coverage, stimulus.chance(20),
                    0,
                    link_beats::make_fragment(choices[stimulus.below(5)], 16'(stimulus.next()), 16'(stimulus.next()),
                                  stimulus.color()),
                    link_beats::make_fragment(choices[stimulus.below(5)], 16'(stimulus.next()), 16'(stimulus.next()),
                                  stimulus.color()),
                    stimulus.below(2));
        end
      end
    end
  endtask

  task automatic test_blend();
    default_layout(DEPTH_ALWAYS, 0, BLEND_REPLACE);
    preset_depth(0, 0, 16, 16, '{24'h000000});
    preset_texture(layout.texture[1], 32'hFFFF_FFFF, 0);
    send_config(layout);

    for (int blend_mode = 0; blend_mode < 4; blend_mode++) begin
      u_link.announce($sformatf("blend: mode %0d", blend_mode));
      send_blend(blend_mode);
      for (int pass = 0; pass < 2; pass++) begin
        for (int quad_y = 0; quad_y < 8; quad_y++) begin
          for (int quad_x = 0; quad_x < 8; quad_x++) begin
            for (int row = 0; row < 2; row++) begin
              int texture_index = stimulus.below(2);
              texture_desc_t texture = sent.settings.texture[texture_index];
              send_quad(quad_x, quad_y, row, stimulus.coverage(20), row == 0, texture_index,
                        link_beats::make_fragment(24'h0, stimulus.coordinate(int'(texture.log2_width)),
                                      stimulus.coordinate(int'(texture.log2_height)), stimulus.color()),
                        link_beats::make_fragment(24'h0, stimulus.coordinate(int'(texture.log2_width)),
                                      stimulus.coordinate(int'(texture.log2_height)), stimulus.color()));
            end
          end
        end
      end
    end
  endtask

  // Each pixel of a 32 x 32 region samples once, with a random descriptor
  task automatic texture_region(int quad_y_offset);
    for (int quad_y = 0; quad_y < 16; quad_y++) begin
      for (int quad_x = 0; quad_x < 16; quad_x++) begin
        for (int row = 0; row < 2; row++) begin
          int texture_index = stimulus.below(4);
          texture_desc_t texture = sent.settings.texture[texture_index];
          logic [15:0] u = stimulus.coordinate(int'(texture.log2_width));
          logic [15:0] v = stimulus.coordinate(int'(texture.log2_height));
          logic [15:0] u_right = stimulus.chance(50) ? u + 16'(stimulus.below(24)) :
                                                       stimulus.coordinate(int'(texture.log2_width));
          send_quad(quad_x, quad_y + quad_y_offset, row, 2'b11, row == 0, texture_index,
                    link_beats::make_fragment(24'h0, u, v, 32'hFFFF_FFFF),
                    link_beats::make_fragment(24'h0, u_right, v + 16'(stimulus.below(20)), 32'hFFFF_FFFF));
        end
      end
    end
  endtask

  // Texel coordinate in a tile whose number on this axis is 1 modulo 8, which
  // places the footprint in texture tag entry 9 when both axes use it
  function automatic logic [15:0] entry_nine_coordinate(int log2_size);
    int tiles = 1 << (log2_size - 2);
    int tile = 1 + 8 * stimulus.below((tiles + 6) / 8);
    int texel = 4 * tile + (stimulus.chance(15) ? 3 : stimulus.below(3));
    return 16'((texel << 4) | stimulus.below(16));
  endfunction

  // Half-quads whose fragments alternate between lines of one texture tag entry,
  // each on its own pixels so that every filtered texel reaches the color buffer
  task automatic texture_entry_nine(int quad_y_offset, int count);
    int texture_index = 0;
    fragment_t fragment [2];
    for (int n = 0; n < count; n++) begin
      texture_desc_t texture;
      texture_index = stimulus.chance(70) ? 1 - texture_index % 2 : stimulus.below(4);
      texture = sent.settings.texture[texture_index];
      for (int i = 0; i < 2; i++) begin
        logic [15:0] u = entry_nine_coordinate(int'(texture.log2_width));
        logic [15:0] v = entry_nine_coordinate(int'(texture.log2_height));
        if (i == 1 && stimulus.chance(25)) begin
          u = fragment[0].u;
          v = fragment[0].v;
        end
        fragment[i] = link_beats::make_fragment(24'h0, u, v, 32'hFFFF_FFFF);
      end
      send_quad(n % 16, quad_y_offset + n / 32, (n / 16) % 2, 2'b11, n % 16 == 0, texture_index,
                fragment[0], fragment[1], stimulus.chance(30) ? stimulus.below(8) : 0);
    end
  endtask

  // Coordinate u in a texel tile column that is 0 modulo 8, whose lines share the
  // tag entries of column 0. The footprint stays in the tile or reaches the next.
  function automatic logic [15:0] shared_column_u(int tile);
    int texel = 4 * tile + stimulus.below(4);
    return 16'((texel << 4) | stimulus.below(16));
  endfunction

  function automatic int other_shared_column(int log2_width, int tile);
    int columns = 1 << (log2_width - 5);
    return (tile + 8 * (1 + stimulus.below(columns - 1))) % (8 * columns);
  endfunction

  // Pairs of half-quads on fresh pixels (quad rows 48 to 63) whose texels lie in
  // two tile columns that share one direct-mapped entry at the same v. Split 1
  // puts the two fragments of each half-quad on different columns, split 0 puts
  // the two half-quads of a pair on different columns.
  int shared_column_count = 0;

  task automatic texture_shared_columns(bit split, int pairs);
    for (int n = 0; n < pairs; n++) begin
      int texture_index = stimulus.below(4);
      texture_desc_t texture = sent.settings.texture[texture_index];
      logic [15:0] v = stimulus.coordinate(int'(texture.log2_height));
      int tile [2];
      tile[0] = 8 * stimulus.below(1 << (int'(texture.log2_width) - 5));
      tile[1] = other_shared_column(int'(texture.log2_width), tile[0]);
      for (int half = 0; half < 2; half++) begin
        int slot = shared_column_count;
        logic [15:0] u [2];
        u[0] = shared_column_u(tile[half]);
        u[1] = shared_column_u(split ? tile[1 - half] : tile[half]);
        send_quad(slot % 16, 48 + slot / 32, (slot / 16) % 2, 2'b11, slot % 16 == 0, texture_index,
                  link_beats::make_fragment(24'h0, u[0], v, 32'hFFFF_FFFF),
                  link_beats::make_fragment(24'h0, u[1], v, 32'hFFFF_FFFF),
                  stimulus.chance(20) ? stimulus.below(4) : 0);
        shared_column_count++;
      end
    end
  endtask

  // Shared entries between the lines of two fragments and of two half-quads
  task automatic texture_shared_entry();
    int log2_sizes [4][2] = '{'{6, 6}, '{6, 6}, '{7, 5}, '{10, 2}};
    config_beat_t beat = '0;
    bit filled [line_addr_t];
    int fills = 0;
    int refills = 0;

    // Set 64 x 64 repeat and clamp, 128 x 32 and 1024 x 4
    wait_idle();
    beat.set_texture = 4'b1111;
    for (int t = 0; t < 4; t++) begin
      beat.texture[t] = make_texture(10 + t, log2_sizes[t][0], log2_sizes[t][1], t % 2 == 1, t == 1);
    end
    send_config(beat);

    set_stalls(0, 100, 0, 10, 0);
    u_l2.request_log.delete();
    u_l2.keep_log = 1;
    u_link.announce("texture: shared entry, the two fragments of a half-quad on tile columns 0 and 8");
    texture_shared_columns(1, 64);
    u_link.announce("texture: shared entry, consecutive half-quads on tile columns 0 and 8");
    texture_shared_columns(0, 64);
    set_stalls(10, 70, 20, 4, 16);
    u_link.announce("texture: shared entry, both arrangements with L2 stalls");
    for (int n = 0; n < 8; n++) begin
      texture_shared_columns(n % 2, 16);
    end
    flush_and_compare("the shared texture entry cases");
    u_l2.keep_log = 0;

    // Check that lines were filled again after the other column took their entry
    foreach (u_l2.request_log[n]) begin
      if (u_l2.request_log[n].id == ID_TEXTURE) begin
        fills++;
        refills += int'(filled.exists(u_l2.request_log[n].address));
        filled[u_l2.request_log[n].address] = 1;
      end
    end
    $display("[%0.1f ns] texture: shared entry, %0d texture fills, %0d of them of a line filled before", $realtime,
             fills, refills);
    expect_step(refills != 0, "no texture line was filled a second time in the shared entry cases");
  endtask

  task automatic test_texture();
    config_beat_t beat = '0;
    default_layout(DEPTH_ALWAYS, 0, BLEND_REPLACE);
    layout.texture[0] = make_texture(0, 8, 6, 0, 0);
    layout.texture[1] = make_texture(1, 2, 2, 1, 1);
    layout.texture[2] = make_texture(2, 10, 3, 1, 0);
    layout.texture[3] = make_texture(3, 4, 10, 0, 1);
    preset_depth(0, 0, 32, 128, '{24'h000000});
    send_config(layout);

    u_link.announce("texture: 256 x 64 repeat, 4 x 4 clamp, 1024 x 8 and 16 x 1024 mixed");
    texture_region(0);

    u_link.announce("texture: descriptors 1 and 2 replaced");
    beat.set_texture = 4'b0110;
    beat.texture[1] = make_texture(4, 3, 8, 0, 1);
    beat.texture[2] = make_texture(5, 8, 8, 1, 1);
    send_config(beat);
    texture_region(16);

    // Repeated misses on tag entry 9 with other lines of it looked up right behind
    u_link.announce("texture: lines of tag entry 9 alternating in four textures");
    beat.set_texture = 4'b1111;
    beat.texture[0] = make_texture(6, 6, 6, 0, 0);
    beat.texture[1] = make_texture(7, 6, 6, 0, 0);
    beat.texture[2] = make_texture(8, 7, 6, 1, 0);
    beat.texture[3] = make_texture(9, 5, 8, 0, 1);
    send_config(beat);
    set_stalls(0, 100, 0, 6, 10);
    texture_entry_nine(32, 512);

    texture_shared_entry();
  endtask

  // Placement of the fill-between-writes case. Tile (1, 2) is color entry 6 and
  // tiles (0, 2) and (0, 6) share color entry 2, which differs from 6 in bit 2
  // alone. All three tiles have depth entries of their own and lie outside the
  // pixels of the other hazard cases.
  localparam int FILL_CASE_QUAD_X = 2;
  localparam int FILL_CASE_QUAD_Y = 4;
  localparam int FILL_CASE_OTHER_QUAD_Y [2] = '{4, 12};
  localparam int FILL_CASE_ROUNDS = 8;
  localparam int FILL_CASE_AHEAD = 3;
  localparam int FILL_CASE_BEHIND = 12;

  // Color fill landing between two writes of the same pixel. Half-quads on one
  // word of tile (1, 2) arrive every 3 cycles, so blend writes pixel 0, then
  // pixel 1, then idles a cycle, and each pixel's read is sent in the cycle in
  // which its previous write lands, which history1 must cover. Each round puts
  // one half-quad without coverage on the other line of color entry 2 into the
  // stream. It writes nothing but its color fill still lands, and a fill beat
  // takes the bank write port in the idle cycle right after a write of entry 6.
  // Each write adds 1 to every channel, so a lost forward leaves a pixel one
  // short in the final compare.
  task automatic hazards_fill_between_writes();
    texture_desc_t texture = make_texture(4, 2, 2, 1, 1);
    line_addr_t written_line = tile_line(layout.color_base, int'(layout.color_pitch_log2), FILL_CASE_QUAD_X / 2,
                                         FILL_CASE_QUAD_Y / 2);
    line_addr_t other_lines [2];
    fragment_t adding = link_beats::make_fragment(24'h0, 16'h0010, 16'h0010, 32'h0101_0101);
    config_beat_t beat = '0;
    int fills = 0;

    // Preset the depth lines, the written line at zero and a white texture
    preset_depth(0, 2 * FILL_CASE_QUAD_Y, 2 * FILL_CASE_QUAD_X + 2, 2, '{24'h800000});
    for (int n = 0; n < 2; n++) begin
      preset_depth(0, 2 * FILL_CASE_OTHER_QUAD_Y[n], 2, 2, '{24'h800000});
    end
    l2_memory.write_line(written_line, '0);
    reference_memory.write_line(written_line, '0);
    preset_texture(texture, 32'hFFFF_FFFF, 0);
    beat.set_texture = 4'b1000;
    beat.texture[3] = texture;
    send_config(beat);
    send_depth(DEPTH_ALWAYS, 0);
    send_blend(BLEND_ADD);
    for (int n = 0; n < 2; n++) begin
      other_lines[n] = tile_line(layout.color_base, int'(layout.color_pitch_log2), 0, FILL_CASE_OTHER_QUAD_Y[n] / 2);
    end

    // Warm the depth lines and the written line
    u_link.announce("hazards: fill between writes, warming the lines");
    for (int n = 0; n < 2; n++) begin
      send_quad(0, FILL_CASE_OTHER_QUAD_Y[n], 0, 2'b00, 0, 3, adding, adding);
    end
    send_quad(FILL_CASE_QUAD_X, FILL_CASE_QUAD_Y, 0, 2'b11, 0, 3, adding, adding);
    wait_idle();

    // Send the rounds
    u_l2.request_log.delete();
    u_l2.keep_log = 1;
    for (int round = 0; round < FILL_CASE_ROUNDS; round++) begin
      int other = round % 2;
      u_link.announce($sformatf("hazards: fill between writes, round %0d, line 0x%07h into color entry 2 under writes of entry 6",
                                round, other_lines[other]));
      for (int n = 0; n < FILL_CASE_AHEAD + FILL_CASE_BEHIND; n++) begin
        if (n == FILL_CASE_AHEAD) begin
          send_quad(0, FILL_CASE_OTHER_QUAD_Y[other], 0, 2'b00, 0, 3, adding, adding, 2);
        end
        send_quad(FILL_CASE_QUAD_X, FILL_CASE_QUAD_Y, 0, 2'b11, 0, 3, adding, adding, 2);
      end
      wait_idle();
    end
    u_l2.keep_log = 0;

    // Check that every round filled entry 2, then compare
    foreach (u_l2.request_log[n]) begin
      if (!u_l2.request_log[n].write && u_l2.request_log[n].id == ID_COLOR &&
          (u_l2.request_log[n].address == other_lines[0] || u_l2.request_log[n].address == other_lines[1])) begin
        fills++;
      end
    end
    $display("[%0.1f ns] hazards: fill between writes, %0d fills of color entry 2 in %0d rounds", $realtime, fills,
             FILL_CASE_ROUNDS);
    expect_step(fills == FILL_CASE_ROUNDS, "a round of the fill between writes did not fill color entry 2");
    flush_and_compare("the fill between writes");
  endtask

  task automatic test_hazards();
    int depth_funcs [3] = '{DEPTH_LESS, DEPTH_LEQUAL, DEPTH_GEQUAL};
    int blend_modes [3] = '{BLEND_ADD, BLEND_ALPHA, BLEND_MULTIPLY};
    logic [23:0] choices [$] = '{24'h100000, 24'h200000, 24'h300000, 24'h400000, 24'h500000};
    default_layout(DEPTH_LESS, 1, BLEND_ADD);
    preset_depth(0, 0, 16, 8, '{24'h300000});
    send_config(layout);

    for (int phase = 0; phase < 3; phase++) begin
      send_depth(depth_funcs[phase], 1);
      send_blend(blend_modes[phase]);
      for (int gap = 0; gap < 3; gap++) begin
        u_link.announce($sformatf("hazards: function %0d, blend %0d, same pixels at a distance of %0d cycles",
                                  depth_funcs[phase], blend_modes[phase], gap + 1));
        for (int burst = 0; burst < 16; burst++) begin
          int quad_x = stimulus.below(8);
          int quad_y = stimulus.below(4);
          int row = stimulus.below(2);
          for (int n = 0; n < 3; n++) begin
            send_quad(quad_x, quad_y, row, stimulus.coverage(20), 0, stimulus.below(2),
                      link_beats::make_fragment(choices[stimulus.below(5)], 16'(stimulus.next()), 16'(stimulus.next()),
                                    stimulus.color()),
                      link_beats::make_fragment(choices[stimulus.below(5)], 16'(stimulus.next()), 16'(stimulus.next()),
                                    stimulus.color()),
                      gap);
          end
          // Touch the neighboring word of the same line
          send_quad(quad_x ^ 1, quad_y, row, 2'b11, 0, 0,
                    link_beats::make_fragment(choices[stimulus.below(5)], 16'h0, 16'h0, stimulus.color()),
                    link_beats::make_fragment(choices[stimulus.below(5)], 16'h0, 16'h0, stimulus.color()),
                    gap);
        end
      end
    end

    hazards_fill_between_writes();
  endtask

  task automatic test_predict();
    int lengths [8] = '{1, 2, 3, 4, 6, 9, 14, 20};
    logic [23:0] visible_depth = 24'h700000;
    int quad_x = 0;
    int quad_y = 0;
    default_layout(DEPTH_LESS, 1, BLEND_ALPHA);
    layout.depth_pitch_log2 = 5;
    layout.color_pitch_log2 = 5;
    preset_depth(0, 0, 128, 64, '{24'h800000});
    send_config(layout);

    for (int segment = 0; segment < 48; segment++) begin
      bit visible = segment % 2 == 0;
      int length = lengths[stimulus.below(8)];
      for (int n = 0; n < length; n++) begin
        fragment_t fragment [2];
        if (stimulus.chance(40)) begin
          quad_x = stimulus.below(64);
          quad_y = stimulus.below(32);
        end else begin
          quad_x = (quad_x + 1) % 64;
        end
        for (int i = 0; i < 2; i++) begin
          visible_depth = visible_depth - 24'd1;
          fragment[i] = link_beats::make_fragment(visible ? visible_depth : 24'hF00000, 16'(stimulus.next()),
                                      16'(stimulus.next()), stimulus.color());
        end
        send_quad(quad_x, quad_y, stimulus.below(2), stimulus.coverage(20), n == 0, stimulus.below(4),
                  fragment[0], fragment[1]);
      end
    end
  endtask

  // Narrow strips on a 1024-pixel-wide target, whose tiles share cache entries
  logic [23:0] strip_depth = 24'h800000;

  task automatic send_strips(int passes, int quads_high = 32);
    int strip_quads [5] = '{0, 16, 32, 256, 498};
    for (int pass = 0; pass < passes; pass++) begin
      u_link.announce($sformatf("alias: pass %0d over 5 strips %0d pixels tall", pass, 2 * quads_high));
      for (int quad_y = 0; quad_y < quads_high; quad_y++) begin
        for (int strip = 0; strip < 5; strip++) begin
          for (int row = 0; row < 2; row++) begin
            bit hidden = stimulus.chance(10);
            strip_depth = strip_depth - 24'd1;
            send_quad(strip_quads[strip], quad_y, row, stimulus.coverage(15), quad_y == 0, stimulus.below(4),
                      link_beats::make_fragment(hidden ? 24'hFFFFFF : strip_depth, 16'(stimulus.next()), 16'(stimulus.next()),
                                    stimulus.color()),
                      link_beats::make_fragment(hidden ? 24'hFFFFFF : strip_depth, 16'(stimulus.next()), 16'(stimulus.next()),
                                    stimulus.color()));
          end
        end
      end
    end
  endtask

  function automatic void alias_layout(int blend_mode);
    default_layout(DEPTH_LESS, 1, blend_mode);
    layout.depth_pitch_log2 = 8;
    layout.color_pitch_log2 = 8;
    preset_depth(0, 0, 1024, 64, '{24'hFFFFFF});
  endfunction

  task automatic test_alias();
    alias_layout(BLEND_ADD);
    send_config(layout);
    send_strips(3);
  endtask

  // Depth and color layouts of the base and pitch cases, in a memory area of their own
  localparam line_addr_t MOVED_DEPTH_BASE = DEPTH_BASE + 26'h2000;
  localparam line_addr_t MOVED_COLOR_BASE = COLOR_BASE + 26'h2000;

  function automatic config_beat_t moved_layout(int base_offset, int pitch_log2, bit flush);
    config_beat_t beat = '0;
    beat.set_depth = 1;
    beat.depth_func = DEPTH_LESS;
    beat.depth_write = 1;
    beat.depth_base = MOVED_DEPTH_BASE + line_addr_t'(base_offset);
    beat.depth_pitch_log2 = 4'(pitch_log2);
    beat.set_color = 1;
    beat.blend_mode = BLEND_ADD;
    beat.color_base = MOVED_COLOR_BASE + line_addr_t'(base_offset);
    beat.color_pitch_log2 = 4'(pitch_log2);
    beat.flush = flush;
    return beat;
  endfunction

  // Send a pair of equal fragments to the top left pixels of a tile
  task automatic send_tile_pair(int tile_x, int tile_y, logic [23:0] depth);
    send_quad(2 * tile_x, 2 * tile_y, 0, 2'b11, 0, stimulus.below(4),
              link_beats::make_fragment(depth, 16'(stimulus.next()), 16'(stimulus.next()), stimulus.color()),
              link_beats::make_fragment(depth, 16'(stimulus.next()), 16'(stimulus.next()), stimulus.color()));
  endtask

  // One memory line, tile (column, row) of the first layout (16-tile pitch), is
  // written dirty there and then reached at another cache entry under a second
  // layout: pitch 8 tiles (moved 0), where it is tile (column, 2 row), or the base
  // 8 lines on (moved 1), where it is tile (column + 8, row - 1). Flush 1 flushes
  // ahead of the change and flush 2 in the changing packet. Order 0 then evicts
  // both copies, the new one first, and reads the line back under the second
  // layout. Order 1 returns to the first layout at once and reads it there.
  // Depths are chosen so that a stale copy turns a fail into a pass.
  task automatic moved_line_round(bit moved, int flush, bit order, int column, int row);
    config_beat_t first = moved_layout(0, 4, 0);
    config_beat_t second = moved ? moved_layout(8, 4, flush == 2) : moved_layout(0, 3, flush == 2);
    int tile_x = moved ? column + 8 : column;
    int tile_y = moved ? row - 1 : 2 * row;

    u_link.announce($sformatf("config: %0s changed, %0s, line of tile (%0d, %0d) reached as tile (%0d, %0d), %0s",
                              moved ? "base" : "pitch",
                              flush == 0 ? "no flush" : flush == 1 ? "flush ahead" : "flush in the packet",
                              column, row, tile_x, tile_y,
                              order ? "back to the first layout" : "both copies evicted"));
    send_config(first);
    send_tile_pair(column, row, 24'h400000);
    if (flush == 1) begin
      config_beat_t beat = '0;
      beat.flush = 1;
      send_config(beat);
    end
    send_config(second);
    send_tile_pair(tile_x, tile_y, 24'h500000);
    send_tile_pair(tile_x, tile_y, 24'h300000);
    if (!order) begin
      send_tile_pair(tile_x, tile_y + 8, 24'h7F0000);
      send_tile_pair(tile_x, row, 24'h7F0000);
      send_tile_pair(tile_x, tile_y, 24'h350000);
    end else begin
      send_config(first);
      send_tile_pair(column, row, 24'h350000);
    end
    send_tile_pair(column, row + 8, 24'h7F0000);
    wait_idle();
  endtask

  // Base and pitch changes that put one memory line in two cache entries
  task automatic config_moved_lines();
    int column = 0;
    enter_phase("config: base and pitch changes over dirty lines");
    layout = moved_layout(0, 4, 0);
    layout.texture = sent.settings.texture;
    preset_depth(0, 0, 64, 96, '{24'h800000});
    for (int moved = 0; moved < 2; moved++) begin
      for (int flush = 0; flush < 3; flush++) begin
        for (int order = 0; order < 2; order++) begin
          moved_line_round(moved, flush, order, column % 8, moved ? 3 : 1);
          column++;
        end
      end
    end
    flush_and_compare("the base and pitch changes");
    config_write_backs_only();
  endtask

  // Dirty a block of depth and color lines, let the slice go quiet, then flush or
  // move the buffers and hold the next half-quad back until the slice is idle
  // again. The L2 model fails any read in between.
  task automatic config_write_backs_only();
    string names [4] = '{"a flush", "a base change", "a pitch change", "a flush with a base change"};
    int windows = u_l2.layout_windows;
    int waited = 0;

    send_config(moved_layout(0, 4, 0));
    for (int round = 0; round < 4; round++) begin
      for (int tile = 0; tile < 12; tile++) begin
        send_tile_pair(tile % 6, 4 + tile / 6, 24'h100000 - 24'(round * 24'h10000 + tile));
      end
      wait_idle();
      while (quiet_cycles < QUIET_CYCLES) begin
        wait_core(1);
        give_up_after(waited, "quiet slice");
      end
      u_link.announce($sformatf("config: %0s from a quiet slice, write-backs only", names[round]));
      case (round)
        0: send_config(moved_layout(0, 4, 1));
        1: send_config(moved_layout(8, 4, 0));
        2: send_config(moved_layout(8, 3, 0));
        default: send_config(moved_layout(0, 4, 1));
      endcase
      wait_idle();
    end
    expect_step(u_l2.layout_windows == windows + 4, "a flush or a layout change from a quiet slice was not checked for reads");
    flush_and_compare("the flushes and layout changes from a quiet slice");
  endtask

  task automatic test_config();
    config_beat_t beat;
    texture_desc_t texture;
    logic [23:0] choices [$] = '{24'h200000, 24'h300000, 24'h300001, 24'h500000};

    default_layout(DEPTH_LESS, 1, BLEND_ALPHA);
    preset_depth(0, 0, 64, 16, '{24'h300000});
    send_config(layout);

    // Settings change between half-quads of one span
    u_link.announce("config: settings inside one span");
    for (int step = 0; step < 6; step++) begin
      for (int n = 0; n < 8; n++) begin
        send_quad(n % 4, step % 4, n % 2, stimulus.coverage(20), step == 0 && n == 0, stimulus.below(4),
                  link_beats::make_fragment(choices[stimulus.below(4)], 16'(stimulus.next()), 16'(stimulus.next()),
                                stimulus.color()),
                  link_beats::make_fragment(choices[stimulus.below(4)], 16'(stimulus.next()), 16'(stimulus.next()),
                                stimulus.color()));
      end
      beat = '0;
      case (step)
        0: begin
          beat.set_depth = 1;
          beat.depth_func = DEPTH_GEQUAL;
          beat.depth_write = 1;
          beat.depth_base = DEPTH_BASE;
          beat.depth_pitch_log2 = 4;
        end
        1: begin
          beat.set_color = 1;
          beat.blend_mode = BLEND_ADD;
          beat.color_base = COLOR_BASE;
          beat.color_pitch_log2 = 4;
        end
        2: begin
          beat.set_texture = 4'b0001;
          beat.texture[0] = make_texture(6, 3, 3, 1, 0);
          beat.texture[1] = make_texture(7, 9, 9, 0, 0);
        end
        3: begin
        end
        4: begin
          beat.set_depth = 1;
          beat.depth_func = DEPTH_NOTEQUAL;
          beat.depth_write = 1;
          beat.depth_base = DEPTH_BASE + 26'h100;
          beat.depth_pitch_log2 = 4;
          beat.set_color = 1;
          beat.blend_mode = BLEND_MULTIPLY;
          beat.color_base = COLOR_BASE + 26'h100;
          beat.color_pitch_log2 = 4;
          beat.set_texture = 4'b1010;
          beat.texture[1] = make_texture(8, 5, 2, 0, 1);
          beat.texture[3] = make_texture(9, 2, 6, 1, 0);
        end
        default: begin
          beat.set_depth = 1;
          beat.depth_func = DEPTH_LESS;
          beat.depth_write = 1;
          beat.depth_base = 26'h3FF_FFF8;
          beat.depth_pitch_log2 = 4;
          beat.set_color = 1;
          beat.blend_mode = BLEND_ALPHA;
          beat.color_base = 26'h3FF_FF00;
          beat.color_pitch_log2 = 4;
        end
      endcase
      send_config(beat);
      if (step == 4) begin
        layout.depth_base = DEPTH_BASE + 26'h100;
        preset_depth(0, 0, 64, 16, choices);
      end
      if (step == 5) begin
        layout.depth_base = 26'h3FF_FFF8;
        preset_depth(0, 0, 64, 16, choices);
      end
    end

    // Flush right behind the last half-quad
    u_link.announce("config: flush right after the last half-quad");
    flush_and_compare("a flush right after the last half-quad");

    // Change the texels behind the texture cache, then invalidate
    u_link.announce("config: texture invalidate after the texels changed");
    texture = sent.settings.texture[0];
    for (int n = 0; n < 8; n++) begin
      send_quad(n, 0, 0, 2'b11, n == 0, 0,
                link_beats::make_fragment(24'h0, 16'(16 * n), 16'h0018, stimulus.color()),
                link_beats::make_fragment(24'h0, 16'(16 * n + 8), 16'h0020, stimulus.color()));
    end
    flush_and_compare("the first texture pass");
    preset_texture(texture, 32'h5A5A_0000, 1);
    beat = '0;
    beat.texture_invalidate = 1;
    send_config(beat);
    for (int n = 0; n < 8; n++) begin
      send_quad(n, 1, 0, 2'b11, n == 0, 0,
                link_beats::make_fragment(24'h0, 16'(16 * n), 16'h0018, stimulus.color()),
                link_beats::make_fragment(24'h0, 16'(16 * n + 8), 16'h0020, stimulus.color()));
    end
    flush_and_compare("the pass after the invalidate");

    // Invalidate right behind texture misses, and every group in one packet
    u_link.announce("config: invalidate behind misses, one packet with every group");
    default_layout(DEPTH_LEQUAL, 1, BLEND_ADD);
    layout.texture[2] = make_texture(10, 10, 10, 0, 0);
    layout.texture_invalidate = 1;
    layout.flush = 1;
    send_config(layout);
    layout.texture_invalidate = 0;
    layout.flush = 0;
    for (int n = 0; n < 24; n++) begin
      send_quad(stimulus.below(16), stimulus.below(8), stimulus.below(2), 2'b11, 0, 2,
                link_beats::make_fragment(24'h200000, 16'(stimulus.next()), 16'(stimulus.next()), stimulus.color()),
                link_beats::make_fragment(24'h200000, 16'(stimulus.next()), 16'(stimulus.next()), stimulus.color()));
      if (n % 8 == 7) begin
        beat = '0;
        beat.texture_invalidate = 1;
        send_config(beat);
      end
    end
    flush_and_compare("the invalidates behind misses");

    config_moved_lines();
    config_write_backs_under_traffic();
    invalidate_between_draws();
  endtask

  // Lines of the half-quads sent ahead of a packet and behind it, and the lines that
  // the ones ahead write, each keyed by cache id and line address
  typedef logic [27:0] line_key_t;
  bit older_lines [line_key_t];
  bit younger_lines [line_key_t];
  bit dirtied_lines [line_key_t];

  function automatic void note_half_quad_lines(logic [255:0] data, bit younger, bit writes);
    quad_beat_t beat = data;
    config_beat_t settings = sent.settings;
    int y = 2 * int'(beat.quad_y) + int'(beat.row);
    line_key_t keys [$];
    keys.push_back({ID_DEPTH, tile_line(settings.depth_base, int'(settings.depth_pitch_log2), int'(beat.quad_x) / 2,
                                        y / 4)});
    keys.push_back({ID_COLOR, tile_line(settings.color_base, int'(settings.color_pitch_log2), int'(beat.quad_x) / 2,
                                        y / 4)});
    if (writes && !younger) begin
      dirtied_lines[keys[0]] = 1;
      dirtied_lines[keys[1]] = 1;
    end
    for (int i = 0; i < 2; i++) begin
      line_addr_t footprint [4];
      footprint_lines(settings.texture[beat.texture_index], beat.fragment[i].u, beat.fragment[i].v, footprint);
      for (int corner = 0; corner < 4; corner++) begin
        keys.push_back({ID_TEXTURE, footprint[corner]});
      end
    end
    foreach (keys[n]) begin
      if (younger) begin
        younger_lines[keys[n]] = 1;
      end else begin
        older_lines[keys[n]] = 1;
      end
    end
  endfunction

  // Depth and color layouts of the cases under traffic, in a memory area of their own
  localparam int TRAFFIC_SLOT = 21;

  function automatic config_beat_t traffic_layout(int base_offset, int pitch_log2, bit flush);
    config_beat_t beat = moved_layout(base_offset, pitch_log2, flush);
    beat.depth_base = DEPTH_BASE + 26'h6000 + line_addr_t'(base_offset);
    beat.color_base = COLOR_BASE + 26'h6000 + line_addr_t'(base_offset);
    return beat;
  endfunction

  // Twelve half-quads on twelve tiles from the given tile row, even ones visible and
  // odd ones hidden, all on the one line of texture 3, with their lines noted
  task automatic send_traffic_block(int tile_row, bit younger, logic [23:0] depth);
    for (int tile = 0; tile < 12; tile++) begin
      bit visible = tile % 2 == 0;
      send_quad(2 * (tile % 6), 2 * (tile_row + tile / 6), tile % 2, 2'b11, tile == 0, 3,
                link_beats::make_fragment(visible ? depth - 24'(tile) : 24'hFFFFFF, 16'(stimulus.next()),
                                          16'(stimulus.next()), stimulus.color()),
                link_beats::make_fragment(visible ? depth - 24'(tile) : 24'hFFFFFF, 16'(stimulus.next()),
                                          16'(stimulus.next()), stimulus.color()));
      note_half_quad_lines(last_quad, younger, visible);
    end
  endtask

  // Dirty twelve depth and color lines with half-quads whose fills the L2 slows, send
  // a flush or a base or pitch change right behind them and twelve more half-quads
  // on other lines right behind it, each round with lower depths than the last. From
  // the packet's transfer on, the L2 may see fills of the half-quads ahead of it and
  // write-backs of the lines that they wrote, each exactly once, and only then the
  // fills of the half-quads behind it.
  int traffic_older_reads = 0;

  task automatic write_backs_under_traffic(string name, config_beat_t packet, int round);
    int older_reads = 0;
    int later_reads = 0;
    int write_backs [line_key_t];
    bit later_seen = 0;
    bit overlap = 0;

    // Start from clean caches
    flush_and_compare($sformatf("the case before %0s under traffic", name));
    older_lines.delete();
    younger_lines.delete();
    dirtied_lines.delete();
    u_l2.request_log.delete();
    u_l2.keep_log = 1;
    packet_in_flight = 0;

    // Send the three groups back to back
    u_link.announce($sformatf("config: %0s under traffic, write-backs and older fills only", name));
    send_traffic_block(4, 0, 24'h100000 - 24'h8000 * 24'(round));
    send_config(packet);
    send_traffic_block(0, 1, 24'h0F0000 - 24'h8000 * 24'(round));
    wait_idle();
    u_l2.keep_log = 0;

    // Check the requests from the packet's transfer on
    foreach (younger_lines[key]) begin
      overlap |= key[27:26] != ID_TEXTURE && older_lines.exists(key);
    end
    for (int n = packet_log_position; n < u_l2.request_log.size(); n++) begin
      line_key_t key = {u_l2.request_log[n].id, u_l2.request_log[n].address};
      string line = $sformatf("line 0x%07h (id %0d)", u_l2.request_log[n].address, u_l2.request_log[n].id);
      if (!u_l2.request_log[n].write && younger_lines.exists(key)) begin
        later_seen = 1;
        later_reads++;
      end else if (!u_l2.request_log[n].write && older_lines.exists(key)) begin
        older_reads++;
        if (later_seen) begin
          fail("fabric", $sformatf("read of %0s for a half-quad ahead of %0s after a read for one behind it", line, name));
        end
      end else if (!u_l2.request_log[n].write) begin
        fail("fabric", $sformatf("read of %0s, which no half-quad around %0s uses", line, name));
      end else if (dirtied_lines.exists(key)) begin
        write_backs[key] = write_backs.exists(key) ? write_backs[key] + 1 : 1;
        if (later_seen) begin
          fail("fabric", $sformatf("write-back of %0s after a read for a half-quad behind %0s", line, name));
        end
      end else if (!younger_lines.exists(key)) begin
        fail("fabric", $sformatf("write-back of %0s, which no half-quad around %0s wrote", line, name));
      end
    end
    foreach (dirtied_lines[key]) begin
      if (!write_backs.exists(key) || write_backs[key] != 1) begin
        fail("fabric", $sformatf("line 0x%07h (id %0d) written back %0d times after %0s", key[25:0], key[27:26],
                                 write_backs.exists(key) ? write_backs[key] : 0, name));
      end
    end
    $display("[%0.1f ns] config: %0s taken with %0d half-quads in flight, then %0d fills for them, %0d write-backs and %0d fills for later ones",
             $realtime, name, packet_in_flight, older_reads, write_backs.size(), later_reads);
    expect_step(packet_in_flight != 0, $sformatf("%0s taken on an idle slice", name));
    expect_step(!overlap, $sformatf("half-quads ahead of and behind %0s share a depth or color line", name));
    expect_step(later_reads != 0, $sformatf("no fill for a half-quad behind %0s", name));
    traffic_older_reads += older_reads;
  endtask

  // Flushes and base and pitch changes taken while older half-quads still fill
  task automatic config_write_backs_under_traffic();
    config_beat_t layouts [3];
    config_beat_t flush = '0;

    // Preset the tiles of the three layouts and take the first, with a texture of one line
    enter_phase("config: flushes and layout changes under traffic");
    layouts[0] = traffic_layout(0, 4, 0);
    layouts[1] = traffic_layout(8, 4, 0);
    layouts[2] = traffic_layout(8, 3, 0);
    foreach (layouts[n]) begin
      layout = layouts[n];
      preset_depth(0, 0, 24, 24, '{24'h800000});
    end
    layout = layouts[0];
    layout.set_texture = 4'b1000;
    layout.texture[3] = make_texture(TRAFFIC_SLOT, 2, 2, 0, 0);
    send_config(layout);
    set_stalls(0, 70, 10, 10, 6);

    flush.flush = 1;

    write_backs_under_traffic("a flush", flush, 0);
    write_backs_under_traffic("a base change", layouts[1], 1);
    write_backs_under_traffic("a pitch change", layouts[2], 2);
    write_backs_under_traffic("a flush with a base change", traffic_layout(0, 4, 1), 3);
    expect_step(traffic_older_reads != 0, "no fill for a half-quad ahead of a packet came after its transfer");
    set_stalls(0, 100, 0, 10, 0);
    flush_and_compare("the flushes and layout changes under traffic");
  endtask

  // Draws around a texture invalidate, one quad row of white half-quads with writes
  // off, so that replace writes each filtered texel to its own pixel
  localparam int DRAW_HALF_QUADS = 8;
  localparam int REDRAW_FIRST_SLOT = 16;

  task automatic send_draw(int quad_y, bit pin_first, logic [15:0] first_u, logic [15:0] first_v,
                           bit pin_last, logic [15:0] last_u, logic [15:0] last_v);
    texture_desc_t texture = sent.settings.texture[0];
    for (int n = 0; n < DRAW_HALF_QUADS; n++) begin
      logic [15:0] u [2];
      logic [15:0] v [2];
      for (int i = 0; i < 2; i++) begin
        u[i] = stimulus.coordinate(int'(texture.log2_width));
        v[i] = stimulus.coordinate(int'(texture.log2_height));
      end
      if (pin_first && n == 0) begin
        u[0] = first_u;
        v[0] = first_v;
      end
      if (pin_last && n == DRAW_HALF_QUADS - 1) begin
        u[1] = last_u;
        v[1] = last_v;
      end
      send_quad(n, quad_y, 0, 2'b11, n == 0, 0,
                link_beats::make_fragment(24'h0, u[0], v[0], 32'hFFFF_FFFF),
                link_beats::make_fragment(24'h0, u[1], v[1], 32'hFFFF_FFFF));
    end
  endtask

  // Texture lines of one fragment's bilinear footprint
  function automatic void footprint_lines(texture_desc_t texture, logic [15:0] u, logic [15:0] v,
                                          output line_addr_t lines [4]);
    for (int corner = 0; corner < 4; corner++) begin
      int x = rop_ref_pkg::wrap_texel(int'(u[15:4]) + corner % 2, int'(texture.log2_width), texture.clamp_u);
      int y = rop_ref_pkg::wrap_texel(int'(v[15:4]) + corner / 2, int'(texture.log2_height), texture.clamp_v);
      lines[corner] = tile_line(texture.base, int'(texture.log2_width) - 2, x / 4, y / 4);
    end
  endfunction

  // The last step of a draw samples lines at (last_u, last_v) and the texture path
  // keeps them as checked. The L2 copy of the texture then changes, a texture
  // invalidate follows, and the first step of the next draw samples (next_u,
  // next_v). It must read its lines from the L2 again and filter the new texels.
  // Back to back 0 lets the slice go idle before the invalidate. Back to back 1
  // queues the invalidate and the next draw right behind the draw, and changes the
  // L2 when the draw's last outcome comes at the late point, which is after its
  // texels were read and before the invalidate can apply. Reload 1 loads the same
  // descriptor again in the invalidating packet.
  task automatic redraw_round(int round, string shape, int log2_size, logic [15:0] last_u, logic [15:0] last_v,
                              logic [15:0] next_u, logic [15:0] next_v, bit back_to_back, bit reload);
    texture_desc_t texture = make_texture(REDRAW_FIRST_SLOT + round, log2_size, log2_size, 0, 0);
    config_beat_t beat = '0;
    config_beat_t invalidate = '0;
    line_addr_t kept [4];
    line_addr_t sampled [4];
    int outcomes;
    int waited = 0;

    // Load the descriptor and the first texels
    wait_idle();
    beat.set_texture = 4'b0001;
    beat.texture[0] = texture;
    send_config(beat);
    preset_texture(texture, 32'h1111_0000 + 32'(round), 1);
    footprint_lines(texture, last_u, last_v, kept);
    footprint_lines(texture, next_u, next_v, sampled);
    invalidate.texture_invalidate = 1;
    invalidate.set_texture = {3'b000, reload};
    invalidate.texture[0] = texture;

    // Draw, change the L2 copy, invalidate and draw again
    u_link.announce($sformatf("config: invalidate between draws, %0s, last step on lines 0x%07h to 0x%07h, next on 0x%07h to 0x%07h, %0s",
                              shape, kept[0], kept[3], sampled[0], sampled[3],
                              back_to_back ? "queued right behind" : "after an idle slice"));
    outcomes = u_link.outcomes;
    send_draw(4 * round, 0, 16'h0, 16'h0, 1, last_u, last_v);
    if (back_to_back) begin
      send_config(invalidate);
      send_draw(4 * round + 1, 1, next_u, next_v, 0, 16'h0, 16'h0);
    end
    while (u_link.outcomes < outcomes + DRAW_HALF_QUADS) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      give_up_after(waited, "outcome of the first draw");
    end
    if (!back_to_back) begin
      wait_idle();
    end
    expect_step(outcome_back(1).late, "last half-quad of the first draw not tested at the late point");
    expect_step(u_l2.reads.size() == 0, "a texture read of the first draw still open when its texels change");
    preset_texture(texture, 32'h2222_0000 + 32'(round), 1);
    $display("[%0.1f ns] config: invalidate between draws, texels changed in the L2", $realtime);
    u_l2.request_log.delete();
    u_l2.keep_log = 1;
    if (!back_to_back) begin
      send_config(invalidate);
      send_draw(4 * round + 1, 1, next_u, next_v, 0, 16'h0, 16'h0);
    end
    wait_idle();
    u_l2.keep_log = 0;

    // Check that the next draw read its first step's lines again
    for (int corner = 0; corner < 4; corner++) begin
      if (!line_read(ID_TEXTURE, sampled[corner])) begin
        fail("texture", $sformatf("line 0x%07h not read from the L2 after the texture invalidate", sampled[corner]));
      end
    end
    flush_and_compare($sformatf("the draws around invalidate %0d", round + 1));
  endtask

  // Review case S6, a texture line kept as checked across a texture invalidate
  task automatic invalidate_between_draws();
    enter_phase("config: texture invalidate between draws");
    default_layout(DEPTH_ALWAYS, 0, BLEND_REPLACE);
    layout.depth_base = DEPTH_BASE + 26'h4000;
    layout.color_base = COLOR_BASE + 26'h4000;
    preset_depth(0, 0, 32, 64, '{24'h000000});
    send_config(layout);
    redraw_round(0, "4 x 4 texture", 2, 16'h0018, 16'h0028, 16'h0018, 16'h0028, 0, 0);
    redraw_round(1, "4 x 4 texture", 2, 16'h0018, 16'h0028, 16'h0028, 16'h0008, 1, 0);
    redraw_round(2, "16 x 16 texture, two of four lines shared", 4, 16'h0038, 16'h0038, 16'h0038, 16'h0014, 1, 0);
    redraw_round(3, "16 x 16 texture at the repeat seam, descriptor reloaded", 4, 16'h00F8, 16'h00F8, 16'h00F8,
                 16'h00F4, 0, 1);
  endtask

  task automatic test_core_reset();
    int waited = 0;
    alias_layout(BLEND_ADD);
    send_config(layout);
    send_strips(2);

    // Stall the L2 with write-backs queued, then reset while one is offered
    while (u_l2.writes_taken < 4) begin
      wait_fabric(1);
      give_up_after(waited, "write-back");
    end
    u_l2.hold_ready = 1;
    wait_fabric(40);
    while (!(fab_req_valid && fab_req_write)) begin
      u_l2.hold_ready = 0;
      wait_fabric(1);
      u_l2.hold_ready = 1;
      wait_fabric(2);
      give_up_after(waited, "write-back offered");
    end
    #0.31;
    pulse_core_reset();
    send_strips(1);
    wait_core(6);
    u_l2.hold_ready = 0;

    // Reset again while fills are outstanding
    wait_reads_outstanding(3);
    #0.57;
    pulse_core_reset();
    send_strips(1);
    flush_and_compare("the resets with write-backs held and fills outstanding");

    // Sweep the reset over the phases of a write-back crossing to the fabric side
    for (int step = 0; step < RESET_SWEEP_STEPS; step++) begin
      reset_in_write_backs(step);
    end

    resets_at_phases(0);
    held_write_across_core_reset(0, 24'h700000, 24'h600000);
    late_sync_core_resets();
    core_resets_with_slow_l2();
  endtask

  // Core resets while a slow L2 holds reads of the same caches. A core reset on
  // the idle slice starts the phase as after power-up. Each round then sends four
  // half-quads on a tile row that is not cached, each on a depth and a color line
  // of its own. The next reset falls once the L2 holds the first round's reads,
  // and the later ones follow before the L2 has answered any of them.
  localparam int SLOW_L2_LATENCY = 400;
  localparam int SLOW_L2_ROUNDS = 4;
  localparam int RESET_AFTER_READS_CYCLES = 20;
  localparam int RESET_GAP_CYCLES = 120;

  task automatic send_miss_row(int tile_y);
    for (int tile_x = 0; tile_x < 4; tile_x++) begin
      send_quad(2 * tile_x, 2 * tile_y, 0, 2'b11, tile_x == 0, 0, plain_fragment(24'h400000),
                plain_fragment(24'h400000));
    end
  endtask

  task automatic core_resets_with_slow_l2();
    int waited = 0;
    int first_beats;
    int last_row = 2 * (SLOW_L2_ROUNDS - 1);

    // Configure a slow L2 and a freshly reset core
    enter_phase("core_reset: core resets while a slow L2 holds reads");
    wait_idle();
    set_stalls(0, 100, 0, SLOW_L2_LATENCY, 0);
    default_layout(DEPTH_ALWAYS, 0, BLEND_REPLACE);
    #0.43;
    pulse_core_reset();
    preset_depth(0, 0, 16, 8 * SLOW_L2_ROUNDS, '{24'h000000});
    wait_idle();
    u_l2.watch_reset_order = 1;
    first_beats = u_l2.first_response_beats;

    // Miss on four depth and four color lines
    u_link.announce("core_reset: slow L2, four misses on tile row 0");
    send_miss_row(0);
    while (u_l2.outstanding[ID_DEPTH] < OUTSTANDING_READS || u_l2.outstanding[ID_COLOR] < OUTSTANDING_READS) begin
      wait_fabric(1);
      give_up_after(waited, "depth and color reads of tile row 0");
    end
    $display("[%0.1f ns] core_reset: the L2 holds %0d depth and %0d color reads at fabric cycle %0d", $realtime,
             u_l2.outstanding[ID_DEPTH], u_l2.outstanding[ID_COLOR], u_l2.cycle);
    wait_core(RESET_AFTER_READS_CYCLES);

    // Reset the core alone, clear of a core_clk edge, then miss on another tile row
    for (int round = 1; round < SLOW_L2_ROUNDS; round++) begin
      @(posedge core_clk);
      #0.43;
      expect_step(u_l2.first_response_beats == first_beats, "the L2 answered a read before the last core reset");
      if (round == SLOW_L2_ROUNDS - 1) begin
        u_l2.request_log.delete();
        u_l2.keep_log = 1;
      end
      $display("[%0.1f ns] core_reset: slow L2, reset %0d of %0d with %0d reads held in the L2", $realtime, round,
               SLOW_L2_ROUNDS - 1, u_l2.reads.size());
      pulse_core_reset();
      u_link.announce($sformatf("core_reset: slow L2, four misses on tile row %0d", 2 * round));
      send_miss_row(2 * round);
      if (round < SLOW_L2_ROUNDS - 1) begin
        wait_fabric(RESET_GAP_CYCLES);
      end
    end
    wait_idle();
    u_l2.keep_log = 0;
    u_l2.watch_reset_order = 0;

    // Check that the last row read its depth lines
    for (int tile_x = 0; tile_x < 4; tile_x++) begin
      line_addr_t address = tile_line(layout.depth_base, int'(layout.depth_pitch_log2), tile_x, last_row);
      expect_step(line_read(ID_DEPTH, address), $sformatf("no read of depth line 0x%07h after the last core reset",
                                                         address));
    end
    $display("[%0.1f ns] core_reset: slow L2, %0d reads taken, at most %0d of one cache outstanding at the L2 in this run",
             $realtime, u_l2.reads_taken, u_l2.peak_outstanding);
    set_stalls(0, 100, 0, 10, 0);
    flush_and_compare("the core resets with a slow L2");
  endtask

  // Open the L2 model's core reset window just ahead of a fabric_clk edge, and assert
  // the core reset just after it. The fabric side's pin synchronizer takes the old
  // level at that edge, as one that resolves late after the pin fell just before the
  // edge would, and no core_clk edge lies in between. The beat that the L2 takes at
  // the edge counts as the one offered when the pin fell, and up to three more reads
  // are allowed.
  task automatic pulse_core_reset_late_sync();
    u_l2.open_core_reset_window();
    @(posedge fabric_clk);
    #(LATE_SYNC_AFTER_EDGE_NS);
    core_rst_n = 0;
    $display("[%0.1f ns] core reset %0.2f ns after the fabric_clk edge at which the L2 window opened", $realtime,
             LATE_SYNC_AFTER_EDGE_NS);
    u_link.discard_in_flight();
    sent.reset();
    send_config(layout);
    #(RESET_PULSE_NS);
    core_rst_n = 1;
  endtask

  // Tiles of the late synchronizer cases, one tile row for each attempt
  localparam int LATE_SYNC_TILES = 6;
  localparam int LATE_SYNC_ATTEMPTS = 6;
  localparam int BURST_SLOT = 20;
  localparam int BURST_SETTLE_CYCLES = 24;

  // Send one half-quad on each tile of a row, in either order, sampling the
  // textures other than the burst's
  task automatic send_tile_row(int tile_y, bit reverse, logic [23:0] depth);
    for (int n = 0; n < LATE_SYNC_TILES; n++) begin
      int tile_x = reverse ? LATE_SYNC_TILES - 1 - n : n;
      send_quad(2 * tile_x, 2 * tile_y, n % 2, 2'b11, n == 0, stimulus.below(3),
                link_beats::make_fragment(depth, 16'(stimulus.next()), 16'(stimulus.next()), stimulus.color()),
                link_beats::make_fragment(depth, 16'(stimulus.next()), 16'(stimulus.next()), stimulus.color()));
    end
  endtask

  // Texel coordinate at the corner where four tiles of the burst texture meet
  function automatic logic [15:0] tile_corner(int tile);
    return 16'((4 * tile + 3) * 16 + 8);
  endfunction

  // Queue four texture fills, let the L2 take one beat a cycle from the edge at which
  // the core reset pin falls, with the first fill offered there. A step whose footprint
  // covers four new lines, with its depth and color lines present, sends them. The
  // fabric side must drop the response to every read that it took before it saw the
  // reset, the third after the offered one too. Depths are preset per pixel from
  // several values, so a response handed to a later fill of another line changes
  // outcomes or colors.
  task automatic late_sync_attempt(int attempt);
    int tile_x = 2 * (attempt % 4);
    int tile_y = 2 * (attempt / 4);
    int waited = 0;
    realtime core_phase;

    // Fill the depth and color lines of the row
    wait_idle();
    send_tile_row(attempt, 0, 24'h3FFFFF);
    wait_idle();

    // Queue the four texture fills behind a held L2
    u_link.announce($sformatf("core_reset: late synchronizer %0d of %0d, burst texture tiles (%0d, %0d) to (%0d, %0d)",
                              attempt + 1, LATE_SYNC_ATTEMPTS, tile_x, tile_y, tile_x + 1, tile_y + 1));
    u_l2.hold_ready = 1;
    send_quad(0, 2 * attempt, 0, 2'b11, 1, 3,
              link_beats::make_fragment(24'h000000, tile_corner(tile_x), tile_corner(tile_y), stimulus.color()),
              link_beats::make_fragment(24'h000000, tile_corner(tile_x), tile_corner(tile_y + 4), stimulus.color()));
    while (!(fab_req_valid && fab_req_id == ID_TEXTURE)) begin
      wait_fabric(1);
      give_up_after(waited, "texture fill");
    end
    wait_core(BURST_SETTLE_CYCLES);

    // Release the L2 so that it takes the first fill at the reset edge, chosen clear of core_clk edges
    do begin
      @(posedge fabric_clk);
      #0.3;
      core_phase = $realtime + 2.2 - core_period_ns * $floor(($realtime + 2.2) / core_period_ns);
    end while (core_phase > 0.4 && core_phase < 0.6);
    u_l2.hold_ready = 0;
    @(posedge fabric_clk);
    #1.2;
    u_l2.window_read_limit = WINDOW_READS_LATE;
    pulse_core_reset_late_sync();

    // Touch the same lines again in the other order, and the burst's lines
    u_link.announce($sformatf("core_reset: late synchronizer %0d, tile row %0d again", attempt + 1, attempt));
    send_tile_row(attempt, 1, 24'h3FFFFF);
    send_quad(2, 2 * attempt, 1, 2'b11, 0, 3,
              link_beats::make_fragment(24'h000000, tile_corner(tile_x), tile_corner(tile_y + 4), stimulus.color()),
              link_beats::make_fragment(24'h000000, tile_corner(tile_x), tile_corner(tile_y), stimulus.color()));
    wait_idle();
    $display("[%0.1f ns] core_reset: late synchronizer %0d, %0d reads taken after the offered beat", $realtime,
             attempt + 1, u_l2.window_reads);
    u_l2.window_read_limit = u_l2.WINDOW_READS;
    flush_and_compare($sformatf("late synchronizer reset %0d", attempt + 1));
  endtask

  task automatic late_sync_core_resets();
    enter_phase("core_reset: resets that the fabric side sees one edge late");
    set_stalls(0, 100, 0, 10, 0);
    default_layout(DEPTH_LESS, 1, BLEND_ADD);
    layout.depth_base = DEPTH_BASE + 26'h5000;
    layout.color_base = COLOR_BASE + 26'h5000;
    layout.texture[3] = make_texture(BURST_SLOT, 5, 5, 0, 0);
    preset_depth(0, 0, 4 * LATE_SYNC_TILES, 4 * LATE_SYNC_ATTEMPTS,
                 '{24'h200000, 24'h3FFFFF, 24'h400000, 24'h400001, 24'hFFFFFF});
    send_config(layout);
    u_l2.window_reads_peak = 0;
    for (int attempt = 0; attempt < LATE_SYNC_ATTEMPTS; attempt++) begin
      late_sync_attempt(attempt);
    end
    $display("[%0.1f ns] core_reset: at most %0d reads taken after the offered beat of a late synchronizer reset",
             $realtime, u_l2.window_reads_peak);
    expect_step(u_l2.window_reads_peak == WINDOW_READS_LATE, "no core reset let the third read through");
  endtask

  // Reset a fixed time after the L2 took the first beat of a write-back, with the
  // time moved on by 0.37 ns each step so that the resets spread over the phases
  // of the next write-back's two beats. Even steps reset in the stream of a flush and
  // odd steps among dirty evictions. Traffic then resumes and a flush checks the
  // memory, while the L2 model checks that every write it sees has both beats.
  task automatic reset_in_write_backs(int step);
    int waited = 0;
    int beats;
    int offset_ps = 100 + (370 * step) % 2500;
    string traffic = "evictions";

    send_strips(1, 8);
    if (step % 2 == 0) begin
      config_beat_t beat = '0;
      beat.flush = 1;
      traffic = "a flush";
      send_config(beat);
      while (u_link.send_queue.size() != 0) begin
        wait_core(1);
      end
    end
    beats = u_l2.first_write_beats + 1 + step % 3;
    while (u_l2.first_write_beats < beats) begin
      wait_fabric(1);
      give_up_after(waited, "write-back");
    end
    #(offset_ps / 1000.0);
    $display("[%0.1f ns] core reset %0d of %0d in %s, %0d ps after a write-back began", $realtime, step + 1,
             RESET_SWEEP_STEPS, traffic, offset_ps);
    pulse_core_reset();
    send_strips(1, 4);
    flush_and_compare($sformatf("core reset %0d", step + 1));
  endtask

  // Stop the run when the traffic that a test waits for never comes
  task automatic give_up_after(inout int waited, input string what);
    waited++;
    if (waited > IDLE_TIMEOUT_CYCLES) begin
      fail("watchdog", $sformatf("no %s after %0d fabric cycles in phase \"%s\"", what, waited, current_phase));
      end_run();
    end
  endtask

  // Wait until the L2 holds the given number of unanswered reads, or give up
  // after a while when the traffic keeps fewer in flight
  task automatic wait_reads_outstanding(int count);
    for (int cycle = 0; cycle < 200 && u_l2.reads.size() < count; cycle++) begin
      wait_fabric(1);
    end
  endtask

  // Reset the fabric side right after the third next first beat of a write (the
  // L2 holds half of it) or of a response (the slice holds half of the fill)
  task automatic fabric_reset_after_first_beat(bit response);
    int count = response ? u_l2.first_response_beats : u_l2.first_write_beats;
    int waited = 0;
    while ((response ? u_l2.first_response_beats : u_l2.first_write_beats) <= count + 2) begin
      @(posedge fabric_clk);
      #0.2;
      give_up_after(waited, response ? "response" : "write-back");
    end
    pulse_fabric_reset();
  endtask

  task automatic test_fabric_reset();
    alias_layout(BLEND_ALPHA);
    send_config(layout);
    send_strips(3);

    // Reset between the two beats of a write, then of a response
    fabric_reset_after_first_beat(0);
    wait_fabric(30);
    fabric_reset_after_first_beat(1);

    // Reset with several reads outstanding
    wait_fabric(30);
    wait_reads_outstanding(3);
    #0.43;
    pulse_fabric_reset();

    resets_at_phases(1);
    held_write_across_core_reset(1, 24'h700000, 24'h600000);
  endtask

  // Random link gaps, L2 ready and response gaps in percent, and the L2 latency
  task automatic set_stalls(int gap_percent, int ready_percent, int response_gap_percent,
                            int latency, int latency_spread);
    u_link.gap_percent = gap_percent;
    u_l2.ready_percent = ready_percent;
    u_l2.response_gap_percent = response_gap_percent;
    u_l2.latency = latency;
    u_l2.latency_spread = latency_spread;
  endtask

  task automatic test_backpressure();
    default_layout(DEPTH_LEQUAL, 1, BLEND_ALPHA);
    layout.depth_pitch_log2 = 5;
    layout.color_pitch_log2 = 5;
    preset_depth(0, 0, 128, 64, '{24'h400000, 24'h400002, 24'hFFFFFF});
    send_config(layout);
    set_stalls(30, 60, 30, 4, 20);
    send_random_traffic(800, 64, 32, 2);
  endtask

  // Let exactly one request beat through a held L2
  task automatic release_one_beat();
    u_l2.hold_ready = 0;
    @(posedge fabric_clk);
    #0.3;
    u_l2.hold_ready = 1;
    @(posedge fabric_clk);
    #0.3;
  endtask

  // Hold the L2 and pass other beats one at a time until the first beat of the
  // given depth write-back is offered
  task automatic hold_until_write_offered(line_addr_t address);
    int waited = 0;
    u_l2.hold_ready = 1;
    wait_fabric(2);
    #0.3;
    while (!(fab_req_valid && fab_req_write && !fab_req_last && fab_req_id == ID_DEPTH &&
             fab_req_addr == address)) begin
      if (fab_req_valid) begin
        release_one_beat();
      end else begin
        @(posedge fabric_clk);
        #0.3;
      end
      give_up_after(waited, $sformatf("write-back of line 0x%07h", address));
    end
  endtask

  // Fail a directed case whose sequence did not happen as built, since it then
  // proves nothing about its counterexample
  function automatic void expect_step(bit happened, string text);
    if (!happened) begin
      fail("bench", $sformatf("case not reached: %s", text));
    end
  endfunction

  // Outcome of the given half-quad counted back from the latest, which is 1
  function automatic outcome_t outcome_back(int back);
    return u_link.recent[u_link.recent.size() - back];
  endfunction

  function automatic fragment_t plain_fragment(logic [23:0] depth);
    return link_beats::make_fragment(depth, 16'h0010, 16'h0010, 32'h80FF_4020);
  endfunction

  task automatic send_pair(int quad_y, logic [23:0] depth, int gap = 0, int quad_x = 0);
    send_quad(quad_x, quad_y, 0, 2'b11, 0, 0, plain_fragment(depth), plain_fragment(depth), gap);
  endtask

  // Set the prediction bit of an idle slice with one half-quad on the given quad.
  // A hidden one tested at either point leaves the bit 0 and a visible one
  // leaves it 1. Depth writes stay off, so the stored depth is kept.
  task automatic steer_prediction(int quad_y, bit late, int quad_x = 0);
    send_depth(late ? DEPTH_ALWAYS : DEPTH_NEVER, 0);
    send_pair(quad_y, 24'hFFFFFF, 0, quad_x);
  endtask

  // Placement of the bypass cases. The half-quads between a pair use three present
  // lines in tile column 1. Every attempt takes a tile row of its own for its pair
  // (column 3) and its leader (column 2), so both lines start absent and preset.
  localparam int BYPASS_OTHER_QUAD_X = 2;
  localparam int BYPASS_LEADER_QUAD_X = 4;
  localparam int BYPASS_PAIR_QUAD_X = 6;
  localparam int BYPASS_TILE_ROWS = 60;
  localparam int QUEUE_SETTLE_CYCLES = 12;
  localparam int QUEUE_TIMEOUT_CYCLES = 200;

  int bypass_row = 1;
  logic [23:0] bypass_depth = 24'h700000;

  // Whether the L2 took a depth read of the line since its log was cleared
  function automatic bit depth_line_read(line_addr_t address);
    foreach (u_l2.request_log[n]) begin
      if (!u_l2.request_log[n].write && u_l2.request_log[n].id == ID_DEPTH &&
          u_l2.request_log[n].address == address) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Run one arrangement of a bypass pair and return how many cycles apart the two
  // outcomes came, or -1 when not all were tested at the intended point. The L2 is
  // held while the half-quads are taken, so A, or the leader when there is one,
  // waits at entry for its missing depth line while the rest queue behind it. The
  // leader is hidden at the early point and visible at the late point, so that it
  // leaves the prediction bit alone. A passes and writes, and B passes only if it
  // misses A's depth.
  task automatic bypass_attempt(int depth_func, bit late, bit leader, int ahead, int between,
                                output int apart);
    int pair_quad_y = 2 * bypass_row;
    int count = int'(leader) + ahead + between + 2;
    line_addr_t pair_line = tile_line(layout.depth_base, int'(layout.depth_pitch_log2),
                                      BYPASS_PAIR_QUAD_X / 2, bypass_row);
    line_addr_t leader_line = tile_line(layout.depth_base, int'(layout.depth_pitch_log2),
                                        BYPASS_LEADER_QUAD_X / 2, bypass_row);
    logic [23:0] first = bypass_depth;
    logic [23:0] second = (depth_func == DEPTH_LESS) ? first + 24'd1 : first;
    logic [23:0] other = first + 24'd8;
    int outcomes;
    int waited = 0;
    string shape;
    string results = "";
    bit queued;
    bit fill_read;
    bit same_point = 1;

    if (bypass_row >= BYPASS_TILE_ROWS) begin
      fail("bench", "bypass cases ran out of preset tile rows");
    end
    shape = $sformatf("%0s%0sA, %0sB", leader ? "leader, " : "", ahead != 0 ? "1 other, " : "",
                      between != 0 ? $sformatf("%0d other, ", between) : "");

    // Warm the other lines, and the pair's line behind a leader, and steer the test point
    steer_prediction(0, late, BYPASS_OTHER_QUAD_X);
    send_pair(2, 24'hFFFFFF, 0, BYPASS_OTHER_QUAD_X);
    send_pair(4, 24'hFFFFFF, 0, BYPASS_OTHER_QUAD_X);
    if (leader) begin
      send_pair(pair_quad_y, 24'hFFFFFF, 0, BYPASS_PAIR_QUAD_X);
    end
    send_depth(depth_func, 1);
    wait_idle();

    // Queue the half-quads behind the held fill
    outcomes = u_link.outcomes;
    u_l2.request_log.delete();
    u_l2.keep_log = 1;
    u_l2.hold_ready = 1;
    u_link.announce($sformatf("spare: bypass, function %0d, %0s point, depths 0x%06h then 0x%06h, %0s",
                              depth_func, late ? "late" : "early", first, second, shape));
    if (leader) begin
      send_pair(pair_quad_y, late ? first + 24'd4 : 24'h800000, 0, BYPASS_LEADER_QUAD_X);
    end
    for (int n = 0; n < ahead; n++) begin
      send_pair(2 * n, other, 0, BYPASS_OTHER_QUAD_X);
    end
    send_pair(pair_quad_y, first, 0, BYPASS_PAIR_QUAD_X);
    for (int n = ahead; n < ahead + between; n++) begin
      send_pair(2 * n, other, 0, BYPASS_OTHER_QUAD_X);
    end
    send_pair(pair_quad_y, second, 0, BYPASS_PAIR_QUAD_X);
    while ((u_link.send_queue.size() != 0 || u_link.offered) && waited < QUEUE_TIMEOUT_CYCLES) begin
      wait_core(1);
      waited++;
    end
    wait_core(QUEUE_SETTLE_CYCLES);
    queued = u_link.send_queue.size() == 0 && !u_link.offered && u_link.outcomes == outcomes;
    u_l2.hold_ready = 0;
    wait_idle();
    u_l2.keep_log = 0;
    fill_read = depth_line_read(leader ? leader_line : pair_line);

    // Check that the arrangement ran as built
    for (int back = count; back >= 1; back--) begin
      results = {results, $sformatf(" %0d", outcome_back(back).result_cycle)};
      same_point &= outcome_back(back).late == late;
    end
    apart = int'(outcome_back(1).result_cycle - outcome_back(between + 2).result_cycle);
    $display("[%0.1f ns] spare: bypass, outcomes in cycles%s, %0s, pair %0d apart, pass %b then %b", $realtime,
             results, same_point ? "all at that point" : "not all at that point", apart,
             outcome_back(between + 2).pass, outcome_back(1).pass);
    expect_step(queued, "bypass half-quads not all taken behind the held fill");
    expect_step(fill_read, "bypass half-quad that should wait did not miss");
    expect_step(outcome_back(between + 2).pass == 2'b11 && outcome_back(1).pass == 2'b00,
                "bypass pair's first half-quad failed or its second passed");
    if (!same_point) begin
      apart = -1;
    end
    bypass_depth -= 24'h10;
    bypass_row++;
  endtask

  // Depth pipeline model, bypass finding: two half-quads A and B on the same pixels
  // whose tests reach the compare 1, 2 and 3 cycles apart, at both test points and
  // with functions less and notequal. The check takes at most one half-quad every
  // two cycles, so only half-quads that queued behind one waiting for its fill can
  // meet at the compare closer than that. Arrangements are tried until the outcomes
  // show the wanted distance, first with distance - 1 others filling the gap
  // between A and B, then with fewer. For each, A itself waits first, then a leader
  // waits with A and B behind it, then a leader with one other ahead of A. When the
  // gap is filled, the outcomes from A to B come on consecutive cycles. The outcome
  // comes a fixed 3 cycles after the test enters the depth unit, so the distance
  // between outcomes is the distance at the compare. The arrangement that meets
  // depends on the pipeline. On this slice the first half-quad behind a waiting one
  // enters 3 cycles after it, and late half-quads keep the 2-cycle spacing of the
  // check through the texture stages.
  task automatic spare_bypass_distances();
    int functions [2] = '{DEPTH_LESS, DEPTH_NOTEQUAL};

    $display("[%0.1f ns] spare: bypass, same pixels 1 to 3 cycles apart at the compare", $realtime);
    for (int function_index = 0; function_index < 2; function_index++) begin
      for (int late = 0; late < 2; late++) begin
        for (int distance = 1; distance <= 3; distance++) begin
          int apart = 0;
          string tried = "";
          for (int between = distance - 1; between >= 0 && apart != distance; between--) begin
            for (int leader = 0; leader < 2 && apart != distance; leader++) begin
              for (int ahead = 0; ahead <= leader && apart != distance; ahead++) begin
                bypass_attempt(functions[function_index], late, leader, ahead, between, apart);
                tried = {tried, $sformatf(" %0d", apart)};
              end
            end
          end
          $display("[%0.1f ns] spare: bypass, function %0d, %0s point, distance %0d, arrangements met%s cycles apart",
                   $realtime, functions[function_index], late ? "late" : "early", distance, tried);
          expect_step(apart == distance, $sformatf("no arrangement brought a bypass pair %0d cycles apart, %0s point",
                                                   distance, late ? "late" : "early"));
        end
      end
    end
  endtask

  // Depth requests of two lines in the order the L2 took them, as R1 for a read
  // of the first line, W2 for a write-back of the second and so on
  function automatic string line_requests(line_addr_t first_line, line_addr_t second_line);
    string taken = "";
    foreach (u_l2.request_log[n]) begin
      if (u_l2.request_log[n].id == ID_DEPTH &&
          (u_l2.request_log[n].address == first_line || u_l2.request_log[n].address == second_line)) begin
        taken = {taken, taken == "" ? "" : " ", u_l2.request_log[n].write ? "W" : "R",
                    u_l2.request_log[n].address == first_line ? "1" : "2"};
      end
    end
    return taken;
  endfunction

  // Send A and B back to back on two depth lines of one cache entry (tile rows 8
  // apart), then each line again, one failing and one passing, and log the L2's
  // requests. The first line is filled clean beforehand when it should be present,
  // which also steers the test point, and otherwise a line of another entry steers.
  // Check that A and B were taken back to back and A was tested at the given point.
  task automatic shared_entry_round(string name, int first_row, int second_row, bit late, bit present,
                                    logic [23:0] depth, output line_addr_t lines [2], output string requests);
    int apart;
    lines[0] = tile_line(layout.depth_base, int'(layout.depth_pitch_log2), 0, first_row / 2);
    lines[1] = tile_line(layout.depth_base, int'(layout.depth_pitch_log2), 0, second_row / 2);

    // Steer the test point
    steer_prediction(present ? first_row : 0, late);
    send_depth(DEPTH_LESS, 1);
    wait_idle();
    u_l2.request_log.delete();
    u_l2.keep_log = 1;

    // Send both lines, then both again
    u_link.announce($sformatf("spare: %0s, %0s point, A on line 0x%07h %0s, B on line 0x%07h missing, back to back",
                              name, late ? "late" : "early", lines[0], present ? "present" : "missing", lines[1]));
    send_pair(first_row, depth);
    send_pair(second_row, depth);
    send_pair(first_row, depth + 24'd1);
    send_pair(second_row, depth - 24'd1);
    wait_idle();
    u_l2.keep_log = 0;

    // Check that the pair ran back to back
    apart = int'(outcome_back(3).taken_cycle - outcome_back(4).taken_cycle);
    requests = line_requests(lines[0], lines[1]);
    $display("[%0.1f ns] spare: %0s, A and B taken %0d cycle apart, A at the %0s point, outcomes %b %b %b %b, requests %s",
             $realtime, name, apart, outcome_back(4).late ? "late" : "early", outcome_back(4).pass,
             outcome_back(3).pass, outcome_back(2).pass, outcome_back(1).pass, requests);
    expect_step(apart == 1, $sformatf("%0s pair not taken in consecutive cycles", name));
    expect_step(outcome_back(4).late == late, $sformatf("%0s pair's A at the other test point", name));
  endtask

  // Depth pipeline model, shared entry cases, run at both test points. With both
  // lines missing (present 0) B has to wait at the lookahead check until A has its
  // result, so A's line is read, written and written back before B's line is read.
  // The entry is empty at the early point and holds a dirty line at the late point.
  //
  // The two-cycle check's case (present 1) has line X present and clean, then A on
  // X and B on Y. B's first check cycle falls while A's pin is still pending, so B
  // must wait at the check until A has its result. Had B taken the entry while X
  // looked clean, X would be dropped without a write-back and A's depth lost. The
  // L2 must therefore see X written back with A's depth before Y is read, both
  // must pass, and A's depth must fail the half-quad that reads X back.
  task automatic spare_shared_entry(bit present);
    int quad_rows [4][2] = '{'{6, 22}, '{38, 54}, '{10, 26}, '{42, 58}};
    logic [23:0] depth = present ? 24'h5C0000 : 24'h600000;
    string name = present ? "pending pin" : "shared entry";

    $display("[%0.1f ns] spare: %0s, A and B back to back on one depth entry, A's line %0s", $realtime, name,
             present ? "present and clean" : "missing");
    for (int late = 0; late < 2; late++) begin
      int round = 2 * int'(present) + late;
      line_addr_t lines [2];
      string requests;
      int element = element_index(0, 2 * quad_rows[round][0]);
      logic [31:0] written [2] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
      shared_entry_round(name, quad_rows[round][0], quad_rows[round][1], late, present, depth, lines, requests);
      if (!present) begin
        expect_step(requests.substr(0, 7) == "R1 W1 R2",
                    $sformatf("shared entry requests begin %s instead of R1 W1 R2", requests));
      end else begin
        // Find the depth that X's first write-back carried
        foreach (u_l2.request_log[n]) begin
          if (u_l2.request_log[n].write && u_l2.request_log[n].id == ID_DEPTH &&
              u_l2.request_log[n].address == lines[0] && written[0] == 32'hFFFF_FFFF) begin
            written[0] = u_l2.request_log[n].data[32*element +: 32];
            written[1] = u_l2.request_log[n].data[32*(element + 1) +: 32];
          end
        end
        $display("[%0.1f ns] spare: pending pin, X written back with 0x%06h 0x%06h", $realtime,
                 written[0][23:0], written[1][23:0]);

        // Check the order, the outcomes and the write-back
        expect_step(outcome_back(4).pass == 2'b11 && outcome_back(3).pass == 2'b11 &&
                    outcome_back(2).pass == 2'b00 && outcome_back(1).pass == 2'b11,
                    "pending pin outcomes are not pass, pass, fail, pass");
        expect_step(requests.substr(0, 4) == "W1 R2",
                    $sformatf("pending pin requests begin %s instead of W1 R2", requests));
        expect_step(written[0] == {8'h00, depth} && written[1] == {8'h00, depth},
                    "line X's write-back does not carry A's depth");
      end
      depth -= 24'h10;
    end
  endtask

  // Lines of the L2 protocol case, one depth entry
  localparam int LINE_A_QUAD_ROW = 0;
  localparam int LINE_B_QUAD_ROW = 16;

  // Start a write-back of dirty line A by a miss on B, let the L2 take its first
  // beat, then assert a core reset and let the L2 take the second beat during it
  task automatic split_write_back_by_core_reset(logic [23:0] depth);
    line_addr_t line_a = tile_line(layout.depth_base, int'(layout.depth_pitch_log2), 0, 0);
    realtime reset_start;
    int writes;

    u_link.announce($sformatf("spare: count, line A written with 0x%06h and evicted by a miss on B", depth));
    send_pair(LINE_A_QUAD_ROW, depth);
    send_pair(LINE_B_QUAD_ROW, depth);
    hold_until_write_offered(line_a);
    expect_step(fab_req_data[23:0] == depth, "line A's write-back does not carry its depth");
    release_one_beat();
    expect_step(u_l2.write_open && u_l2.write_head.address == line_a, "the L2 did not take beat 0 of line A");
    $display("[%0.1f ns] spare: count, the L2 took beat 0 of line A, core reset with beat 1 let through",
             $realtime);

    writes = u_l2.writes_taken;
    reset_start = $realtime;
    u_l2.hold_ready = 0;
    pulse_core_reset();
    expect_step(u_l2.writes_taken == writes + 1 && u_l2.last_write_time > reset_start &&
                u_l2.last_write_time < reset_start + RESET_PULSE_NS,
                "the L2 did not take beat 1 of line A during the core reset");
    $display("[%0.1f ns] spare: count, the L2 took beat 1 of line A %0.2f ns into the core reset", $realtime,
             u_l2.last_write_time - reset_start);
  endtask

  // L2 protocol model finding: a write-back that fabric_if finishes after a core
  // reset must not count as accepted. After the split write-back of line A, A is
  // filled again, written with a new depth and written back by a miss on B
  // (flush 0) or by a flush (flush 1). The fabric reset comes while the L2 holds
  // back A's write-back, which is the first after the core reset on a miss and
  // follows the color line's on a flush. A count one step ahead would have
  // retired it already, so the reissue would miss it. The L2 must end with the
  // new depth of A, and a depth test that reads A back must see it.
  task automatic spare_write_back_count(bit flush, logic [23:0] old_depth, logic [23:0] new_depth);
    line_addr_t line_a = tile_line(layout.depth_base, int'(layout.depth_pitch_log2), 0, 0);
    logic [23:0] landed_probe = old_depth + 24'h040000;
    logic [23:0] new_probe = new_depth + 24'h040000;
    int writes;
    int first_beats;
    int writes_since_reset;

    $display("[%0.1f ns] spare: count, write-back finished after a core reset, then a fabric reset (%0s)",
             $realtime, flush ? "flush" : "eviction");
    split_write_back_by_core_reset(old_depth);

    // Refill A, which fails against the depth that landed, then write it
    u_link.announce($sformatf("spare: count, line A filled again, 0x%06h must fail, 0x%06h writes it",
                              landed_probe, new_depth));
    send_pair(LINE_A_QUAD_ROW, landed_probe);
    send_pair(LINE_A_QUAD_ROW, new_depth);
    if (flush) begin
      config_beat_t beat = '0;
      beat.flush = 1;
      send_config(beat);
    end else begin
      send_pair(LINE_B_QUAD_ROW, new_depth);
    end

    // Reset the fabric side while the L2 holds back A's write-back
    writes_since_reset = u_l2.writes_taken;
    hold_until_write_offered(line_a);
    expect_step(fab_req_data[23:0] == new_depth, "line A's write-back does not carry its new depth");
    writes = u_l2.writes_taken;
    first_beats = u_l2.first_write_beats;
    writes_since_reset = writes - writes_since_reset;
    $display("[%0.1f ns] spare: count, line A's write-back held with %0d write-backs ahead of it, fabric reset",
             $realtime, writes_since_reset);
    expect_step(flush || writes_since_reset == 0, "a write-back ahead of line A's after the core reset");
    pulse_fabric_reset();
    u_l2.hold_ready = 0;
    expect_step(u_l2.first_write_beats == first_beats, "the L2 took a beat of line A's write-back before the fabric reset ended");

    // Check that A's new depth reached the L2 and comes back on a read
    if (flush) begin
      u_link.announce("spare: count, line A evicted clean by a miss on B");
      send_pair(LINE_B_QUAD_ROW, 24'hFFFFFF);
    end
    wait_idle();
    $display("[%0.1f ns] spare: count, L2 holds 0x%06h for line A", $realtime,
             l2_memory.read_element(line_a, 0) & 32'hFF_FFFF);
    expect_step(l2_memory.read_element(line_a, 0) == {8'h00, new_depth},
                "line A's new depth never reached the L2");
    u_link.announce($sformatf("spare: count, line A read back, 0x%06h must fail", new_probe));
    send_pair(LINE_A_QUAD_ROW, new_probe);
    wait_idle();
    expect_step(outcome_back(1).pass == 2'b00, "read-back of line A passed");
    flush_and_compare($sformatf("the write-back count case with %0s", flush ? "a flush" : "an eviction"));
  endtask

  // Placement of the pinned entry cases: tile rows from 60 on, fresh and preset
  localparam int PINNED_FIRST_TILE_ROW = 60;
  localparam int PINNED_ROUND_TILE_ROWS = 8;

  // Whether the L2 took a read of the line for the given cache since its log was cleared
  function automatic bit line_read(logic [1:0] id, line_addr_t address);
    foreach (u_l2.request_log[n]) begin
      if (!u_l2.request_log[n].write && u_l2.request_log[n].id == id && u_l2.request_log[n].address == address) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // H0, H1 and H2 back to back on one depth and color entry (x = 0, 32 and 0 on
  // one row) or, for color alone, on one color entry (rows 16 pixels apart at
  // x = 0). H1 misses on the entry that H0 has pinned, while H2 would hit H0's
  // line. Entry is stalled by H0's own fill, which the L2 holds back (stall 0),
  // by a drain after H0 is found hidden at the late point (stall 1), or not at
  // all (stall 2). H2 must see H0's depth, and nothing may hang.
  task automatic pinned_entry_round(bit color_only, int stall, int round);
    string stalls [3] = '{"H0 waiting for its held fill", "a drain after H0 is hidden late", "no stall"};
    int tile_row = PINNED_FIRST_TILE_ROW + PINNED_ROUND_TILE_ROWS * round;
    int quad_y = 2 * tile_row;
    int other_quad_x = color_only ? 0 : 16;
    int other_quad_y = color_only ? quad_y + 8 : quad_y;
    bit late = stall == 1;
    logic [23:0] first = late ? 24'hFFFFFF : 24'h600000;
    logic [23:0] third = late ? 24'h7F0000 : 24'h600001;
    line_addr_t first_line = tile_line(layout.depth_base, int'(layout.depth_pitch_log2), 0, tile_row);
    line_addr_t first_color = tile_line(layout.color_base, int'(layout.color_pitch_log2), 0, tile_row);
    int outcomes;
    int waited = 0;
    bit queued;
    string requests = "";

    // Steer the test point, with H0's line present unless its fill is to be held
    steer_prediction(stall == 0 ? quad_y + 2 : quad_y, late, 0);
    send_depth(DEPTH_LESS, 1);
    wait_idle();

    outcomes = u_link.outcomes;
    u_l2.request_log.delete();
    u_l2.keep_log = 1;
    u_l2.hold_ready = stall == 0;
    u_link.announce($sformatf("spare: pinned entry, %0s, H0 (0, %0d), H1 (%0d, %0d), H2 (0, %0d), %0s",
                              color_only ? "color alone" : "depth and color", 2 * quad_y, 2 * other_quad_x,
                              2 * other_quad_y, 2 * quad_y, stalls[stall]));
    send_pair(quad_y, first, 0, 0);
    send_pair(other_quad_y, 24'h700000, 0, other_quad_x);
    send_pair(quad_y, third, 0, 0);
    while ((u_link.send_queue.size() != 0 || u_link.offered) && waited < QUEUE_TIMEOUT_CYCLES) begin
      wait_core(1);
      waited++;
    end
    queued = u_link.send_queue.size() == 0 && !u_link.offered && u_link.outcomes == outcomes;
    if (stall == 0) begin
      wait_core(QUEUE_SETTLE_CYCLES);
      queued &= u_link.outcomes == outcomes;
      u_l2.hold_ready = 0;
    end
    wait_idle();
    u_l2.keep_log = 0;

    // Check that the arrangement ran as built
    foreach (u_l2.request_log[n]) begin
      requests = {requests, $sformatf(" %0s%0d:%07h", u_l2.request_log[n].write ? "W" : "R",
                                      u_l2.request_log[n].id, u_l2.request_log[n].address)};
    end
    $display("[%0.1f ns] spare: pinned entry, outcomes %b%0s %b%0s %b%0s, requests%0s", $realtime,
             outcome_back(3).pass, outcome_back(3).late ? " late" : "", outcome_back(2).pass,
             outcome_back(2).late ? " late" : "", outcome_back(1).pass, outcome_back(1).late ? " late" : "",
             requests);
    expect_step(queued, "H0, H1 and H2 not all taken before H0's outcome");
    expect_step(outcome_back(3).late == late, "H0 tested at the other point");
    if (stall == 0) begin
      expect_step(line_read(color_only ? ID_COLOR : ID_DEPTH, color_only ? first_color : first_line),
                  "H0 did not miss");
    end
  endtask

  // Younger hits on an entry that an older lookahead miss waits for
  task automatic spare_pinned_entry();
    int round = 0;
    $display("[%0.1f ns] spare: pinned entry, H1 misses on H0's pinned entry while H2 would hit it", $realtime);
    preset_depth(0, 4 * PINNED_FIRST_TILE_ROW, 64, 4 * PINNED_ROUND_TILE_ROWS * 6, '{24'h800000});
    for (int color_only = 0; color_only < 2; color_only++) begin
      for (int stall = 0; stall < 3; stall++) begin
        pinned_entry_round(color_only, stall, round);
        round++;
      end
    end
    flush_and_compare("the pinned entry cases");
  endtask

  // Write-back H of line A held whole in fabric_if by the L2 across a core reset
  // alone. New half-quads and a flush queue behind H before the L2 takes it, and
  // the L2 then holds back the flush's write-back W of A. Flush done must wait for
  // W's last beat. With fabric 1 the L2 takes W's first beat and a fabric reset
  // follows, and W must still reach the L2.
  task automatic held_write_across_core_reset(bit fabric, logic [23:0] old_depth, logic [23:0] new_depth);
    string run = fabric ? "fabric_reset" : "core_reset";
    line_addr_t line_a;
    realtime reset_end;
    realtime accepted;
    int flushes;
    int waited = 0;
    config_beat_t beat = '0;

    enter_phase($sformatf("%0s: write-back held whole across a core reset, then a flush%0s", run,
                          fabric ? " and a fabric reset" : ""));
    wait_idle();
    set_stalls(0, 100, 0, 10, 0);
    default_layout(DEPTH_LESS, 1, BLEND_ADD);
    layout.depth_base = DEPTH_BASE + 26'h3000;
    layout.color_base = COLOR_BASE + 26'h3000;
    preset_depth(0, 0, 16, 64, '{24'h800000});
    send_config(layout);
    line_a = tile_line(layout.depth_base, int'(layout.depth_pitch_log2), 0, 0);

    // Hold A's write-back whole in fabric_if and reset the core
    u_link.announce($sformatf("%0s: line A written with 0x%06h and evicted by a miss on B", run, old_depth));
    send_pair(LINE_A_QUAD_ROW, old_depth);
    send_pair(LINE_B_QUAD_ROW, old_depth);
    hold_until_write_offered(line_a);
    expect_step(!u_l2.write_open, "the L2 took a beat of line A's write-back");
    expect_step(fab_req_data[23:0] == old_depth, "line A's write-back does not carry its depth");
    pulse_core_reset();
    reset_end = $realtime;

    // Queue new work behind H, then let the L2 take H alone
    u_link.announce($sformatf("%0s: line A refilled behind the held write, 0x%06h writes it, flush", run, new_depth));
    send_pair(LINE_A_QUAD_ROW, old_depth + 24'h040000);
    send_pair(LINE_A_QUAD_ROW, new_depth);
    beat.flush = 1;
    send_config(beat);
    wait_fabric(40);
    expect_step(fab_req_valid && fab_req_write && fab_req_addr == line_a,
                "line A's write-back no longer offered after the core reset");
    while (!(u_l2.write_time.exists(line_a) && u_l2.write_time[line_a] > reset_end)) begin
      release_one_beat();
      give_up_after(waited, "write of line A");
    end
    $display("[%0.1f ns] %0s: the L2 took the held write of line A %0.1f ns after the core reset", $realtime, run,
             u_l2.write_time[line_a] - reset_end);
    expect_step(u_l2.write_data[line_a][23:0] == old_depth, "the held write of line A lost its depth");

    // Hold back W and check that the flush waits for it
    flushes = u_link.flushes_done;
    hold_until_write_offered(line_a);
    expect_step(fab_req_data[23:0] == new_depth, "the flush's write-back of line A does not carry its new depth");
    wait_fabric(60);
    #0.3;
    if (u_link.flushes_done != flushes) begin
      fail("result", "flush done while the L2 holds back the write-back of line A");
    end
    if (fabric) begin
      release_one_beat();
      expect_step(u_l2.write_open && u_l2.write_head.address == line_a,
                  "the L2 did not take the first beat of line A's write-back");
      $display("[%0.1f ns] %0s: the L2 holds the first beat of line A's write-back, fabric reset", $realtime, run);
      pulse_fabric_reset();
    end
    u_l2.hold_ready = 0;
    wait_idle();
    accepted = u_l2.write_time[line_a];
    $display("[%0.1f ns] %0s: the L2 took the write-back of line A at %0.1f ns, flush done at %0.1f ns", $realtime,
             run, accepted, u_link.last_flush_done_time);
    expect_step(u_link.flushes_done == flushes + 1, "no flush done after the write-back of line A");
    if (u_link.last_flush_done_time < accepted || u_l2.write_data[line_a][23:0] != new_depth) begin
      fail("result", "flush done before the L2 took the last beat of line A's new write-back");
    end

    // Read A back
    u_link.announce($sformatf("%0s: line A read back, 0x%06h must fail", run, new_depth + 24'h040000));
    send_pair(LINE_A_QUAD_ROW, new_depth + 24'h040000);
    flush_and_compare($sformatf("the write held across a core reset%0s", fabric ? " and a fabric reset" : ""));
  endtask

  // Reset one domain alone with fills outstanding, at a given time before an edge
  // of the other domain's clock. Even steps wait for reads held in the L2 and odd
  // steps for the first beat of a response taken by the slice.
  localparam int PHASE_STEPS = 12;

  task automatic reset_at_phase(bit fabric, int step);
    real before_edge [6] = '{0.01, 0.05, 0.2, 0.45, 0.7, 0.95};
    real period = fabric ? core_period_ns : 1.25;
    int beats = u_l2.first_response_beats;
    int waited = 0;

    send_strips(1, 8);
    if (step % 2 == 0) begin
      wait_reads_outstanding(3);
    end else begin
      while (u_l2.first_response_beats == beats) begin
        wait_fabric(1);
        give_up_after(waited, "response");
      end
    end
    if (fabric) begin
      @(posedge core_clk);
    end else begin
      @(posedge fabric_clk);
    end
    #(period - before_edge[step % 6]);
    enter_phase($sformatf("%0s_reset: reset %0d of %0d, %0.2f ns before a %0s edge, %0d reads held in the L2",
                          fabric ? "fabric" : "core", step + 1, PHASE_STEPS, before_edge[step % 6],
                          fabric ? "core_clk" : "fabric_clk", u_l2.reads.size()));
    if (fabric) begin
      pulse_fabric_reset();
    end else begin
      pulse_core_reset();
      send_strips(1, 4);
    end
  endtask

  task automatic resets_at_phases(bit fabric);
    for (int step = 0; step < PHASE_STEPS; step++) begin
      reset_at_phase(fabric, step);
    end
    flush_and_compare($sformatf("the %0s resets at phases of the other clock", fabric ? "fabric" : "core"));
  endtask

  task automatic test_spare();
    default_layout(DEPTH_LESS, 1, BLEND_ADD);
    preset_depth(0, 0, 16, 4 * BYPASS_TILE_ROWS, '{24'h800000});
    send_config(layout);

    // Run the counterexamples of the pipeline and protocol models
    spare_bypass_distances();
    spare_shared_entry(0);
    spare_shared_entry(1);
    spare_write_back_count(0, 24'h700000, 24'h600000);
    spare_write_back_count(1, 24'h580000, 24'h500000);
    spare_pinned_entry();

    // Send mixed traffic
    u_link.announce("spare: mixed traffic");
    default_layout(DEPTH_LEQUAL, 1, BLEND_ALPHA);
    layout.depth_pitch_log2 = 6;
    layout.color_pitch_log2 = 6;
    layout.texture[0] = make_texture(0, 8, 8, 0, 1);
    layout.depth_base = DEPTH_BASE + 26'h1000;
    preset_depth(0, 0, 256, 64, '{24'h400000, 24'h400001, 24'h400003, 24'h000000, 24'hFFFFFF});
    send_config(layout);
    set_stalls(10, 85, 10, 8, 8);
    send_random_traffic(500, 128, 32, 3);
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog", $sformatf("run did not finish in time, hung in phase \"%s\"", current_phase));
    end_run();
  end

  // Run one test
  initial begin
    int seed = 1;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    stimulus = new(scramble(32'(seed)) ^ 32'h51CE_0000);
    create_memories();
    sent = new(reference_memory);
    $display("[%0.1f ns] test %s, seed %0d, core period %0.3f ns", $realtime, test_name, seed, core_period_ns);

    // Power-up reset, released in each domain at its own time
    #10.3;
    core_rst_n = 1;
    #1.1;
    fabric_rst_n = 1;
    u_link.check_reset_gating = 1;
    u_l2.check_reset_gating = 1;

    case (test_name)
      "workload": test_workload();
      "depth": test_depth();
      "blend": test_blend();
      "texture": test_texture();
      "hazards": test_hazards();
      "predict": test_predict();
      "alias": test_alias();
      "config": test_config();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "backpressure": test_backpressure();
      "spare": test_spare();
      default: begin
        fail("bench", $sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase

    wait_idle();
    finish_run();
  end

endmodule
