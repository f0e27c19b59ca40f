module est_registers
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [15:0] reg_req_addr,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_data,

  output logic        start_request,
  output logic        arm_request,
  output logic        clear_overrun,
  output logic [1:0]  channel,
  output logic [9:0]  word_offset,
  output logic [1:0]  lane_shift,
  output logic [11:0] h_m1,
  output logic [11:0] h_0,
  output logic [11:0] h_p1,
  output logic [7:0]  step,

  input  logic        busy,
  input  logic        done,
  input  logic        error,
  input  logic [10:0] cycles,
  input  logic        ring_armed,
  input  logic        ring_frozen,
  input  logic        ring_overrun,
  input  logic [9:0]  ring_write_pointer,
  input  logic [10:0] ring_count,
  input  logic [10:0] valid_words,

  output logic        ring_read,
  output logic [9:0]  ring_read_address,
  input  logic        ring_read_valid,
  input  logic [63:0] ring_read_data
);

  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;

  logic        write_strobe;
  logic        read_strobe;
  logic        ring_window;
  logic [31:0] read_value;

  logic        read_valid;
  logic [31:0] read_data;
  logic        ring_half;

  // input registers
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

  assign write_strobe = request_valid && request_write;
  assign read_strobe = request_valid && !request_write;
  assign ring_window = request_address[15:11] == RING_WINDOW_BASE[15:11];

  // control strobes
  assign start_request = write_strobe && (request_address == 16'h0001) && request_data[0];
  assign arm_request = write_strobe && (request_address == 16'h0001) && request_data[1];
  assign clear_overrun = write_strobe && (request_address == 16'h0001) && request_data[2];

  // iteration parameters
  always_ff @(posedge clk) begin
    if (rst) begin
      channel <= '0;
      word_offset <= '0;
      lane_shift <= '0;
      h_m1 <= '0;
      h_0 <= 12'h400;
      h_p1 <= '0;
      step <= '0;
    end else if (write_strobe) begin
      case (request_address)
        16'h0003: channel <= request_data[1:0];
        16'h0004: begin
          word_offset <= request_data[9:0];
          lane_shift <= request_data[17:16];
        end
        16'h0005: h_m1 <= request_data[11:0];
        16'h0006: h_0 <= request_data[11:0];
        16'h0007: h_p1 <= request_data[11:0];
        16'h0008: step <= request_data[7:0];
        default: ;
      endcase
    end
  end

  // plain reads answer after two edges
  always_comb begin
    case (request_address)
      16'h0000: read_value = ESTIMATOR_ID;
      16'h0002: read_value = {5'd0, cycles, 13'd0, error, done, busy};
      16'h0003: read_value = {30'd0, channel};
      16'h0004: read_value = {14'd0, lane_shift, 6'd0, word_offset};
      16'h0005: read_value = {{20{h_m1[11]}}, h_m1};
      16'h0006: read_value = {{20{h_0[11]}}, h_0};
      16'h0007: read_value = {{20{h_p1[11]}}, h_p1};
      16'h0008: read_value = {24'd0, step};
      16'h0009: read_value = {6'd0, ring_write_pointer, 1'b0, ring_count, 1'b0, ring_overrun, ring_frozen, ring_armed};
      16'h000a: read_value = {21'd0, valid_words};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_strobe && !ring_window;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= (read_strobe && !ring_window) ? read_value : '0;
  end

  // ring words wait in the ring behind estimator reads
  assign ring_read = read_strobe && ring_window;
  assign ring_read_address = request_address[10:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_half <= 1'b0;
    end else if (ring_read) begin
      ring_half <= request_address[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_data <= '0;
    end else begin
      reg_rsp_valid <= read_valid || ring_read_valid;
      if (read_valid) begin
        reg_rsp_data <= read_data;
      end else if (ring_read_valid) begin
        reg_rsp_data <= ring_half ? ring_read_data[63:32] : ring_read_data[31:0];
      end else begin
        reg_rsp_data <= '0;
      end
    end
  end

endmodule
