module alphecca_dpd
  import dpd_pkg::*;
(
  input  logic         clk_tx,
  input  logic         clk_rx,
  input  logic         rst_tx_n,
  input  logic         rst_rx_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [45:0]  scan_in,
  output logic [45:0]  scan_out,

  input  logic [127:0] smp0_data,
  input  logic [127:0] smp1_data,
  input  logic [127:0] smp2_data,
  input  logic [127:0] smp3_data,
  input  logic         smp0_valid,
  input  logic         smp1_valid,
  input  logic         smp2_valid,
  input  logic         smp3_valid,
  input  logic         hop0_strobe,
  input  logic         hop1_strobe,
  input  logic         hop2_strobe,
  input  logic         hop3_strobe,
  input  logic [1:0]   hop0_profile,
  input  logic [1:0]   hop1_profile,
  input  logic [1:0]   hop2_profile,
  input  logic [1:0]   hop3_profile,
  output logic [63:0]  dac0_data,
  output logic [63:0]  dac1_data,
  output logic [63:0]  dac2_data,
  output logic [63:0]  dac3_data,

  input  logic [63:0]  fb_data,
  input  logic         fb_valid,
  input  logic         fb_trigger,

  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,

  input  logic [511:0] rxp_in_data,
  input  logic         rxp_in_valid,
  output logic [511:0] rxp_out_data,
  output logic         rxp_out_valid
);

  logic [3:0]              channel_rst_n;
  logic                    estimator_rst_n;
  logic                    top_release_n;
  logic                    top_rst;
  logic                    rx_rst;

  logic [3:0][127:0]       smp_data;
  logic [3:0]              smp_valid;
  logic [3:0]              hop_strobe;
  logic [3:0][1:0]         hop_profile;
  logic [3:0][63:0]        dac_data;

  logic [5:0]              request_valid;
  logic                    request_write;
  logic [15:0]             request_addr;
  logic [31:0]             request_wdata;
  logic [5:0]              target_valid;
  logic                    target_write;
  logic [15:0]             target_addr;
  logic [31:0]             target_wdata;
  logic [5:0]              target_rsp_valid;
  logic [5:0][31:0]        target_rsp_data;
  logic                    response_valid;
  logic [31:0]             response_data;

  logic                    est_valid;
  logic [1:0]              est_channel;
  logic [1:0]              est_op;
  logic [9:0]              est_addr;
  logic [COEF_WIDTH-1:0]   est_data;
  logic                    est_arm;
  logic                    est_trigger;
  logic [3:0]              channel_est_valid;
  logic [1:0]              channel_est_op;
  logic [9:0]              channel_est_addr;
  logic [COEF_WIDTH-1:0]   channel_est_data;
  logic                    channel_est_arm;
  logic                    channel_est_trigger;
  logic [3:0]              channel_rb_valid;
  logic [3:0][63:0]        channel_rb_data;
  logic                    rb_valid;
  logic [63:0]             rb_data;

  reset_distribution u_reset (
    .clk_tx(clk_tx),
    .clk_rx(clk_rx),
    .rst_tx_n(rst_tx_n),
    .rst_rx_n(rst_rx_n),
    .test_mode(test_mode),
    .channel_rst_n(channel_rst_n),
    .estimator_rst_n(estimator_rst_n),
    .top_release_n(top_release_n),
    .top_rst(top_rst),
    .rx_rst(rx_rst)
  );

  // configuration packets and the register bus
  cfg_decoder u_decoder (
    .clk(clk_tx),
    .rst(top_rst),
    .release_n(top_release_n),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .response_valid(response_valid),
    .response_data(response_data)
  );

  reg_bus_request u_bus_request (
    .clk(clk_tx),
    .rst(top_rst),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .target_valid(target_valid),
    .target_write(target_write),
    .target_addr(target_addr),
    .target_wdata(target_wdata)
  );

  reg_bus_response u_bus_response (
    .clk(clk_tx),
    .rst(top_rst),
    .target_rsp_valid(target_rsp_valid),
    .target_rsp_data(target_rsp_data),
    .response_valid(response_valid),
    .response_data(response_data)
  );

  top_registers u_top_registers (
    .clk(clk_tx),
    .rst(top_rst),
    .reg_req_valid(target_valid[TARGET_TOP]),
    .reg_req_write(target_write),
    .reg_req_addr(target_addr),
    .reg_req_wdata(target_wdata),
    .reg_rsp_valid(target_rsp_valid[TARGET_TOP]),
    .reg_rsp_data(target_rsp_data[TARGET_TOP])
  );

  // estimator and channels
  ab_pipeline u_ab_pipeline (
    .clk(clk_tx),
    .rst(top_rst),
    .est_valid(est_valid),
    .est_channel(est_channel),
    .est_op(est_op),
    .est_addr(est_addr),
    .est_data(est_data),
    .est_arm(est_arm),
    .est_trigger(est_trigger),
    .channel_est_valid(channel_est_valid),
    .channel_est_op(channel_est_op),
    .channel_est_addr(channel_est_addr),
    .channel_est_data(channel_est_data),
    .channel_est_arm(channel_est_arm),
    .channel_est_trigger(channel_est_trigger),
    .channel_rb_valid(channel_rb_valid),
    .channel_rb_data(channel_rb_data),
    .rb_valid(rb_valid),
    .rb_data(rb_data)
  );

  dpd_estimator u_est (
    .clk_tx(clk_tx),
    .rst_n(estimator_rst_n),
    .fb_data(fb_data),
    .fb_valid(fb_valid),
    .fb_trigger(fb_trigger),
    .reg_req_valid(target_valid[TARGET_ESTIMATOR]),
    .reg_req_write(target_write),
    .reg_req_addr(target_addr),
    .reg_req_wdata(target_wdata),
    .reg_rsp_valid(target_rsp_valid[TARGET_ESTIMATOR]),
    .reg_rsp_data(target_rsp_data[TARGET_ESTIMATOR]),
    .est_valid(est_valid),
    .est_channel(est_channel),
    .est_op(est_op),
    .est_addr(est_addr),
    .est_data(est_data),
    .est_arm(est_arm),
    .est_trigger(est_trigger),
    .rb_valid(rb_valid),
    .rb_data(rb_data),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  assign smp_data = {smp3_data, smp2_data, smp1_data, smp0_data};
  assign smp_valid = {smp3_valid, smp2_valid, smp1_valid, smp0_valid};
  assign hop_strobe = {hop3_strobe, hop2_strobe, hop1_strobe, hop0_strobe};
  assign hop_profile = {hop3_profile, hop2_profile, hop1_profile, hop0_profile};

  dpd_channel u_chan0 (
    .clk_tx(clk_tx),
    .rst_n(channel_rst_n[0]),
    .smp_data(smp_data[0]),
    .smp_valid(smp_valid[0]),
    .hop_strobe(hop_strobe[0]),
    .hop_profile(hop_profile[0]),
    .dac_data(dac_data[0]),
    .reg_req_valid(target_valid[0]),
    .reg_req_write(target_write),
    .reg_req_addr(target_addr),
    .reg_req_wdata(target_wdata),
    .reg_rsp_valid(target_rsp_valid[0]),
    .reg_rsp_data(target_rsp_data[0]),
    .est_valid(channel_est_valid[0]),
    .est_op(channel_est_op),
    .est_addr(channel_est_addr),
    .est_data(channel_est_data),
    .est_arm(channel_est_arm),
    .est_trigger(channel_est_trigger),
    .rb_valid(channel_rb_valid[0]),
    .rb_data(channel_rb_data[0]),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  dpd_channel u_chan1 (
    .clk_tx(clk_tx),
    .rst_n(channel_rst_n[1]),
    .smp_data(smp_data[1]),
    .smp_valid(smp_valid[1]),
    .hop_strobe(hop_strobe[1]),
    .hop_profile(hop_profile[1]),
    .dac_data(dac_data[1]),
    .reg_req_valid(target_valid[1]),
    .reg_req_write(target_write),
    .reg_req_addr(target_addr),
    .reg_req_wdata(target_wdata),
    .reg_rsp_valid(target_rsp_valid[1]),
    .reg_rsp_data(target_rsp_data[1]),
    .est_valid(channel_est_valid[1]),
    .est_op(channel_est_op),
    .est_addr(channel_est_addr),
    .est_data(channel_est_data),
    .est_arm(channel_est_arm),
    .est_trigger(channel_est_trigger),
    .rb_valid(channel_rb_valid[1]),
    .rb_data(channel_rb_data[1]),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  dpd_channel u_chan2 (
    .clk_tx(clk_tx),
    .rst_n(channel_rst_n[2]),
    .smp_data(smp_data[2]),
    .smp_valid(smp_valid[2]),
    .hop_strobe(hop_strobe[2]),
    .hop_profile(hop_profile[2]),
    .dac_data(dac_data[2]),
    .reg_req_valid(target_valid[2]),
    .reg_req_write(target_write),
    .reg_req_addr(target_addr),
    .reg_req_wdata(target_wdata),
    .reg_rsp_valid(target_rsp_valid[2]),
    .reg_rsp_data(target_rsp_data[2]),
    .est_valid(channel_est_valid[2]),
    .est_op(channel_est_op),
    .est_addr(channel_est_addr),
    .est_data(channel_est_data),
    .est_arm(channel_est_arm),
    .est_trigger(channel_est_trigger),
    .rb_valid(channel_rb_valid[2]),
    .rb_data(channel_rb_data[2]),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  dpd_channel u_chan3 (
    .clk_tx(clk_tx),
    .rst_n(channel_rst_n[3]),
    .smp_data(smp_data[3]),
    .smp_valid(smp_valid[3]),
    .hop_strobe(hop_strobe[3]),
    .hop_profile(hop_profile[3]),
    .dac_data(dac_data[3]),
    .reg_req_valid(target_valid[3]),
    .reg_req_write(target_write),
    .reg_req_addr(target_addr),
    .reg_req_wdata(target_wdata),
    .reg_rsp_valid(target_rsp_valid[3]),
    .reg_rsp_data(target_rsp_data[3]),
    .est_valid(channel_est_valid[3]),
    .est_op(channel_est_op),
    .est_addr(channel_est_addr),
    .est_data(channel_est_data),
    .est_arm(channel_est_arm),
    .est_trigger(channel_est_trigger),
    .rb_valid(channel_rb_valid[3]),
    .rb_data(channel_rb_data[3]),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  assign dac0_data = dac_data[0];
  assign dac1_data = dac_data[1];
  assign dac2_data = dac_data[2];
  assign dac3_data = dac_data[3];

  // receive pass-through, clk_rx only
  rx_passthrough u_rx_passthrough (
    .clk_rx(clk_rx),
    .rx_rst(rx_rst),
    .rxp_in_data(rxp_in_data),
    .rxp_in_valid(rxp_in_valid),
    .rxp_out_data(rxp_out_data),
    .rxp_out_valid(rxp_out_valid)
  );

  // the top's own chains are stitched in the layout flow
  assign scan_out[45:40] = '0;

endmodule
