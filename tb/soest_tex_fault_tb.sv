// the binds stand here, apart from the bench, which must not reach inside the design
module soest_tex_fault_tb;
  soest_tex_tb bench ();

  bind RM_IHPSG13_2P_256x32_c2_bm_bist stuck_bit_2p_256x32 u_stuck_bit (.clk(A_CLK));
  bind RM_IHPSG13_1P_256x64_c2_bm_bist stuck_bit_1p_256x64 u_stuck_bit (.clk(A_CLK));
  bind RM_IHPSG13_1P_256x48_c2_bm_bist stuck_bit_1p_256x48 u_stuck_bit (.clk(A_CLK));
endmodule
