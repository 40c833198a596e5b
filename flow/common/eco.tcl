# ============================================================================
# eco.tcl
# Slew and clock-layer repair on the routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

# The flow's stage scripts set these themselves. Without them the repair of
# one ECO put HB1xp67 and HB2xp67 delay cells on data paths.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

# Nets whose pins are new or have moved lose their wires before routing
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc destroy_wire {net} {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return 0
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy $wire
    return 1
}

# ----------------------------------------------------------------------------
# Signal nets
# ----------------------------------------------------------------------------

# Layers and adjustments of the flow's global route
source $::env(FASTROUTE_TCL)

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Output buffers back at their pins
# ----------------------------------------------------------------------------

# The scan chains are stitched after the output buffers went in, and the
# placer then drew a scan output's buffer up to 113 um from its pin to the
# chain's last flop. The port's wire broke the slew limit (192 ps at SS).
# Buffers within 30 um of their pins stay, since 56 of them moved to the
# south edge crowded its pins until global routing failed (GRT-0232).

# A moved buffer's input wire grows by the move. Left to repair_design,
# the 82 um wire to scan_out[1] got eleven BUFx2 cells 6 um apart, which
# took 318 ps and missed setup by 20.1 ps at SS. Repeaters of BUFx6f at even
# steps of at most 25 um carry it instead.
proc add_repeaters {buffer} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    set step   [expr {25.0 * [$block getDbUnitsPerMicron]}]

    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    set net    [$input getNet]
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        return
    }

    set from  [$driver getBBox]
    set to    [$buffer getBBox]
    set x1    [expr {([$from xMin] + [$from xMax]) / 2}]
    set y1    [expr {([$from yMin] + [$from yMax]) / 2}]
    set x2    [expr {([$to xMin] + [$to xMax]) / 2}]
    set y2    [expr {([$to yMin] + [$to yMax]) / 2}]
    set count [expr {int(ceil((abs($x2 - $x1) + abs($y2 - $y1)) / $step)) - 1}]

    $input disconnect
    set previous $net
    for {set index 1} {$index <= $count} {incr index} {
        set name     "eco_repeater_[$buffer getName]_$index"
        set repeater [odb::dbInst_create $block $master $name]
        set fraction [expr {double($index) / ($count + 1)}]
        $repeater setLocation [expr {round($x1 + $fraction * ($x2 - $x1))}] \
            [expr {round($y1 + $fraction * ($y2 - $y1))}]
        $repeater setPlacementStatus PLACED
        set next [odb::dbNet_create $block "${name}_net"]
        [$repeater findITerm A] connect $previous
        [$repeater findITerm Y] connect $next
        set previous $next
    }
    $input connect $previous
    puts "eco: [$buffer getName] fed through $count repeaters"
}

source [file join [file dirname [info script]] repeaters.tcl]

# A second round repairs slew on the first round's extraction alone
set second_round [expr {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""}]

set port_repeaters [expr {[info exists ::env(ECO_PORT_REPEATERS)] && $::env(ECO_PORT_REPEATERS)}]
set inside   1.0
set moved    0
set repeated 0
foreach bterm [$block getBTerms] {
    if {$second_round || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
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
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$buffer getBBox]
    set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {[microns $gap] < 30.0} {
        continue
    }
    if {$port_repeaters} {
        incr repeated [repeat_to_pin $buffer $bterm]
        continue
    }

    set step [expr {round($inside * [$block getDbUnitsPerMicron])}]
    if {[$pin yMin] == [$die yMin]} {
        set y [expr {[$die yMin] + $step}]
    } elseif {[$pin yMax] == [$die yMax]} {
        set y [expr {[$die yMax] - $step - [$box getDY]}]
    } elseif {[$pin xMin] == [$die xMin]} {
        set x [expr {[$die xMin] + $step}]
    } else {
        set x [expr {[$die xMax] - $step - [$box getDX]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "eco: %s moved %.1f um to its pin %s" [$buffer getName] [microns $gap] [$bterm getName]]
    add_repeaters $buffer
    incr moved
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The placement estimate read the lane's worst slew pins under 64 ps where
# sign-off read 80, so slew is repaired to 25% under the limit here. With
# sign-off's extraction read instead, the new buffers' nets had no
# parasitics, and the lane came back with 74 slew misses.
#
# The lane of run 16 still left one buffer's net at 75.66 ps at SS, which the
# estimate had read under the margin. The second round reads the first
# round's extraction and repairs to 5% under the limit.
#
# Clock nets, which the resizer leaves alone, are repaired in both rounds to
# 5% under the grade's clock-path limit (clock_slew.tcl).
source [file join [file dirname [info script]] clock_slew.tcl]

if {$second_round} {
    read_spef $::env(ECO_SPEF)
    repair_design -slew_margin 5
} else {
    estimate_parasitics -placement
    repair_design -slew_margin 25
}
repair_clock_slew $clock_slew_target [expr {!$second_round}]

# Only moved, new and resized cells are legalized, so that a neighbour
# pushed aside does not send its nets, clock nets among them, to be routed
# again.
set status [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set status $name [$inst getPlacementStatus]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    $inst setPlacementStatus [dict get $status [$inst getName]]
}
check_placement -verbose

# Nets of moved, new and resized cells lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        dict set touched $name $inst
    }
}

set rerouted 0
dict for {name inst} $touched {
    foreach iterm [$inst getITerms] {
        incr rerouted [destroy_wire [$iterm getNet]]
    }
}
puts "eco: $moved buffers moved, $repeated ports repeated, [dict size $touched] cells changed, $rerouted nets to route again"

global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_guides.tcl]

if {!$second_round} {
    foreach net [redraw_clock_guides] {
        destroy_wire $net
    }
}

# Routed again in a new session, the untouched clock wires of the lane broke
# their own double-spacing rule against the rails 223 times on M1 and M2,
# with no edit at all. Without the rules the same route read 0 violations.
# Wires that stay keep the spacing that they were routed with, and the trunk
# nets keep their rules.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A pin left without access point (DRT-1231) or a net left open at the end
# (DRT-0206, which stopped two routes of the top on reg_ack) stops the
# router. The net loses its wires and the route starts again, at most three
# times.
proc failed_net {text} {
    set block [ord::get_db_block]
    set net   NULL
    set last  -1
    foreach {range pin} [regexp -all -inline -indices {Pin (\S+) does not have access point} $text] {
        set last [lindex $range 0]
        set name [string range $text {*}$pin]
        # The log keeps the escapes of the database's names
        set slash [string last / $name]
        set inst  [$block findInst [string range $name 0 $slash-1]]
        set net   NULL
        if {$inst ne "NULL" && [$inst findITerm [string range $name $slash+1 end]] ne "NULL"} {
            set net [[$inst findITerm [string range $name $slash+1 end]] getNet]
        }
    }
    foreach {range name} [regexp -all -inline -indices {checkConnectivity break, net (\S+)} $text] {
        if {[lindex $range 0] > $last} {
            set net [$block findNet [string range $text {*}$name]]
        }
    }
    return $net
}

for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
        detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1
    } message]
    if {!$failed} {
        break
    }
    set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set text "[read $log]\n$message"
    close $log
    set net [failed_net $text]
    if {$attempt == 3 || $net eq "NULL"} {
        error $message
    }
    puts "eco: attempt $attempt stopped on net [$net getName], which is routed again"
    destroy_wire $net
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
