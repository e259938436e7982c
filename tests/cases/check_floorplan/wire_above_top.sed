# expect: 1 signal wire shapes above M6
# Route one reset net on M7, above the partition's top layer
s/^\(    - _0002_ .*\) + USE SIGNAL ;$/\1 + USE SIGNAL\n      + ROUTED M7 ( 10000 10000 ) ( 10000 20000 ) ;/
