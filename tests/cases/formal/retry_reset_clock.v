// The clock toggles at every solver step. Every other input of the miter is left open and
// becomes free at every step.
module retry_reset_top;
  reg clk;
  always @($global_clock) clk <= !clk;
  retry_reset_miter u_miter (.clk(clk));
endmodule
