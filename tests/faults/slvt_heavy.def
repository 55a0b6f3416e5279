VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 11 ;
    - u_inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - u_inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - u_inverter_3 INVx1_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
    - u_inverter_4 INVx1_ASAP7_75t_L + PLACED ( 1944 1080 ) N ;
    - u_inverter_5 INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_inverter_6 INVx1_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - u_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - u_flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
    - u_tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 1080 ) N ;
END COMPONENTS
END DESIGN
