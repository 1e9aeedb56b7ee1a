// ============================================================================
// checks_scan_netlist.v : two stitched scan chains for the checks
// ============================================================================
module khadi_qm(clk, rst_n, ring_clk, ring_rst_n, scan_en, scan_in, scan_out, in_valid, in_data, in_ready);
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

  // Chain 0, core clock, through a clock gate and an inverter
  BUFx2_ASAP7_75t_L scan_in_buffer (
    .A(scan_in[0]),
    .Y(scan_in_buffered)
  );
  ICGx1_ASAP7_75t_L \u_core.u_gate.u_icg  (
    .CLK(clk),
    .ENA(in_valid),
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
  assign in_ready = \u_core.state[0] ;
endmodule
