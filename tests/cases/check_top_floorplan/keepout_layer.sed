# expect: keep-out open on M3
# Drop the keep-out's routing blockage on M3
/^    - LAYER M3 RECT ( 513664 0 ) ( 553664 30000 ) ;$/d
