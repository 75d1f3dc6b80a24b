# SRAM clock pins off the tree

# Find the SRAM clock pins
set ::linkctl_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] == 1 && [get_property $pin is_clock]} {
            lappend ::linkctl_sram_clocks [list $iterm [$net getName]]
        }
    }
}

# Take them off their nets
# The tree builder would otherwise give the SRAMs a macro tree of their own, which clocks them well ahead of the
# flip-flops. post_cts.tcl hangs them on the register tree.
foreach entry $::linkctl_sram_clocks {
    [lindex $entry 0] disconnect
}
puts "linkctl: [llength $::linkctl_sram_clocks] SRAM clock pins taken off the tree"
