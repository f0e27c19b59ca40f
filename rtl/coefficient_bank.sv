module coefficient_bank
  import dpd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_enable,
  input  logic                            register_write,
  input  logic [3:0]                      register_index,
  input  logic [COEF_WIDTH-1:0]           register_data,
  input  logic                            estimator_write,
  input  logic [9:0]                      estimator_index,
  input  logic [COEF_WIDTH-1:0]           estimator_data,
  input  logic                            commit,
  output logic [COEF_WIDTH-1:0]           shadow_read,
  output logic [COEF_WIDTH-1:0]           active_read,
  output logic [COEF_WIDTH-1:0]           estimator_read,
  output logic [TAPS-1:0][COEF_WIDTH-1:0] square_coefficient,
  output logic [TAPS-1:0][COEF_WIDTH-1:0] cube_coefficient
);

  // A commit reaches the datapath 18 cycles after the shadow copy would, so that it takes effect
  // from the sample word 12 cycles behind it. Writes and commits are replayed into a second set
  // in the same order to keep the copy exact.
  localparam int REPLAY_DELAY = 18;

  logic register_hit;
  logic estimator_hit;

  assign register_hit = register_write && (register_index < 4'(NCOEF));
  assign estimator_hit = estimator_write && (estimator_index < 10'(NCOEF));

  // shadow set
  logic [NCOEF-1:0][COEF_WIDTH-1:0] shadow;
  logic                             shadow_clk;

  clock_gate u_shadow_gate (
    .clk(clk),
    .enable(register_hit || estimator_hit || rst),
    .test_enable(test_enable),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    for (int i = 0; i < NCOEF; i++) begin
      if (rst) begin
        shadow[i] <= '0;
      end else if (estimator_hit && estimator_index[2:0] == 3'(i)) begin
        shadow[i] <= estimator_data;
      end else if (register_hit && register_index[2:0] == 3'(i)) begin
        shadow[i] <= register_data;
      end
    end
  end

  // replay line
  logic [REPLAY_DELAY-1:0]                 replay_register;
  logic [REPLAY_DELAY-1:0]                 replay_estimator;
  logic [REPLAY_DELAY-1:0]                 replay_commit;
  logic [REPLAY_DELAY-1:0][2:0]            replay_register_index;
  logic [REPLAY_DELAY-1:0][COEF_WIDTH-1:0] replay_register_data;
  logic [REPLAY_DELAY-1:0][2:0]            replay_estimator_index;
  logic [REPLAY_DELAY-1:0][COEF_WIDTH-1:0] replay_estimator_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_register <= '0;
      replay_estimator <= '0;
      replay_commit <= '0;
    end else begin
      replay_register <= {replay_register[REPLAY_DELAY-2:0], register_hit};
      replay_estimator <= {replay_estimator[REPLAY_DELAY-2:0], estimator_hit};
      replay_commit <= {replay_commit[REPLAY_DELAY-2:0], commit};
    end
  end

  always_ff @(posedge clk) begin
    replay_register_index <= {replay_register_index[REPLAY_DELAY-2:0], register_index[2:0]};
    replay_register_data <= {replay_register_data[REPLAY_DELAY-2:0], register_data};
    replay_estimator_index <= {replay_estimator_index[REPLAY_DELAY-2:0], estimator_index[2:0]};
    replay_estimator_data <= {replay_estimator_data[REPLAY_DELAY-2:0], estimator_data};
  end

  logic            late_register;
  logic            late_estimator;
  logic            late_commit;
  logic [2:0]      late_register_index;
  logic [2:0]      late_estimator_index;

  assign late_register = replay_register[REPLAY_DELAY-1];
  assign late_estimator = replay_estimator[REPLAY_DELAY-1];
  assign late_commit = replay_commit[REPLAY_DELAY-1];
  assign late_register_index = replay_register_index[REPLAY_DELAY-1];
  assign late_estimator_index = replay_estimator_index[REPLAY_DELAY-1];

  // replayed shadow set
  logic [NCOEF-1:0][COEF_WIDTH-1:0] late_shadow;
  logic                             late_shadow_clk;

  clock_gate u_late_shadow_gate (
    .clk(clk),
    .enable(late_register || late_estimator || rst),
    .test_enable(test_enable),
    .gated_clk(late_shadow_clk)
  );

  always_ff @(posedge late_shadow_clk) begin
    for (int i = 0; i < NCOEF; i++) begin
      if (rst) begin
        late_shadow[i] <= '0;
      end else if (late_estimator && late_estimator_index == 3'(i)) begin
        late_shadow[i] <= replay_estimator_data[REPLAY_DELAY-1];
      end else if (late_register && late_register_index == 3'(i)) begin
        late_shadow[i] <= replay_register_data[REPLAY_DELAY-1];
      end
    end
  end

  // active set, the commit copies the shadow as it stood before this edge
  // The active and third-order sets stay on the ungated clock, because their
  // products start in the cycle after a commit and a gated launch costs that path.
  logic [NCOEF-1:0][COEF_WIDTH-1:0] active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
    end else if (late_commit) begin
      active <= late_shadow;
    end
  end

  // third-order coefficients follow two cycles later, with their products
  logic [TAPS-1:0][COEF_WIDTH-1:0] cube_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      cube_first <= '0;
      cube_coefficient <= '0;
    end else begin
      cube_first <= active[NCOEF-1:TAPS];
      cube_coefficient <= cube_first;
    end
  end

  assign square_coefficient = active[TAPS-1:0];

  // readback
  assign shadow_read = (register_index < 4'(NCOEF)) ? shadow[register_index[2:0]] : '0;
  assign active_read = (register_index < 4'(NCOEF)) ? active[register_index[2:0]] : '0;
  assign estimator_read = (estimator_index < 10'(NCOEF)) ? active[estimator_index[2:0]] : '0;

endmodule
