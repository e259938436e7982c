# expect: at 340.000 120.150, outside its window
# Move a westbound station register down into the vertical channel east of its partition
s/^\(    - u_rsp_station3\.local_valid\$_[A-Z0-9_]*_ [A-Za-z0-9_]* + PLACED\) ( [0-9]* [0-9]* ) \([NSFW]*\) ;/\1 ( 340000 120150 ) \2 ;/
