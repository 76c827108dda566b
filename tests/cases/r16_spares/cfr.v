module cfr (clk_reg, reg_req, reg_rdata);
  input clk_reg;
  input reg_req;
  output [23:23] reg_rdata;
  wire \u_capture.g_buffer[3].u_sram.rdata1[23] ;
  wire metal_trial_inverted;
  wire metal_trial_restored;
  wire _01000_;
  wire spare_g00_tie;
  sky130_fd_sc_hd__dfxtp_1 \u_capture.g_buffer[3].u_sram.rdata1[23]$_DFFE_PP_  (.CLK(clk_reg), .D(reg_req), .Q(\u_capture.g_buffer[3].u_sram.rdata1[23] ));
  sky130_fd_sc_hd__o22ai_1 _28327_ (.A1(metal_trial_restored), .A2(reg_req), .B1(reg_req), .B2(reg_req), .Y(_01000_));
  sky130_fd_sc_hd__dfxtp_1 \u_regs.reg_rdata[23]$_DFF_P_  (.CLK(clk_reg), .D(_01000_), .Q(reg_rdata[23]));
  sky130_fd_sc_hd__conb_1 spare_g00_tie0 (.LO(spare_g00_tie));
  sky130_fd_sc_hd__inv_2 spare_g00_inv0 (.A(\u_capture.g_buffer[3].u_sram.rdata1[23] ), .Y(metal_trial_inverted));
  sky130_fd_sc_hd__inv_2 spare_g00_inv1 (.A(metal_trial_inverted), .Y(metal_trial_restored));
  sky130_fd_sc_hd__nand2_1 spare_g00_nand0 (.A(spare_g00_tie), .B(spare_g00_tie));
  sky130_fd_sc_hd__nand2_1 spare_g00_nand1 (.A(spare_g00_tie), .B(spare_g00_tie));
  sky130_fd_sc_hd__diode_2 spare_g00_diode0 (.DIODE(spare_g00_tie));
endmodule
