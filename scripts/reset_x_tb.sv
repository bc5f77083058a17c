// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic frag_ready;
  logic frag_result_valid;
  logic [1:0] frag_result_pass;
  logic frag_result_late;
  logic frag_result_flush_done;
  logic fab_req_valid;
  logic fab_rsp_ready;
  logic [19:0] scan_out;
  int failures = 0;

  always #0.5 core_clk = ~core_clk;
  always #0.625 fabric_clk = ~fabric_clk;

  rop_slice dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .fabric_clk (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .frag_valid (1'b0),
    .frag_data (256'b0),
    .frag_ready (frag_ready),
    .frag_result_valid (frag_result_valid),
    .frag_result_pass (frag_result_pass),
    .frag_result_late (frag_result_late),
    .frag_result_flush_done (frag_result_flush_done),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (1'b0),
    .fab_req_write (),
    .fab_req_last (),
    .fab_req_id (),
    .fab_req_addr (),
    .fab_req_data (),
    .fab_rsp_valid (1'b0),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_id (2'b0),
    .fab_rsp_last (1'b0),
    .fab_rsp_data (256'b0),
    .xbus_in (256'b0),
    .xbus_out (),
    .scan_en (1'b0),
    .scan_in (20'b0),
    .scan_out (scan_out)
  );

  // Check every control output for X on each core clock edge
  task automatic watch(input string phase, input int cycles);
    int unknown;
    unknown = 0;
    repeat (cycles) begin
      @(negedge core_clk);
      // Reduce with XOR, because Icarus reports every concatenation as unknown to $isunknown
      if ((^{frag_ready, frag_result_valid, frag_result_pass, frag_result_late, frag_result_flush_done,
             fab_req_valid, fab_rsp_ready}) === 1'bx) begin
        if (unknown < 3) begin
          $display("reset_x: %s at %0.1f ns: frag_ready %b result_valid %b pass %b late %b flush_done %b fab_req_valid %b fab_rsp_ready %b",
                   phase, $realtime, frag_ready, frag_result_valid, frag_result_pass, frag_result_late,
                   frag_result_flush_done, fab_req_valid, fab_rsp_ready);
        end
        unknown++;
      end
    end
    $display("reset_x: %s, %0d of %0d cycles with an unknown control output %s", phase, unknown, cycles,
             unknown ? "FAIL" : "PASS");
    if (unknown) failures++;
  endtask

  // Check that a domain in reset offers and accepts nothing
  task automatic quiet(input string phase, input logic [1:0] outputs);
    @(negedge core_clk);
    if (outputs !== 2'b00) begin
      $display("reset_x: %s, valid or ready is %b during reset FAIL", phase, outputs);
      failures++;
    end
  endtask

  initial begin
    // Power-up reset of both domains, 5 core cycles
    #5;
    quiet("both resets, core side", {frag_ready, frag_result_valid});
    quiet("both resets, fabric side", {fab_req_valid, fab_rsp_ready});
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    watch("after both resets", 40);

    // Core reset alone
    core_rst_n = 1'b0;
    #5;
    quiet("core reset", {frag_ready, frag_result_valid});
    core_rst_n = 1'b1;
    watch("after the core reset alone", 40);

    // Fabric reset alone
    fabric_rst_n = 1'b0;
    #5;
    quiet("fabric reset", {fab_req_valid, fab_rsp_ready});
    fabric_rst_n = 1'b1;
    watch("after the fabric reset alone", 40);

    $display("reset_x: %0d checks failed", failures);
    $finish;
  end

endmodule
