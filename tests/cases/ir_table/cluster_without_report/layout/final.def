VERSION 5.8 ;
DESIGN tre_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 583254 156600 ) ;
COMPONENTS 14 ;
    - g_tile\[0\].u_tile tre_tile + FIXED ( 26352 2430 ) FS ;
    - g_tile\[1\].u_tile tre_tile + FIXED ( 26352 89910 ) N ;
    - g_tile\[2\].u_tile tre_tile + FIXED ( 167616 2430 ) FS ;
    - g_tile\[3\].u_tile tre_tile + FIXED ( 167616 89910 ) N ;
    - g_tile\[4\].u_tile tre_tile + FIXED ( 308880 2430 ) FS ;
    - g_tile\[5\].u_tile tre_tile + FIXED ( 308880 89910 ) N ;
    - g_tile\[6\].u_tile tre_tile + FIXED ( 450144 2430 ) FS ;
    - g_tile\[7\].u_tile tre_tile + FIXED ( 450144 89910 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + FIXED ( 1000 79000 ) N ;
    - hclk_west_buffer BUFx4_ASAP7_75t_L + PLACED ( 5000 79000 ) N ;
    - ahb_clock_gate ICGx1_ASAP7_75t_L + PLACED ( 7000 79000 ) N ;
    - ahb_status_flop SDFHx1_ASAP7_75t_L + PLACED ( 9000 79000 ) N ;
    - clk_spine_buffer BUFx12_ASAP7_75t_L + PLACED ( 300000 79000 ) N ;
    - FILLER_0_0 DECAPx10_ASAP7_75t_L + PLACED ( 300000 85000 ) N ;
END COMPONENTS
END DESIGN
