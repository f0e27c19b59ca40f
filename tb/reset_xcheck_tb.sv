`timescale 1ns / 1ps

module reset_xcheck_tb;
  import reset_watch::*;

  localparam real TX_PERIOD_NS = 0.709;
  localparam real RX_PERIOD_NS = 0.833;

  logic clk_tx = 1'b1;
  logic clk_rx = 1'b1;
  logic rst_tx_n = 1'b0;
  logic rst_rx_n = 1'b0;
  wire [BITS-1:0] watched;

  int tx_edges = 0;
  int rx_edges = 0;
  int first_unknown [ITEMS];
  logic [63:0] unknown_value [ITEMS];

  reset_harness harness (
    .clk_tx(clk_tx),
    .clk_rx(clk_rx),
    .rst_tx_n(rst_tx_n),
    .rst_rx_n(rst_rx_n),
    .watched(watched)
  );

  always #(TX_PERIOD_NS / 2) clk_tx = ~clk_tx;
  always #(RX_PERIOD_NS / 2) clk_rx = ~clk_rx;

  always @(posedge clk_tx) tx_edges++;
  always @(posedge clk_rx) rx_edges++;

  // each reset is held for exactly its minimum length of rising edges
  always @(negedge clk_tx) if (tx_edges == TX_RESET_EDGES) rst_tx_n = 1'b1;
  always @(negedge clk_rx) if (rx_edges == RX_RESET_EDGES) rst_rx_n = 1'b1;

  task automatic look(bit rx, int edges, int release_edges);
    for (int item = 0; item < ITEMS; item++) begin
      logic [63:0] value;
      if (RX[item] != rx || edges < release_edges + AFTER[item] || first_unknown[item] >= 0) continue;
      value = 64'(watched[OFFSET[item] +: 64] & ((64'd1 << WIDTH[item]) - 64'd1));
      if ($isunknown(value)) begin
        first_unknown[item] = edges;
        unknown_value[item] = value;
      end
    end
  endtask

  always @(negedge clk_tx) look(1'b0, tx_edges, TX_RESET_EDGES);
  always @(negedge clk_rx) look(1'b1, rx_edges, RX_RESET_EDGES);

  initial begin
    foreach (first_unknown[item]) first_unknown[item] = -1;
    wait (tx_edges == TX_RESET_EDGES + WINDOW_EDGES);
    @(negedge clk_tx);
    for (int item = 0; item < ITEMS; item++) begin
      if (first_unknown[item] < 0)
        $display("reset item %0d pass", item);
      else
        $display("reset item %0d fail: unknown after edge %0d (%0h)", item, first_unknown[item],
                 unknown_value[item] & ((64'd1 << WIDTH[item]) - 64'd1));
    end
    $display("reset check finished after %0d clk_tx and %0d clk_rx edges", tx_edges, rx_edges);
    $finish;
  end
endmodule
