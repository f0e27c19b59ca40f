package dpd_bench_pkg;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;

  // xorshift64, the same sequence in every simulator
  function automatic logic [63:0] advance(logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic logic [63:0] seed_state(int seed);
    logic [63:0] state;
    state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed) * 32'd2654435761};
    if (state == 0)
      state = 64'd1;
    return state;
  endfunction

  function automatic logic [31:0] packet_header(logic [1:0] op, int target, int count, int address);
    return {op, 3'(target), 3'b000, 8'(count - 1), 16'(address)};
  endfunction

  function automatic logic [31:0] packet_status(logic [1:0] op, int target, int count, logic [7:0] code);
    return {op, 3'(target), 3'b000, 8'(count - 1), 8'h00, code};
  endfunction

  // mixer output at phase 0 (cos = 32767, sin = 0)
  function automatic logic [15:0] mix_at_phase_zero(logic [15:0] in_phase);
    logic signed [33:0] product;
    logic signed [33:0] rounded;
    product = 34'($signed(in_phase)) * 34'sd32767;
    rounded = (product + 34'sd16384) >>> 15;
    if (rounded > 34'sd32767)
      rounded = 34'sd32767;
    if (rounded < -34'sd32767)
      rounded = -34'sd32767;
    return rounded[15:0];
  endfunction

  // DAC word of a sample word while the NCO rests at phase 0 and every coefficient is 0
  function automatic logic [63:0] dac_at_phase_zero(logic [127:0] sample_word);
    logic [63:0] word;
    for (int lane = 0; lane < 4; lane++)
      word[16*lane +: 16] = mix_at_phase_zero(sample_word[32*lane +: 16]);
    return word;
  endfunction

endpackage
