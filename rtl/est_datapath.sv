module est_datapath
  import dpd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic [63:0]                 ref_word,
  input  logic [63:0]                 fb_read_data,
  input  logic                        block_word,
  input  logic                        accumulate_clear,

  input  logic [1:0]                  lane_shift,
  input  logic signed [11:0]          h_m1,
  input  logic signed [11:0]          h_0,
  input  logic signed [11:0]          h_p1,

  output logic [NCOEF-1:0][47:0]      accumulator
);

  logic [63:0]  ref_current;
  logic [15:0]  ref_older_last;
  logic [63:0]  fb_younger;
  logic [63:0]  fb_current;
  logic [127:0] fb_pair;

  logic [8:1]   block;

  logic signed [11:0] taps [3];

  logic signed [11:0] taps1 [4][3];
  logic signed [15:0] sample1 [6];
  logic signed [15:0] feedback1 [4];

  logic signed [22:0] tap_low2 [4][3];
  logic signed [21:0] tap_high2 [4][3];
  logic signed [15:0] square_high2 [4];
  logic signed [16:0] square_middle2 [4];
  logic        [15:0] square_low2 [4];
  logic signed [15:0] sample2 [4];
  logic signed [15:0] feedback2 [4];

  logic signed [18:0] filtered3 [4];
  logic        [15:0] square3 [4];
  logic signed [15:0] sample3 [4];
  logic signed [15:0] feedback3 [4];

  logic signed [19:0] error4 [4];
  logic        [15:0] square4 [4];
  logic signed [16:0] cube_high4 [4];
  logic signed [16:0] cube_middle_low4 [4];
  logic        [15:0] cube_middle_high4 [4];
  logic        [15:0] cube_low4 [4];

  logic signed [15:0] cube4 [4];

  logic signed [19:0] error5 [NCOEF][4];
  logic signed [16:0] basis5 [NCOEF][4];

  logic        [15:0] part_low0_6 [NCOEF][4];
  logic        [15:0] part_low1_6 [NCOEF][4];
  logic signed [15:0] part_low2_6 [NCOEF][4];
  logic signed [16:0] part_high0_6 [NCOEF][4];
  logic signed [16:0] part_high1_6 [NCOEF][4];
  logic signed [14:0] part_high2_6 [NCOEF][4];

  logic signed [36:0] product7 [NCOEF][4];
  logic signed [38:0] lane_sum8 [NCOEF];

  // window: last sample of the older word, current and younger words of both rings
  always_ff @(posedge clk) begin
    ref_current <= ref_word;
    ref_older_last <= ref_current[63:48];
    fb_younger <= fb_read_data;
    fb_current <= fb_younger;
  end

  assign fb_pair = {fb_younger, fb_current};

  always_ff @(posedge clk) begin
    if (rst) begin
      block <= '0;
    end else begin
      block <= {block[7:1], block_word};
    end
  end

  assign taps[0] = h_m1;
  assign taps[1] = h_0;
  assign taps[2] = h_p1;

  // stage 1: samples n-1 .. n+4, the aligned feedback, and the filter taps once for every lane
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 3; t++) begin
        taps1[k][t] <= taps[t];
      end
    end
    sample1[0] <= ref_older_last;
    for (int k = 0; k < 4; k++) begin
      sample1[k + 1] <= ref_current[16 * k +: 16];
      feedback1[k] <= fb_pair[16 * (k + int'(lane_shift)) +: 16];
    end
    sample1[5] <= ref_word[15:0];
  end

  // Every product is built from partial products of bytes (or 10-bit parts) in one stage and
  // joined in the next, because a whole 16-bit product does not fit one cycle at the slow corner.

  // stage 2: partial products of the filter taps and the square
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 3; t++) begin
        tap_low2[k][t] <= sample1[k + t] * $signed({1'b0, taps1[k][t][5:0]});
        tap_high2[k][t] <= sample1[k + t] * $signed(taps1[k][t][11:6]);
      end
      square_high2[k] <= $signed(sample1[k + 1][15:8]) * $signed(sample1[k + 1][15:8]);
      square_middle2[k] <= $signed(sample1[k + 1][15:8]) * $signed({1'b0, sample1[k + 1][7:0]});
      square_low2[k] <= sample1[k + 1][7:0] * sample1[k + 1][7:0];
      sample2[k] <= sample1[k + 1];
      feedback2[k] <= feedback1[k];
    end
  end

  // stage 3: filtered reference and rounded square
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      filtered3[k] <= 19'(((30'(tap_high2[k][0]) <<< 6) + 30'(tap_low2[k][0])
                         + (30'(tap_high2[k][1]) <<< 6) + 30'(tap_low2[k][1])
                         + (30'(tap_high2[k][2]) <<< 6) + 30'(tap_low2[k][2]) + 30'sd512) >>> 10);
      square3[k] <= 16'(((33'(square_high2[k]) <<< 16) + (33'(square_middle2[k]) <<< 9)
                        + 33'($signed({1'b0, square_low2[k]})) + 33'sd16384) >>> 15);
      sample3[k] <= sample2[k];
      feedback3[k] <= feedback2[k];
    end
  end

  // stage 4: error and partial products of the cube
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      error4[k] <= 20'(feedback3[k]) - 20'(filtered3[k]);
      cube_high4[k] <= $signed({1'b0, square3[k][15:8]}) * $signed(sample3[k][15:8]);
      cube_middle_low4[k] <= $signed({1'b0, square3[k][7:0]}) * $signed(sample3[k][15:8]);
      cube_middle_high4[k] <= square3[k][15:8] * sample3[k][7:0];
      cube_low4[k] <= square3[k][7:0] * sample3[k][7:0];
      square4[k] <= square3[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cube4[k] = 16'(((34'(cube_high4[k]) <<< 16) + (34'(cube_middle_low4[k]) <<< 8)
                     + (34'($signed({1'b0, cube_middle_high4[k]})) <<< 8)
                     + 34'($signed({1'b0, cube_low4[k]})) + 34'sd16384) >>> 15);
    end
  end

  // stage 5: basis terms sq(n-m) for i = m and cu(n-m) for i = TAPS + m, the earlier samples taken
  // from lanes 2 and 3 of the previous word; every basis term and a copy of the error for every
  // coefficient have registers of their own, so that no register drives more than a few products
  always_ff @(posedge clk) begin
    for (int m = 0; m < TAPS; m++) begin
      for (int k = 0; k < 4; k++) begin
        if (k >= m) begin
          basis5[m][k] <= $signed({1'b0, square4[k - m]});
          basis5[TAPS + m][k] <= 17'(cube4[k - m]);
        end else begin
          basis5[m][k] <= basis5[0][k - m + 4];
          basis5[TAPS + m][k] <= basis5[TAPS][k - m + 4];
        end
      end
    end
    for (int i = 0; i < NCOEF; i++) begin
      for (int k = 0; k < 4; k++) begin
        error5[i][k] <= error4[k];
      end
    end
  end

  // stage 6: partial products of the error, in two 10-bit parts, and every basis term, in parts of
  // 6, 6 and 5 bits
  always_ff @(posedge clk) begin
    for (int i = 0; i < NCOEF; i++) begin
      for (int k = 0; k < 4; k++) begin
        part_low0_6[i][k] <= error5[i][k][9:0] * basis5[i][k][5:0];
        part_low1_6[i][k] <= error5[i][k][9:0] * basis5[i][k][11:6];
        part_low2_6[i][k] <= $signed({1'b0, error5[i][k][9:0]}) * $signed(basis5[i][k][16:12]);
        part_high0_6[i][k] <= $signed(error5[i][k][19:10]) * $signed({1'b0, basis5[i][k][5:0]});
        part_high1_6[i][k] <= $signed(error5[i][k][19:10]) * $signed({1'b0, basis5[i][k][11:6]});
        part_high2_6[i][k] <= $signed(error5[i][k][19:10]) * $signed(basis5[i][k][16:12]);
      end
    end
  end

  // stage 7: whole products
  always_ff @(posedge clk) begin
    for (int i = 0; i < NCOEF; i++) begin
      for (int k = 0; k < 4; k++) begin
        product7[i][k] <= 37'($signed({1'b0, part_low0_6[i][k]})) + (37'($signed({1'b0, part_low1_6[i][k]})) <<< 6)
                        + (37'(part_low2_6[i][k]) <<< 12) + (37'(part_high0_6[i][k]) <<< 10)
                        + (37'(part_high1_6[i][k]) <<< 16) + (37'(part_high2_6[i][k]) <<< 22);
      end
    end
  end

  // stage 8: sum over the four lanes
  always_ff @(posedge clk) begin
    for (int i = 0; i < NCOEF; i++) begin
      lane_sum8[i] <= 39'(product7[i][0]) + 39'(product7[i][1]) + 39'(product7[i][2]) + 39'(product7[i][3]);
    end
  end

  // stage 9: block sums; 48 bits hold 4,088 products of at most 2^34
  always_ff @(posedge clk) begin
    for (int i = 0; i < NCOEF; i++) begin
      if (rst || accumulate_clear) begin
        accumulator[i] <= '0;
      end else if (block[8]) begin
        accumulator[i] <= accumulator[i] + 48'(lane_sum8[i]);
      end
    end
  end

endmodule
