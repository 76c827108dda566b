VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2300000 2000000 ) ;
COMPONENTS 16 ;
    - u_capture.g_buffer\[0\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 4600 1495560 ) FN ;
    - u_capture.g_buffer\[1\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 747703 1495560 ) N ;
    - u_capture.g_buffer\[2\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1700000 1495560 ) N ;
    - u_capture.g_buffer\[3\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 4600 1012560 ) FS ;
    - u_cpg_pool.g_table\[0\].u_table.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 727700 1012560 ) FS ;
    - u_spare_table.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1490800 1012560 ) FS ;
    - u_cpg_pool.g_table\[2\].u_table.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 4600 531560 ) FS ;
    - u_delay.u_line.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 14600 65600 ) N ;
    - u_core_regs.control\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1700000 900320 ) N ;
    - u_core_regs.control\[1\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1720000 900320 ) N ;
    - u_core_regs.control\[2\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1740000 900320 ) N ;
    - u_core_regs.control\[3\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1760000 900320 ) N ;
    - u_core_regs.control\[4\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1780000 900320 ) N ;
    - u_core_regs.control\[5\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1800000 900320 ) N ;
    - u_core_regs.control\[6\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1820000 900320 ) N ;
    - u_core_regs.control\[7\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1840000 900320 ) N ;
END COMPONENTS
PINS 60 ;
    - clk_core + NET clk_core + DIRECTION INPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1000050 1999000 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1010120 1999000 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1015640 1999000 ) N ;
    - rst_reg_n + NET rst_reg_n + DIRECTION INPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1021160 1999000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1026680 1999000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1032200 1999000 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1037720 1999000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1043240 1999000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1048760 1999000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1054280 1999000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1059800 1999000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1065320 1999000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1070840 1999000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1076360 1999000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1081880 1999000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1087400 1999000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1092920 1999000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1098440 1999000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1103960 1999000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1109480 1999000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1115000 1999000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1120520 1999000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 1126040 1999000 ) N ;
    - sym_valid + NET sym_valid + DIRECTION INPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 1000 1200000 ) N ;
    - sym_ready + NET sym_ready + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 1000 1205440 ) N ;
    - clk_dac + NET clk_dac + DIRECTION INPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 756500 ) N ;
    - rst_dac_n + NET rst_dac_n + DIRECTION INPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 761940 ) N ;
    - pd_valid + NET pd_valid + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 767380 ) N ;
    - pd_data[0] + NET pd_data[0] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 772820 ) N ;
    - pd_data[1] + NET pd_data[1] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 778260 ) N ;
    - pd_data[2] + NET pd_data[2] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 783700 ) N ;
    - pd_data[3] + NET pd_data[3] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 789140 ) N ;
    - pd_data[4] + NET pd_data[4] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 794580 ) N ;
    - pd_data[5] + NET pd_data[5] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 800020 ) N ;
    - pd_data[6] + NET pd_data[6] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 805460 ) N ;
    - pd_data[7] + NET pd_data[7] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 810900 ) N ;
    - pd_data[8] + NET pd_data[8] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 816340 ) N ;
    - pd_data[9] + NET pd_data[9] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 821780 ) N ;
    - pd_data[10] + NET pd_data[10] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 827220 ) N ;
    - pd_data[11] + NET pd_data[11] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 832660 ) N ;
    - pd_data[12] + NET pd_data[12] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 838100 ) N ;
    - pd_data[13] + NET pd_data[13] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 843540 ) N ;
    - pd_data[14] + NET pd_data[14] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 848980 ) N ;
    - pd_data[15] + NET pd_data[15] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 854420 ) N ;
    - pd_data[16] + NET pd_data[16] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 859860 ) N ;
    - pd_data[17] + NET pd_data[17] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 865300 ) N ;
    - pd_data[18] + NET pd_data[18] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 870740 ) N ;
    - pd_data[19] + NET pd_data[19] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 876180 ) N ;
    - pd_data[20] + NET pd_data[20] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 881620 ) N ;
    - pd_data[21] + NET pd_data[21] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 887060 ) N ;
    - pd_data[22] + NET pd_data[22] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 892500 ) N ;
    - pd_data[23] + NET pd_data[23] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 897940 ) N ;
    - pd_data[24] + NET pd_data[24] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 903380 ) N ;
    - pd_data[25] + NET pd_data[25] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 908820 ) N ;
    - pd_data[26] + NET pd_data[26] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 914260 ) N ;
    - pd_data[27] + NET pd_data[27] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 919700 ) N ;
    - pd_data[28] + NET pd_data[28] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 925140 ) N ;
    - pd_data[29] + NET pd_data[29] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 930580 ) N ;
    - pd_data[30] + NET pd_data[30] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 936020 ) N ;
    - pd_data[31] + NET pd_data[31] + DIRECTION OUTPUT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2299000 941460 ) N ;
END PINS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 1549280 5440 ) ( 2295400 750720 ) ;
    - LAYER met1 RECT ( 1549280 0 ) ( 2300000 750720 ) ;
    - LAYER met2 RECT ( 1549280 0 ) ( 2300000 750720 ) ;
    - LAYER met3 RECT ( 1549280 0 ) ( 2300000 750720 ) ;
    - LAYER met4 RECT ( 1549280 0 ) ( 2300000 750720 ) ;
    - LAYER met5 RECT ( 1549280 0 ) ( 2300000 750720 ) ;
END BLOCKAGES
NETS 17 ;
    - clk_core ( PIN clk_core ) ( u_core_regs.control\[0\]$_DFF_P_ CLK ) ( u_core_regs.control\[1\]$_DFF_P_ CLK ) ( u_core_regs.control\[2\]$_DFF_P_ CLK ) ( u_core_regs.control\[3\]$_DFF_P_ CLK ) ( u_core_regs.control\[4\]$_DFF_P_ CLK ) ( u_core_regs.control\[5\]$_DFF_P_ CLK ) ( u_core_regs.control\[6\]$_DFF_P_ CLK ) ( u_core_regs.control\[7\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_regs.control\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core_regs.control\[0\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_core_regs.control\[1\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_core_regs.control\[1\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_core_regs.control\[2\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_core_regs.control\[2\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_core_regs.control\[3\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_core_regs.control\[3\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_core_regs.control\[4\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_core_regs.control\[4\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_core_regs.control\[5\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_core_regs.control\[5\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_core_regs.control\[6\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_core_regs.control\[6\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_core_regs.control\[7\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_core_regs.control\[7\]$_DFF_P_ Q ) + USE SIGNAL
      + ROUTED met2 ( 1840000 1999000 ) ( * 903000 ) RECT ( -70 -140 70 0 )
      NEW met1 ( 1840000 903000 ) M1M2_PR ;
END NETS
END DESIGN
