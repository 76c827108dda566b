VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1700000 900000 ) ;
COMPONENTS 9 ;
    - u_delay.u_line.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 100000 300000 ) N ;
    - u_core_regs.control\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 200100 250240 ) N ;
    - u_out_fifo.read_pointer\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500020 280160 ) N ;
    - spare_g00_tie0 sky130_fd_sc_hd__conb_1 + PLACED ( 110400 288320 ) N ;
    - spare_g00_flop0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 113620 288320 ) N ;
    - spare_g00_nand0 sky130_fd_sc_hd__nand2_1 + PLACED ( 126500 288320 ) N ;
    - spare_g01_tie0 sky130_fd_sc_hd__conb_1 + PLACED ( 350060 288320 ) N ;
    - spare_g01_flop0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 353280 288320 ) N ;
    - spare_g01_nand0 sky130_fd_sc_hd__nand2_1 + PLACED ( 366160 288320 ) N ;
END COMPONENTS
END DESIGN
