// ============================================================================
// qm_flow_select.v : one-hot flow select from a predecoded ID
// ============================================================================

module qm_flow_select (
  input          valid,
  input  [7:0]   flow,
  output [255:0] select
);

  // Two 4-to-16 predecoders and one AND per flow
  wire [15:0] high = {15'd0, valid} << flow[7:4];
  wire [15:0] low  = 16'd1 << flow[3:0];

  genvar index;
  generate
    for (index = 0; index < 256; index = index + 1) begin : g_flow
      assign select[index] = high[index / 16] & low[index % 16];
    end
  endgenerate

endmodule
