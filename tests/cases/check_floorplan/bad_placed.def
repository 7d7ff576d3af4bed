VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ballarat ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
COMPONENTS 16 ;
    - u_core.u_hop_sequencer.u_history.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 400000 781220 ) N ;
    - u_core.u_filterbank.u_window.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 400000 200000 ) N ;
    - u_pad_a sg13g2_IOPadIn + FIXED ( 1200000 1820000 ) S ;
    - u_pad_b sg13g2_IOPadIn + FIXED ( 700000 1820000 ) S ;
    - u_pad_scan_in_0 sg13g2_IOPadIn + FIXED ( 600000 0 ) N ;
    - u_pad_scan_out_0 sg13g2_IOPadOut16mA + FIXED ( 700000 0 ) N ;
    - u_pad_scan_in_1 sg13g2_IOPadIn + FIXED ( 800000 0 ) N ;
    - u_pad_scan_out_1 sg13g2_IOPadOut16mA + FIXED ( 900000 0 ) N ;
    - u_core.flop_0 sg13g2_sdfrbpq_1 + PLACED ( 300000 600000 ) N ;
    - u_core.flop_1 sg13g2_sdfrbpq_1 + PLACED ( 340000 600000 ) N ;
    - u_core.flop_2 sg13g2_sdfrbpq_1 + PLACED ( 380000 600000 ) N ;
    - u_core.u_sync.first_stage sg13g2_sdfrbpq_1 + PLACED ( 900000 600000 ) N ;
    - u_core.stray sg13g2_sdfrbpq_1 + PLACED ( 1000000 600000 ) N ;
    - u_core.in_keepout sg13g2_buf_1 + PLACED ( 450000 775000 ) N ;
    - scan_out_gate_0 sg13g2_and2_1 + PLACED ( 700000 400000 ) N ;
    - scan_out_gate_1 sg13g2_and2_1 + PLACED ( 900000 400000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER + ROUTED TopMetal2 10000 + SHAPE RING ( 250000 1900000 ) ( 350000 1900000 ) ;
    - VSS ( * VSS ) + USE GROUND + ROUTED TopMetal2 10000 + SHAPE RING ( 250000 1913000 ) ( 350000 1913000 ) ;
END SPECIALNETS
NETS 14 ;
    - a ( PIN a ) ( u_pad_a pad ) + USE SIGNAL ;
    - b ( PIN b ) ( u_pad_b pad ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pad_scan_in_0 pad ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_pad_scan_in_1 pad ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_pad_scan_out_0 pad ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_pad_scan_out_1 pad ) + USE SIGNAL ;
    - scan_in_0_core ( u_pad_scan_in_0 p2c ) ( u_core.flop_0 SCD ) + USE SIGNAL ;
    - q0 ( u_core.flop_0 Q ) ( u_core.flop_1 SCD ) + USE SIGNAL ;
    - q1 ( u_core.flop_1 Q ) ( u_core.flop_2 SCD ) + USE SIGNAL ;
    - q2 ( u_core.flop_2 Q ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - scan_out_0_core ( scan_out_gate_0 X ) ( u_pad_scan_out_0 c2p ) + USE SIGNAL ;
    - scan_in_1_core ( u_pad_scan_in_1 p2c ) ( u_core.u_sync.first_stage SCD ) + USE SIGNAL ;
    - q3 ( u_core.u_sync.first_stage Q ) ( scan_out_gate_1 A ) + USE SIGNAL ;
    - scan_out_1_core ( scan_out_gate_1 X ) ( u_pad_scan_out_1 c2p ) + USE SIGNAL ;
END NETS
END DESIGN
