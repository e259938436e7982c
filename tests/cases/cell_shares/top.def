VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 27000 ) ;
COMPONENTS 18 ;
    - u_ch0 dcc_channel + FIXED ( 0 0 ) N ;
    - u_ch1 dcc_channel + FIXED ( 6000 0 ) N ;
    - u_ch2 dcc_channel + FIXED ( 12000 0 ) N ;
    - u_ch3 dcc_channel + FIXED ( 18000 0 ) N ;
    - u_ch4 dcc_channel + FIXED ( 24000 0 ) N ;
    - u_ch5 dcc_channel + FIXED ( 30000 0 ) N ;
    - u_ch6 dcc_channel + FIXED ( 36000 0 ) N ;
    - u_ch7 dcc_channel + FIXED ( 42000 0 ) N ;
    - u_req_station0.head_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_req_station1.head_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_req_station2.head_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_req_station3.head_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - port_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - port_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - port_buffer2 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - port_buffer3 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold9 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
