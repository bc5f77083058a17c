// Testbench utilities

package rop_tb_pkg;

  import rop_pkg::*;

  typedef logic [511:0] line_t;

  // Time to wait after a clock edge before driving inputs
  localparam realtime DRIVE_DELAY = 0.1;

  // Cycles from the link transfer to entry into the depth unit
  localparam int FRAG_IN_DELAY = 3;

  // Mismatch count
  int error_count = 0;
  localparam int PRINTED_ERRORS = 40;

  function automatic void fail(string source, string text);
    error_count++;
    if (error_count <= PRINTED_ERRORS) begin
      $display("ERROR %0.3f ns %s: %s", $realtime, source, text);
    end
    if (error_count == PRINTED_ERRORS + 1) begin
      $display("ERROR %0.3f ns: further mismatches are counted but not printed", $realtime);
    end
  endfunction

  // Phase that the run is in, named by the watchdog when a run hangs
  string current_phase = "power-up";

  function automatic void enter_phase(string name);
    current_phase = name;
    $display("[%0.1f ns] %s", $realtime, name);
  endfunction

  // Outcome as seen on the result port, with the cycle its half-quad was taken
  // and the cycle it appeared in
  typedef struct {
    longint taken_cycle;
    longint result_cycle;
    logic [1:0] pass;
    logic late;
  } outcome_t;

  // Repeatable random numbers (xorshift32), one stream per user
  class random_stream;
    logic [31:0] state;

    function new(logic [31:0] seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Fill pattern of memory that no test has preset
  function automatic logic [31:0] scramble(logic [31:0] value);
    logic [31:0] mixed;
    mixed = value * 32'h9E37_79B1;
    mixed ^= mixed >> 15;
    mixed *= 32'h2C1B_3C6D;
    mixed ^= mixed >> 12;
    mixed *= 32'h297A_2D39;
    mixed ^= mixed >> 15;
    return mixed;
  endfunction

  function automatic line_t initial_line(line_addr_t address);
    line_t line;
    for (int element = 0; element < 16; element++) begin
      line[32*element +: 32] = scramble({address, element[5:0]});
    end
    return line;
  endfunction

  // Line-addressed memory, 64-byte lines, byte b of a line in bits 8b+7:8b
  class line_memory;
    line_t lines [line_addr_t];

    function line_t read_line(line_addr_t address);
      if (lines.exists(address)) begin
        return lines[address];
      end
      return initial_line(address);
    endfunction

    function void write_line(line_addr_t address, line_t line);
      lines[address] = line;
    endfunction

    function logic [31:0] read_element(line_addr_t address, int element);
      line_t line = read_line(address);
      return line[32*element +: 32];
    endfunction

    function void write_element(line_addr_t address, int element, logic [31:0] value);
      line_t line = read_line(address);
      line[32*element +: 32] = value;
      lines[address] = line;
    endfunction

    function void copy_from(line_memory other);
      lines = other.lines;
    endfunction
  endclass

  // Memory behind the fabric port and the reference model's own copy, created by
  // whichever module starts first because static initialization has no order
  line_memory l2_memory;
  line_memory reference_memory;

  // Set from a core reset until the reference copy is taken from the L2 again
  bit reference_stale = 0;

  function automatic void create_memories();
    if (l2_memory == null) begin
      l2_memory = new;
    end
    if (reference_memory == null) begin
      reference_memory = new;
    end
  endfunction

  // Compare two memories word by word over every line either has written
  function automatic int compare_memories(line_memory observed, line_memory expected, string source);
    int mismatches = 0;
    line_addr_t addresses [line_addr_t];
    foreach (observed.lines[address]) addresses[address] = address;
    foreach (expected.lines[address]) addresses[address] = address;
    $display("[%0.1f ns] %s: comparing %0d lines", $realtime, source, addresses.size());
    foreach (addresses[address]) begin
      line_t seen = observed.read_line(address);
      line_t wanted = expected.read_line(address);
      for (int word = 0; word < 8; word++) begin
        if (seen[64*word +: 64] !== wanted[64*word +: 64]) begin
          mismatches++;
          fail(source, $sformatf("line 0x%07h word %0d is 0x%016h, expected 0x%016h",
                                 address, word, seen[64*word +: 64], wanted[64*word +: 64]));
        end
      end
    end
    return mismatches;
  endfunction

  // Line address of tile (tile_x, tile_y) of a buffer
  function automatic line_addr_t tile_line(line_addr_t base, int pitch_log2, int tile_x, int tile_y);
    logic [31:0] offset;
    offset = (32'(tile_y) << pitch_log2) + 32'(tile_x);
    return base + line_addr_t'(offset);
  endfunction

  function automatic int element_index(int x, int y);
    return 4 * (y % 4) + (x % 4);
  endfunction

  // Beat builders, kept in a class so that the simulator calls them instead of
  // expanding them at every use
  class link_beats;
    static function fragment_t make_fragment(logic [23:0] depth, logic [15:0] u, logic [15:0] v,
                                             logic [31:0] color);
      fragment_t fragment;
      fragment.depth = depth;
      fragment.u = u;
      fragment.v = v;
      fragment.color = color;
      return fragment;
    endfunction

    static function logic [255:0] make_quad(int quad_x, int quad_y, int row, logic [1:0] coverage,
                                            logic span_start, int texture_index,
                                            fragment_t left, fragment_t right);
      quad_beat_t beat;
      beat = '0;
      beat.kind = KIND_QUAD;
      beat.quad_x = 10'(quad_x);
      beat.quad_y = 10'(quad_y);
      beat.row = 1'(row);
      beat.coverage = coverage;
      beat.span_start = span_start;
      beat.texture_index = 2'(texture_index);
      beat.fragment[0] = left;
      beat.fragment[1] = right;
      return beat;
    endfunction

    static function string describe_quad(logic [255:0] data);
      quad_beat_t beat = data;
      return $sformatf("quad (%0d, %0d) row %0d coverage %b texture %0d depths 0x%06h 0x%06h",
                       beat.quad_x, beat.quad_y, beat.row, beat.coverage, beat.texture_index,
                       beat.fragment[0].depth, beat.fragment[1].depth);
    endfunction
  endclass

  // Random fragment values with the corner cases weighted up
  class stimulus_stream extends random_stream;
    function new(logic [31:0] seed);
      super.new(seed);
    endfunction

    function logic [7:0] channel();
      case (below(8))
        0: return 8'd0;
        1: return 8'd255;
        2: return 8'd127;
        3: return 8'd128;
        4: return 8'd1;
        default: return 8'(next());
      endcase
    endfunction

    function logic [31:0] color();
      return {channel(), channel(), channel(), channel()};
    endfunction

    function logic [1:0] coverage(int partial_percent);
      if (!chance(partial_percent)) begin
        return 2'b11;
      end
      return 2'(1 + below(2));
    endfunction

    // Texture coordinate near the seams and tile rows of an axis of 2^log2_size texels
    function logic [15:0] coordinate(int log2_size);
      int size = 1 << log2_size;
      int fraction = below(16);
      int texel;
      case (below(6))
        0: texel = size - 1;
        1: texel = 4 * below(size / 4) + 3;
        2: texel = size * (1 + below(4)) - 1;
        3: texel = 4095 - below(2);
        4: texel = below(size);
        default: texel = below(4096);
      endcase
      return 16'((texel << 4) | fraction);
    endfunction
  endclass

endpackage
