// ============================================================================
// checks_scan_netlist.v : two stitched scan chains for the checks
// ============================================================================
module khadi_qm(clk, rst_n, ring_clk, ring_rst_n, scan_en, scan_in, scan_out, in_valid, in_data, in_ready,
  out_valid, out_first, out_last, out_bytes, out_beat, ring_out_valid);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input in_valid;
  input [2:0] in_data;
  output in_ready;
  output out_valid;
  output out_first;
  output out_last;
  output out_bytes;
  output out_beat;
  output ring_out_valid;
  wire core_reset;
  wire core_gate_enable;
  wire core_gated_clk;
  wire scan_in_buffered;
  wire \u_core.state[0] ;
  wire \u_core.state[1] ;
  wire \u_core.state[1]_inverted ;
  wire \u_core.count[0] ;
  wire \u_core.count[1] ;
  wire count_next;
  wire \u_ring.request ;
  wire \u_ring.answer ;
  wire tie_low;

  // Chain 0, core clock, through a clock gate and an inverter
  BUFx2_ASAP7_75t_L scan_in_buffer (
    .A(scan_in[0]),
    .Y(scan_in_buffered)
  );

  // Clock gate opened by reset
  INVx1_ASAP7_75t_R reset_inverter (
    .A(rst_n),
    .Y(core_reset)
  );
  OR2x2_ASAP7_75t_R \u_core.u_gate.enable_or  (
    .A(in_valid),
    .B(core_reset),
    .Y(core_gate_enable)
  );
  ICGx1_ASAP7_75t_L \u_core.u_gate.u_icg  (
    .CLK(clk),
    .ENA(core_gate_enable),
    .GCLK(core_gated_clk),
    .SE(scan_en)
  );
  SDFHx1_ASAP7_75t_L \u_core.state[0]_reg  (
    .CLK(clk),
    .D(in_data[0]),
    .QN(\u_core.state[0] ),
    .SE(scan_en),
    .SI(scan_in_buffered)
  );
  SDFHx1_ASAP7_75t_L \u_core.state[1]_reg  (
    .CLK(core_gated_clk),
    .D(\u_core.state[0] ),
    .QN(\u_core.state[1] ),
    .SE(scan_en),
    .SI(\u_core.state[0] )
  );
  INVx1_ASAP7_75t_R chain_inverter (
    .A(\u_core.state[1] ),
    .Y(\u_core.state[1]_inverted )
  );
  AND2x2_ASAP7_75t_SL count_gate (
    .A(in_data[1]),
    .B(\u_core.state[1] ),
    .Y(count_next)
  );
  SDFHx2_ASAP7_75t_SL \u_core.count[0]_reg  (
    .CLK(clk),
    .D(count_next),
    .QN(\u_core.count[0] ),
    .SE(scan_en),
    .SI(\u_core.state[1]_inverted )
  );
  SDFHx1_ASAP7_75t_L \u_core.count[1]_reg  (
    .CLK(core_gated_clk),
    .D(\u_core.count[0] ),
    .QN(\u_core.count[1] ),
    .SE(scan_en),
    .SI(\u_core.count[0] )
  );
  BUFx2_ASAP7_75t_R scan_out_buffer (
    .A(\u_core.count[1] ),
    .Y(scan_out[0])
  );

  // Chain 1, ring clock
  SDFHx1_ASAP7_75t_L \u_ring.request_reg  (
    .CLK(ring_clk),
    .D(in_data[2]),
    .QN(\u_ring.request ),
    .SE(scan_en),
    .SI(scan_in[1])
  );
  SDFHx1_ASAP7_75t_L \u_ring.answer_reg  (
    .CLK(ring_clk),
    .D(\u_ring.request ),
    .QN(\u_ring.answer ),
    .SE(scan_en),
    .SI(\u_ring.request )
  );
  assign scan_out[1] = \u_ring.answer ;

  // Status outputs
  TIELOx1_ASAP7_75t_R output_tie (
    .L(tie_low)
  );
  assign in_ready = \u_core.state[0] ;
  assign out_valid = \u_core.count[1] ;
  assign out_first = tie_low;
  assign out_last = tie_low;
  assign out_bytes = tie_low;
  assign out_beat = tie_low;
  assign ring_out_valid = \u_ring.answer ;
endmodule
