module coefficient_bank
  import dpd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 test_enable,
  input  logic                                 register_write,
  input  logic [3:0]                           register_index,
  input  logic [COEF_WIDTH-1:0]                register_data,
  input  logic                                 estimator_write,
  input  logic [9:0]                           estimator_index,
  input  logic [COEF_WIDTH-1:0]                estimator_data,
  input  logic                                 commit,
  output logic [COEF_WIDTH-1:0]                shadow_read,
  output logic [COEF_WIDTH-1:0]                active_read,
  output logic [COEF_WIDTH-1:0]                estimator_read,
  output logic [3:0][TAPS-1:0][COEF_WIDTH-1:0] square_coefficient,
  output logic [3:0][TAPS-1:0][COEF_WIDTH-1:0] cube_coefficient
);

  logic register_hit;
  logic estimator_hit;

  assign register_hit = register_write && (register_index < 4'(NCOEF));
  assign estimator_hit = estimator_write && (estimator_index < 10'(NCOEF));

  // shadow set
  logic [NCOEF-1:0][COEF_WIDTH-1:0] shadow;
  logic                             shadow_clk;

  clock_gate u_shadow_gate (
    .clk(clk),
    .enable(register_hit || estimator_hit || rst),
    .test_enable(test_enable),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    for (int i = 0; i < NCOEF; i++) begin
      if (rst) begin
        shadow[i] <= '0;
      end else if (estimator_hit && estimator_index[2:0] == 3'(i)) begin
        shadow[i] <= estimator_data;
      end else if (register_hit && register_index[2:0] == 3'(i)) begin
        shadow[i] <= register_data;
      end
    end
  end

  // the active set is held once for each lane, so that a coefficient bit drives the products of
  // one lane only; a commit loads all four copies from the shadow as it stood before this edge,
  // and they stay on the ungated clock because a gated launch would cost the product paths
  logic [3:0][NCOEF-1:0][COEF_WIDTH-1:0] active;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        active[k] <= '0;
      end else if (commit) begin
        active[k] <= shadow;
      end
    end
  end

  // third-order products start a cycle after the second-order ones
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        cube_coefficient[k] <= '0;
      end else begin
        cube_coefficient[k] <= active[k][NCOEF-1:TAPS];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      square_coefficient[k] = active[k][TAPS-1:0];
    end
  end

  // readback
  assign shadow_read = (register_index < 4'(NCOEF)) ? shadow[register_index[2:0]] : '0;
  assign active_read = (register_index < 4'(NCOEF)) ? active[0][register_index[2:0]] : '0;
  assign estimator_read = (estimator_index < 10'(NCOEF)) ? active[0][estimator_index[2:0]] : '0;

endmodule
