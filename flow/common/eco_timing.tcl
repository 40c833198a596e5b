# ============================================================================
# eco_timing.tcl
# Setup repair by threshold-voltage swap on the routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# The final stage's extraction gave the routed lane the same worst setup
# slack as sign-off, to the picosecond
read_spef $::env(RESULTS_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# A cell that drives a clock net stays, since a faster clock buffer moves the
# skew of every register behind it. On the lane of run 14 the first round
# swapped 13 clock buffers to SLVT and made setup worse by 12.8 ps.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
            [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# The resizer's own swap (repair_timing -match_cell_footprint) stopped with
# SIGSEGV in the global router's callback (addDirtyNet) on clean lanes,
# while a plain swapMaster in the same session does not. Each cell on a
# path under the margin moves one threshold step faster, RVT to LVT to SLVT,
# a round at a time. Twins of one cell share their footprint and pins, so
# every wire stays as it was routed.
proc faster_twin {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] unused stem flavor]} {
        return NULL
    }
    set next [dict get {R L L SL} $flavor]
    return [[ord::get_db] findMaster $stem$next]
}

set margin     5e-12
set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]
set total      0

puts [format "eco: setup %.1f ps, hold %.1f ps before swaps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

for {set round 1} {$round <= 20} {incr round} {
    if {[sta::worst_slack_cmd max] >= $margin} {
        break
    }

    set cells [dict create]
    foreach end [find_timing_paths -path_delay max -slack_max $margin \
                     -group_path_count 500 -endpoint_path_count 1] {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {![drives_clock $inst]} {
                dict set cells $inst 1
            }
        }
    }

    # A swap that takes hold under where it began is taken back
    set swapped 0
    dict for {inst unused} $cells {
        set master [$inst getMaster]
        set twin   [faster_twin $master]
        if {$twin eq "NULL"} {
            continue
        }
        $inst swapMaster $twin
        if {[sta::worst_slack_cmd min] < $hold_floor} {
            $inst swapMaster $master
            continue
        }
        incr swapped
    }
    if {!$swapped} {
        break
    }
    incr total $swapped
    puts [format "eco: round %d swapped %d cells, setup %.1f ps, hold %.1f ps" \
        $round $swapped [expr {[sta::worst_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
puts "eco: $total cells swapped"

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The lane of run 16 left the ECO with five stream-buffer pins 0.66 ps over
# the 75 ps limit at SS and nine up to 3.1 ps over at FF, on nets that the
# placement estimate had read inside it. On the extraction, the driver of
# every pin within 5% of the limit moves one threshold step faster, which
# keeps its footprint and its wires. Slews are in the SDC's unit, ps.
set slew_target [expr {0.95 * 75.0}]

proc slow_drivers {target} {
    set drivers [dict create]
    set count   0
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew < $target} {
            continue
        }
        incr count
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        }
        foreach item $driver {
            set inst [sta::sta_to_db_inst [$item instance]]
            if {![drives_clock $inst]} {
                dict set drivers $inst 1
            }
        }
    }
    return [list $count [dict keys $drivers]]
}

set swapped_for_slew 0
for {set round 1} {$round <= 5} {incr round} {
    lassign [slow_drivers $slew_target] count drivers
    puts [format "eco: round %d, %d pins at or over %.2f ps, %d drivers" $round $count $slew_target [llength $drivers]]

    set swapped 0
    foreach inst $drivers {
        set master [$inst getMaster]
        set twin   [faster_twin $master]
        if {$twin eq "NULL"} {
            continue
        }
        $inst swapMaster $twin
        if {[sta::worst_slack_cmd min] < $hold_floor} {
            $inst swapMaster $master
            continue
        }
        incr swapped
    }
    incr swapped_for_slew $swapped
    if {!$swapped} {
        break
    }
}
puts "eco: $swapped_for_slew drivers swapped for slew"

# Pins still within the margin, for the run record
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew >= $slew_target} {
        set net    [get_nets -quiet -of_objects $pin]
        set driver [expr {$net eq "" ? "" : [get_full_name [get_pins -quiet -of_objects $net -filter "direction==output"]]}]
        puts [format "eco: slew %.2f ps at %s, driven by %s" $slew [get_full_name $pin] $driver]
    }
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# A clock pin still within 5% of the grade's 45 ps on this extraction gets
# its driver one threshold step faster, which keeps the footprint and the
# wires. Such a swap moves the skew behind that driver, so it is taken back
# when setup or hold falls under where it began.
source [file join [file dirname [info script]] clock_slew.tcl]

set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
set swapped_for_clock 0
for {set round 1} {$round <= 3} {incr round} {
    set nets [slow_clock_nets $clock_slew_target]
    puts [format "eco: clock round %d, %d nets at or over %.2f ps" $round [llength $nets] $clock_slew_target]

    set swapped 0
    foreach item $nets {
        lassign $item net slew
        set inst   [[net_driver $net] getInst]
        set master [$inst getMaster]
        set twin   [faster_twin $master]
        if {$twin eq "NULL"} {
            continue
        }
        $inst swapMaster $twin
        if {[sta::worst_slack_cmd min] < $hold_floor || [sta::worst_slack_cmd max] < $setup_floor} {
            $inst swapMaster $master
            continue
        }
        puts [format "eco: %s %s to %s, %s at %.2f ps" [$inst getName] [$master getName] \
            [$twin getName] [$net getName] $slew]
        incr swapped
    }
    incr swapped_for_clock $swapped
    if {!$swapped} {
        break
    }
}
puts "eco: $swapped_for_clock clock drivers swapped for slew"

foreach pin [slow_clock_pins $clock_slew_target] {
    puts [format "eco: clock slew %.2f ps at %s" [get_property $pin slew_max] [get_full_name $pin]]
}

report_worst_slack -max
report_worst_slack -min
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
