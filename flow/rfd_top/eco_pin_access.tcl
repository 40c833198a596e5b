# ============================================================================
# eco_pin_access.tcl
# Top ECO with cells moved aside for pin access
# ============================================================================

# The ECO's route can stop on a pin without access point (DRT-1231) beside
# the slew repair's new buffers, where the cells beside it block the pin and
# routing its net again does not help. A route started again after such a
# stop could not repair about 1,800 violations, even with the stopped
# route's wires taken off, so no route is started again here.
#
# The cells listed in eco_pin_access.txt move aside through the legalizer,
# with every other cell locked, just before the first round's detailed
# route, and their nets lose their wires. A route that still stops on such
# a pin ends the ECO with the cells to add to the list.

# ----------------------------------------------------------------------------
# Cells beside blocked pins
# ----------------------------------------------------------------------------

# The log keeps the escapes of the database's names
proc blocked_insts {text} {
    set block [ord::get_db_block]
    set insts {}
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin]
        set inst  [$block findInst [string range $pin 0 $slash-1]]
        if {$inst ne "NULL" && $inst ni $insts} {
            lappend insts $inst
        }
    }
    return $insts
}

# The nearest place on the cell's own row, at least one site from where it
# stands, that overlaps no other cell, with a site left free on each side
# where one is found
proc move_aside {inst} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set box   [$inst getBBox]
    set width [$box getDX]
    set row   ""
    foreach candidate [$block getRows] {
        set span [$candidate getBBox]
        if {[$span yMin] == [$box yMin] && [$span xMin] <= $x && $x < [$span xMax]} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        puts "eco: no row under [$inst getName], which stays"
        return
    }
    set site  [[$row getSite] getWidth]
    set start [[$row getBBox] xMin]
    set end   [[$row getBBox] xMax]
    set reach [expr {20 * $width}]

    set taken {}
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] eq "UNPLACED"} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax] ||
            [$other_box xMax] < $x - $reach || [$other_box xMin] > $x + $reach} {
            continue
        }
        lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
    foreach blockage [$block getBlockages] {
        set other_box [$blockage getBBox]
        if {!([$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax])} {
            lappend taken [list [$other_box xMin] [$other_box xMax]]
        }
    }

    foreach margin [list $site 0] {
        for {set step 1} {$step * $site <= $reach} {incr step} {
            foreach to [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
                if {$to < $start || $to + $width > $end} {
                    continue
                }
                set free 1
                foreach span $taken {
                    if {[lindex $span 0] < $to + $width + $margin && $to - $margin < [lindex $span 1]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    $inst setPlacementStatus PLACED
                    $inst setLocation $to $y
                    puts [format "eco: %s moved %.3f um along its row" [$inst getName] \
                        [expr {double($to - $x) / $scale}]]
                    return
                }
            }
        }
    }
    puts "eco: no free sites beside [$inst getName], which stays"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Moves the cells aside and legalizes them with every other cell locked
proc legalize_aside {insts} {
    set block  [ord::get_db_block]
    set status [dict create]
    foreach inst [$block getInsts] {
        dict set status $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $insts {
        move_aside $inst
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    dict for {inst placement} $status {
        $inst setPlacementStatus $placement
    }
}

proc listed_insts {} {
    set block [ord::get_db_block]
    set insts {}
    set file  [open [file join $::flow_dir eco_pin_access.txt]]
    foreach line [split [read $file] \n] {
        set name [string trim $line]
        if {$name eq "" || [string index $name 0] eq "#"} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "eco: listed cell $name not found"
            continue
        }
        lappend insts $inst
    }
    close $file
    return $insts
}

set flow_dir    [file dirname [file normalize [info script]]]
set first_round [expr {![info exists ::env(ECO_SPEF)] || $::env(ECO_SPEF) eq ""}]
set routes      0

rename detailed_route detailed_route_once

proc detailed_route {args} {
    incr ::routes
    if {$::first_round && $::routes == 1} {
        set insts [listed_insts]
        if {[llength $insts]} {
            legalize_aside $insts
        }
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                destroy_wire [$iterm getNet]
            }
        }
        puts "eco: [llength $insts] listed cells moved aside before the route"
    }

    set log_path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    set read_from [file size $log_path]
    if {![catch {detailed_route_once {*}$args} message options]} {
        return
    }
    set log [open $log_path]
    seek $log $read_from
    set text "[read $log]\n$message"
    close $log
    set insts [blocked_insts $text]
    if {[llength $insts] == 0} {
        return -options $options $message
    }
    puts "eco: route stopped on pins without access point, list in eco_pin_access.txt:"
    foreach inst $insts {
        puts "  [$inst getName]"
    }
    exit 1
}

source [file join $flow_dir .. common eco.tcl]
