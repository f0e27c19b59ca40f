module dpd_channel
  import dpd_pkg::*;
(
  input  logic                  clk_tx,
  input  logic                  rst_n,
  input  logic [127:0]          smp_data,
  input  logic                  smp_valid,
  input  logic                  hop_strobe,
  input  logic [1:0]            hop_profile,
  output logic [63:0]           dac_data,
  input  logic                  reg_req_valid,
  input  logic                  reg_req_write,
  input  logic [15:0]           reg_req_addr,
  input  logic [31:0]           reg_req_wdata,
  output logic                  reg_rsp_valid,
  output logic [31:0]           reg_rsp_data,
  input  logic                  est_valid,
  input  logic [1:0]            est_op,
  input  logic [9:0]            est_addr,
  input  logic [COEF_WIDTH-1:0] est_data,
  input  logic                  est_arm,
  input  logic                  est_trigger,
  output logic                  rb_valid,
  output logic [63:0]           rb_data,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,
  input  logic                  scan_en,
  input  logic                  test_mode
);

  // reset and test controls
  // the loop takes a reset register of its own, because the shared one fans out to every
  // control register of the channel and would arrive late at the phase accumulator
  logic rst;
  logic loop_rst;
  logic test_enable;

  always_ff @(posedge clk_tx) begin
    rst <= !rst_n;
    loop_rst <= !rst_n;
  end

  assign test_enable = scan_en || test_mode;

  // chains are stitched in layout
  assign scan_out = '0;

  // input register
  logic [127:0] sample_word;
  logic         sample_valid;
  logic         hop;
  logic [1:0]   profile;

  always_ff @(posedge clk_tx) begin
    sample_word <= smp_data;
  end

  always_ff @(posedge clk_tx) begin
    if (rst) begin
      sample_valid <= 1'b0;
      hop <= 1'b0;
      profile <= '0;
    end else begin
      sample_valid <= smp_valid;
      hop <= hop_strobe;
      profile <= hop_profile;
    end
  end

  // register block
  logic                  profile_write;
  logic [5:0]            profile_address;
  logic [31:0]           write_data;
  logic [31:0]           profile_read;
  logic                  coefficient_write;
  logic [3:0]            coefficient_index;
  logic                  commit;
  logic [COEF_WIDTH-1:0] shadow_read;
  logic [COEF_WIDTH-1:0] active_read;
  logic                  clear_overrun;
  logic                  ring_armed;
  logic                  ring_frozen;
  logic                  ring_overrun;
  logic [10:0]           ring_count;
  logic [9:0]            ring_write_pointer;
  logic                  register_ring_read;
  logic [9:0]            register_ring_address;
  logic                  register_ring_valid;
  logic [63:0]           ring_read_data;

  channel_registers u_registers (
    .clk(clk_tx),
    .rst(rst),
    .reg_req_valid(reg_req_valid),
    .reg_req_write(reg_req_write),
    .reg_req_addr(reg_req_addr),
    .reg_req_wdata(reg_req_wdata),
    .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_data(reg_rsp_data),
    .profile_write(profile_write),
    .profile_address(profile_address),
    .write_data(write_data),
    .profile_read(profile_read),
    .coefficient_write(coefficient_write),
    .coefficient_index(coefficient_index),
    .commit(commit),
    .shadow_read(shadow_read),
    .active_read(active_read),
    .clear_overrun(clear_overrun),
    .armed(ring_armed),
    .frozen(ring_frozen),
    .overrun(ring_overrun),
    .count(ring_count),
    .write_pointer(ring_write_pointer),
    .ring_read(register_ring_read),
    .ring_read_address(register_ring_address),
    .ring_read_valid(register_ring_valid),
    .ring_read_data(ring_read_data)
  );

  // estimator port
  logic                  estimator_write;
  logic [9:0]            estimator_index;
  logic [COEF_WIDTH-1:0] estimator_data;
  logic [COEF_WIDTH-1:0] estimator_coefficient;
  logic                  estimator_ring_read;
  logic [9:0]            estimator_ring_address;
  logic                  estimator_ring_valid;
  logic                  ring_arm;
  logic                  ring_trigger;

  readback u_readback (
    .clk(clk_tx),
    .rst(rst),
    .est_valid(est_valid),
    .est_op(est_op),
    .est_addr(est_addr),
    .est_data(est_data),
    .est_arm(est_arm),
    .est_trigger(est_trigger),
    .coefficient_write(estimator_write),
    .coefficient_index(estimator_index),
    .coefficient_data(estimator_data),
    .coefficient_value(estimator_coefficient),
    .ring_read(estimator_ring_read),
    .ring_read_address(estimator_ring_address),
    .ring_read_valid(estimator_ring_valid),
    .ring_read_data(ring_read_data),
    .ring_arm(ring_arm),
    .ring_trigger(ring_trigger),
    .rb_valid(rb_valid),
    .rb_data(rb_data)
  );

  // coefficients
  logic [3:0][TAPS-1:0][COEF_WIDTH-1:0] square_coefficient;
  logic [3:0][TAPS-1:0][COEF_WIDTH-1:0] cube_coefficient;

  coefficient_bank u_coefficients (
    .clk(clk_tx),
    .rst(rst),
    .test_enable(test_enable),
    .register_write(coefficient_write),
    .register_index(coefficient_index),
    .register_data(write_data[COEF_WIDTH-1:0]),
    .estimator_write(estimator_write),
    .estimator_index(estimator_index),
    .estimator_data(estimator_data),
    .commit(commit),
    .shadow_read(shadow_read),
    .active_read(active_read),
    .estimator_read(estimator_coefficient),
    .square_coefficient(square_coefficient),
    .cube_coefficient(cube_coefficient)
  );

  // nco
  logic [47:0]      load_phase;
  logic [3:0][47:0] load_step;
  logic [31:0]      load_remainder_step;
  logic [3:0][32:0] load_difference;
  logic [47:0]      phase;
  logic [31:0]      remainder;
  logic [2:0][47:0] lane_step;
  logic [2:0][32:0] lane_difference;
  logic [3:0][15:0] angle;

  nco_profiles u_profiles (
    .clk(clk_tx),
    .rst(rst),
    .test_enable(test_enable),
    .write(profile_write),
    .address(profile_address),
    .write_data(write_data),
    .read_data(profile_read),
    .select(profile),
    .load_phase(load_phase),
    .load_step(load_step),
    .load_remainder_step(load_remainder_step),
    .load_difference(load_difference)
  );

  nco_loop u_loop (
    .clk(clk_tx),
    .rst(loop_rst),
    .hop(hop),
    .load_phase(load_phase),
    .load_step(load_step),
    .load_remainder_step(load_remainder_step),
    .load_difference(load_difference),
    .phase(phase),
    .remainder(remainder),
    .lane_step(lane_step),
    .lane_difference(lane_difference)
  );

  lane_phase u_lanes (
    .clk(clk_tx),
    .phase(phase),
    .remainder(remainder),
    .lane_step(lane_step),
    .lane_difference(lane_difference),
    .angle(angle)
  );

  // samples wait for their sine and cosine
  logic [2:0][127:0] sample_delay;
  logic [2:0]        valid_delay;

  always_ff @(posedge clk_tx) begin
    sample_delay <= {sample_delay[1:0], sample_word};
  end

  always_ff @(posedge clk_tx) begin
    if (rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], sample_valid};
    end
  end

  // lanes
  logic [3:0][15:0] mixed;
  logic [3:0][14:0] square;
  logic [3:0][15:0] cube;
  logic [3:0][15:0] corrector_sample;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic               sine_negative;
    logic               cosine_negative;
    logic [14:0]        sine_magnitude;
    logic [14:0]        cosine_magnitude;
    logic signed [15:0] lane_mixed;
    logic signed [15:0] lane_cube;
    logic signed [15:0] lane_sample;

    sine_cosine u_sine_cosine (
      .clk(clk_tx),
      .angle(angle[k]),
      .sine_negative(sine_negative),
      .cosine_negative(cosine_negative),
      .sine_magnitude(sine_magnitude),
      .cosine_magnitude(cosine_magnitude)
    );

    mixer u_mixer (
      .clk(clk_tx),
      .rst(rst),
      .valid(valid_delay[2]),
      .sample(sample_delay[2][32*k +: 32]),
      .sine_negative(sine_negative),
      .cosine_negative(cosine_negative),
      .sine_magnitude(sine_magnitude),
      .cosine_magnitude(cosine_magnitude),
      .mixed(lane_mixed)
    );

    power_terms u_power (
      .clk(clk_tx),
      .mixed(lane_mixed),
      .square(square[k]),
      .cube(lane_cube),
      .delayed(lane_sample)
    );

    assign mixed[k] = lane_mixed;
    assign cube[k] = lane_cube;
    assign corrector_sample[k] = lane_sample;
  end

  // corrector and requantizer
  logic [3:0][30:0] square_part;
  logic [3:0][30:0] cube_part;
  logic [3:0][15:0] final_sample;

  corrector u_corrector (
    .clk(clk_tx),
    .square(square),
    .cube(cube),
    .sample(corrector_sample),
    .square_coefficient(square_coefficient),
    .cube_coefficient(cube_coefficient),
    .square_part(square_part),
    .cube_part(cube_part),
    .delayed_sample(final_sample)
  );

  requantizer u_requantizer (
    .clk(clk_tx),
    .square_part(square_part),
    .cube_part(cube_part),
    .sample(final_sample),
    .dac_data(dac_data)
  );

  // reference capture ring
  capture_ring u_ring (
    .clk(clk_tx),
    .rst(rst),
    .test_enable(test_enable),
    .arm(ring_arm),
    .trigger(ring_trigger),
    .capture_data(mixed),
    .clear_overrun(clear_overrun),
    .capture_write(),
    .armed(ring_armed),
    .frozen(ring_frozen),
    .overrun(ring_overrun),
    .write_pointer(ring_write_pointer),
    .count(ring_count),
    .est_read(estimator_ring_read),
    .est_read_address(estimator_ring_address),
    .est_read_valid(estimator_ring_valid),
    .reg_read(register_ring_read),
    .reg_read_address(register_ring_address),
    .reg_read_valid(register_ring_valid),
    .read_data(ring_read_data)
  );

endmodule
