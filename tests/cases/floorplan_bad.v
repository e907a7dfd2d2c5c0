module tce (clk_core);
  input clk_core;
  sg13g2_buf_1 buffer (.A(clk_core), .X());
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (.A_CLK(clk_core));
endmodule
