VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
COMPONENTS 9 ;
    - u_capture.g_buffer\[3\].u_sram.rdata1\[23\]$_DFFE_PP_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 100280 100640 ) N ;
    - _28327_ sky130_fd_sc_hd__o22ai_1 + PLACED ( 230000 100640 ) N ;
    - u_regs.reg_rdata\[23\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 240120 100640 ) N ;
    - spare_g00_tie0 sky130_fd_sc_hd__conb_1 + PLACED ( 200100 100640 ) N ;
    - spare_g00_inv0 sky130_fd_sc_hd__inv_2 + PLACED ( 203320 100640 ) N ;
    - spare_g00_inv1 sky130_fd_sc_hd__inv_2 + PLACED ( 206540 100640 ) N ;
    - spare_g00_nand0 sky130_fd_sc_hd__nand2_1 + PLACED ( 209760 100640 ) N ;
    - spare_g00_nand1 sky130_fd_sc_hd__nand2_1 + PLACED ( 213440 100640 ) N ;
    - spare_g00_diode0 sky130_fd_sc_hd__diode_2 + PLACED ( 217120 100640 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 200000 300000 ) S ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 210000 300000 ) S ;
    - reg_rdata[23] + NET reg_rdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 220000 300000 ) S ;
END PINS
NETS 8 ;
    - clk_reg ( PIN clk_reg ) ( u_capture.g_buffer\[3\].u_sram.rdata1\[23\]$_DFFE_PP_ CLK )
      ( u_regs.reg_rdata\[23\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - reg_req ( PIN reg_req ) ( u_capture.g_buffer\[3\].u_sram.rdata1\[23\]$_DFFE_PP_ D ) ( _28327_ A2 )
      ( _28327_ B1 ) ( _28327_ B2 ) + USE SIGNAL ;
    - u_capture.g_buffer\[3\].u_sram.rdata1\[23\] ( u_capture.g_buffer\[3\].u_sram.rdata1\[23\]$_DFFE_PP_ Q )
      ( spare_g00_inv0 A ) + USE SIGNAL ;
    - metal_trial_inverted ( spare_g00_inv0 Y ) ( spare_g00_inv1 A ) + USE SIGNAL ;
    - metal_trial_restored ( spare_g00_inv1 Y ) ( _28327_ A1 ) + USE SIGNAL ;
    - _01000_ ( _28327_ Y ) ( u_regs.reg_rdata\[23\]$_DFF_P_ D ) + USE SIGNAL ;
    - reg_rdata[23] ( PIN reg_rdata[23] ) ( u_regs.reg_rdata\[23\]$_DFF_P_ Q ) + USE SIGNAL ;
    - spare_g00_tie ( spare_g00_tie0 LO ) ( spare_g00_nand0 A ) ( spare_g00_nand0 B ) ( spare_g00_nand1 A )
      ( spare_g00_nand1 B ) ( spare_g00_diode0 DIODE ) + USE SIGNAL ;
END NETS
END DESIGN
