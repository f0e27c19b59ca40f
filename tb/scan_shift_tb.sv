`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_chains::*;

  localparam real PERIOD_NS = 10.0;

  logic clock = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int longest = 0;
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_value [CHAINS];

  scan_harness harness (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  // bit k of the stream is driven before rising edge k + 1
  function automatic logic stream_bit(int index);
    return (index >= 0 && index < PATTERN_BITS) ? PATTERN[index] : 1'b0;
  endfunction

  // after rising edge e the last flop of a chain of length L holds bit e - L
  task automatic compare(int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;
      logic expected;
      if (LENGTH[chain] < 1) continue;
      index = edge_count - LENGTH[chain];
      if (index < 0 || index >= PATTERN_BITS) continue;
      expected = PATTERN[index] ^ INVERTED[chain];
      if (scan_out[chain] !== expected) begin
        if (wrong[chain] == 0) begin
          first_wrong[chain] = edge_count;
          first_value[chain] = scan_out[chain];
        end
        wrong[chain]++;
      end
    end
  endtask

  initial begin
    foreach (LENGTH[chain]) begin
      wrong[chain] = 0;
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end

    for (int edge_count = 0; edge_count <= longest + PATTERN_BITS; edge_count++) begin
      @(negedge clock);
      compare(edge_count);
      scan_in = {CHAINS{stream_bit(edge_count)}};
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] < 1) begin
        $display("scan chain %0d fail: not traced", chain);
      end else if (wrong[chain] == 0) begin
        $display("scan chain %0d pass", chain);
      end else begin
        $display("scan chain %0d fail: %0d of %0d pattern bits wrong, first after edge %0d (%b, expected %b)",
                 chain, wrong[chain], PATTERN_BITS, first_wrong[chain], first_value[chain],
                 PATTERN[first_wrong[chain] - LENGTH[chain]] ^ INVERTED[chain]);
      end
    end
    $display("scan shift finished");
    $finish;
  end
endmodule
