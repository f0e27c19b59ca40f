module booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int DIGITS = 6,
  parameter int WIDTH = 32
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]  multiplicand,
  input  logic [DIGITS-1:0]              negative,
  input  logic [DIGITS-1:0]              single,
  input  logic [DIGITS-1:0]              double,
  output logic [DIGITS+1:0][WIDTH-1:0]   rows
);

  localparam int N = MULTIPLICAND_WIDTH;

  // sign bits enter inverted, their offsets gather in the last row
  function automatic logic [WIDTH-1:0] offset_row();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (N + 2 * i));
    end
    return total;
  endfunction

  logic [N:0] extended;
  logic [N:0] twice;

  assign extended = {multiplicand[N-1], multiplicand};
  assign twice = {multiplicand, 1'b0};

  // one row for each radix-4 digit
  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [N:0] selected;
    logic [N:0] signed_row;

    assign selected = (extended & {(N + 1){single[i]}}) | (twice & {(N + 1){double[i]}});
    assign signed_row = selected ^ {(N + 1){negative[i]}};
    assign rows[i] = WIDTH'({{WIDTH{1'b0}}, ~signed_row[N], signed_row[N-1:0]} << (2 * i));
  end

  // the +1 of every negative digit
  function automatic logic [WIDTH-1:0] correction_row(input logic [DIGITS-1:0] digits);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int i = 0; i < DIGITS; i++) begin
      row[2 * i] = digits[i];
    end
    return row;
  endfunction

  assign rows[DIGITS] = correction_row(negative);

  assign rows[DIGITS + 1] = offset_row();

endmodule
