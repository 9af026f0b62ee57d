// Capture bank stand-in for proofs

// The word read is left undriven, so that the proof takes any word at any time
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

endmodule
