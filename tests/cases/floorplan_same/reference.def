VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1000000 ) ;
ROW ROW_0 CoreSite 400000 400000 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 400000 403780 FS DO 2500 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 500000 820000 ) S ;
    - IO_BOND_u_pad_clk bondpad_70x70 + FIXED ( 500000 930000 ) FS ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 600000 820000 ) S ;
    - IO_BOND_u_pad_rst_n bondpad_70x70 + FIXED ( 600000 930000 ) FS ;
    - u_pad_gpio_irq sg13g2_IOPadOut16mA + FIXED ( 500000 0 ) N ;
    - corner_north_west sg13g2_Corner + FIXED ( 0 820000 ) W ;
    - u_core.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 800000 400000 ) FS ;
    - u_core.cell sg13g2_inv_1 + PLACED ( 400000 400000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 535000 965000 ) N ;
    - rst_n + NET rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 635000 965000 ) N ;
    - gpio_irq + NET gpio_irq + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 535000 35000 ) N ;
END PINS
END DESIGN
