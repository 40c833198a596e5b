# ============================================================================
# eco_pin_access.tcl
# Top ECO with cells moved aside for pin access
# ============================================================================

# In run 20 the top's ECO stopped three times on a pin without access point
# (DRT-1231), the SI pin of fit_engine/divide_divisor[7][22] beside the new
# buffers of the slew repair. Routing its net again does not help, since
# the cells beside it block the pin. Here each route that stops on such pins
# moves their cells to the nearest free sites of their rows, their nets lose
# their wires, and the route runs again, at most three times. The common
# ECO script then runs as it stands.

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

rename detailed_route detailed_route_once

proc detailed_route {args} {
    set log_path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    for {set attempt 1} {1} {incr attempt} {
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
        foreach inst $insts {
            move_aside $inst
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        puts "eco: route $attempt stopped on [llength $insts] cells without pin access, moved aside"
    }
}

source [file join [file dirname [info script]] .. common eco.tcl]
