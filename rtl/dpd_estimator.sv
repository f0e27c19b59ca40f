module dpd_estimator
  import dpd_pkg::*;
(
  input  logic        clk_tx,
  input  logic        rst_n,

  input  logic [63:0] fb_data,
  input  logic        fb_valid,
  input  logic        fb_trigger,

  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [15:0] reg_req_addr,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_data,

  output logic        est_valid,
  output logic [1:0]  est_channel,
  output logic [1:0]  est_op,
  output logic [9:0]  est_addr,
  output logic [11:0] est_data,
  output logic        est_arm,
  output logic        est_trigger,

  input  logic        rb_valid,
  input  logic [63:0] rb_data,

  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  logic        rst;
  logic        test_enable;
  logic        datapath_clk;

  logic [63:0] fb_data_in;
  logic        fb_valid_in;
  logic        fb_trigger_in;
  logic        rb_valid_in;
  logic [63:0] rb_data_in;
  logic [63:0] fb_word;
  logic [63:0] ref_word;

  logic        start_request;
  logic        arm_request;
  logic        clear_overrun;
  logic [1:0]  channel;
  logic [9:0]  word_offset;
  logic [1:0]  lane_shift;
  logic [11:0] h_m1;
  logic [11:0] h_0;
  logic [11:0] h_p1;
  logic [7:0]  step;

  logic        busy;
  logic        done;
  logic        error;
  logic [10:0] cycles;

  logic        ring_arm;
  logic        ring_trigger;
  logic        capture_write;
  logic        ring_armed;
  logic        ring_frozen;
  logic        ring_overrun;
  logic [9:0]  ring_write_pointer;
  logic [10:0] ring_count;
  logic [10:0] valid_words;
  logic        arm_in_flight;
  logic        arm_hold;
  logic        arm_release;

  logic        fb_read;
  logic [9:0]  fb_read_address;
  logic        fb_read_valid;
  logic        ring_reg_read;
  logic [9:0]  ring_reg_read_address;
  logic        ring_reg_read_valid;
  logic [63:0] ring_read_data;

  logic        block_word;
  logic        accumulate_clear;
  logic        coefficient_capture;
  logic [COEF_INDEX_WIDTH-1:0] coefficient_index;
  logic        update_request;
  logic [COEF_INDEX_WIDTH-1:0] update_index;
  logic [1:0]  iteration_lane_shift;
  logic [11:0] iteration_h_m1;
  logic [11:0] iteration_h_0;
  logic [11:0] iteration_h_p1;
  logic [7:0]  iteration_step;
  logic        update_valid;
  logic [COEF_INDEX_WIDTH-1:0] update_result_index;
  logic [COEF_WIDTH-1:0] update_result;
  logic [NCOEF-1:0][47:0] accumulator;

  // reset and input registers
  always_ff @(posedge clk_tx) begin
    rst <= !rst_n;
  end

  always_ff @(posedge clk_tx) begin
    if (rst) begin
      fb_valid_in <= 1'b0;
      fb_trigger_in <= 1'b0;
      rb_valid_in <= 1'b0;
    end else begin
      fb_valid_in <= fb_valid;
      fb_trigger_in <= fb_trigger;
      rb_valid_in <= rb_valid;
    end
  end

  always_ff @(posedge clk_tx) begin
    fb_data_in <= fb_data;
    rb_data_in <= rb_data;
  end

  assign fb_word = fb_valid_in ? fb_data_in : '0;
  assign ref_word = rb_valid_in ? rb_data_in : '0;
  assign test_enable = scan_en || test_mode;

  est_registers u_registers (
    .clk(clk_tx),
    .rst(rst),
    .reg_req_valid(reg_req_valid),
    .reg_req_write(reg_req_write),
    .reg_req_addr(reg_req_addr),
    .reg_req_wdata(reg_req_wdata),
    .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_data(reg_rsp_data),
    .start_request(start_request),
    .arm_request(arm_request),
    .clear_overrun(clear_overrun),
    .channel(channel),
    .word_offset(word_offset),
    .lane_shift(lane_shift),
    .h_m1(h_m1),
    .h_0(h_0),
    .h_p1(h_p1),
    .step(step),
    .busy(busy),
    .done(done),
    .error(error),
    .cycles(cycles),
    .ring_armed(ring_armed),
    .ring_frozen(ring_frozen),
    .ring_overrun(ring_overrun),
    .ring_write_pointer(ring_write_pointer),
    .ring_count(ring_count),
    .valid_words(valid_words),
    .ring_read(ring_reg_read),
    .ring_read_address(ring_reg_read_address),
    .ring_read_valid(ring_reg_read_valid),
    .ring_read_data(ring_read_data)
  );

  est_ring_control u_ring_control (
    .clk(clk_tx),
    .rst(rst),
    .fb_trigger(fb_trigger_in),
    .fb_valid(fb_valid_in),
    .arm_request(arm_request),
    .arm_hold(arm_hold),
    .arm_release(arm_release),
    .capture_write(capture_write),
    .est_arm(est_arm),
    .est_trigger(est_trigger),
    .ring_arm(ring_arm),
    .ring_trigger(ring_trigger),
    .arm_in_flight(arm_in_flight),
    .valid_words(valid_words)
  );

  capture_ring u_fb_ring (
    .clk(clk_tx),
    .rst(rst),
    .test_enable(test_enable),
    .arm(ring_arm),
    .trigger(ring_trigger),
    .capture_data(fb_word),
    .clear_overrun(clear_overrun),
    .capture_write(capture_write),
    .armed(ring_armed),
    .frozen(ring_frozen),
    .overrun(ring_overrun),
    .write_pointer(ring_write_pointer),
    .count(ring_count),
    .est_read(fb_read),
    .est_read_address(fb_read_address),
    .est_read_valid(fb_read_valid),
    .reg_read(ring_reg_read),
    .reg_read_address(ring_reg_read_address),
    .reg_read_valid(ring_reg_read_valid),
    .read_data(ring_read_data)
  );

  est_sequencer u_sequencer (
    .clk(clk_tx),
    .rst(rst),
    .start_request(start_request),
    .ring_frozen(ring_frozen),
    .arm_in_flight(arm_in_flight),
    .valid_words(valid_words),
    .ring_write_pointer(ring_write_pointer),
    .channel(channel),
    .word_offset(word_offset),
    .lane_shift(lane_shift),
    .h_m1(h_m1),
    .h_0(h_0),
    .h_p1(h_p1),
    .step(step),
    .busy(busy),
    .done(done),
    .error(error),
    .cycles(cycles),
    .arm_hold(arm_hold),
    .arm_release(arm_release),
    .fb_read(fb_read),
    .fb_read_address(fb_read_address),
    .block_word(block_word),
    .accumulate_clear(accumulate_clear),
    .coefficient_capture(coefficient_capture),
    .coefficient_index(coefficient_index),
    .update_request(update_request),
    .update_index(update_index),
    .iteration_lane_shift(iteration_lane_shift),
    .iteration_h_m1(iteration_h_m1),
    .iteration_h_0(iteration_h_0),
    .iteration_h_p1(iteration_h_p1),
    .iteration_step(iteration_step),
    .update_valid(update_valid),
    .update_result_index(update_result_index),
    .update_result(update_result),
    .est_valid(est_valid),
    .est_channel(est_channel),
    .est_op(est_op),
    .est_addr(est_addr),
    .est_data(est_data)
  );

  // the datapath clock runs only during an iteration and during reset
  clock_gate u_datapath_gate (
    .clk(clk_tx),
    .enable(busy || rst),
    .test_enable(test_enable),
    .gated_clk(datapath_clk)
  );

  est_datapath u_datapath (
    .clk(datapath_clk),
    .rst(rst),
    .ref_word(ref_word),
    .fb_read_data(ring_read_data),
    .block_word(block_word),
    .accumulate_clear(accumulate_clear),
    .lane_shift(iteration_lane_shift),
    .h_m1(iteration_h_m1),
    .h_0(iteration_h_0),
    .h_p1(iteration_h_p1),
    .accumulator(accumulator)
  );

  est_update u_update (
    .clk(datapath_clk),
    .rst(rst),
    .coefficient_capture(coefficient_capture),
    .coefficient_index(coefficient_index),
    .coefficient_data(ref_word[COEF_WIDTH-1:0]),
    .update_request(update_request),
    .update_index(update_index),
    .step(iteration_step),
    .negate(iteration_h_0[11]),
    .accumulator(accumulator),
    .update_valid(update_valid),
    .update_result_index(update_result_index),
    .update_result(update_result)
  );

  assign scan_out = '0;

  // A random start state can hold a read in flight before the first reset, so the check
  // begins once a reset has been seen.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk_tx) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // the feedback ring is frozen during an iteration, so its reads keep their fixed latency
  assert property (@(posedge clk_tx) disable iff (rst !== 1'b0 || !reset_seen) fb_read |=> fb_read_valid);

endmodule
