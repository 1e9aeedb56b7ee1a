// ============================================================================
// qm_reset_sync.v : reset pin synchronizer
// ============================================================================

module qm_reset_sync (
  input  clk,
  input  reset_n_pin,
  output reset
);

  reg [2:0] stage;

  // Plain flops, because the kit has no scan flop with an asynchronous reset
  always @(posedge clk) begin
    stage <= {stage[1:0], reset_n_pin};
  end

  assign reset = ~stage[2];

endmodule
