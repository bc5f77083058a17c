// Pass-through bus driver and checker

module xbus_checker
  import rop_tb_pkg::*;
(
  input  logic         clk,
  output logic [255:0] xbus_in,
  input  logic [255:0] xbus_out
);

  logic [255:0] sent [2];
  int edges = 0;
  int compared = 0;
  random_stream random = new(32'h0B05_0001);

  function automatic logic [255:0] random_bus();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = random.next();
    end
    return value;
  endfunction

  // Compare each edge with the value sampled two edges earlier
  initial begin
    xbus_in = random_bus();
    forever begin
      @(posedge clk);
      edges++;
      if (edges >= 3) begin
        compared++;
        if (xbus_out !== sent[1]) begin
          fail("xbus", $sformatf("xbus_out 0x%064h, expected 0x%064h", xbus_out, sent[1]));
        end
      end
      sent[1] = sent[0];
      sent[0] = xbus_in;

      #(DRIVE_DELAY);
      xbus_in = random_bus();
    end
  end

endmodule
