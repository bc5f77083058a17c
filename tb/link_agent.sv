// Fragment link driver and outcome scoreboard

module link_agent
  import rop_pkg::*;
  import rop_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         frag_valid,
  output logic [255:0] frag_data,
  input  logic         frag_ready,
  input  logic         frag_result_valid,
  input  logic [1:0]   frag_result_pass,
  input  logic         frag_result_late,
  input  logic         frag_result_flush_done
);

  typedef struct {
    logic [255:0] data;
    int gap;
    string note;
  } queued_beat_t;

  typedef struct {
    logic [255:0] data;
    longint cycle;
  } taken_beat_t;

  rop_ref_pkg::reference_model model;
  rop_ref_pkg::prediction_checker prediction;

  // Beats waiting to be offered, and beats taken but not yet resolved
  queued_beat_t send_queue [$];
  taken_beat_t taken [$];
  logic offered;
  int gap_left;

  // Print every transfer and outcome
  bit trace = 0;

  // Percent chance of one more idle cycle before a beat
  int gap_percent = 0;
  random_stream random = new(32'h0F4A_0001);

  // Counters
  longint cycle = 0;
  longint first_take_cycle = -1;
  longint last_outcome_cycle = 0;
  int beats_taken = 0;
  int outcomes = 0;
  int fragments = 0;
  int late_outcomes = 0;
  int pending_flushes = 0;
  int flushes_done = 0;
  int last_latency = 0;
  realtime last_flush_done_time = 0;
  logic last_late;
  logic reset_seen;

  // Latest outcomes, oldest first, for tests that check a sequence
  localparam int RECENT_OUTCOMES = 8;
  outcome_t recent [$];

  // Judge the reset gating only after power-up, when reset has acted
  logic check_reset_gating = 0;

  function automatic bit is_config(logic [255:0] data);
    return data[255:254] == KIND_CONFIG;
  endfunction

  // Progress note printed when the next queued beat is taken
  string next_note = "";

  function automatic void announce(string text);
    next_note = text;
  endfunction

  // Queue a beat behind the given number of idle cycles
  function automatic void send(logic [255:0] data, int gap = 0);
    send_queue.push_back('{data: data, gap: gap, note: next_note});
    next_note = "";
  endfunction

  function automatic int half_quads_in_flight();
    int count = 0;
    foreach (taken[i]) begin
      if (!is_config(taken[i].data)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit flush_in_flight();
    foreach (taken[i]) begin
      config_beat_t beat = taken[i].data;
      if (is_config(taken[i].data) && beat.flush) begin
        return 1;
      end
    end
    return pending_flushes != 0;
  endfunction

  function automatic bit idle();
    return send_queue.size() == 0 && !offered && half_quads_in_flight() == 0 && !flush_in_flight();
  endfunction

  // Buffers as every half-quad older than each pending flush left them
  line_t flush_images [$][line_addr_t];

  // Apply the configuration packet at the head of the taken beats
  function automatic void apply_head_config();
    config_beat_t beat = taken.pop_front().data;
    model.apply_config(beat);
    if (beat.flush) begin
      pending_flushes++;
      flush_images.push_back(reference_memory.lines);
    end
  endfunction

  // At a flush done pulse the L2 must already hold every line as the half-quads
  // older than the flush left it. A line that a younger half-quad has changed since
  // is skipped, because its eviction may land before the pulse.
  function automatic void check_flushed_lines();
    line_t image [line_addr_t] = flush_images.pop_front();
    int mismatches = 0;
    foreach (image[address]) begin
      if (l2_memory.read_line(address) != image[address] &&
          reference_memory.read_line(address) == image[address]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail("result", $sformatf("flush done, but the L2 does not hold line 0x%07h as the half-quads before the flush left it",
                                   address));
        end
      end
    end
    if (mismatches > 4) begin
      fail("result", $sformatf("flush done, but the L2 differs in %0d lines in all", mismatches));
    end
  endfunction

  // Take the memory from the L2 once the writes finished by the fabric side after
  // a core reset have landed. The first outcome or flush after the reset needs a
  // fill that queues behind them, so that is the moment to copy.
  function automatic void settle_memory();
    if (reference_stale) begin
      reference_memory.copy_from(l2_memory);
      reference_stale = 0;
    end
  endfunction

  // Drop everything in flight at a core reset
  function automatic void discard_in_flight();
    send_queue.delete();
    taken.delete();
    offered = 0;
    gap_left = -1;
    frag_valid = 0;
    pending_flushes = 0;
    flush_images.delete();
    model.reset();
    prediction.reset();
    reference_stale = 1;
  endfunction

  // Check one outcome against the model
  function automatic void resolve_outcome();
    quad_beat_t beat;
    logic [1:0] expected;
    string problem;

    settle_memory();
    while (taken.size() != 0 && is_config(taken[0].data)) begin
      apply_head_config();
    end
    if (taken.size() == 0) begin
      fail("result", "outcome with no half-quad in flight");
      return;
    end

    beat = taken[0].data;
    expected = model.run_half_quad(beat);
    if (frag_result_pass !== expected) begin
      fail("result", $sformatf("%s taken at cycle %0d: pass %b, expected %b",
                               link_beats::describe_quad(beat), taken[0].cycle, frag_result_pass, expected));
    end
    problem = prediction.check(frag_result_late, expected != 0, beat.coverage != 0);
    if (problem != "") begin
      fail("result", $sformatf("%s taken at cycle %0d: late %b, %s",
                               link_beats::describe_quad(beat), taken[0].cycle, frag_result_late, problem));
    end

    // The outcome appeared after the previous edge
    last_latency = int'(cycle - 1 - taken[0].cycle) - FRAG_IN_DELAY;
    last_late = frag_result_late;
    recent.push_back('{taken_cycle: taken[0].cycle, result_cycle: cycle - 1, pass: frag_result_pass,
                      late: frag_result_late});
    if (recent.size() > RECENT_OUTCOMES) begin
      void'(recent.pop_front());
    end
    last_outcome_cycle = cycle - 1;
    outcomes++;
    late_outcomes += int'(frag_result_late);
    fragments += $countones(beat.coverage);
    void'(taken.pop_front());
  endfunction

  // Match a flush done pulse with its packet
  function automatic void resolve_flush();
    settle_memory();
    if (pending_flushes == 0) begin
      while (taken.size() != 0 && is_config(taken[0].data) && pending_flushes == 0) begin
        apply_head_config();
      end
    end
    if (pending_flushes == 0) begin
      fail("result", "flush done with no flush behind every older half-quad");
      return;
    end
    pending_flushes--;
    flushes_done++;
    last_flush_done_time = $realtime;
    check_flushed_lines();
  endfunction

  // Sample at each rising edge, drive shortly after it
  initial begin
    frag_valid = 0;
    frag_data = '0;
    offered = 0;
    gap_left = -1;
    reset_seen = 0;
    create_memories();
    model = new(reference_memory);
    prediction = new();
    trace = $test$plusargs("trace");

    forever begin
      @(posedge clk);
      cycle++;

      if (!rst_n || reset_seen) begin
        if (check_reset_gating && frag_ready) begin
          fail("link", "frag_ready high while the core side is in reset");
        end
        if (check_reset_gating && frag_result_valid) begin
          fail("result", "frag_result_valid high while the core side is in reset");
        end
        reset_seen = 0;
      end else begin
        if (frag_valid && frag_ready) begin
          taken.push_back('{data: frag_data, cycle: cycle});
          if (send_queue[0].note != "") begin
            enter_phase(send_queue[0].note);
          end
          void'(send_queue.pop_front());
          offered = 0;
          beats_taken++;
          if (trace) begin
            $display("[%0.1f ns] link: cycle %0d took %s", $realtime, cycle,
                     is_config(frag_data) ? $sformatf("configuration 0x%064h", frag_data) : link_beats::describe_quad(frag_data));
          end
          if (first_take_cycle < 0 && !is_config(frag_data)) begin
            first_take_cycle = cycle;
          end
        end
        if (trace && (frag_result_valid || frag_result_flush_done)) begin
          $display("[%0.1f ns] result: cycle %0d valid %b pass %b late %b flush done %b", $realtime, cycle,
                   frag_result_valid, frag_result_pass, frag_result_late, frag_result_flush_done);
        end
        if (frag_result_valid) begin
          resolve_outcome();
        end
        if (frag_result_flush_done) begin
          resolve_flush();
        end
      end

      #(DRIVE_DELAY);
      if (!offered) begin
        frag_valid = 0;
        if (send_queue.size() != 0) begin
          if (gap_left < 0) begin
            gap_left = send_queue[0].gap;
            while (gap_percent != 0 && random.chance(gap_percent)) begin
              gap_left++;
            end
          end
          if (gap_left > 0) begin
            gap_left--;
          end else begin
            frag_valid = 1;
            frag_data = send_queue[0].data;
            offered = 1;
            gap_left = -1;
          end
        end
      end
    end
  end

  always @(negedge rst_n) begin
    reset_seen = 1;
  end

endmodule
