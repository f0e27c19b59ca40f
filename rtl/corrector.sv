module corrector
  import dpd_pkg::*;
(
  input  logic                            clk,
  input  logic [3:0][14:0]                square,
  input  logic [3:0][15:0]                cube,
  input  logic [3:0][15:0]                sample,
  input  logic [TAPS-1:0][COEF_WIDTH-1:0] square_coefficient,
  input  logic [TAPS-1:0][COEF_WIDTH-1:0] cube_coefficient,
  output logic [3:0][30:0]                total
);

  localparam int DIGITS = COEF_WIDTH / 2;
  localparam int WIDTH = 31;

  // radix-4 digits of a coefficient: negative, single and double for each pair of bits
  function automatic logic [3*DIGITS-1:0] booth_digits(input logic [COEF_WIDTH-1:0] value);
    logic [COEF_WIDTH:0] padded;
    logic [DIGITS-1:0]   negative;
    logic [DIGITS-1:0]   single;
    logic [DIGITS-1:0]   double;
    padded = {value, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      negative[i] = padded[2 * i + 2];
      single[i] = padded[2 * i + 1] ^ padded[2 * i];
      double[i] = (padded[2 * i + 2] & !padded[2 * i + 1] & !padded[2 * i]) | (!padded[2 * i + 2] & padded[2 * i + 1] & padded[2 * i]);
    end
    return {negative, single, double};
  endfunction

  // Each lane keeps its own copy of the coefficients, recoded one cycle late, so that a digit
  // drives one lane of rows and not four.
  logic [3:0][TAPS-1:0][3*DIGITS-1:0] square_digits;
  logic [3:0][TAPS-1:0][3*DIGITS-1:0] cube_digits;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < TAPS; m++) begin
        square_digits[k][m] <= booth_digits(square_coefficient[m]);
        cube_digits[k][m] <= booth_digits(cube_coefficient[m]);
      end
    end
  end

  // the previous word supplies the taps of the earlier samples
  logic [3:0][14:0] square_previous;
  logic [3:0][15:0] cube_previous;

  always_ff @(posedge clk) begin
    square_previous <= square;
    cube_previous <= cube;
  end

  logic [3:0][TAPS-1:0][15:0] square_tap;
  logic [3:0][TAPS-1:0][15:0] cube_tap;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < TAPS; m++) begin
        square_tap[k][m] = {1'b0, (k >= m) ? square[(k - m) & 3] : square_previous[(k - m) & 3]};
        cube_tap[k][m] = (k >= m) ? cube[(k - m) & 3] : cube_previous[(k - m) & 3];
      end
    end
  end

  logic [3:0][WIDTH-1:0] square_total;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [TAPS-1:0][DIGITS+1:0][WIDTH-1:0] square_rows;
    logic [TAPS-1:0][DIGITS+1:0][WIDTH-1:0] cube_rows;
    logic [WIDTH-1:0]                       sample_row;

    for (genvar m = 0; m < TAPS; m++) begin : g_tap
      booth_rows #(
        .MULTIPLICAND_WIDTH(16),
        .DIGITS(DIGITS),
        .WIDTH(WIDTH)
      ) u_square_rows (
        .multiplicand(square_tap[k][m]),
        .negative(square_digits[k][m][3*DIGITS-1:2*DIGITS]),
        .single(square_digits[k][m][2*DIGITS-1:DIGITS]),
        .double(square_digits[k][m][DIGITS-1:0]),
        .rows(square_rows[m])
      );

      booth_rows #(
        .MULTIPLICAND_WIDTH(16),
        .DIGITS(DIGITS),
        .WIDTH(WIDTH)
      ) u_cube_rows (
        .multiplicand(cube_tap[k][m]),
        .negative(cube_digits[k][m][3*DIGITS-1:2*DIGITS]),
        .single(cube_digits[k][m][2*DIGITS-1:DIGITS]),
        .double(cube_digits[k][m][DIGITS-1:0]),
        .rows(cube_rows[m])
      );
    end

    // second-order terms with x and the rounding constant of the sum
    logic [WIDTH-1:0] square_tree_sum;
    logic [WIDTH-1:0] square_tree_carry;
    logic [WIDTH-1:0] square_sum;
    logic [WIDTH-1:0] square_carry;

    assign sample_row = WIDTH'({{15{sample[k][15]}}, sample[k]} << 11);

    carry_save_sum #(
      .ROWS(TAPS * (DIGITS + 2) + 2),
      .WIDTH(WIDTH)
    ) u_square_tree (
      .rows({square_rows, sample_row, WIDTH'(1024)}),
      .sum(square_tree_sum),
      .carry(square_tree_carry)
    );

    always_ff @(posedge clk) begin
      square_sum <= square_tree_sum;
      square_carry <= square_tree_carry;
    end

    always_ff @(posedge clk) begin
      square_total[k] <= square_sum + square_carry;
    end

    // third-order terms join the second-order sum
    logic [WIDTH-1:0] cube_tree_sum;
    logic [WIDTH-1:0] cube_tree_carry;
    logic [WIDTH-1:0] cube_sum;
    logic [WIDTH-1:0] cube_carry;

    carry_save_sum #(
      .ROWS(TAPS * (DIGITS + 2) + 1),
      .WIDTH(WIDTH)
    ) u_cube_tree (
      .rows({cube_rows, square_total[k]}),
      .sum(cube_tree_sum),
      .carry(cube_tree_carry)
    );

    always_ff @(posedge clk) begin
      cube_sum <= cube_tree_sum;
      cube_carry <= cube_tree_carry;
    end

    always_ff @(posedge clk) begin
      total[k] <= cube_sum + cube_carry;
    end
  end

endmodule
