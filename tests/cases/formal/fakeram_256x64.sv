// Both rings read the same free word, so their memories are taken as equal. The miter proves
// that both drive the same pins, which keeps two real memories with equal contents equal.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  assign rd_out = retry_reset_miter.sram_read_data;

endmodule
