module reg_bus_response (
  input  logic             clk,
  input  logic             rst,

  input  logic [5:0]       target_rsp_valid,
  input  logic [5:0][31:0] target_rsp_data,

  output logic             response_valid,
  output logic [31:0]      response_data
);

  logic [5:0]       near_valid;
  logic [5:0][31:0] near_data;
  logic [31:0]      merged_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      near_valid <= '0;
      response_valid <= 1'b0;
    end else begin
      near_valid <= target_rsp_valid;
      response_valid <= |near_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      near_data[k] <= target_rsp_valid[k] ? target_rsp_data[k] : '0;
    end
  end

  always_comb begin
    merged_data = '0;
    for (int k = 0; k < 6; k++) begin
      merged_data = merged_data | near_data[k];
    end
  end

  always_ff @(posedge clk) begin
    response_data <= merged_data;
  end

endmodule
