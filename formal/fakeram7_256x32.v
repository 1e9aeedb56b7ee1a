// ============================================================================
// fakeram7_256x32.v : 256x32 SRAM as a black box
// ============================================================================

(* blackbox *)
module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [31:0] rd_out;
  input  [7:0]  addr_in;
  input         we_in;
  input  [31:0] wd_in;
  input         clk;
  input         ce_in;
endmodule
