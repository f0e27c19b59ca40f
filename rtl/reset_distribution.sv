module reset_distribution (
  input  logic       clk_tx,
  input  logic       clk_rx,
  input  logic       rst_tx_n,
  input  logic       rst_rx_n,
  input  logic       test_mode,

  output logic [3:0] channel_rst_n,
  output logic       estimator_rst_n,
  output logic       top_release_n,
  output logic       top_rst,
  output logic       rx_rst
);

  logic tx_sync_rst_n;
  logic rx_sync_rst_n;

  reset_sync u_tx_sync (
    .clk(clk_tx),
    .async_rst_n(rst_tx_n),
    .test_mode(test_mode),
    .sync_rst_n(tx_sync_rst_n)
  );

  reset_sync u_rx_sync (
    .clk(clk_rx),
    .async_rst_n(rst_rx_n),
    .test_mode(test_mode),
    .sync_rst_n(rx_sync_rst_n)
  );

  // one distribution register per partition and one for the top, so every level leaves reset
  // after the same edge; the top adds its own second register as a partition does
  always_ff @(posedge clk_tx) begin
    channel_rst_n <= {4{tx_sync_rst_n}};
    estimator_rst_n <= tx_sync_rst_n;
    top_release_n <= tx_sync_rst_n;
  end

  always_ff @(posedge clk_tx) begin
    top_rst <= !top_release_n;
  end

  assign rx_rst = !rx_sync_rst_n;

endmodule
