module ab_pipeline
  import dpd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        est_valid,
  input  logic [1:0]                  est_channel,
  input  logic [1:0]                  est_op,
  input  logic [9:0]                  est_addr,
  input  logic [COEF_WIDTH-1:0]       est_data,
  input  logic                        est_arm,
  input  logic                        est_trigger,

  output logic [3:0]                  channel_est_valid,
  output logic [1:0]                  channel_est_op,
  output logic [9:0]                  channel_est_addr,
  output logic [COEF_WIDTH-1:0]       channel_est_data,
  output logic                        channel_est_arm,
  output logic                        channel_est_trigger,

  input  logic [3:0]                  channel_rb_valid,
  input  logic [3:0][63:0]            channel_rb_data,

  output logic                        rb_valid,
  output logic [63:0]                 rb_data
);

  logic [2:1][3:0]            valid_stage;
  logic [2:1][1:0]            op_stage;
  logic [2:1][9:0]            addr_stage;
  logic [2:1][COEF_WIDTH-1:0] data_stage;
  logic [2:1]                 arm_stage;
  logic [2:1]                 trigger_stage;

  logic [3:0]                 rb_valid_near;
  logic [3:0][63:0]           rb_data_near;
  logic [1:0]                 rb_valid_pair;
  logic [1:0][63:0]           rb_data_pair;

  // estimator to channels: the first stage decodes the channel, the others carry it
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      arm_stage <= '0;
      trigger_stage <= '0;
      channel_est_valid <= '0;
      channel_est_arm <= 1'b0;
      channel_est_trigger <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        valid_stage[1][k] <= est_valid && (est_channel == 2'(k));
      end
      valid_stage[2] <= valid_stage[1];
      channel_est_valid <= valid_stage[2];
      arm_stage <= {arm_stage[1], est_arm};
      channel_est_arm <= arm_stage[2];
      trigger_stage <= {trigger_stage[1], est_trigger};
      channel_est_trigger <= trigger_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    op_stage[1] <= est_valid ? est_op : '0;
    addr_stage[1] <= est_valid ? est_addr : '0;
    data_stage[1] <= est_valid ? est_data : '0;
    op_stage[2] <= op_stage[1];
    addr_stage[2] <= addr_stage[1];
    data_stage[2] <= data_stage[1];
    channel_est_op <= op_stage[2];
    channel_est_addr <= addr_stage[2];
    channel_est_data <= data_stage[2];
  end

  // channels to estimator: merged by pairs in the second stage, all four in the third
  always_ff @(posedge clk) begin
    if (rst) begin
      rb_valid_near <= '0;
      rb_valid_pair <= '0;
      rb_valid <= 1'b0;
    end else begin
      rb_valid_near <= channel_rb_valid;
      rb_valid_pair[0] <= rb_valid_near[0] || rb_valid_near[1];
      rb_valid_pair[1] <= rb_valid_near[2] || rb_valid_near[3];
      rb_valid <= rb_valid_pair[0] || rb_valid_pair[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      rb_data_near[k] <= channel_rb_valid[k] ? channel_rb_data[k] : '0;
    end
    rb_data_pair[0] <= rb_data_near[0] | rb_data_near[1];
    rb_data_pair[1] <= rb_data_near[2] | rb_data_near[3];
    rb_data <= rb_data_pair[0] | rb_data_pair[1];
  end

endmodule
