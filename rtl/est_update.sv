module est_update
  import dpd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              coefficient_capture,
  input  logic [COEF_INDEX_WIDTH-1:0]       coefficient_index,
  input  logic [COEF_WIDTH-1:0]             coefficient_data,

  input  logic                              update_request,
  input  logic [COEF_INDEX_WIDTH-1:0]       update_index,
  input  logic [7:0]                        step,
  input  logic                              negate,
  input  logic [NCOEF-1:0][47:0]            accumulator,

  output logic                              update_valid,
  output logic [COEF_INDEX_WIDTH-1:0]       update_result_index,
  output logic [COEF_WIDTH-1:0]             update_result
);

  logic [NCOEF-1:0][COEF_WIDTH-1:0] active;

  logic                             valid1;
  logic [COEF_INDEX_WIDTH-1:0]      index1;
  logic signed [48:0]               rounded1;
  logic signed [COEF_WIDTH-1:0]     coefficient1;
  logic [47:0]                      selected_sum;
  logic [COEF_WIDTH-1:0]            selected_coefficient;
  logic [3:0]                       selected_step;
  logic [3:0]                       step1;

  logic                             valid2;
  logic [COEF_INDEX_WIDTH-1:0]      index2;
  logic signed [29:0]               delta2;
  logic signed [COEF_WIDTH-1:0]     coefficient2;

  logic signed [30:0]               updated;

  // active coefficients read back from the channel
  always_ff @(posedge clk) begin
    for (int i = 0; i < NCOEF; i++) begin
      if (rst) begin
        active[i] <= '0;
      end else if (coefficient_capture && (coefficient_index == COEF_INDEX_WIDTH'(i))) begin
        active[i] <= coefficient_data;
      end
    end
  end

  // second-order coefficients take step [3:0], third-order ones step [7:4]
  assign selected_step = (update_index < COEF_INDEX_WIDTH'(TAPS)) ? step[3:0] : step[7:4];

  always_comb begin
    selected_sum = '0;
    selected_coefficient = '0;
    for (int i = 0; i < NCOEF; i++) begin
      if (update_index == COEF_INDEX_WIDTH'(i)) begin
        selected_sum = accumulator[i];
        selected_coefficient = active[i];
      end
    end
  end

  // stage 1: add half of the step, 2^(18 + step of the order)
  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      index1 <= '0;
    end else begin
      valid1 <= update_request;
      index1 <= update_index;
    end
  end

  always_ff @(posedge clk) begin
    if (update_request) begin
      rounded1 <= $signed({selected_sum[47], selected_sum}) + (49'sd1 <<< (18 + int'(selected_step)));
      coefficient1 <= selected_coefficient;
      step1 <= selected_step;
    end else begin
      rounded1 <= '0;
      coefficient1 <= '0;
      step1 <= '0;
    end
  end

  // stage 2: shift by 19 + step
  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
      index2 <= '0;
    end else begin
      valid2 <= valid1;
      index2 <= index1;
    end
  end

  always_ff @(posedge clk) begin
    delta2 <= 30'(rounded1 >>> (19 + int'(step1)));
    coefficient2 <= coefficient1;
  end

  // step against the error's sign through h_0, then saturate to 12 bits
  assign updated = negate ? (31'(coefficient2) + 31'(delta2)) : (31'(coefficient2) - 31'(delta2));

  always_comb begin
    if (updated > 31'sd2047) begin
      update_result = 12'h7ff;
    end else if (updated < -31'sd2048) begin
      update_result = 12'h800;
    end else begin
      update_result = updated[11:0];
    end
  end

  assign update_valid = valid2;
  assign update_result_index = index2;

endmodule
