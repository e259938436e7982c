COMPONENTS 1 ;
    - m fakeram7_64x256 + FIXED ( 0 0 ) N ;
END COMPONENTS
