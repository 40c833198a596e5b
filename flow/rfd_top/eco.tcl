# ============================================================================
# eco.tcl
# Top ECO with trunk corridors and repair by sizing
# ============================================================================

# The top runs the common ECO through eco_pin_access.tcl. The second
# round's slew repair and the guides of every route are replaced here, and
# only at the top, since the lane's results stand signed off.

set top_flow_dir [file dirname [file normalize [info script]]]
set second_round [expr {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""}]

# ----------------------------------------------------------------------------
# Stronger twins
# ----------------------------------------------------------------------------

# Drive of a cell from its name, BUFx2 2, NAND2x1p5 1.5, BUFx6f 6.5
proc cell_drive {name} {
    if {![regexp {^(.*?)x(\d+)(p(\d+))?(f?)_ASAP7_75t_(R|L|SL)$} $name unused stem whole unused fraction fast flavor]} {
        return ""
    }
    set drive [expr {double($whole)}]
    if {$fraction ne ""} {
        set drive [expr {$drive + double("0.$fraction")}]
    }
    if {$fast ne ""} {
        set drive [expr {$drive + 0.5}]
    }
    return [list $stem $flavor $drive]
}

proc pin_names {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        lappend names [$mterm getName]
    }
    return [lsort $names]
}

proc barred {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Combinational cells of one function and flavour, weakest first
set twins [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        set key  [cell_drive $name]
        if {$key eq "" || [barred $name] || [$master findMTerm CLK] ne "NULL" || ![$master isCore]} {
            continue
        }
        lassign $key stem flavor drive
        dict lappend twins [list $stem $flavor [pin_names $master]] [list $drive $master]
    }
}

proc stronger_twin {master} {
    set key [cell_drive [$master getName]]
    if {$key eq ""} {
        return NULL
    }
    lassign $key stem flavor drive
    set group [list $stem $flavor [pin_names $master]]
    if {![dict exists $::twins $group]} {
        return NULL
    }
    foreach twin [lsort -real -index 0 [dict get $::twins $group]] {
        if {[lindex $twin 0] > $drive} {
            return [lindex $twin 1]
        }
    }
    return NULL
}

proc drives_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
            [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Second round
# ----------------------------------------------------------------------------

# The common second round reads the first round's extraction and calls the
# resizer's slew repair. That repair splits a long net with a new buffer
# whose nets have no parasitics yet, so it sized the buffers of run 21 for
# their pin loads alone. One BUFx2 took over 60 um of a net that a BUFx10
# had driven at 73 ps, and sign-off read 92.3 ps at its end. Here no net is
# split. The driver of each pin within 5% of the limit on the extraction
# moves up one drive strength at a time until its net is inside it, and
# cells on setup paths under 10 ps grow where that helps their endpoint.
# Every wire keeps the parasitics that it was extracted with, so each step
# is timed on the real net. Slews, slacks and targets are in the SDC's
# unit, ps, and sta::worst_slack_cmd gives seconds.
set slew_target  [expr {0.95 * 75.0}]
set setup_target 10.0

proc hold_floor {} {
    return [expr {min(5e-12, [sta::worst_slack_cmd min])}]
}

proc slow_pins {target} {
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew >= $target} {
            lappend pins $pin
        }
    }
    return $pins
}

proc pin_driver {pin} {
    if {[get_property $pin direction] eq "output"} {
        return [sta::sta_to_db_inst [$pin instance]]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return NULL
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        return NULL
    }
    return [sta::sta_to_db_inst [$driver instance]]
}

proc size_for_slew {target} {
    set floor [hold_floor]
    set grown 0
    for {set round 1} {$round <= 6} {incr round} {
        set drivers [dict create]
        set pins    [slow_pins $target]
        foreach pin $pins {
            set inst [pin_driver $pin]
            if {$inst ne "NULL" && ![drives_clock_net $inst]} {
                dict set drivers $inst 1
            }
        }
        puts [format "eco: slew round %d, %d pins at or over %.2f ps, %d drivers" \
            $round [llength $pins] $target [dict size $drivers]]

        set changed 0
        dict for {inst unused} $drivers {
            set master [$inst getMaster]
            set twin   [stronger_twin $master]
            if {$twin eq "NULL"} {
                puts "eco: no stronger twin of [$inst getName] ([$master getName])"
                continue
            }
            $inst swapMaster $twin
            if {[sta::worst_slack_cmd min] < $floor} {
                $inst swapMaster $master
                puts "eco: [$inst getName] kept, [$twin getName] would break hold"
                continue
            }
            puts "eco: [$inst getName] [$master getName] to [$twin getName] for slew"
            incr changed
        }
        incr grown $changed
        if {!$changed} {
            break
        }
    }
    foreach pin [slow_pins $target] {
        puts [format "eco: slew %.2f ps at %s remains" [get_property $pin slew_max] [get_full_name $pin]]
    }
    return $grown
}

# The paths are read before any swap, since a swap rebuilds the timing
# graph under them
proc size_for_setup {target} {
    set floor [hold_floor]
    set ends  {}
    foreach end [find_timing_paths -path_delay max -slack_max $target \
                     -group_path_count 200 -endpoint_path_count 1] {
        set insts {}
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {![drives_clock_net $inst]} {
                lappend insts $inst
            }
        }
        lappend ends [list [[$end vertex] pin] $insts]
    }

    set grown 0
    foreach item $ends {
        lassign $item endpoint insts
        set start [get_property $endpoint slack_max]
        foreach inst $insts {
            set master [$inst getMaster]
            set twin   [stronger_twin $master]
            if {$twin eq "NULL"} {
                continue
            }
            set before [get_property $endpoint slack_max]
            set worst  [sta::worst_slack_cmd max]
            $inst swapMaster $twin
            if {[get_property $endpoint slack_max] < $before + 0.2 ||
                [sta::worst_slack_cmd max] < min($worst, 0.0) ||
                [sta::worst_slack_cmd min] < $floor} {
                $inst swapMaster $master
                continue
            }
            incr grown
        }
        puts [format "eco: %s from %.1f to %.1f ps" [get_full_name $endpoint] \
            $start [get_property $endpoint slack_max]]
    }
    return $grown
}

rename repair_design repair_design_resizer

proc repair_design {args} {
    if {!$::second_round} {
        return [repair_design_resizer {*}$args]
    }
    puts [format "eco: setup %.1f ps, hold %.1f ps before sizing" \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    set slew  [size_for_slew $::slew_target]
    set setup [size_for_setup $::setup_target]
    puts [format "eco: %d cells grown for slew, %d for setup, setup %.1f ps, hold %.1f ps" \
        $slew $setup [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# ----------------------------------------------------------------------------
# Trunk corridors
# ----------------------------------------------------------------------------

# The redrawn trunk guides are one gcell wide. Where a run's strip lay
# under a supply strap or beside other clock nets, the router of run 21
# left the strip on M5 (4.5 um beside a trunk buffer under an M7 strap,
# 2.8 um where a leaf net held the track). Each M6 or M7 run of a clock net
# about to be routed gets the strips beside it on both trunk layers, so
# that the router can step aside on M6 and M7.
proc widen_clock_runs {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set grid  [[$block getGCellGrid] getGridX]
    set gcell [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set m6    [$tech findLayer M6]
    set m7    [$tech findLayer M7]

    set widened 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] ne "NULL"} {
            continue
        }
        set boxes {}
        foreach guide [$net getGuides] {
            set level [[$guide getLayer] getRoutingLevel]
            set box   [$guide getBox]
            set x1    [$box xMin]
            set y1    [$box yMin]
            set x2    [$box xMax]
            set y2    [$box yMax]
            if {$level == 7 && $y2 - $y1 > $gcell} {
                set x1 [expr {max([$die xMin], $x1 - $gcell)}]
                set x2 [expr {min([$die xMax], $x2 + $gcell)}]
            } elseif {$level == 6 && $x2 - $x1 > $gcell} {
                set y1 [expr {max([$die yMin], $y1 - $gcell)}]
                set y2 [expr {min([$die yMax], $y2 + $gcell)}]
            } else {
                continue
            }
            lappend boxes [list $x1 $y1 $x2 $y2]
        }
        foreach box $boxes {
            foreach layer [list $m6 $m7] {
                odb::dbGuide_create $net $layer $layer [odb::Rect -args {*}$box] 0
            }
        }
        if {[llength $boxes]} {
            incr widened
        }
    }
    puts "eco: M6 and M7 runs of $widened clock nets widened by a gcell each side"
}

rename detailed_route detailed_route_guided

proc detailed_route {args} {
    widen_clock_runs
    return [detailed_route_guided {*}$args]
}

source [file join $top_flow_dir eco_pin_access.tcl]
