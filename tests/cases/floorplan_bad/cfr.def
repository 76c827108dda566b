VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2922380 1781600 ) ;
COMPONENTS 6 ;
    - u_capture.g_buffer\[0\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 4603 1285000 ) E ;
    - u_delay.u_line.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2300000 100000 ) N ;
    - u_core_regs.control\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1000040 1000880 ) N ;
    - u_out_fifo.read_pointer\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1100000 1000880 ) N ;
    - u_regs.u_sync_run.first_stage$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1200000 1000880 ) N ;
    - _1234_ sky130_fd_sc_hd__nand2_1 + PLACED ( 2500000 200000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 400000 1781600 ) S ;
    - clk_dac + NET clk_dac + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 2922380 900000 ) W ;
    - pd_data[0] + NET pd_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 2922380 300000 ) W ;
    - sym_i[0] + NET sym_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1000000 1781600 ) S ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 1200000 1781600 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1300000 0 ) N ;
END PINS
BLOCKAGES 5 ;
    - PLACEMENT RECT ( 2171660 5440 ) ( 2917780 750720 ) ;
    - LAYER met1 RECT ( 2171660 0 ) ( 2922380 750720 ) ;
    - LAYER met2 RECT ( 2171660 0 ) ( 2922380 750720 ) ;
    - LAYER met3 RECT ( 2171660 0 ) ( 2922380 750720 ) ;
    - LAYER met4 RECT ( 2171660 0 ) ( 2922380 750720 ) ;
END BLOCKAGES
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_regs.control\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_core_regs.control\[0\]$_DFF_P_ CLK ) ( u_regs.u_sync_run.first_stage$_DFF_P_ CLK ) + USE SIGNAL ;
    - clk_dac ( PIN clk_dac ) ( u_out_fifo.read_pointer\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - pd_data[0] ( PIN pd_data[0] ) ( _1234_ Y ) + USE SIGNAL
      + ROUTED met5 ( 2500000 200000 ) ( 2922380 * ) ;
END NETS
END DESIGN
