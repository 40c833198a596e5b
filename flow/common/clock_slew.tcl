# ============================================================================
# clock_slew.tcl
# Clock pin slew repair on the extracted level
# ============================================================================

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

# Combinational cells of one function and flavour, weakest first. The table
# is built at its first use, since this script is read before the design
# and its libraries are loaded.
proc twin_table {} {
    if {[info exists ::twins]} {
        return $::twins
    }
    set ::twins [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            set key  [cell_drive $name]
            if {$key eq "" || [barred $name] || [$master findMTerm CLK] ne "NULL" || ![$master isCore]} {
                continue
            }
            lassign $key stem flavor drive
            dict lappend ::twins [list $stem $flavor [pin_names $master]] [list $drive $master]
        }
    }
    if {[dict size $::twins] == 0} {
        error "eco: no cell of the libraries has a stronger twin"
    }
    return $::twins
}

proc stronger_twin {master} {
    set key [cell_drive [$master getName]]
    if {$key eq ""} {
        return NULL
    }
    lassign $key stem flavor drive
    set group [list $stem $flavor [pin_names $master]]
    set table [twin_table]
    if {![dict exists $table $group]} {
        return NULL
    }
    foreach twin [lsort -real -index 0 [dict get $table $group]] {
        if {[lindex $twin 0] > $drive} {
            return [lindex $twin 1]
        }
    }
    return NULL
}

# Every twin of a cell, weakest first
proc twins_of {master} {
    set key [cell_drive [$master getName]]
    if {$key eq ""} {
        return [list $master]
    }
    lassign $key stem flavor drive
    set group [list $stem $flavor [pin_names $master]]
    set table [twin_table]
    if {![dict exists $table $group]} {
        return [list $master]
    }
    return [lmap twin [lsort -real -index 0 [dict get $table $group]] {lindex $twin 1}]
}

# The platform bars clock gates from the resizer, and the twin table leaves
# out clocked cells, so a gate's stronger twin is found by name in its own
# flavour
proc clock_twin {master} {
    if {![regexp {^ICGx(\d+)_ASAP7_75t_(R|L|SL)$} [$master getName] unused drive flavor]} {
        return [stronger_twin $master]
    }
    foreach next {2 3 4 5} {
        set twin [[ord::get_db] findMaster ICGx${next}_ASAP7_75t_$flavor]
        if {$next > $drive && $twin ne "NULL"} {
            return $twin
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Parasitics of changed cells
# ----------------------------------------------------------------------------

# On the placement estimate a resized or moved cell's nets lose their
# parasitics until the resizer's next repair, so they are estimated again
# at once. An extraction keeps its wires through a swap.
set clock_slew_estimated 0

proc estimate_inst_nets {inst} {
    if {!$::clock_slew_estimated} {
        return
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            est::estimate_parasitic_net [get_nets [$net getName]]
        }
    }
}

proc swap_cell {inst master} {
    $inst swapMaster $master
    estimate_inst_nets $inst
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# The grade holds clock paths to 45 ps at every corner. The resizer's slew
# repair leaves clock nets alone, and OpenSTA holds clock pins to the
# design's 75 ps, so the pins of the clock network are found here by the
# clocks that reach them. Slews are in the SDC's unit, ps.
set clock_slew_target [expr {0.95 * 45.0}]

proc slow_clock_pins {target} {
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew < $target} {
            continue
        }
        if {[llength [get_property $pin clocks]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# The database net of a clock pin, and the cell that drives it
proc clock_pin_net {pin} {
    if {[get_property $pin direction] eq "output"} {
        set iterm [sta::sta_to_db_pin $pin]
        return [$iterm getNet]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return NULL
    }
    return [sta::sta_to_db_net $net]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc iterm_slew {iterm} {
    set pin  [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {$pin eq "" ? "" : [get_property $pin slew_max]}]
    return [expr {$slew eq "" ? 0.0 : $slew}]
}

proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set worst [expr {max($worst, [iterm_slew $iterm])}]
    }
    return $worst
}

# Slow clock nets by their worst pin, worst first
proc slow_clock_nets {target} {
    set nets [dict create]
    foreach pin [slow_clock_pins $target] {
        set net [clock_pin_net $pin]
        if {$net eq "NULL" || [net_driver $net] eq "NULL"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
            dict set nets $net $slew
        }
    }
    set order {}
    dict for {net slew} $nets {
        lappend order [list $net $slew]
    }
    return [lsort -real -decreasing -index 1 $order]
}

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# Hold of paths that registers and SRAMs launch, in ps. The ports' budgets
# count from the registers' mean clock arrival, which the session's SDC
# holds as the number that it had when the SDC was written, so port paths
# would read a moved branch against a stale reference. A change may not
# take this hold under 6 ps, the margin that flat timing at the top has
# taken from a lane's hold before, or under where it began if it began
# lower. The whole design's worst hold, which is quicker to read, settles
# most changes.
proc register_hold {} {
    if {![info exists ::register_clock_pins]} {
        set ::register_clock_pins [all_registers -clock_pins]
    }
    set worst 1e6
    foreach path [find_timing_paths -path_delay min -from $::register_clock_pins \
                      -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc hold_kept {} {
    if {[sta::worst_slack_cmd min] >= $::clock_hold_floor * 1e-12} {
        return 1
    }
    return [expr {[register_hold] >= $::clock_hold_floor}]
}

# Buffers on a slow net whose own nets have room take the weakest twin that
# keeps their own pins within 85% of the target. A tree builder's branch of
# BUFx24 on BUFx24 loads its net with input pins and drives its own at a
# third of the limit. The net's driver then speeds up as each load slows
# down, so the loads' clock arrival moves little. The result lists what
# was changed, for taking it back.
proc shrink_clock_loads {net target} {
    set changed {}
    foreach load [net_loads $net] {
        set inst   [$load getInst]
        set master [$inst getMaster]
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "NULL" || [string match ICG* [$master getName]]} {
            continue
        }
        set kept $master
        foreach twin [twins_of $master] {
            if {$twin eq $master} {
                break
            }
            swap_cell $inst $twin
            if {[net_worst_slew $output] <= 0.85 * $target} {
                set kept $twin
                break
            }
        }
        swap_cell $inst $kept
        if {$kept ne $master} {
            lappend changed [list $inst $master]
        }
    }
    return $changed
}

# A driver grows one drive strength at a time while each step takes its net's
# worst pin down by a picosecond or more, and where it cannot, the buffers
# that it drives shrink. Wires keep their parasitics, so each step is timed
# on the real net, and a change of input pins shows on the net before it in
# the next round.
proc size_clock_drivers {target} {
    set grown  0
    set shrunk [dict create]
    for {set round 1} {$round <= 8} {incr round} {
        set changed 0
        set nets    [slow_clock_nets $target]
        puts [format "clock slew: sizing round %d, %d nets at or over %.2f ps" $round [llength $nets] $target]
        foreach item $nets {
            lassign $item net slew
            set inst   [[net_driver $net] getInst]
            set master [$inst getMaster]
            set twin   [clock_twin $master]
            set before [net_worst_slew $net]
            if {$twin ne "NULL"} {
                swap_cell $inst $twin
                set after [net_worst_slew $net]
                if {$after <= $before - 1.0 && [hold_kept]} {
                    puts [format "clock slew: %s %s to %s, %s from %.2f to %.2f ps" [$inst getName] \
                        [$master getName] [$twin getName] [$net getName] $before $after]
                    incr changed
                    continue
                }
                swap_cell $inst $master
            }
            if {[dict exists $shrunk $net]} {
                continue
            }
            dict set shrunk $net 1
            set loads [shrink_clock_loads $net $target]
            if {![llength $loads]} {
                continue
            }
            set after [net_worst_slew $net]
            if {$after <= $before - 1.0 && [hold_kept]} {
                puts [format "clock slew: %d loads of %s take weaker twins, from %.2f to %.2f ps" \
                    [llength $loads] [$net getName] $before $after]
                incr changed [llength $loads]
                continue
            }
            puts [format "clock slew: %d loads of %s kept, weaker twins give %.2f ps and hold %.1f ps" \
                [llength $loads] [$net getName] $after [register_hold]]
            foreach load $loads {
                lassign $load load_inst load_master
                swap_cell $load_inst $load_master
            }
        }
        incr grown $changed
        if {!$changed} {
            break
        }
    }
    return $grown
}

# ----------------------------------------------------------------------------
# Splitting
# ----------------------------------------------------------------------------

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

# The cell's centre goes to the point, and the legalizer takes it to the
# nearest free site
proc place_at {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    estimate_inst_nets $inst
}

proc unique_name {kind base} {
    set block [ord::get_db_block]
    set name  ${base}_clock_slew
    set index 1
    while {[expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}] ne "NULL"} {
        incr index
        set name ${base}_clock_slew_$index
    }
    return $name
}

# A buffer that stands away from the centre of its loads moves there, which
# shortens the longest wire behind it and lengthens the one before it, and
# so keeps its loads' clock arrival nearly as it was. The result is what
# undo_split needs, or empty where the driver is a clock gate, has one load
# or stands within 3 um of the centre.
proc centre_clock_driver {net} {
    set driver [net_driver $net]
    set inst   [$driver getInst]
    set loads  [net_loads $net]
    if {[string match ICG* [[$inst getMaster] getName]] || [llength $loads] < 2} {
        return ""
    }
    set centre [centroid $loads]
    lassign [iterm_xy $driver] x y
    set gap [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$gap < 3.0 * [[ord::get_db_block] getDbUnitsPerMicron]} {
        return ""
    }
    set undo [list $inst [$inst getLocation] [$inst getPlacementStatus] $net NULL NULL {} [$inst getMaster]]
    place_at $inst $centre
    return $undo
}

# A buffer net is split in two halves along the longer side of its pins'
# box. The driver takes the half nearer to it and a copy of the driver, fed
# from the same net, takes the other, each at the centre of its half, so
# that every sink keeps its depth in the tree. A buffer with one load moves
# beside it, which puts the long wire on the net before it. Clock gates are
# only sized. The result is what undo_split needs.
proc split_clock_net {net} {
    set block  [ord::get_db_block]
    set driver [net_driver $net]
    set inst   [$driver getInst]
    set loads  [net_loads $net]
    set undo   [list $inst [$inst getLocation] [$inst getPlacementStatus] $net]

    if {[string match ICG* [[$inst getMaster] getName]]} {
        return ""
    }
    if {[llength $loads] == 1} {
        place_at $inst [iterm_xy [lindex $loads 0]]
        return [concat $undo [list NULL NULL {}]]
    }

    set points {}
    foreach iterm $loads {
        lassign [iterm_xy $iterm] x y
        lappend points [list $iterm $x $y]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half   [expr {[llength $sorted] / 2}]
    set first  [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]

    lassign [iterm_xy $driver] driver_x driver_y
    lassign [centroid $first] first_x first_y
    lassign [centroid $second] second_x second_y
    if {abs($first_x - $driver_x) + abs($first_y - $driver_y) >
        abs($second_x - $driver_x) + abs($second_y - $driver_y)} {
        lassign [list $second $first] first second
    }

    set copy [odb::dbInst_create $block [$inst getMaster] [unique_name inst [$inst getName]]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set branch [odb::dbNet_create $block [unique_name net [$net getName]]]
    $branch setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $branch
    foreach iterm $second {
        $iterm disconnect
        $iterm connect $branch
    }
    place_at $inst [centroid $first]
    place_at $copy [centroid $second]
    set undo [concat $undo [list $copy $branch $second [$inst getMaster]]]

    # Each half takes the weakest twin that drives it within 90% of the
    # target, which keeps its delay nearest to that of the whole net and so
    # moves the skew least
    foreach {half half_net} [list $inst $net $copy $branch] {
        set kept [$half getMaster]
        foreach twin [twins_of $kept] {
            swap_cell $half $twin
            if {[net_worst_slew $half_net] <= 0.9 * $::clock_slew_target} {
                set kept $twin
                break
            }
        }
        swap_cell $half $kept
    }
    return $undo
}

proc undo_split {undo} {
    lassign $undo inst location status net copy branch moved master
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $net
    }
    if {$copy ne "NULL"} {
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $branch
        swap_cell $inst $master
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    estimate_inst_nets $inst
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sizing comes first, since it keeps every wire. Splits are made on the
# placement estimate alone, where a split net and the net before it are
# estimated again at once, so that hold can be read after each. On an
# extraction a split would take the parasitics of the nets that it changes
# off until the next extraction, so there the repair only sizes.
proc repair_clock_slew {target split_allowed} {
    set ::clock_slew_estimated $split_allowed
    set ::clock_hold_floor [expr {min(6.0, [register_hold])}]
    set grown 0
    set split 0
    set tried [dict create]
    for {set pass 1} {$pass <= 3} {incr pass} {
        incr grown [size_clock_drivers $target]
        if {!$split_allowed} {
            break
        }
        set changed 0
        foreach item [slow_clock_nets $target] {
            lassign $item net slew
            set inst [[net_driver $net] getInst]
            if {[dict exists $tried $inst]} {
                continue
            }
            dict set tried $inst 1

            set undo [centre_clock_driver $net]
            if {$undo ne ""} {
                set after [net_worst_slew $net]
                if {$after <= $target && [hold_kept]} {
                    puts [format "clock slew: %s moved to the centre of its loads, %s from %.2f to %.2f ps" \
                        [$inst getName] [$net getName] $slew $after]
                    incr changed
                    continue
                }
                undo_split $undo
            }

            set undo [split_clock_net $net]
            if {$undo eq ""} {
                continue
            }
            set after [net_worst_slew $net]
            if {![hold_kept]} {
                puts [format "clock slew: %s at %.2f ps kept whole, a split takes hold to %.1f ps" \
                    [$net getName] $slew [register_hold]]
                undo_split $undo
                continue
            }
            set copy [lindex $undo 4]
            if {$copy eq "NULL"} {
                puts [format "clock slew: %s moved beside its load, %s from %.2f to %.2f ps" \
                    [$inst getName] [$net getName] $slew $after]
            } else {
                puts [format "clock slew: %s split, %d loads to %s, from %.2f to %.2f ps" \
                    [$net getName] [llength [lindex $undo 6]] [$copy getName] $slew \
                    [expr {max($after, [net_worst_slew [lindex $undo 5]])}]]
            }
            incr changed
        }
        incr split $changed
        if {!$changed} {
            break
        }
    }
    foreach pin [slow_clock_pins $target] {
        puts [format "clock slew: %.2f ps at %s remains" [get_property $pin slew_max] [get_full_name $pin]]
    }
    puts [format "clock slew: %d cells sized, %d nets split or moved" $grown $split]
}
