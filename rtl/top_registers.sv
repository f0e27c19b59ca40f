module top_registers
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [15:0] reg_req_addr,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_data
);

  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] scratch;
  logic [31:0] read_value;
  logic        read_valid;
  logic [31:0] read_data;

  // registered like a partition's port, so the top answers with the partitions' latency
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_valid <= reg_req_valid;
      request_write <= reg_req_write;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= reg_req_addr;
    request_data <= reg_req_wdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (request_valid && request_write && (request_address == 16'h0001)) begin
      scratch <= request_data;
    end
  end

  always_comb begin
    case (request_address)
      16'h0000: read_value = TOP_ID;
      16'h0001: read_value = scratch;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      reg_rsp_valid <= 1'b0;
    end else begin
      read_valid <= request_valid && !request_write;
      reg_rsp_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= (request_valid && !request_write) ? read_value : '0;
    reg_rsp_data <= read_data;
  end

endmodule
