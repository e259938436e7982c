COMPONENTS 3 ;
    - a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - b INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - c TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - d INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - e INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
