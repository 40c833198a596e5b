# ============================================================================
# eco.tcl
# Top ECO with trunk runs off straps and repair by sizing
# ============================================================================

# The top runs the common ECO through eco_pin_access.tcl. The second
# round's slew repair of data nets is replaced here by sizing, and the
# trunk runs of clock nets about to be routed move off the straps, at the
# top only.

set top_flow_dir [file dirname [file normalize [info script]]]
set second_round [expr {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""}]

# ----------------------------------------------------------------------------
# Clock drivers
# ----------------------------------------------------------------------------

# Stronger twins come from the common clock_slew.tcl, which the common ECO
# reads before its repair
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

# The resizer's slew repair splits a long net with a new buffer whose nets
# have no parasitics yet (EST-0027), and so sizes that buffer for its pin
# load alone. This round splits no net. The driver of each pin within 5% of
# the limit on the extraction moves up one drive strength at a time until
# its net is inside it, and cells on setup paths under 10 ps grow where that
# helps their endpoint. Every wire keeps its extracted parasitics, so each
# step is timed on the real net. Slews, slacks and targets are in the SDC's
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
# Trunk runs beside straps
# ----------------------------------------------------------------------------

# The redrawn guides move a trunk run beside a strap only when its strip has
# at most one free track, and the router left strips with two free tracks
# beside an M7 strap for M5 under it. Before each route, every M6 or M7
# run of a clock net about to be routed whose strip has fewer than four
# free tracks moves to the nearest strip with four, joined at both ends on
# both trunk layers. Guides a gcell wider on every run let the router drop
# lower instead.
set free_tracks_needed 4

proc strap_keepouts {} {
    set block  [ord::get_db_block]
    set straps [dict create 6 {} 7 {}]
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    continue
                }
                set layer [$wire getTechLayer]
                set level [$layer getRoutingLevel]
                if {$level ni {6 7}} {
                    continue
                }
                set keep [expr {[$layer getSpacing [expr {min([$wire getDX], [$wire getDY])}] [expr {max([$wire getDX], [$wire getDY])}]] + [$layer getWidth] / 2}]
                dict lappend straps $level [list \
                    [expr {[$wire xMin] - $keep}] [expr {[$wire yMin] - $keep}] \
                    [expr {[$wire xMax] + $keep}] [expr {[$wire yMax] + $keep}]]
            }
        }
    }
    return $straps
}

proc shift_runs_off_straps {} {
    set block  [ord::get_db_block]
    set tech   [ord::get_db_tech]
    set grid   [[$block getGCellGrid] getGridX]
    set gcell  [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set layers [dict create 6 [$tech findLayer M6] 7 [$tech findLayer M7]]
    set straps [strap_keepouts]
    set tracks [dict create]
    foreach level {6 7} {
        set track_grid [$block findTrackGrid [dict get $layers $level]]
        dict set tracks $level [expr {$level == 7 ? [$track_grid getGridX] : [$track_grid getGridY]}]
    }
    set needed $::free_tracks_needed

    set shifted 0
    set kept    0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] ne "NULL"} {
            continue
        }
        foreach guide [$net getGuides] {
            set level [[$guide getLayer] getRoutingLevel]
            set box   [$guide getBox]
            set x1    [$box xMin]
            set y1    [$box yMin]
            set x2    [$box xMax]
            set y2    [$box yMax]
            if {!($level == 7 && $y2 - $y1 > $gcell) && !($level == 6 && $x2 - $x1 > $gcell)} {
                continue
            }
            set level_straps [dict get $straps $level]
            set level_tracks [dict get $tracks $level]
            if {[free_tracks $level $x1 $y1 $x2 $y2 $level_straps $level_tracks] >= $needed} {
                continue
            }
            set moved {}
            foreach step {1 -1 2 -2 3 -3} {
                if {$level == 7} {
                    set candidate [list [expr {$x1 + $step * $gcell}] $y1 [expr {$x2 + $step * $gcell}] $y2]
                } else {
                    set candidate [list $x1 [expr {$y1 + $step * $gcell}] $x2 [expr {$y2 + $step * $gcell}]]
                }
                if {[free_tracks $level {*}$candidate $level_straps $level_tracks] >= $needed} {
                    set moved $candidate
                    break
                }
            }
            if {$moved eq ""} {
                incr kept
                continue
            }

            lassign $moved mx1 my1 mx2 my2
            set boxes [list [list $level $mx1 $my1 $mx2 $my2]]
            if {$level == 7} {
                set low  [expr {min($x1, $mx1)}]
                set high [expr {max($x2, $mx2)}]
                foreach y [list $y1 [expr {$y2 - $gcell}]] {
                    foreach joint {6 7} {
                        lappend boxes [list $joint $low $y $high [expr {$y + $gcell}]]
                    }
                }
            } else {
                set low  [expr {min($y1, $my1)}]
                set high [expr {max($y2, $my2)}]
                foreach x [list $x1 [expr {$x2 - $gcell}]] {
                    foreach joint {6 7} {
                        lappend boxes [list $joint $x $low [expr {$x + $gcell}] $high]
                    }
                }
            }
            odb::dbGuide_destroy $guide
            foreach item $boxes {
                lassign $item joint bx1 by1 bx2 by2
                set layer [dict get $layers $joint]
                odb::dbGuide_create $net $layer $layer [odb::Rect -args $bx1 $by1 $bx2 $by2] 0
            }
            incr shifted
        }
    }
    puts "eco: $shifted trunk runs moved to a strip with $needed free tracks, $kept found none within three strips"
}

rename detailed_route detailed_route_guided

proc detailed_route {args} {
    shift_runs_off_straps
    return [detailed_route_guided {*}$args]
}

source [file join $top_flow_dir eco_pin_access.tcl]
