# expect: 1 cells, rows or wires in the keep-out
# Route one net through the keep-out on M2, its second point given as a continuation
s/^\(    - _00001_ .*\) + USE SIGNAL ;$/\1 + USE SIGNAL\n      + ROUTED M2 ( 640000 5000 ) ( 660000 * ) ;/
