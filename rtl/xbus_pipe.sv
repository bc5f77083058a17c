// Pass-through bus stages

module xbus_pipe (
  input  logic         fabric_clk,
  input  logic [255:0] xbus_in,
  output logic [255:0] xbus_out
);

  logic [255:0] west_stage;
  logic [255:0] east_stage;

  // Keep both stages free of reset so the neighbor's beats pass during either reset
  always_ff @(posedge fabric_clk) begin
    west_stage <= xbus_in;
    east_stage <= west_stage;
  end

  assign xbus_out = east_stage;

endmodule
