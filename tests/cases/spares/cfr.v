module cfr (clk_core, scan_en, scan_in, scan_out);
  input clk_core;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  sky130_fd_sc_hd__sdfxtp_1 \u_core_regs.control[0]$_DFF_P_  (.CLK(clk_core), .SCE(scan_en), .SCD(scan_in[0]), .Q(scan_out[0]));
endmodule
