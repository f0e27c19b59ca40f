module mixer (
  input  logic               clk,
  input  logic               rst,
  input  logic               valid,
  input  logic [31:0]        sample,
  input  logic               sine_negative,
  input  logic               cosine_negative,
  input  logic [14:0]        sine_magnitude,
  input  logic [14:0]        cosine_magnitude,
  output logic signed [15:0] mixed
);

  logic signed [16:0] in_phase;
  logic signed [16:0] quadrature;

  assign in_phase = 17'($signed(sample[15:0]));
  assign quadrature = 17'($signed(sample[31:16]));

  // The signs of sine and cosine move onto I and Q, so y = I cos - Q sin becomes a sum of
  // two products of a signed sample and an unsigned magnitude.
  logic signed [16:0] cosine_operand;
  logic signed [16:0] sine_operand;
  logic [1:0]         valid_delay;

  always_ff @(posedge clk) begin
    cosine_operand <= cosine_negative ? -in_phase : in_phase;
    sine_operand <= sine_negative ? quadrature : -quadrature;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[0], valid};
    end
  end

  // both products and the rounding constant in one carry-save tree
  logic [15:0][33:0] cosine_rows;
  logic [15:0][33:0] sine_rows;
  logic [33:0]       tree_sum;
  logic [33:0]       tree_carry;

  product_rows #(
    .MULTIPLICAND_WIDTH(17),
    .MULTIPLIER_WIDTH(15),
    .MULTIPLIER_SIGNED(1'b0),
    .WIDTH(34)
  ) u_cosine_rows (
    .multiplicand(cosine_operand),
    .multiplier(cosine_magnitude),
    .rows(cosine_rows)
  );

  product_rows #(
    .MULTIPLICAND_WIDTH(17),
    .MULTIPLIER_WIDTH(15),
    .MULTIPLIER_SIGNED(1'b0),
    .WIDTH(34)
  ) u_sine_rows (
    .multiplicand(sine_operand),
    .multiplier(sine_magnitude),
    .rows(sine_rows)
  );

  carry_save_sum #(
    .ROWS(33),
    .WIDTH(34)
  ) u_tree (
    .rows({cosine_rows, sine_rows, 34'd16384}),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  logic [33:0] product_sum;
  logic [33:0] product_carry;

  always_ff @(posedge clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
  end

  // rounding and symmetric saturation
  logic signed [33:0] product;
  logic signed [18:0] rounded;
  logic signed [15:0] limited;

  assign product = product_sum + product_carry;
  assign rounded = 19'(product >>> 15);
  assign limited = (rounded > 19'sd32767) ? 16'sd32767 : (rounded < -19'sd32767) ? -16'sd32767 : 16'(rounded);

  // an invalid word mixes to zero
  always_ff @(posedge clk) begin
    mixed <= valid_delay[1] ? limited : 16'sd0;
  end

endmodule
