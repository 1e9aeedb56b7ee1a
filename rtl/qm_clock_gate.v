// ============================================================================
// qm_clock_gate.v : integrated clock gate wrapper
// ============================================================================

module qm_clock_gate (
  input  clk,
  input  enable,
  input  reset,
  input  scan_en,
  output gated_clk
);

  // Reset opens the gate so that gated flops see the synchronous reset
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
