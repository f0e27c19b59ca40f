module reg_bus_request (
  input  logic             clk,
  input  logic             rst,

  input  logic [5:0]       request_valid,
  input  logic             request_write,
  input  logic [15:0]      request_addr,
  input  logic [31:0]      request_wdata,

  output logic [5:0]       target_valid,
  output logic             target_write,
  output logic [15:0]      target_addr,
  output logic [31:0]      target_wdata
);

  logic [5:0]  middle_valid;
  logic        middle_write;
  logic [15:0] middle_addr;
  logic [31:0] middle_wdata;

  // two stages along the north band; fields are broadcast, each target has its own valid
  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid <= '0;
      middle_write <= 1'b0;
      target_valid <= '0;
      target_write <= 1'b0;
    end else begin
      middle_valid <= request_valid;
      middle_write <= request_write;
      target_valid <= middle_valid;
      target_write <= middle_write;
    end
  end

  always_ff @(posedge clk) begin
    middle_addr <= request_addr;
    middle_wdata <= request_wdata;
    target_addr <= middle_addr;
    target_wdata <= middle_wdata;
  end

endmodule
