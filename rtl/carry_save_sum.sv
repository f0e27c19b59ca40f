module carry_save_sum #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Wallace levels: every group of three rows becomes a sum row and a carry row, the rows left
  // over move down unchanged
  function automatic logic [1:0][WIDTH-1:0] reduce(input logic [ROWS-1:0][WIDTH-1:0] inputs);
    logic [WIDTH-1:0] current [ROWS];
    logic [WIDTH-1:0] next [ROWS];
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;
    int               count;
    int               groups;
    for (int r = 0; r < ROWS; r++) begin
      current[r] = inputs[r];
      next[r] = '0;
    end
    count = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      groups = count / 3;
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < groups) begin
          first = current[3 * g];
          second = current[3 * g + 1];
          third = current[3 * g + 2];
          next[2 * g] = first ^ second ^ third;
          next[2 * g + 1] = ((first & second) | (first & third) | (second & third)) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < count % 3) begin
          next[2 * groups + r] = current[3 * groups + r];
        end
      end
      count = 2 * groups + count % 3;
      for (int r = 0; r < ROWS; r++) begin
        current[r] = (r < count) ? next[r] : '0;
      end
    end
    return {current[1], current[0]};
  endfunction

  assign {carry, sum} = reduce(rows);

endmodule
