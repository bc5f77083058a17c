// Test outcome join

module depth_result_join #(
  parameter int DEPTH = 3
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       outcome_valid,
  input  logic [1:0] outcome_pass,
  input  logic       last_test,
  input  logic       output_open,
  output logic       enable,
  output logic [1:0] result_pass
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [1:0]            entry_pass [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] write_slot;
  logic                  queued;
  logic                  merge;
  logic                  push;
  logic                  pop;

  // Take the oldest queued outcome, or the one being compared when none waits
  assign queued = (count != '0);
  assign result_pass = queued ? entry_pass[0] : outcome_pass;
  assign enable = output_open & (~last_test | queued | outcome_valid);
  assign merge = enable & last_test;
  assign push = outcome_valid & ~(merge & ~queued);
  assign pop = merge & queued;
  assign write_slot = count - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Shift toward the head on a pop and write behind the last kept entry
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push && write_slot == COUNT_BITS'(slot)) begin
        entry_pass[slot] <= outcome_pass;
      end else if (pop && slot < DEPTH - 1) begin
        entry_pass[slot] <= entry_pass[slot+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH)))
        else $error("depth outcome queue overflow");
    end
  end

endmodule
