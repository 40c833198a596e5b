# ============================================================================
# eco_pin_access.tcl
# Top ECO with cells moved aside for pin access
# ============================================================================

# In run 20 the top's ECO stopped on pins without access point (DRT-1231),
# the SI pin of fit_engine/divide_divisor[7][22] and the SE pin of
# merge/lane_buffer[3].present.input_beat[38], beside the new buffers of the
# slew repair. Routing their nets again does not help, since the cells
# beside them block the pins, and a route started again after such a stop
# kept about 1,800 violations that it could not repair.
#
# The cells listed in eco_pin_access.txt therefore move aside before the
# ECO's legalization of its first round, so that the one detailed route
# finds their pins free. A route that still stops on such a pin moves its
# cell aside, legalizes it with every other cell locked, takes the wires off
# the cell's nets and off every net that the stopped route drew, and runs
# again, at most three times. The common ECO script then runs as it stands.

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
# stands or has stood, that overlaps no other cell, with a site left free
# on each side where one is found
set visited {}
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
                if {$to < $start || $to + $width > $end || [list $inst $to] in $::visited} {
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
                    lappend ::visited [list $inst $x] [list $inst $to]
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
# Legalization of the first round
# ----------------------------------------------------------------------------

set listed_moved  0
set listed_path   [file join [file dirname [info script]] eco_pin_access.txt]
set first_round   [expr {![info exists ::env(ECO_SPEF)] || $::env(ECO_SPEF) eq ""}]

rename detailed_placement detailed_placement_once

proc detailed_placement {args} {
    if {$::first_round && !$::listed_moved} {
        set ::listed_moved 1
        set block [ord::get_db_block]
        set file  [open $::listed_path]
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
            move_aside $inst
            $inst setPlacementStatus PLACED
        }
        close $file
    }
    detailed_placement_once {*}$args
}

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
    detailed_placement_once
    dict for {inst placement} $status {
        $inst setPlacementStatus $placement
    }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

proc remove_wire {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

rename detailed_route detailed_route_once

proc detailed_route {args} {
    set block    [ord::get_db_block]
    set log_path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    for {set attempt 1} {1} {incr attempt} {
        set unrouted {}
        foreach net [$block getNets] {
            if {[$net getWire] eq "NULL"} {
                lappend unrouted $net
            }
        }
        set read_from [file size $log_path]
        if {![catch {detailed_route_once {*}$args} message options]} {
            return
        }
        set log [open $log_path]
        seek $log $read_from
        set insts [blocked_insts "[read $log]\n$message"]
        close $log
        if {$attempt == 3 || [llength $insts] == 0} {
            return -options $options $message
        }
        legalize_aside $insts
        foreach net $unrouted {
            remove_wire $net
        }
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                remove_wire [$iterm getNet]
            }
        }
        puts "eco: route $attempt stopped on [llength $insts] cells without pin access, moved aside"
    }
}

source [file join [file dirname [info script]] .. common eco.tcl]
