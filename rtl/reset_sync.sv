module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage_n;
  logic second_stage_n;

  // The kit flop has an inverted output only. The first stage clears (output high while in reset)
  // and the second presets (output low), so the second stage's output is the reset itself.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(async_rst_n),
    .SETN(1'b1),
    .QN(first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_stage_n),
    .RESETN(1'b1),
    .SETN(async_rst_n),
    .QN(second_stage_n)
  );

  // scan drives the reset straight from the pin
  assign sync_rst_n = test_mode ? async_rst_n : second_stage_n;

endmodule
