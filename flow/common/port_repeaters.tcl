# ============================================================================
# port_repeaters.tcl
# Far output pins driven through repeaters before repair
# ============================================================================

# The placer leaves each output port's buffer beside the register that
# feeds it, up to 100 um from its pin. repair_design left those port nets
# over the slew limit (168 ps at placement), and the routed top had 803
# pins over it (245 ps at disp_out_data[114]). Each buffer over 30 um from
# its pin now drives it through repeaters before repair, and detailed
# placement legalizes them.

source [file join [file dirname [info script]] repeaters.tcl]

set block    [ord::get_db_block]
set repeated 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        continue
    }
    set buffer [[lindex $drivers 0] getInst]
    if {![[$buffer getMaster] isCore] || ![string match BUF* [[$buffer getMaster] getName]]} {
        continue
    }

    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set box [$buffer getBBox]
    set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
                 + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]
    if {[microns $gap] >= 30.0} {
        incr repeated [repeat_to_pin $buffer $bterm]
    }
}
puts "repeaters: $repeated output pins driven through repeaters"
