VERSION 5.8 ;
DESIGN tre_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 132840 66420 ) ;
COMPONENTS 6 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 1000 270 ) N ;
    - egress.gate.icg ICGx1_ASAP7_75t_L + PLACED ( 2000 270 ) N ;
    - egress.data\[0\]_reg SDFHx1_ASAP7_75t_L + PLACED ( 3000 270 ) N ;
    - egress.invert INVx1_ASAP7_75t_L + PLACED ( 4000 270 ) N ;
    - egress.enable_buffer BUFx2_ASAP7_75t_L + PLACED ( 5000 270 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + FIXED ( 6000 270 ) N ;
END COMPONENTS
END DESIGN
