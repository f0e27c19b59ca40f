module est_sequencer
  import dpd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         start_request,
  input  logic                         ring_frozen,
  input  logic                         arm_in_flight,
  input  logic [10:0]                  valid_words,
  input  logic [9:0]                   ring_write_pointer,
  input  logic [1:0]                   channel,
  input  logic [9:0]                   word_offset,
  input  logic [1:0]                   lane_shift,
  input  logic [11:0]                  h_m1,
  input  logic [11:0]                  h_0,
  input  logic [11:0]                  h_p1,
  input  logic [7:0]                   step,

  output logic                         busy,
  output logic                         done,
  output logic                         error,
  output logic [10:0]                  cycles,

  output logic                         arm_hold,
  output logic                         arm_release,

  output logic                         fb_read,
  output logic [9:0]                   fb_read_address,
  output logic                         block_word,
  output logic                         accumulate_clear,
  output logic                         coefficient_capture,
  output logic [COEF_INDEX_WIDTH-1:0]  coefficient_index,
  output logic                         update_request,
  output logic [COEF_INDEX_WIDTH-1:0]  update_index,

  output logic [1:0]                   iteration_lane_shift,
  output logic [11:0]                  iteration_h_m1,
  output logic [11:0]                  iteration_h_0,
  output logic [11:0]                  iteration_h_p1,
  output logic [7:0]                   iteration_step,

  input  logic                         update_valid,
  input  logic [COEF_INDEX_WIDTH-1:0]  update_result_index,
  input  logic [COEF_WIDTH-1:0]        update_result,

  output logic                         est_valid,
  output logic [1:0]                   est_channel,
  output logic [1:0]                   est_op,
  output logic [9:0]                   est_addr,
  output logic [11:0]                  est_data
);

  // schedule, in cycles after the edge that captures the start (elapsed = k after edge k):
  // coefficient reads drive est_ after edges 2 .. NCOEF+1, ring reads after 8 .. N+7, the feedback
  // ring is read in cycles 16 .. N+15, block words enter the window in 20 .. N+17, a held arm is
  // launched in cycle N+8, and the shadow writes leave so that the last one is driven after edge N+48
  localparam int RING_FIRST = 7;
  localparam int FB_FIRST = 16;
  localparam int COEF_CAPTURE_FIRST = 12;
  localparam int BLOCK_FIRST = 20;
  localparam int FINISH = 48;
  localparam int UPDATE_FIRST = FINISH - NCOEF - 2;

  logic [10:0] elapsed;
  logic [11:0] words_wide;
  logic        start_accept;
  logic        start_fault;

  logic [1:0]  iteration_channel;
  logic [10:0] ring_end;
  logic [10:0] fb_end;
  logic [10:0] block_end;
  logic [10:0] release_at;
  logic [10:0] update_begin;
  logic [10:0] finish_at;

  logic        ring_active;
  logic [9:0]  ref_address;
  logic        released;

  assign words_wide = {1'b0, valid_words} - {2'b0, word_offset};
  assign start_accept = start_request && !busy;
  assign start_fault = !ring_frozen || arm_in_flight || ($signed(words_wide) < 12'sd3);

  // iteration state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      cycles <= '0;
      elapsed <= '0;
    end else if (start_accept) begin
      busy <= !start_fault;
      done <= start_fault;
      error <= start_fault;
      cycles <= start_fault ? 11'd1 : 11'd0;
      elapsed <= 11'd1;
    end else if (busy) begin
      elapsed <= elapsed + 11'd1;
      if (elapsed == finish_at) begin
        busy <= 1'b0;
        done <= 1'b1;
        cycles <= elapsed + 11'd1;
      end
    end
  end

  // parameters and targets, taken at the start
  always_ff @(posedge clk) begin
    if (rst) begin
      iteration_channel <= '0;
      iteration_lane_shift <= '0;
      iteration_h_m1 <= '0;
      iteration_h_0 <= '0;
      iteration_h_p1 <= '0;
      iteration_step <= '0;
      ring_end <= '0;
      fb_end <= '0;
      block_end <= '0;
      release_at <= '0;
      update_begin <= '0;
      finish_at <= '0;
    end else if (start_accept) begin
      iteration_channel <= channel;
      iteration_lane_shift <= lane_shift;
      iteration_h_m1 <= h_m1;
      iteration_h_0 <= h_0;
      iteration_h_p1 <= h_p1;
      iteration_step <= step;
      ring_end <= words_wide[10:0] + 11'(RING_FIRST - 1);
      fb_end <= words_wide[10:0] + 11'(FB_FIRST - 1);
      block_end <= words_wide[10:0] + 11'(BLOCK_FIRST - 3);
      release_at <= words_wide[10:0] + 11'(RING_FIRST + 1);
      update_begin <= words_wide[10:0] + 11'(UPDATE_FIRST - 1);
      finish_at <= words_wide[10:0] + 11'(FINISH - 1);
    end
  end

  // ring reads of the channel, oldest word first
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_active <= 1'b0;
      ref_address <= '0;
      fb_read <= 1'b0;
      fb_read_address <= '0;
    end else if (start_accept) begin
      ring_active <= 1'b0;
      ref_address <= ring_write_pointer - valid_words[9:0];
      fb_read <= 1'b0;
      fb_read_address <= ring_write_pointer - valid_words[9:0] + word_offset;
    end else begin
      if (busy && (elapsed == 11'(RING_FIRST - 1))) begin
        ring_active <= 1'b1;
      end else if (elapsed == ring_end) begin
        ring_active <= 1'b0;
      end
      if (ring_active) begin
        ref_address <= ref_address + 10'd1;
      end
      if (busy && (elapsed == 11'(FB_FIRST - 1))) begin
        fb_read <= 1'b1;
      end else if (elapsed == fb_end) begin
        fb_read <= 1'b0;
      end
      if (fb_read) begin
        fb_read_address <= fb_read_address + 10'd1;
      end
    end
  end

  // block words, coefficient capture, accumulator clear and the update sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      block_word <= 1'b0;
      update_request <= 1'b0;
      update_index <= '0;
      released <= 1'b0;
    end else if (start_accept) begin
      block_word <= 1'b0;
      update_request <= 1'b0;
      update_index <= '0;
      released <= 1'b0;
    end else begin
      if (busy && (elapsed == 11'(BLOCK_FIRST - 1))) begin
        block_word <= 1'b1;
      end else if (elapsed == block_end) begin
        block_word <= 1'b0;
      end
      if (busy && (elapsed == update_begin)) begin
        update_request <= 1'b1;
      end else if (update_request && (update_index == COEF_INDEX_WIDTH'(NCOEF - 1))) begin
        update_request <= 1'b0;
      end
      if (update_request) begin
        update_index <= update_index + 1'b1;
      end
      if (arm_release) begin
        released <= 1'b1;
      end
    end
  end

  assign accumulate_clear = busy && (elapsed == 11'd2);
  assign coefficient_capture = busy && (elapsed >= 11'(COEF_CAPTURE_FIRST)) && (elapsed < 11'(COEF_CAPTURE_FIRST + NCOEF));
  assign coefficient_index = COEF_INDEX_WIDTH'(elapsed - 11'(COEF_CAPTURE_FIRST));
  assign arm_release = busy && !released && (elapsed == release_at);
  assign arm_hold = busy && !released;

  // requests to the channel
  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
      est_channel <= '0;
      est_op <= '0;
      est_addr <= '0;
      est_data <= '0;
    end else if (busy && (elapsed >= 11'd1) && (elapsed <= 11'(NCOEF))) begin
      est_valid <= 1'b1;
      est_channel <= iteration_channel;
      est_op <= EST_OP_COEF_READ;
      est_addr <= 10'(elapsed - 11'd1);
      est_data <= '0;
    end else if (ring_active) begin
      est_valid <= 1'b1;
      est_channel <= iteration_channel;
      est_op <= EST_OP_RING_READ;
      est_addr <= ref_address;
      est_data <= '0;
    end else if (update_valid) begin
      est_valid <= 1'b1;
      est_channel <= iteration_channel;
      est_op <= EST_OP_SHADOW_WRITE;
      est_addr <= 10'(update_result_index);
      est_data <= update_result;
    end else begin
      est_valid <= 1'b0;
      est_channel <= '0;
      est_op <= '0;
      est_addr <= '0;
      est_data <= '0;
    end
  end

endmodule
