module rx_passthrough (
  input  logic         clk_rx,
  input  logic         rx_rst,
  input  logic [511:0] rxp_in_data,
  input  logic         rxp_in_valid,
  output logic [511:0] rxp_out_data,
  output logic         rxp_out_valid
);

  logic [511:0] south_data;
  logic         south_valid;

  // stage 1 stands in the south band, stage 2 in the north band
  always_ff @(posedge clk_rx) begin
    if (rx_rst) begin
      south_valid <= 1'b0;
      rxp_out_valid <= 1'b0;
    end else begin
      south_valid <= rxp_in_valid;
      rxp_out_valid <= south_valid;
    end
  end

  // data is zeroed at stage 2, where the valid comes from a register and has the whole period to
  // fan out across the die
  always_ff @(posedge clk_rx) begin
    south_data <= rxp_in_data;
    rxp_out_data <= south_valid ? south_data : '0;
  end

endmodule
