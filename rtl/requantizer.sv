module requantizer (
  input  logic             clk,
  input  logic [3:0][30:0] square_part,
  input  logic [3:0][30:0] cube_part,
  input  logic [3:0][15:0] sample,
  output logic [63:0]      dac_data
);

  logic signed [30:0] total [4];
  logic signed [19:0] corrected [4];
  logic [3:0][15:0]   limited;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      total[k] = $signed(square_part[k]) + $signed(cube_part[k]) + (31'($signed(sample[k])) <<< 11) + 31'sd1024;
      corrected[k] = 20'(total[k] >>> 11);
      if (corrected[k] > 20'sd32767) begin
        limited[k] = 16'h7fff;
      end else if (corrected[k] < -20'sd32768) begin
        limited[k] = 16'h8000;
      end else begin
        limited[k] = corrected[k][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    dac_data <= limited;
  end

endmodule
