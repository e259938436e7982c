# Netlists for the equivalence check

# EQUIV_INPUT is the synthesized netlist (.v) or a layout database (.odb),
# EQUIV_OUTPUT the netlist to write
set input $::env(EQUIV_INPUT)
set output $::env(EQUIV_OUTPUT)
set platform $::env(PLATFORM_DIR)

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Read the design
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_verilog $input
    link_design dcc_channel
}

# Remove the scan outputs, then every cell that only drove them: the tie
# cell and port buffers of the synthesized netlist, the port buffers and
# lockup latches of the placed one
set block [ord::get_db_block]
set loose {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        lappend loose [$bterm getNet]
        odb::dbBTerm_destroy $bterm
    }
}
set removed 0
while {[llength $loose]} {
    set net [lindex $loose 0]
    set loose [lrange $loose 1 end]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend loose [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "Scan outputs removed with $removed cells that only drove them"

# Write the netlist without physical-only cells
write_verilog -remove_cells {TAPCELL*} $output
