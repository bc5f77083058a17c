// Depth unit payload stages

module depth_stage_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [STAGES-1:0] stage_valid;
  logic [WIDTH-1:0]  stage_data [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else if (enable) begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  // Load data on every enabled edge. The valid bits mark the occupied stages.
  always_ff @(posedge clk) begin
    if (enable) begin
      stage_data[0] <= in_data;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_data[stage] <= stage_data[stage-1];
      end
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_data = stage_data[STAGES-1];

endmodule
