VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 11 ;
    - clock_root BUFx12f_ASAP7_75t_R ;
    - first DFFHQNx1_ASAP7_75t_R ;
    - invert INVx1_ASAP7_75t_R ;
    - ring_flop DFFHQNx1_ASAP7_75t_R ;
    - second DFFHQNx1_ASAP7_75t_R ;
    - u_staging.g_sram\[0\].u_sram.u_macro fakeram7_64x256 ;
    - u_staging.g_sram\[1\].u_sram.u_macro fakeram7_64x256 ;
    - u_victim.g_rf\[0\].u_rf.u_macro fakeregfile_128x64 ;
    - u_victim.g_rf\[1\].u_rf.u_macro fakeregfile_128x64 ;
    - u_victim.g_rf\[2\].u_rf.u_macro fakeregfile_128x64 ;
    - u_victim.g_rf\[3\].u_rf.u_macro fakeregfile_128x64 ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - link_in + NET link_in + DIRECTION INPUT + USE SIGNAL ;
    - link_out + NET link_out + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - clk_root ( u_victim.g_rf\[3\].u_rf.u_macro wclk ) ( u_victim.g_rf\[3\].u_rf.u_macro rclk ) ( u_victim.g_rf\[2\].u_rf.u_macro wclk ) ( u_victim.g_rf\[2\].u_rf.u_macro rclk ) ( u_victim.g_rf\[1\].u_rf.u_macro wclk ) ( u_victim.g_rf\[1\].u_rf.u_macro rclk ) ( u_victim.g_rf\[0\].u_rf.u_macro wclk )
      ( u_victim.g_rf\[0\].u_rf.u_macro rclk ) ( u_staging.g_sram\[1\].u_sram.u_macro clk ) ( u_staging.g_sram\[0\].u_sram.u_macro clk ) ( second CLK ) ( first CLK ) ( clock_root Y ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( clock_root A ) + USE SIGNAL ;
    - link_in ( PIN link_in ) ( first D ) + USE SIGNAL ;
    - link_out ( PIN link_out ) ( second QN ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( ring_flop CLK ) + USE SIGNAL ;
    - ring_q ( ring_flop QN ) ( ring_flop D ) + USE SIGNAL ;
    - stage ( second D ) ( invert Y ) + USE SIGNAL ;
    - stage_n ( invert A ) ( first QN ) + USE SIGNAL ;
END NETS
END DESIGN
