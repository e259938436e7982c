# expect: in orientation R0, not MY
# Turn the staging macros back to R0, so their pins face west into the die edge
/ fakeram7_64x256 + FIXED /s/ FN ;$/ N ;/
