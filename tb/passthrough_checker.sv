module passthrough_checker (
  input  logic         clk_rx,
  input  int           reset_requests,
  input  int           reset_length,
  input  logic         test_mode,
  output logic         rst_rx_n,
  output logic         rxp_in_valid,
  output logic [511:0] rxp_in_data,
  input  logic         rxp_out_valid,
  input  logic [511:0] rxp_out_data,
  output int           error_count,
  output int           words_checked,
  output int           resets_applied
);

  timeunit 1ns;
  timeprecision 1ps;

  import dpd_bench_pkg::*;

  localparam int RESET_EDGES = 4;
  localparam int MESSAGE_LIMIT = 20;

  typedef enum int {STRICT, ZERO} window_t;

  logic [63:0]  random_state = 64'd1;
  logic         presented_valid [4];
  logic [511:0] presented_data [4];
  int edge_count = 0;
  int low_left = RESET_EDGES;
  int low_run = 0;
  int fall_edge = 0;
  int release_edge = 0;
  int served = 0;
  bit reset_acted = 1'b0;
  bit release_seen = 1'b0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed_state(seed + 7);
    error_count = 0;
    words_checked = 0;
    resets_applied = 1;
    edge_count = 0;
    low_run = 0;
    fall_edge = 0;
    release_edge = 0;
    served = 0;
    reset_acted = 1'b0;
    release_seen = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      presented_valid[slot] = 1'b0;
      presented_data[slot] = '0;
    end

    // reset at time 0, at its minimum length
    rst_rx_n = 1'b0;
    low_left = RESET_EDGES;
    drive_word();
  end

  function automatic void report(string text);
    error_count++;
    if (error_count <= MESSAGE_LIMIT)
      $display("ERROR passthrough edge %0d: %s", edge_count, text);
  endfunction

  function automatic void drive_word();
    random_state = advance(random_state);
    rxp_in_valid = random_state[5:3] != 3'd0;
    for (int part = 0; part < 8; part++) begin
      random_state = advance(random_state);
      rxp_in_data[64*part +: 64] = random_state;
    end
  endfunction

  // drive between edges
  always @(negedge clk_rx) begin
    if (!rst_rx_n && low_left == 0)
      rst_rx_n = 1'b1;
    else if (rst_rx_n && reset_requests > served) begin
      served++;
      resets_applied++;
      rst_rx_n = 1'b0;
      low_left = reset_length > 0 ? reset_length : 1;
    end
    drive_word();
  end

  // check at each edge
  always @(posedge clk_rx) begin
    window_t window;
    int older;

    if (!rst_rx_n) begin
      if (low_run == 0)
        fall_edge = edge_count;
      low_run++;
      low_left--;
      reset_acted = 1'b1;
    end else begin
      if (low_run > 0) begin
        release_edge = edge_count;
        release_seen = 1'b1;
      end
      low_run = 0;
    end

    // low from the edge after the reset's first edge, the word presented at r0+2 passed first
    if (!rst_rx_n)
      window = edge_count > fall_edge ? ZERO : STRICT;
    else if (release_seen && edge_count <= release_edge + (test_mode ? 1 : 3))
      window = ZERO;
    else
      window = STRICT;

    older = (edge_count + 2) % 4;
    if (reset_acted && edge_count >= 2) begin
      if ($isunknown(rxp_out_valid))
        report("rxp_out_valid is unknown");
      else if (window == ZERO && rxp_out_valid !== 1'b0)
        report("rxp_out_valid high while the receive reset holds it low");
      else if (window == STRICT && rxp_out_valid !== presented_valid[older])
        report($sformatf("rxp_out_valid %b, expected %b", rxp_out_valid, presented_valid[older]));
      else if (window == STRICT && presented_valid[older]) begin
        words_checked++;
        if (rxp_out_data !== presented_data[older])
          report($sformatf("rxp_out_data %h, expected %h", rxp_out_data, presented_data[older]));
      end
    end

    presented_valid[edge_count % 4] = rxp_in_valid;
    presented_data[edge_count % 4] = rxp_in_data;
    edge_count++;
  end

endmodule
