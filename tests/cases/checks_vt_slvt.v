// ============================================================================
// checks_vt_slvt.v : half of the cells in SLVT
// ============================================================================
module khadi_qm(clk, in_valid, in_data, in_ready);
  input clk;
  input in_valid;
  input [1:0] in_data;
  output in_ready;
  wire valid_buffered;
  wire data_and;
  wire data_or;
  wire next;
  wire state;

  BUFx2_ASAP7_75t_SL valid_buffer (
    .A(in_valid),
    .Y(valid_buffered)
  );
  AND2x2_ASAP7_75t_SL data_gate (
    .A(in_data[0]),
    .B(in_data[1]),
    .Y(data_and)
  );
  OR2x2_ASAP7_75t_SL data_merge (
    .A(data_and),
    .B(valid_buffered),
    .Y(data_or)
  );
  INVx1_ASAP7_75t_R state_inverter (
    .A(data_or),
    .Y(next)
  );
  DFFHQNx1_ASAP7_75t_L \state_reg  (
    .CLK(clk),
    .D(next),
    .QN(state)
  );
  BUFx2_ASAP7_75t_L ready_buffer (
    .A(state),
    .Y(in_ready)
  );
endmodule
