module power_terms (
  input  logic               clk,
  input  logic signed [15:0] mixed,
  output logic        [14:0] square,
  output logic signed [15:0] cube,
  output logic signed [15:0] delayed
);

  // square, split on the low byte
  logic signed [23:0] square_low;
  logic signed [23:0] square_high;
  logic signed [15:0] square_sample;

  always_ff @(posedge clk) begin
    square_low <= 24'(mixed * $signed({1'b0, mixed[7:0]}));
    square_high <= 24'(mixed * $signed(mixed[15:8]));
    square_sample <= mixed;
  end

  logic signed [32:0] square_sum;
  logic signed [15:0] cube_sample;

  assign square_sum = (33'(square_high) <<< 8) + 33'(square_low) + 33'sd16384;

  always_ff @(posedge clk) begin
    square <= 15'(square_sum >>> 15);
    cube_sample <= square_sample;
  end

  // cube, split on the low byte of x
  logic signed [23:0] cube_low;
  logic signed [23:0] cube_high;

  always_ff @(posedge clk) begin
    cube_low <= 24'($signed({1'b0, square}) * $signed({1'b0, cube_sample[7:0]}));
    cube_high <= 24'($signed({1'b0, square}) * $signed(cube_sample[15:8]));
    delayed <= cube_sample;
  end

  logic signed [32:0] cube_sum;

  assign cube_sum = (33'(cube_high) <<< 8) + 33'(cube_low) + 33'sd16384;

  always_ff @(posedge clk) begin
    cube <= 16'(cube_sum >>> 15);
  end

endmodule
