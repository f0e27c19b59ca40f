module DFFASRHQNx1_ASAP7_75t_R (
  output reg  QN,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  input  wire CLK
);

  // clear (RESETN low) gives QN = 1, preset (SETN low) gives QN = 0
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN)
      QN <= 1'b1;
    else if (!SETN)
      QN <= 1'b0;
    else
      QN <= !D;
  end

endmodule
