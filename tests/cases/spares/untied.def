VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
COMPONENTS 8 ;
    - u_core_regs.control\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 100280 100640 ) N ;
    - spare_g00_tie0 sky130_fd_sc_hd__conb_1 + PLACED ( 200100 100640 ) N ;
    - spare_g00_flop0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 203320 100640 ) N ;
    - spare_g00_nand0 sky130_fd_sc_hd__nand2_1 + PLACED ( 216200 100640 ) N ;
    - spare_g00_diode0 sky130_fd_sc_hd__diode_2 + PLACED ( 218960 100640 ) N ;
    - spare_g01_tie0 sky130_fd_sc_hd__conb_1 + PLACED ( 250240 100640 ) N ;
    - spare_g01_flop0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 253460 100640 ) N ;
    - spare_g01_inv0 sky130_fd_sc_hd__inv_2 + PLACED ( 266340 100640 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 200000 300000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 210000 300000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 220000 300000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 230000 300000 ) S ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( u_core_regs.control\[0\]$_DFF_P_ CLK ) ( spare_g01_flop0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core_regs.control\[0\]$_DFF_P_ SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_regs.control\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core_regs.control\[0\]$_DFF_P_ Q ) + USE SIGNAL ;
    - spare_g00_tie ( spare_g00_tie0 LO ) ( spare_g00_flop0 D ) ( spare_g00_flop0 RESET_B ) ( spare_g00_flop0 SCD )
      ( spare_g00_flop0 SCE ) ( spare_g00_flop0 CLK ) ( spare_g00_nand0 A ) ( spare_g00_nand0 B ) ( spare_g00_diode0 DIODE ) + USE SIGNAL ;
    - spare_g01_tie ( spare_g01_tie0 LO ) ( spare_g01_flop0 D ) ( spare_g01_flop0 RESET_B ) ( spare_g01_flop0 SCD )
      ( spare_g01_flop0 SCE ) ( spare_g01_inv0 A ) + USE SIGNAL ;
END NETS
END DESIGN
