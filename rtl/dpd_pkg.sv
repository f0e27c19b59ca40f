package dpd_pkg;

  // memory taps per order
  localparam int TAPS = 3;
  localparam int NCOEF = 2 * TAPS;
  localparam int COEF_WIDTH = 12;
  localparam int COEF_INDEX_WIDTH = 3;

  // estimator to channel operations
  localparam logic [1:0] EST_OP_SHADOW_WRITE = 2'd0;
  localparam logic [1:0] EST_OP_COEF_READ = 2'd1;
  localparam logic [1:0] EST_OP_RING_READ = 2'd2;

  // packet header
  localparam logic [1:0] PACKET_OP_WRITE = 2'b01;
  localparam logic [1:0] PACKET_OP_READ = 2'b10;
  localparam logic [2:0] TARGET_ESTIMATOR = 3'd4;
  localparam logic [2:0] TARGET_TOP = 3'd5;
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_INVALID_OP = 8'h01;
  localparam logic [7:0] STATUS_INVALID_TARGET = 8'h02;
  localparam logic [7:0] STATUS_RESERVED_BITS = 8'h03;

  // identification registers
  localparam logic [31:0] CHANNEL_ID = 32'h4450_4100 + 32'(TAPS);
  localparam logic [31:0] ESTIMATOR_ID = 32'h4450_4200 + 32'(TAPS);
  localparam logic [31:0] TOP_ID = 32'h4450_4400;

  // ring words appear at 0x800 + 2 * address + half in every ring owner's map
  localparam logic [15:0] RING_WINDOW_BASE = 16'h0800;

endpackage
