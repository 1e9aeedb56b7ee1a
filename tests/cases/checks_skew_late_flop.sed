# ============================================================================
# checks_skew_late_flop.sed : one core flop clocked through a delay chain
# ============================================================================
/u_core\.count\[0\]_reg /,/);/ s/\.CLK(clk)/.CLK(late_clk_6)/
/^endmodule/i\
  wire late_clk_1, late_clk_2, late_clk_3, late_clk_4, late_clk_5, late_clk_6;\
  HB4xp67_ASAP7_75t_L late_1 (.A(clk), .Y(late_clk_1));\
  HB4xp67_ASAP7_75t_L late_2 (.A(late_clk_1), .Y(late_clk_2));\
  HB4xp67_ASAP7_75t_L late_3 (.A(late_clk_2), .Y(late_clk_3));\
  HB4xp67_ASAP7_75t_L late_4 (.A(late_clk_3), .Y(late_clk_4));\
  HB4xp67_ASAP7_75t_L late_5 (.A(late_clk_4), .Y(late_clk_5));\
  HB4xp67_ASAP7_75t_L late_6 (.A(late_clk_5), .Y(late_clk_6));
