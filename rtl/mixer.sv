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

  // the signs of sine and cosine move onto I and Q, so y = I cos - Q sin becomes a sum of
  // two products of a signed sample and an unsigned magnitude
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

  // products split on the low byte of each magnitude
  logic signed [24:0] cosine_low;
  logic signed [23:0] cosine_high;
  logic signed [24:0] sine_low;
  logic signed [23:0] sine_high;

  always_ff @(posedge clk) begin
    cosine_low <= 25'(cosine_operand * $signed({1'b0, cosine_magnitude[7:0]}));
    cosine_high <= 24'(cosine_operand * $signed({1'b0, cosine_magnitude[14:8]}));
    sine_low <= 25'(sine_operand * $signed({1'b0, sine_magnitude[7:0]}));
    sine_high <= 24'(sine_operand * $signed({1'b0, sine_magnitude[14:8]}));
  end

  // rounding and symmetric saturation
  logic signed [33:0] product;
  logic signed [18:0] rounded;
  logic signed [15:0] limited;

  assign product = ((34'(cosine_high) + 34'(sine_high)) <<< 8) + 34'(cosine_low) + 34'(sine_low) + 34'sd16384;
  assign rounded = 19'(product >>> 15);
  assign limited = (rounded > 19'sd32767) ? 16'sd32767 : (rounded < -19'sd32767) ? -16'sd32767 : 16'(rounded);

  // an invalid word mixes to zero
  always_ff @(posedge clk) begin
    mixed <= valid_delay[1] ? limited : 16'sd0;
  end

endmodule
