# Scan flop swap

# Each DFFHQN flop becomes the SDFH flop of the same drive and threshold,
# under its own name. The database refuses to swap masters whose pin counts
# differ, so the flop is made anew and its nets are joined again. Flops
# with an asynchronous reset (the reset synchronizers) have no scan twin
# and stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[$master isSequential]} {
        lappend plain [$inst getName]
    }
}

# Report the swap and every sequential cell left as it was
puts "Scan swap: $swapped flops"
foreach name [lsort $plain] {
    puts "Scan swap: left [[[$block findInst $name] getMaster] getName] $name"
}
