module retry_reset_miter
  import dpd_pkg::*;
#(
  parameter int RESET_CYCLES = 32,
  parameter bit FREE_READS = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,

  input  logic                        fb_trigger,
  input  logic                        fb_valid,
  input  logic [63:0]                 capture_data,
  input  logic                        arm_request,
  input  logic                        start_request,
  input  logic                        clear_overrun,
  input  logic [1:0]                  channel,
  input  logic [9:0]                  word_offset,
  input  logic [1:0]                  lane_shift,
  input  logic [11:0]                 h_m1,
  input  logic [11:0]                 h_0,
  input  logic [11:0]                 h_p1,
  input  logic [7:0]                  step,
  input  logic                        update_valid,
  input  logic [COEF_INDEX_WIDTH-1:0] update_result_index,
  input  logic [COEF_WIDTH-1:0]       update_result,

  input  logic                        reg_read,
  input  logic [9:0]                  reg_read_address,
  input  logic                        free_read,
  input  logic [9:0]                  free_read_address,

  input  logic [63:0]                 sram_read_data
);

  logic        ring_arm;
  logic        ring_trigger;
  logic        arm_in_flight;
  logic [10:0] valid_words;
  logic        arm_hold;
  logic        arm_release;
  logic        fb_read;
  logic [9:0]  fb_read_address;
  logic        est_read;
  logic [9:0]  est_read_address;

  logic        design_capture_write;
  logic        design_armed;
  logic        design_frozen;
  logic        design_overrun;
  logic [9:0]  design_write_pointer;
  logic [10:0] design_count;
  logic        design_est_read_valid;
  logic        design_reg_read_valid;
  logic [63:0] design_read_data;

  logic        mutant_capture_write;
  logic        mutant_armed;
  logic        mutant_frozen;
  logic        mutant_overrun;
  logic [9:0]  mutant_write_pointer;
  logic [10:0] mutant_count;
  logic        mutant_est_read_valid;
  logic        mutant_reg_read_valid;
  logic [63:0] mutant_read_data;

  // estimator context, driven by the unmutated ring
  est_ring_control u_ring_control (
    .clk(clk),
    .rst(rst),
    .fb_trigger(fb_trigger),
    .fb_valid(fb_valid),
    .arm_request(arm_request),
    .arm_hold(arm_hold),
    .arm_release(arm_release),
    .capture_write(design_capture_write),
    .est_arm(),
    .est_trigger(),
    .ring_arm(ring_arm),
    .ring_trigger(ring_trigger),
    .arm_in_flight(arm_in_flight),
    .valid_words(valid_words)
  );

  est_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .start_request(start_request),
    .ring_frozen(design_frozen),
    .arm_in_flight(arm_in_flight),
    .valid_words(valid_words),
    .ring_write_pointer(design_write_pointer),
    .channel(channel),
    .word_offset(word_offset),
    .lane_shift(lane_shift),
    .h_m1(h_m1),
    .h_0(h_0),
    .h_p1(h_p1),
    .step(step),
    .busy(),
    .done(),
    .error(),
    .cycles(),
    .arm_hold(arm_hold),
    .arm_release(arm_release),
    .fb_read(fb_read),
    .fb_read_address(fb_read_address),
    .block_word(),
    .accumulate_clear(),
    .coefficient_capture(),
    .coefficient_index(),
    .update_request(),
    .update_index(),
    .iteration_lane_shift(),
    .iteration_h_m1(),
    .iteration_h_0(),
    .iteration_h_p1(),
    .iteration_step(),
    .update_valid(update_valid),
    .update_result_index(update_result_index),
    .update_result(update_result),
    .est_valid(),
    .est_channel(),
    .est_op(),
    .est_addr(),
    .est_data()
  );

  // the free reads stand for an estimator that may read a ring while it captures
  assign est_read = FREE_READS ? free_read : fb_read;
  assign est_read_address = FREE_READS ? free_read_address : fb_read_address;

  capture_ring u_design (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .arm(ring_arm),
    .trigger(ring_trigger),
    .capture_data(capture_data),
    .clear_overrun(clear_overrun),
    .capture_write(design_capture_write),
    .armed(design_armed),
    .frozen(design_frozen),
    .overrun(design_overrun),
    .write_pointer(design_write_pointer),
    .count(design_count),
    .est_read(est_read),
    .est_read_address(est_read_address),
    .est_read_valid(design_est_read_valid),
    .reg_read(reg_read),
    .reg_read_address(reg_read_address),
    .reg_read_valid(design_reg_read_valid),
    .read_data(design_read_data)
  );

  capture_ring_mutant u_mutant (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .arm(ring_arm),
    .trigger(ring_trigger),
    .capture_data(capture_data),
    .clear_overrun(clear_overrun),
    .capture_write(mutant_capture_write),
    .armed(mutant_armed),
    .frozen(mutant_frozen),
    .overrun(mutant_overrun),
    .write_pointer(mutant_write_pointer),
    .count(mutant_count),
    .est_read(est_read),
    .est_read_address(est_read_address),
    .est_read_valid(mutant_est_read_valid),
    .reg_read(reg_read),
    .reg_read_address(reg_read_address),
    .reg_read_valid(mutant_reg_read_valid),
    .read_data(mutant_read_data)
  );

  // reset for the first RESET_CYCLES rising edges, free after them
  logic [6:0] reset_edges = '0;
  logic       checking;

  always_ff @(posedge clk) begin
    if (reset_edges < 7'(RESET_CYCLES)) begin
      reset_edges <= reset_edges + 7'd1;
    end
  end

  assign checking = reset_edges >= 7'(RESET_CYCLES);

  always_comb begin
    if (!checking) begin
      assume (rst);
    end
  end

  // ports of both rings, then the pins of their memories
  always_comb begin
    if (checking) begin
      assert (design_capture_write == mutant_capture_write);
      assert (design_armed == mutant_armed);
      assert (design_frozen == mutant_frozen);
      assert (design_overrun == mutant_overrun);
      assert (design_write_pointer == mutant_write_pointer);
      assert (design_count == mutant_count);
      assert (design_est_read_valid == mutant_est_read_valid);
      assert (design_reg_read_valid == mutant_reg_read_valid);
      assert (design_read_data == mutant_read_data);

      assert (u_design.bank_clk == u_mutant.bank_clk);
      assert (u_design.bank_enable == u_mutant.bank_enable);
      assert (u_design.bank_write == u_mutant.bank_write);
      assert (u_design.write_data == u_mutant.write_data);
      for (int bank = 0; bank < 4; bank++) begin
        assert (u_design.bank_address[bank] == u_mutant.bank_address[bank]);
      end
      if (u_design.est_served || u_design.reg_served) begin
        assert (u_design.read_bank == u_mutant.read_bank);
      end
    end
  end

  // Both rings hold the same state once the reset is over, and the unmutated one never has a
  // retry pending. These and the lemmas below are proved with the rest, and they make the
  // property inductive.
  always_comb begin
    if (checking && !FREE_READS) begin
      assert (u_design.retry_valid == 1'b0);
      assert (u_design.retry_valid == u_mutant.retry_valid);
      assert (u_design.retry_address == u_mutant.retry_address);
      assert (u_design.write_valid == u_mutant.write_valid);
      assert (u_design.write_address == u_mutant.write_address);
      assert (u_design.pending_valid == u_mutant.pending_valid);
      assert (u_design.pending_address == u_mutant.pending_address);
      assert (u_design.est_served == u_mutant.est_served);
      assert (u_design.reg_served == u_mutant.reg_served);
      assert (u_design.read_bank == u_mutant.read_bank);
    end
  end

  // An iteration starts on a frozen ring with no arm in flight, and it releases a held arm 7
  // cycles before its last feedback read. The arm then takes 11 cycles to reach the ring.
  logic [11:0] elapsed;
  logic [11:0] release_at;

  assign elapsed = {1'b0, u_sequencer.elapsed};
  assign release_at = {1'b0, u_sequencer.release_at};

  always_comb begin
    if (checking && !FREE_READS) begin
      assert (u_ring_control.valid_words <= 11'd1024);
      if (u_sequencer.busy) begin
        assert (release_at >= 12'd11);
        assert (release_at <= 12'd1032);
        assert (u_sequencer.fb_end == u_sequencer.release_at + 11'd7);
        assert (u_sequencer.finish_at == u_sequencer.release_at + 11'd39);
        assert (elapsed >= 12'd1);
        assert (elapsed <= {1'b0, u_sequencer.finish_at});
        if (u_sequencer.released) begin
          assert (elapsed > release_at);
        end else begin
          assert (elapsed <= release_at);
          assert (u_ring_control.arm_delay == '0);
        end
        for (int k = 0; k < 11; k++) begin
          if (u_ring_control.arm_delay[k]) begin
            assert (elapsed >= release_at + 12'(k + 1));
          end
        end
        if (elapsed <= release_at + 12'd11) begin
          assert (u_design.frozen);
          assert (!u_design.write_valid);
        end
      end
      if (fb_read) begin
        assert (u_sequencer.busy);
        assert (elapsed >= 12'd16);
        assert (elapsed <= {1'b0, u_sequencer.fb_end});
      end
    end
  end

  // no feedback read while a capture write is pending
  always_comb begin
    if (checking && !FREE_READS) begin
      assert (!(fb_read && u_design.write_valid));
    end
  end

  // a feedback read served after the reset, to show that iterations stay reachable
  always_comb begin
    cover (checking && !rst && design_est_read_valid && mutant_est_read_valid);
  end

endmodule
