module channel_registers
  import dpd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  reg_req_valid,
  input  logic                  reg_req_write,
  input  logic [15:0]           reg_req_addr,
  input  logic [31:0]           reg_req_wdata,
  output logic                  reg_rsp_valid,
  output logic [31:0]           reg_rsp_data,
  output logic                  profile_write,
  output logic [5:0]            profile_address,
  output logic [31:0]           write_data,
  input  logic [31:0]           profile_read,
  output logic                  coefficient_write,
  output logic [3:0]            coefficient_index,
  output logic                  commit,
  input  logic [COEF_WIDTH-1:0] shadow_read,
  input  logic [COEF_WIDTH-1:0] active_read,
  output logic                  clear_overrun,
  input  logic                  armed,
  input  logic                  frozen,
  input  logic                  overrun,
  input  logic [10:0]           count,
  input  logic [9:0]            write_pointer,
  output logic                  ring_read,
  output logic [9:0]            ring_read_address,
  input  logic                  ring_read_valid,
  input  logic [63:0]           ring_read_data
);

  localparam logic [15:0] ADDRESS_CH_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_RING_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_RING_CLEAR = 16'h0002;
  localparam logic [15:0] ADDRESS_COMMIT = 16'h0010;

  // input register
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= reg_req_write;
    request_address <= reg_req_addr;
    request_data <= reg_req_wdata;
  end

  // decode
  logic write_request;
  logic read_request;
  logic shadow_space;
  logic active_space;
  logic profile_space;
  logic ring_space;

  assign write_request = request_valid && request_write;
  assign read_request = request_valid && !request_write;
  assign shadow_space = (request_address[15:4] == 12'h002);
  assign active_space = (request_address[15:4] == 12'h003);
  assign profile_space = (request_address[15:6] == 10'h004);
  assign ring_space = (request_address[15:11] == RING_WINDOW_BASE[15:11]);

  assign profile_write = write_request && profile_space;
  assign profile_address = request_address[5:0];
  assign write_data = request_data;
  assign coefficient_write = write_request && shadow_space;
  assign coefficient_index = request_address[3:0];
  assign commit = write_request && (request_address == ADDRESS_COMMIT);
  assign clear_overrun = write_request && (request_address == ADDRESS_RING_CLEAR) && request_data[0];
  assign ring_read = read_request && ring_space;
  assign ring_read_address = request_address[10:1];

  // plain register reads
  logic [31:0] read_value;

  always_comb begin
    if (request_address == ADDRESS_CH_ID) begin
      read_value = CHANNEL_ID;
    end else if (request_address == ADDRESS_RING_STATUS) begin
      read_value = {6'd0, write_pointer, 1'b0, count, 1'b0, overrun, frozen, armed};
    end else if (shadow_space) begin
      read_value = 32'($signed(shadow_read));
    end else if (active_space) begin
      read_value = 32'($signed(active_read));
    end else if (profile_space) begin
      read_value = profile_read;
    end else begin
      read_value = '0;
    end
  end

  logic        plain_valid;
  logic [31:0] plain_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      plain_valid <= 1'b0;
    end else begin
      plain_valid <= read_request && !ring_space;
    end
  end

  always_ff @(posedge clk) begin
    plain_data <= read_value;
  end

  // ring reads keep the half-word select until the ring answers
  logic ring_half;

  always_ff @(posedge clk) begin
    if (ring_read) begin
      ring_half <= request_address[0];
    end
  end

  // response register
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rsp_valid <= 1'b0;
    end else begin
      reg_rsp_valid <= plain_valid || ring_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_read_valid) begin
      reg_rsp_data <= ring_half ? ring_read_data[63:32] : ring_read_data[31:0];
    end else if (plain_valid) begin
      reg_rsp_data <= plain_data;
    end else begin
      reg_rsp_data <= '0;
    end
  end

endmodule
