module lane_phase (
  input  logic             clk,
  input  logic [47:0]      phase,
  input  logic [31:0]      remainder,
  input  logic [2:0][47:0] lane_step,
  input  logic [2:0][32:0] lane_difference,
  output logic [3:0][15:0] angle
);

  logic signed [33:0] wrap_test [3];
  logic [2:0]         wrap;
  logic [2:0][47:0]   plain;
  logic [2:0][47:0]   carried;
  logic [3:0][15:0]   angle_next;

  assign angle_next[0] = phase[47:32];

  for (genvar k = 0; k < 3; k++) begin : g_lane
    assign wrap_test[k] = $signed({2'b00, remainder}) + $signed({lane_difference[k][32], lane_difference[k]});
    assign wrap[k] = (wrap_test[k] >= 0);
    assign plain[k] = phase + lane_step[k];
    assign carried[k] = phase + lane_step[k] + 48'd1;
    assign angle_next[k + 1] = wrap[k] ? carried[k][47:32] : plain[k][47:32];
  end

  always_ff @(posedge clk) begin
    angle <= angle_next;
  end

endmodule
