# Placed netlist for the equivalence check

# Read the placed partition, take the scan outputs off and write the
# netlist without physical-only cells
set results build/dcc_channel/orfs/results/asap7/dcc_channel/base
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_db $results/3_place.odb

# Remove the scan outputs, then the cells that only drove them: the port
# buffers and the lockup latches
set block [ord::get_db_block]
set loose {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        lappend loose [$bterm getNet]
        odb::dbBTerm_destroy $bterm
    }
}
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
    }
}
write_verilog -remove_cells {TAPCELL*} build/dcc_channel/equiv/net/dcc_channel.v
