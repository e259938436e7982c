# Pin placement by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set middle [expr {$die_width / 2}]
set margin 0.5

# The pin placer takes no pins over a macro that touches the edge, so each
# edge keeps the stretch beside its macros
proc free_stretch {block die side margin} {
    set dbu [$block getDbUnitsPerMicron]
    set start [expr {[$die xMin] / double($dbu) + $margin}]
    set end [expr {[$die xMax] / double($dbu) - $margin}]
    set edge [expr {$side eq "top" ? [$die yMax] : [$die yMin]}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMax] != $edge && [$box yMin] != $edge} {
            continue
        }
        set left [expr {[$box xMin] / double($dbu)}]
        set right [expr {[$box xMax] / double($dbu)}]
        if {$left - $start < $end - $right} {
            set start [expr {max($start, $right + $margin)}]
        } else {
            set end [expr {min($end, $left - $margin)}]
        }
    }
    return [list $start $end]
}
lassign [free_stretch $block $die top $margin] north_start north_end
lassign [free_stretch $block $die bottom $margin] south_start south_end

# Stretches of each edge, west to east, with the groups of ports placed in
# them in order. The clocks take a short stretch at the middle of the north
# edge.
set stretches [list \
    top $north_start [expr {$middle - 1}] {
        {core_rst_n ring_rst_n test_mode scan_en scan_in* scan_out*}
    } \
    top [expr {$middle - 1}] [expr {$middle + 1}] {
        {core_clk ring_clk}
    } \
    top [expr {$middle + 1}] $north_end {
        {ring_in_*}
        {axi_aw*}
        {axi_w*}
        {axi_b*}
        {axi_ar*}
        {axi_r*}
        {mem_rsp_*}
        {ring_out_*}
    } \
    bottom $south_start $south_end {
        {hbm_rx_*}
        {hbm_tx_*}
        {mem_req_*}
    }]

# Least stretch of a group, so that a small group has a few tracks
set least 0.5

# Take the signal ports of each pattern, each port by its first match
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend unplaced [$bterm getName]
    }
}
set unplaced [lsort -dictionary $unplaced]
proc take {patterns} {
    upvar unplaced unplaced
    set found {}
    foreach pattern $patterns {
        lappend found {*}[lsearch -all -inline -glob $unplaced $pattern]
        set unplaced [lsearch -all -inline -not -glob $unplaced $pattern]
    }
    return $found
}

# Share each stretch among its groups: the least stretch each, and the
# rest in proportion to their pins. The groups are not held in bit order,
# because the pin placer keeps an ordered group on one layer, and the edge
# beside the macros needs both vertical layers.
foreach {side start end patterns} $stretches {
    set groups [lmap group $patterns {take $group}]
    set total [llength [concat {*}$groups]]
    set spare [expr {$end - $start - $least * [llength $groups]}]
    foreach group $groups {
        set stop [expr {$start + $least + $spare * [llength $group] / max($total, 1)}]
        if {[llength $group]} {
            set region [format "%s:%.3f-%.3f" $side $start $stop]
            set_io_pin_constraint -region $region -pin_names $group
            puts [format "Pins %-16s %4d on %s" [lindex $group 0] [llength $group] $region]
        }
        set start $stop
    }
}

if {[llength $unplaced]} {
    error "ports in no pin group: $unplaced"
}
