module power_terms (
  input  logic               clk,
  input  logic signed [15:0] mixed,
  output logic        [14:0] square,
  output logic signed [15:0] cube,
  output logic signed [15:0] delayed
);

  // square in carry-save form, then its carry-propagate add
  logic [16:0][31:0] square_rows;
  logic [31:0]       square_tree_sum;
  logic [31:0]       square_tree_carry;

  product_rows #(
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(16),
    .MULTIPLIER_SIGNED(1'b1),
    .WIDTH(32)
  ) u_square_rows (
    .multiplicand(mixed),
    .multiplier(mixed),
    .rows(square_rows)
  );

  carry_save_sum #(
    .ROWS(18),
    .WIDTH(32)
  ) u_square_tree (
    .rows({square_rows, 32'd16384}),
    .sum(square_tree_sum),
    .carry(square_tree_carry)
  );

  logic [31:0]        square_sum;
  logic [31:0]        square_carry;
  logic signed [15:0] square_sample;

  always_ff @(posedge clk) begin
    square_sum <= square_tree_sum;
    square_carry <= square_tree_carry;
    square_sample <= mixed;
  end

  logic [31:0] square_total;

  assign square_total = square_sum + square_carry;

  always_ff @(posedge clk) begin
    square <= 15'(square_total >> 15);
    delayed <= square_sample;
  end

  // cube in carry-save form
  logic [15:0][31:0] cube_rows;
  logic [31:0]       cube_tree_sum;
  logic [31:0]       cube_tree_carry;

  product_rows #(
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(15),
    .MULTIPLIER_SIGNED(1'b0),
    .WIDTH(32)
  ) u_cube_rows (
    .multiplicand(delayed),
    .multiplier(square),
    .rows(cube_rows)
  );

  carry_save_sum #(
    .ROWS(17),
    .WIDTH(32)
  ) u_cube_tree (
    .rows({cube_rows, 32'd16384}),
    .sum(cube_tree_sum),
    .carry(cube_tree_carry)
  );

  logic [31:0] cube_sum;
  logic [31:0] cube_carry;

  always_ff @(posedge clk) begin
    cube_sum <= cube_tree_sum;
    cube_carry <= cube_tree_carry;
  end

  logic signed [31:0] cube_total;

  assign cube_total = cube_sum + cube_carry;

  always_ff @(posedge clk) begin
    cube <= 16'(cube_total >>> 15);
  end

endmodule
