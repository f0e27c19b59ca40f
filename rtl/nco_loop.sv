module nco_loop (
  input  logic              clk,
  input  logic              rst,
  input  logic              hop,
  input  logic [47:0]       load_phase,
  input  logic [3:0][47:0]  load_step,
  input  logic [31:0]       load_remainder_step,
  input  logic [3:0][32:0]  load_difference,
  output logic [47:0]       phase,
  output logic [31:0]       remainder,
  output logic [2:0][47:0]  lane_step,
  output logic [2:0][32:0]  lane_difference
);

  logic [47:0] word_step;
  logic [31:0] remainder_step;
  logic [32:0] word_difference;

  // remainder add and modulus compare
  logic [31:0]        remainder_plain;
  logic [31:0]        remainder_wrapped;
  logic signed [33:0] wrap_test;
  logic               wrap;

  assign remainder_plain = remainder + remainder_step;
  assign remainder_wrapped = remainder + word_difference[31:0];
  assign wrap_test = $signed({2'b00, remainder}) + $signed({word_difference[32], word_difference});
  assign wrap = (wrap_test >= 0);

  // carry-select phase add
  logic [47:0] phase_plain;
  logic [47:0] phase_carry;
  logic [47:0] phase_next;
  logic [31:0] remainder_next;

  assign phase_plain = phase + word_step;
  assign phase_carry = phase + word_step + 48'd1;
  assign phase_next = wrap ? phase_carry : phase_plain;
  assign remainder_next = wrap ? remainder_wrapped : remainder_plain;

  // hop load last
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      remainder <= '0;
    end else if (hop) begin
      phase <= load_phase;
      remainder <= '0;
    end else begin
      phase <= phase_next;
      remainder <= remainder_next;
    end
  end

  // current terms, loaded only by a hop or reset
  always_ff @(posedge clk) begin
    if (rst) begin
      word_step <= '0;
      remainder_step <= '0;
      word_difference <= '1;
      lane_step <= '0;
      lane_difference <= '1;
    end else if (hop) begin
      word_step <= load_step[3];
      remainder_step <= load_remainder_step;
      word_difference <= load_difference[3];
      lane_step <= load_step[2:0];
      lane_difference <= load_difference[2:0];
    end
  end

endmodule
