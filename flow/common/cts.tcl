# ============================================================================
# cts.tcl
# Port budgets and timing repair after the clock tree
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# An SRAM taken off the macro tree by sram_clock.tcl joins the leaf net of
# the nearest flop of its own unit, which captures its data
if {[info exists ::sram_clock_pins]} {
    set block [ord::get_db_block]
    foreach name $::sram_clock_pins {
        set sram  [$block findInst $name]
        set iterm [$sram findITerm clk]
        lassign [$iterm getAvgXY] found sram_x sram_y
        set unit  [join [lrange [split $name /] 0 end-2] /]

        set nearest  ""
        set distance 0
        foreach inst [$block getInsts] {
            if {![string match $unit/* [$inst getName]] ||
                ![string match *DFF* [[$inst getMaster] getName]] &&
                ![string match SDF* [[$inst getMaster] getName]]} {
                continue
            }
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
                continue
            }
            lassign [$clock getAvgXY] found x y
            set gap [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
            if {$nearest eq "" || $gap < $distance} {
                set nearest  $clock
                set distance $gap
            }
        }
        if {$nearest eq ""} {
            error "cts: no flop of $unit to clock $name beside"
        }
        connect_pin [[$nearest getNet] getName] $name/clk
        puts "cts: $name on [[$nearest getNet] getName], [microns $distance] um from [[$nearest getInst] getName]"
    }
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock inputs and repair
# ----------------------------------------------------------------------------

# Each clock pin drives the tree through a buffer at the pin. The tree
# builder skips a net that a buffer already drives (CTS-0105), so the buffer
# goes in after the tree.
source [file join [file dirname [info script]] clock_input.tcl]

# The port budgets count from the registers' mean clock arrival, which the
# tree has only now fixed, so the SDC is read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(RFD_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
