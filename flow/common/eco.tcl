# ============================================================================
# eco.tcl
# Slew repair on the routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

# Nets whose pins are new or have moved lose their wires before routing
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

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
set inside 1.0
set moved  0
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
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$buffer getBBox]
    set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {[microns $gap] < 30.0} {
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
    incr moved
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set rerouted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "eco: $moved buffers moved, $rerouted nets to route again"

global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
