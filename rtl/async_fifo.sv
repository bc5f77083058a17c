// Asynchronous FIFO with Gray pointers

module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic                     scan_en,

  // Write end
  input  logic                     write_clk,
  input  logic                     write_rst,
  input  logic                     write_valid,
  output logic                     write_ready,
  output logic [$clog2(DEPTH):0]   write_free,
  input  logic [WIDTH-1:0]         write_data,

  // Read end
  input  logic                     read_clk,
  input  logic                     read_rst,
  output logic                     read_valid,
  input  logic                     read_ready,
  output logic [WIDTH-1:0]         read_data
);

  localparam int ADDR = $clog2(DEPTH);
  localparam logic [ADDR:0] FULL_PATTERN = {2'b11, {(ADDR - 1){1'b0}}};

  logic [ADDR:0] write_pointer;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] write_gray_synced;
  logic [ADDR:0] read_pointer;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] read_gray_synced;
  logic [ADDR:0] read_pointer_synced;
  logic [ADDR:0] write_used;
  logic          push;
  logic          pop;
  logic [WIDTH-1:0] storage [DEPTH];

  // Write pointer and space
  gray_counter #(
    .WIDTH (ADDR + 1)
  ) u_write_pointer (
    .clk       (write_clk),
    .rst       (write_rst),
    .increment (push),
    .binary    (write_pointer),
    .gray      (write_gray)
  );

  gray_sync #(
    .WIDTH (ADDR + 1)
  ) u_read_sync (
    .clk     (write_clk),
    .rst     (write_rst),
    .gray_in (read_gray),
    .gray    (read_gray_synced),
    .binary  (read_pointer_synced)
  );

  assign write_ready = (write_gray ^ read_gray_synced) != FULL_PATTERN;
  assign push = write_valid & write_ready;
  assign write_used = write_pointer - read_pointer_synced;
  assign write_free = (ADDR + 1)'(DEPTH) - write_used;

  // Storage rows, written in the write clock domain
  for (genvar row = 0; row < DEPTH; row++) begin : gen_row
    logic             row_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (push && write_pointer[ADDR-1:0] == ADDR'(row)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      word <= write_data;
    end

    assign storage[row] = word;
  end

  // Read pointer and data
  gray_counter #(
    .WIDTH (ADDR + 1)
  ) u_read_pointer (
    .clk       (read_clk),
    .rst       (read_rst),
    .increment (pop),
    .binary    (read_pointer),
    .gray      (read_gray)
  );

  gray_sync #(
    .WIDTH (ADDR + 1)
  ) u_write_sync (
    .clk     (read_clk),
    .rst     (read_rst),
    .gray_in (write_gray),
    .gray    (write_gray_synced),
    .binary  ()
  );

  assign read_valid = read_gray != write_gray_synced;
  assign pop = read_valid & read_ready;
  assign read_data = storage[read_pointer[ADDR-1:0]];

endmodule
