module est_ring_control (
  input  logic        clk,
  input  logic        rst,

  input  logic        fb_trigger,
  input  logic        fb_valid,
  input  logic        arm_request,
  input  logic        arm_hold,
  input  logic        arm_release,
  input  logic        capture_write,

  output logic        est_arm,
  output logic        est_trigger,
  output logic        ring_arm,
  output logic        ring_trigger,
  output logic        arm_in_flight,
  output logic [10:0] valid_words
);

  logic        arm_write;
  logic        arm_held;
  logic        arm_launch;
  logic [10:0] arm_delay;
  logic [7:0]  trigger_delay;

  // an arm asked for while the iteration still reads the rings waits for its release
  always_ff @(posedge clk) begin
    if (rst) begin
      arm_write <= 1'b0;
      arm_held <= 1'b0;
    end else begin
      arm_write <= arm_request;
      if (arm_release) begin
        arm_held <= 1'b0;
      end else if (arm_write && arm_hold) begin
        arm_held <= 1'b1;
      end
    end
  end

  assign arm_launch = (arm_write && !arm_hold) || (arm_release && (arm_held || arm_write));

  // launch to the channels' input registers after 8 edges, to the feedback ring after 12
  always_ff @(posedge clk) begin
    if (rst) begin
      arm_delay <= '0;
      trigger_delay <= '0;
    end else begin
      arm_delay <= {arm_delay[9:0], arm_launch};
      trigger_delay <= {trigger_delay[6:0], fb_trigger};
    end
  end

  assign est_arm = arm_delay[6];
  assign ring_arm = arm_delay[10];
  assign est_trigger = trigger_delay[3];
  assign ring_trigger = trigger_delay[7];
  assign arm_in_flight = arm_write || (|arm_delay);

  // newest words written with fb_valid high, without a gap
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_words <= '0;
    end else if (ring_arm) begin
      valid_words <= fb_valid ? 11'd1 : 11'd0;
    end else if (capture_write) begin
      if (!fb_valid) begin
        valid_words <= '0;
      end else if (!valid_words[10]) begin
        valid_words <= valid_words + 11'd1;
      end
    end
  end

endmodule
