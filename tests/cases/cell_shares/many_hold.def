VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 100 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_8 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_core.state_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_core.state_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_core.state_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_core.state_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_core.state_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_core.state_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_core.state_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_core.state_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_core.state_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_core.state_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_core.state_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_core.state_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_core.state_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_0 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_1 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_2 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_3 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_4 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_5 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_6 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_7 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_8 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_9 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_10 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_11 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_12 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_13 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_14 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_15 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_16 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_17 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_18 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _gate_19 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rebuffer0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rebuffer4 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rebuffer5 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rebuffer6 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rebuffer7 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rebuffer8 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rebuffer9 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - load_slew0 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - load_slew1 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - load_slew2 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - load_slew3 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - load_slew4 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_8 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_10 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_11 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_12 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_13 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_14 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_15 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_16 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_17 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_18 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_19 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold3 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold4 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold5 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold6 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold7 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold8 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold9 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold10 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold11 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold12 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold13 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold14 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold15 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold16 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold17 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold18 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold19 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold20 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold21 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold22 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
