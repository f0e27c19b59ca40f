module step_derivation (
  input  logic             clk,
  input  logic             rst,
  input  logic             restart,
  input  logic [47:0]      frequency,
  input  logic [31:0]      remainder_step,
  input  logic [31:0]      modulus,
  output logic             busy,
  output logic [3:0][47:0] step,
  output logic [31:0]      word_remainder_step,
  output logic [3:0][32:0] difference
);

  logic [1:0]  multiple;
  logic [2:0]  position;
  logic [33:0] multiple_remainder;
  logic [47:0] multiple_frequency;
  logic [33:0] trial;
  logic [1:0]  quotient;

  // shared subtractor: trial - B in the compare steps, A_k - B in the last step
  logic [34:0] minuend;
  logic [34:0] reduced;
  logic        fits;

  assign minuend = (position == 3'd4) ? {3'b000, trial[31:0]} : {1'b0, trial};
  assign reduced = minuend - {3'b000, modulus};
  assign fits = !reduced[34];

  // shared frequency adder: k*F in the first step, k*F + q in the last
  logic [47:0] addend;
  logic [47:0] frequency_sum;
  logic [33:0] remainder_sum;

  assign addend = (position == 3'd0) ? frequency : {46'd0, quotient};
  assign frequency_sum = multiple_frequency + addend;
  assign remainder_sum = multiple_remainder + {2'b00, remainder_step};

  // sequencer: five steps for each of k = 1 to 4
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      multiple <= '0;
      position <= '0;
    end else if (restart) begin
      busy <= 1'b1;
      multiple <= '0;
      position <= '0;
    end else if (busy) begin
      if (position == 3'd4) begin
        position <= '0;
        multiple <= multiple + 2'd1;
        busy <= (multiple != 2'd3);
      end else begin
        position <= position + 3'd1;
      end
    end
  end

  // running multiples and the compare-subtract steps
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      multiple_remainder <= '0;
      multiple_frequency <= '0;
      trial <= '0;
      quotient <= '0;
    end else if (busy) begin
      if (position == 3'd0) begin
        multiple_remainder <= remainder_sum;
        multiple_frequency <= frequency_sum;
        trial <= remainder_sum;
        quotient <= '0;
      end else if (position != 3'd4 && fits) begin
        trial <= reduced[33:0];
        quotient <= quotient + 2'd1;
      end
    end
  end

  // derived terms of multiple k + 1
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      word_remainder_step <= '0;
      difference <= '1;
    end else if (busy && position == 3'd4) begin
      step[multiple] <= frequency_sum;
      difference[multiple] <= reduced[32:0];
      if (multiple == 2'd3) begin
        word_remainder_step <= trial[31:0];
      end
    end
  end

endmodule
