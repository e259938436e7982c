# Clock tree preparation

# Size the tree for clock wires on M5, whose resistance is near that of the
# layers that its routes take, instead of the platform's average of all
set_wire_rc -clock -layer M5

# Take the macro clock pins off the clock net. Left on it, the tree builder
# gives the six macros a tree of their own that arrives far from the
# flops' tree; they are hung on the register tree after it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
            lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "Macro clock pins taken off the clock: [llength $::macro_clock_pins]"
