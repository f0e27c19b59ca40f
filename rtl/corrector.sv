module corrector
  import dpd_pkg::*;
(
  input  logic                                 clk,
  input  logic [3:0][14:0]                     square,
  input  logic [3:0][15:0]                     cube,
  input  logic [3:0][15:0]                     sample,
  input  logic [3:0][TAPS-1:0][COEF_WIDTH-1:0] square_coefficient,
  input  logic [3:0][TAPS-1:0][COEF_WIDTH-1:0] cube_coefficient,
  output logic [3:0][30:0]                     square_part,
  output logic [3:0][30:0]                     cube_part,
  output logic [3:0][15:0]                     delayed_sample
);

  // the square waits a cycle so that both orders of a word read the same coefficient set
  logic [3:0][14:0] square_late;

  always_ff @(posedge clk) begin
    square_late <= square;
  end

  // the previous word supplies the taps of the earlier samples
  logic [3:0][14:0] square_previous;
  logic [3:0][15:0] cube_previous;

  always_ff @(posedge clk) begin
    square_previous <= square_late;
    cube_previous <= cube;
  end

  logic [3:0][TAPS-1:0][14:0] square_tap;
  logic [3:0][TAPS-1:0][15:0] cube_tap;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < TAPS; m++) begin
        square_tap[k][m] = (k >= m) ? square_late[(k - m) & 3] : square_previous[(k - m) & 3];
        cube_tap[k][m] = (k >= m) ? cube[(k - m) & 3] : cube_previous[(k - m) & 3];
      end
    end
  end

  // second-order products, split on the low six coefficient bits
  logic signed [21:0] square_low [4][TAPS];
  logic signed [21:0] square_high [4][TAPS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < TAPS; m++) begin
        square_low[k][m] <= 22'($signed({1'b0, square_coefficient[k][m][5:0]}) * $signed({1'b0, square_tap[k][m]}));
        square_high[k][m] <= 22'($signed(square_coefficient[k][m][11:6]) * $signed({1'b0, square_tap[k][m]}));
      end
    end
  end

  // second-order sum
  logic signed [30:0] square_sum [4];
  logic signed [30:0] square_sum_next [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      square_sum_next[k] = '0;
      for (int m = 0; m < TAPS; m++) begin
        square_sum_next[k] = square_sum_next[k] + (31'(square_high[k][m]) <<< 6) + 31'(square_low[k][m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    square_sum <= square_sum_next;
  end

  // third-order products
  logic signed [22:0] cube_low [4][TAPS];
  logic signed [22:0] cube_high [4][TAPS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < TAPS; m++) begin
        cube_low[k][m] <= 23'($signed({1'b0, cube_coefficient[k][m][5:0]}) * $signed(cube_tap[k][m]));
        cube_high[k][m] <= 23'($signed(cube_coefficient[k][m][11:6]) * $signed(cube_tap[k][m]));
      end
    end
  end

  // third-order sum
  logic signed [30:0] cube_sum_next [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cube_sum_next[k] = '0;
      for (int m = 0; m < TAPS; m++) begin
        cube_sum_next[k] = cube_sum_next[k] + (31'(cube_high[k][m]) <<< 6) + 31'(cube_low[k][m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      cube_part[k] <= cube_sum_next[k];
      square_part[k] <= square_sum[k];
    end
  end

  // x joins the sum in the last stage
  logic [2:0][3:0][15:0] sample_delay;

  always_ff @(posedge clk) begin
    sample_delay <= {sample_delay[1:0], sample};
  end

  assign delayed_sample = sample_delay[2];

endmodule
