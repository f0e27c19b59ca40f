module nco_profiles (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             write,
  input  logic [5:0]       address,
  input  logic [31:0]      write_data,
  output logic [31:0]      read_data,
  input  logic [1:0]       select,
  output logic [47:0]      load_phase,
  output logic [3:0][47:0] load_step,
  output logic [31:0]      load_remainder_step,
  output logic [3:0][32:0] load_difference
);

  localparam logic [3:0] FIELD_FREQ_LO = 4'd0;
  localparam logic [3:0] FIELD_FREQ_HI = 4'd1;
  localparam logic [3:0] FIELD_REM_STEP = 4'd2;
  localparam logic [3:0] FIELD_MODULUS = 4'd3;
  localparam logic [3:0] FIELD_PHASE_LO = 4'd4;
  localparam logic [3:0] FIELD_PHASE_HI = 4'd5;

  logic [3:0][47:0]       frequency;
  logic [3:0][31:0]       remainder_step;
  logic [3:0][31:0]       modulus;
  logic [3:0][47:0]       start_phase;
  logic [3:0][3:0][47:0]  derived_step;
  logic [3:0][31:0]       derived_remainder_step;
  logic [3:0][3:0][32:0]  derived_difference;
  logic [3:0]             busy;

  logic [3:0] field;
  assign field = address[3:0];

  for (genvar p = 0; p < 4; p++) begin : g_profile
    logic        selected;
    logic        restart;
    logic        profile_clk;
    logic [47:0] profile_frequency;
    logic [31:0] profile_remainder_step;
    logic [31:0] profile_modulus;
    logic [47:0] profile_start_phase;

    assign selected = write && (address[5:4] == 2'(p));
    assign restart = selected && (field <= FIELD_MODULUS);

    // the gate opens for a write, a derivation in progress or reset
    clock_gate u_gate (
      .clk(clk),
      .enable(selected || busy[p] || rst),
      .test_enable(test_enable),
      .gated_clk(profile_clk)
    );

    always_ff @(posedge profile_clk) begin
      if (rst) begin
        profile_frequency <= '0;
        profile_remainder_step <= '0;
        profile_modulus <= 32'd1;
        profile_start_phase <= '0;
      end else if (selected) begin
        case (field)
          FIELD_FREQ_LO: profile_frequency[31:0] <= write_data;
          FIELD_FREQ_HI: profile_frequency[47:32] <= write_data[15:0];
          FIELD_REM_STEP: profile_remainder_step <= write_data;
          FIELD_MODULUS: profile_modulus <= write_data;
          FIELD_PHASE_LO: profile_start_phase[31:0] <= write_data;
          FIELD_PHASE_HI: profile_start_phase[47:32] <= write_data[15:0];
          default: ;
        endcase
      end
    end

    assign frequency[p] = profile_frequency;
    assign remainder_step[p] = profile_remainder_step;
    assign modulus[p] = profile_modulus;
    assign start_phase[p] = profile_start_phase;

    step_derivation u_derivation (
      .clk(profile_clk),
      .rst(rst),
      .restart(restart),
      .frequency(profile_frequency),
      .remainder_step(profile_remainder_step),
      .modulus(profile_modulus),
      .busy(busy[p]),
      .step(derived_step[p]),
      .word_remainder_step(derived_remainder_step[p]),
      .difference(derived_difference[p])
    );
  end

  // hop load terms
  assign load_phase = start_phase[select];
  assign load_step = derived_step[select];
  assign load_remainder_step = derived_remainder_step[select];
  assign load_difference = derived_difference[select];

  // readback, the continuous-phase field reads 0
  always_comb begin
    case (field)
      FIELD_FREQ_LO: read_data = frequency[address[5:4]][31:0];
      FIELD_FREQ_HI: read_data = {16'd0, frequency[address[5:4]][47:32]};
      FIELD_REM_STEP: read_data = remainder_step[address[5:4]];
      FIELD_MODULUS: read_data = modulus[address[5:4]];
      FIELD_PHASE_LO: read_data = start_phase[address[5:4]][31:0];
      FIELD_PHASE_HI: read_data = {16'd0, start_phase[address[5:4]][47:32]};
      default: read_data = '0;
    endcase
  end

endmodule
