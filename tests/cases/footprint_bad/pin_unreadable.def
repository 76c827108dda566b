VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2922380 1993760 ) ;
ROW ROW_0 unithd 4600 5440 N DO 1505 BY 1 STEP 460 0 ;
ROW ROW_0_2 unithd 2190060 5440 N DO 1582 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 4600 8160 FS DO 1505 BY 1 STEP 460 0 ;
ROW ROW_1_2 unithd 2190060 8160 FS DO 1582 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 4600 10880 N DO 6333 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 4600 13600 FS DO 6333 BY 1 STEP 460 0 ;
TRACKS X 230 DO 6353 STEP 460 LAYER met2 ;
TRACKS Y 340 DO 2932 STEP 680 LAYER met3 ;
COMPONENTS 2 ;
    - u_core/state_reg sky130_fd_sc_hd__dfrtp_1 + PLACED ( 20240 10880 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 4600 5440 ) N ;
END COMPONENTS
PINS 4 ;
    - VGND + NET VGND + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -1456590 -800 ) ( 1456590 800 )
        + LAYER met5 ( -1456590 -28000 ) ( 1456590 -26400 )
        + FIXED ( 1461190 1977440 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + FIXED ( 1461190 1992760 ) N ;
    - clk_dac + NET clk_dac + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150
        + FIXED ( 2921380 756500 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + FIXED ( 1428070 1992760 ) N ;
END PINS
NETS 1 ;
    - clk_core ( PIN clk_core ) ( u_core/state_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
