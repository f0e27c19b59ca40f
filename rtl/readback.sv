module readback
  import dpd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  est_valid,
  input  logic [1:0]            est_op,
  input  logic [9:0]            est_addr,
  input  logic [COEF_WIDTH-1:0] est_data,
  input  logic                  est_arm,
  input  logic                  est_trigger,
  output logic                  coefficient_write,
  output logic [9:0]            coefficient_index,
  output logic [COEF_WIDTH-1:0] coefficient_data,
  input  logic [COEF_WIDTH-1:0] coefficient_value,
  output logic                  ring_read,
  output logic [9:0]            ring_read_address,
  input  logic                  ring_read_valid,
  input  logic [63:0]           ring_read_data,
  output logic                  ring_arm,
  output logic                  ring_trigger,
  output logic                  rb_valid,
  output logic [63:0]           rb_data
);

  // x of a sample word reaches the ring six cycles after the word enters, so the arm and
  // trigger wait as long
  localparam int RING_ALIGN = 6;

  // input register
  logic                  request_valid;
  logic [1:0]            request_op;
  logic [9:0]            request_address;
  logic [COEF_WIDTH-1:0] request_data;
  logic                  arm_request;
  logic                  trigger_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      arm_request <= 1'b0;
      trigger_request <= 1'b0;
    end else begin
      request_valid <= est_valid;
      arm_request <= est_arm;
      trigger_request <= est_trigger;
    end
  end

  always_ff @(posedge clk) begin
    request_op <= est_op;
    request_address <= est_addr;
    request_data <= est_data;
  end

  // shadow writes and ring reads
  assign coefficient_write = request_valid && (request_op == EST_OP_SHADOW_WRITE);
  assign coefficient_index = request_address;
  assign coefficient_data = request_data;
  assign ring_read = request_valid && (request_op == EST_OP_RING_READ);
  assign ring_read_address = request_address;

  // coefficient reads take one register to match the ring
  logic                  coefficient_valid;
  logic [COEF_WIDTH-1:0] coefficient_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      coefficient_valid <= 1'b0;
    end else begin
      coefficient_valid <= request_valid && (request_op == EST_OP_COEF_READ);
    end
  end

  always_ff @(posedge clk) begin
    coefficient_held <= coefficient_value;
  end

  // readback register
  always_ff @(posedge clk) begin
    if (rst) begin
      rb_valid <= 1'b0;
    end else begin
      rb_valid <= ring_read_valid || coefficient_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_read_valid) begin
      rb_data <= ring_read_data;
    end else if (coefficient_valid) begin
      rb_data <= 64'($signed(coefficient_held));
    end else begin
      rb_data <= '0;
    end
  end

  // arm and trigger aligned with the captured word
  logic [RING_ALIGN-1:0] arm_delay;
  logic [RING_ALIGN-1:0] trigger_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_delay <= '0;
      trigger_delay <= '0;
    end else begin
      arm_delay <= {arm_delay[RING_ALIGN-2:0], arm_request};
      trigger_delay <= {trigger_delay[RING_ALIGN-2:0], trigger_request};
    end
  end

  assign ring_arm = arm_delay[RING_ALIGN-1];
  assign ring_trigger = trigger_delay[RING_ALIGN-1];

endmodule
