# Layout picture

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fake*.lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die, 400 pixels wide, without routing or supply straps
save_image -width 400 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_FILE)
puts "Picture: $::env(PICTURE_FILE)"
