# expect: pin core_clk on the south edge, not north
# Move the core clock pin to the south edge, its M5 shape resting on it
/^    - core_clk + NET core_clk /,/PLACED/s/+ PLACED ( \([0-9]*\) [0-9]* ) N ;/+ PLACED ( \1 42 ) N ;/
