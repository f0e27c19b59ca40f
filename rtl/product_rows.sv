module product_rows #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH = 16,
  parameter bit MULTIPLIER_SIGNED = 1'b1,
  parameter int WIDTH = 32
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]   multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]     multiplier,
  output logic [MULTIPLIER_WIDTH:0][WIDTH-1:0] rows
);

  localparam int N = MULTIPLICAND_WIDTH;
  localparam int M = MULTIPLIER_WIDTH;

  // Each signed row enters with its sign bit inverted, which makes it an unsigned number less
  // 2^(N-1) at its own weight. Those offsets, and the +1 of a negative last row, form the
  // constant row, so no row needs sign extension.
  function automatic logic [WIDTH-1:0] offset_row();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < M; i++) begin
      total = total - (WIDTH'(1) << (N - 1 + i));
    end
    if (MULTIPLIER_SIGNED) begin
      total = total + (WIDTH'(1) << (M - 1));
    end
    return total;
  endfunction

  // rows of the multiplicand, one for each multiplier bit
  for (genvar i = 0; i < M; i++) begin : g_row
    logic [N-1:0] selected;
    logic [N-1:0] bits;

    assign selected = multiplicand & {N{multiplier[i]}};

    if (MULTIPLIER_SIGNED && i == M - 1) begin : g_negative
      assign bits = {selected[N-1], ~selected[N-2:0]};
    end else begin : g_positive
      assign bits = {~selected[N-1], selected[N-2:0]};
    end

    assign rows[i] = WIDTH'({{WIDTH{1'b0}}, bits} << i);
  end

  assign rows[M] = offset_row();

endmodule
