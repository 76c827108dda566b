module cfr (clk_core, clk_dac, pd_data, sym_i, reg_ack, scan_in);
  input clk_core;
  input clk_dac;
  output [0:0] pd_data;
  input [0:0] sym_i;
  output reg_ack;
  input [0:0] scan_in;
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_capture.g_buffer[0].u_sram.u_macro  ();
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_delay.u_line.u_macro  ();
  sky130_fd_sc_hd__dfxtp_1 \u_core_regs.control[0]$_DFF_P_  (.CLK(clk_core));
  sky130_fd_sc_hd__dfxtp_1 \u_out_fifo.read_pointer[0]$_DFF_P_  (.CLK(clk_dac));
  sky130_fd_sc_hd__dfxtp_1 \u_regs.u_sync_run.first_stage$_DFF_P_  (.CLK(clk_core));
  sky130_fd_sc_hd__nand2_1 _1234_ (.Y(pd_data[0]));
endmodule
