# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed level
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level [env_or LEVEL ""]
if {$level ni {rfd_lane rfd_top}} {
    puts "FAIL  level              LEVEL must be rfd_lane or rfd_top, not '$level'"
    exit 1
}

proc results {name} {
    return [file join $::root build flow $name results asap7 $name base 3_place.odb]
}

# A flow setting missing from the environment is asked of ORFS, with the
# level's config.mk and the platform's defaults
proc flow_setting {name} {
    if {[env_or $name ""] ne ""} {
        return $::env($name)
    }
    set config [file join $::root flow $::level config.mk]
    set output [exec env -u MAKEFLAGS -u MAKELEVEL make -s -C [env_or FLOW_HOME /opt/orfs/flow] \
        DESIGN_CONFIG=$config WORK_HOME=[file join $::root build own_checks settings] print-$name]
    if {![regexp "(?n)^$name: *(\\S+)" $output -> value]} {
        error "no flow setting $name"
    }
    return $value
}

proc open_block {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

# An item's body returns its figure, or raises an error that starts with
# FAIL and gives the figure and the reason
set failures 0

proc item {name body} {
    if {[catch {uplevel 1 $body} figure]} {
        incr ::failures
        regsub {^FAIL *} $figure {} figure
        puts [format "FAIL  %-18s %s" $name $figure]
    } else {
        puts [format "PASS  %-18s %s" $name $figure]
    }
}

proc um {block dbu} {
    return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc box_area {block box} {
    return [expr {[um $block [expr {[$box xMax] - [$box xMin]}]] * [um $block [expr {[$box yMax] - [$box yMin]}]]}]
}

proc overlaps {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc is_sram {inst} {
    return [string match fakeram* [[$inst getMaster] getName]]
}

proc is_lane {inst} {
    return [expr {[[$inst getMaster] getName] eq "rfd_lane"}]
}

# Cell and SRAM area, and flavour counts, of one level. Fill and decap are
# left out of both, taps only out of the flavour count.
proc tally {block} {
    set result [dict create cell_area 0.0 sram_area 0.0 cells 0 slvt 0 lanes {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [box_area $block [$inst getBBox]]
        if {[$master isBlock]} {
            if {[is_sram $inst]} {
                dict set result sram_area [expr {[dict get $result sram_area] + $area}]
            } elseif {[is_lane $inst]} {
                dict lappend result lanes $inst
            } else {
                error "macro [$inst getName] is neither an SRAM nor a lane"
            }
            continue
        }
        set type [$master getType]
        if {$type eq "CORE_SPACER"} {
            continue
        }
        dict set result cell_area [expr {[dict get $result cell_area] + $area}]
        if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
            continue
        }
        dict incr result cells
        if {[string match *_SL* [$master getName]]} {
            dict incr result slvt
        }
    }
    return $result
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

if {[catch {
    set block [open_block [env_or DATABASE [results $level]]]
    set own   [tally $block]
    set lanes [dict get $own lanes]
    if {$level eq "rfd_top"} {
        set lane_block [open_block [env_or LANE_DATABASE [results rfd_lane]]]
        set lane       [tally $lane_block]
    }
} message]} {
    puts "FAIL  database           $message"
    exit 1
}

# The timing ECO swaps cells towards SLVT, so make signoff names the final
# databases for the share. Without them it is that of the placed levels.
if {[catch {
    set share_path [env_or SLVT_DATABASE [env_or DATABASE [results $level]]]
    set share_own  [tally [open_block $share_path]]
    if {$level eq "rfd_top"} {
        set share_lane_path [env_or SLVT_LANE_DATABASE [env_or LANE_DATABASE [results rfd_lane]]]
        set share_lane      [tally [open_block $share_lane_path]]
    }
} message]} {
    puts "FAIL  slvt database      $message"
    exit 1
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Utilization over all levels
# ----------------------------------------------------------------------------

# The outline is sized for 52% of the synthesized cells and SRAM. Placement
# adds taps, buffers and resizing, 8 to 15% of the cell area on this kit, so
# a placed level above 60% leaves too little room for the clock tree and hold
# repair still to come, and one below 45% is more than 15% larger than the
# outline that was derived.
item utilization {
    set cell_area [dict get $own cell_area]
    set sram_area [dict get $own sram_area]
    if {$level eq "rfd_top"} {
        set copies    [llength $lanes]
        set cell_area [expr {$cell_area + $copies * [dict get $lane cell_area]}]
        set sram_area [expr {$sram_area + $copies * [dict get $lane sram_area]}]
    }
    set core_area [box_area $block $core]
    set percent   [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
    set figure    [format "%.1f%% (cells %.0f um2, SRAM %.0f um2, core %.0f um2; band 45-60%%)" \
        $percent $cell_area $sram_area $core_area]
    if {$percent < 45.0 || $percent > 60.0} {
        error $figure
    }
    set figure
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# One pair of 2.16 um rows is 1.1% of the top's height, so the 1.4:1 outline
# holds within 1.5%
item aspect {
    set width  [um $block [expr {[$die xMax] - [$die xMin]}]]
    set height [um $block [expr {[$die yMax] - [$die yMin]}]]
    set ratio  [expr {$width / $height}]
    set figure [format "%.3f:1 (%.3f by %.3f um)" $ratio $width $height]
    if {$level eq "rfd_top" && abs($ratio / 1.4 - 1.0) > 0.015} {
        error "$figure, target 1.4:1 within 1.5%"
    }
    if {$level eq "rfd_lane"} {
        append figure ", free at the lane"
    }
    set figure
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Every SRAM needs the flow's halo free of rows and cells, by cut rows, an
# instance halo or hard blockages
item keep-outs {
    set halo_x [expr {round([flow_setting MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron])}]
    set halo_y [expr {round([flow_setting MACRO_ROWS_HALO_Y] * [$block getDbUnitsPerMicron])}]
    if {$halo_x <= 0 || $halo_y <= 0} {
        error "MACRO_ROWS_HALO_X and _Y must be above zero"
    }
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set srams  0
    set faults {}
    foreach sram [$block getInsts] {
        if {![is_sram $sram]} {
            continue
        }
        incr srams
        set box [$sram getBBox]
        set x0  [expr {[$box xMin] - $halo_x}]
        set y0  [expr {[$box yMin] - $halo_y}]
        set x1  [expr {[$box xMax] + $halo_x}]
        set y1  [expr {[$box yMax] + $halo_y}]

        set halo [$sram getHalo]
        set own_halo [expr {$halo ne "NULL" && [$halo xMin] >= $halo_x && [$halo yMin] >= $halo_y &&
                            [$halo xMax] >= $halo_x && [$halo yMax] >= $halo_y}]
        if {!$own_halo} {
            foreach row [$block getRows] {
                set r [$row getBBox]
                if {![overlaps $x0 $y0 $x1 $y1 [$r xMin] [$r yMin] [$r xMax] [$r yMax]]} {
                    continue
                }
                set part [list [expr {max($x0, [$r xMin])}] [expr {max($y0, [$r yMin])}] \
                               [expr {min($x1, [$r xMax])}] [expr {min($y1, [$r yMax])}]]
                set covered 0
                foreach b $hard {
                    if {[lindex $b 0] <= [lindex $part 0] && [lindex $b 1] <= [lindex $part 1] &&
                        [lindex $b 2] >= [lindex $part 2] && [lindex $b 3] >= [lindex $part 3]} {
                        set covered 1
                    }
                }
                if {!$covered} {
                    lappend faults "row [$row getName] in the halo of [$sram getName]"
                    break
                }
            }
        }

        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set c [$inst getBBox]
            if {[overlaps $x0 $y0 $x1 $y1 [$c xMin] [$c yMin] [$c xMax] [$c yMax]]} {
                lappend faults "cell [$inst getName] in the halo of [$sram getName]"
            }
        }
    }
    set figure [format "%d SRAMs, halo %.2f by %.2f um" $srams [um $block $halo_x] [um $block $halo_y]]
    if {$srams == 0} {
        error "no SRAM found"
    }
    if {[llength $faults]} {
        error "$figure, [llength $faults] in a halo: [join [lrange $faults 0 2] {; }]"
    }
    set figure
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

if {$level eq "rfd_top"} {
    set sides {
        south {cmp_* disp_in_*}
        north {disp_out_*}
        east  {pix_*}
        west  {reg_* core_clk fabric_clk core_rst_n fabric_rst_n scan_*}
    }
} else {
    set sides {east_or_south *}
}

proc pin_edges {block bterm} {
    set die   [$block getDieArea]
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend edges west }
            if {[$box xMax] >= [$die xMax]} { lappend edges east }
            if {[$box yMin] <= [$die yMin]} { lappend edges south }
            if {[$box yMax] >= [$die yMax]} { lappend edges north }
        }
    }
    return [lsort -unique $edges]
}

item pin-sides {
    set ports  0
    set faults {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr ports
        set name [$bterm getName]
        regsub {\[.*} $name {} base
        set wanted {}
        foreach {side patterns} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $base] && $wanted eq ""} {
                    set wanted $side
                }
            }
        }
        set edges [pin_edges $block $bterm]
        if {$wanted eq ""} {
            lappend faults "$name has no side"
        } elseif {$wanted eq "east_or_south"} {
            if {[llength $edges] == 0 || [llength [lsearch -all -inline -not -regexp $edges {^(east|south)$}]]} {
                lappend faults "$name on [expr {$edges eq {} ? {no edge} : $edges}]"
            }
        } elseif {$wanted ni $edges} {
            lappend faults "$name on [expr {$edges eq {} ? {no edge} : $edges}], not $wanted"
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] of $ports ports: [join [lrange $faults 0 4] {; }]"
    }
    format "%d ports on their edges" $ports
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

item orientation {
    set faults {}
    set macros 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr macros
            if {[$inst getOrient] ni {R0 MX MY R180}} {
                lappend faults "[$inst getName] [$inst getOrient]"
            }
        }
    }
    if {$level eq "rfd_top"} {
        set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
        set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
        set wanted   {north-west R0 north-east MY south-west MX south-east R180}
        set taken    {}
        if {[llength $lanes] < 3 || [llength $lanes] > 4} {
            lappend faults "[llength $lanes] lanes"
        }
        foreach inst $lanes {
            set box     [$inst getBBox]
            set north   [expr {([$box yMin] + [$box yMax]) / 2.0 > $centre_y}]
            set west    [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre_x}]
            set quarter "[expr {$north ? {north} : {south}}]-[expr {$west ? {west} : {east}}]"
            if {$quarter in $taken} {
                lappend faults "two lanes in the $quarter quadrant"
            }
            lappend taken $quarter
            if {[$inst getOrient] ne [dict get $wanted $quarter]} {
                lappend faults "[$inst getName] [$inst getOrient] in the $quarter quadrant"
            }
        }
    }
    if {[llength $faults]} {
        error [join $faults {; }]
    }
    format "%d macros, none turned%s" $macros [expr {$level eq "rfd_top" ? ", lanes R0 MY MX R180 by quadrant" : ""}]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signal wires are judged by sign-off on the routed database. Here the flow's
# layer range and every signal pin of the ports and macros are held to M1-M7.
item routing-layers {
    set tech   [[$block getDataBase] getTech]
    set lowest [$tech findLayer [flow_setting MIN_ROUTING_LAYER]]
    set top    [$tech findLayer [flow_setting MAX_ROUTING_LAYER]]
    if {$lowest eq "NULL" || $top eq "NULL"} {
        error "unknown routing layer in the flow settings"
    }
    set limit  [[$tech findLayer M7] getRoutingLevel]
    set faults {}
    if {[$lowest getRoutingLevel] < 1 || [$top getRoutingLevel] > $limit} {
        lappend faults "flow routes [$lowest getName] to [$top getName]"
    }
    set highest 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level_of [[$box getTechLayer] getRoutingLevel]
                set highest  [expr {max($highest, $level_of)}]
                if {$level_of > $limit} {
                    lappend faults "port [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set masters {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $masters} {
            lappend masters [[$inst getMaster] getName]
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        set layer [$box getTechLayer]
                        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                            lappend faults "[[$inst getMaster] getName]/[$mterm getName] on [$layer getName]"
                        }
                    }
                }
            }
        }
    }
    set figure "signals [$lowest getName] to [$top getName], port pins up to M$highest"
    if {[llength $faults]} {
        error "$figure: [join [lrange $faults 0 4] {; }]"
    }
    set figure
}

# ----------------------------------------------------------------------------
# SLVT share over all levels
# ----------------------------------------------------------------------------

item slvt-share {
    set cells [dict get $share_own cells]
    set slvt  [dict get $share_own slvt]
    set where [file tail $share_path]
    if {$level eq "rfd_top"} {
        set copies [llength [dict get $share_own lanes]]
        set cells  [expr {$cells + $copies * [dict get $share_lane cells]}]
        set slvt   [expr {$slvt + $copies * [dict get $share_lane slvt]}]
        set where  "$where, lanes [file tail $share_lane_path]"
    }
    if {$cells == 0} {
        error "no standard cells"
    }
    set figure [format "%.1f%% (%d of %d cells, limit 25%%, %s)" [expr {100.0 * $slvt / $cells}] $slvt $cells $where]
    if {$slvt > 0.25 * $cells} {
        error $figure
    }
    set figure
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc output_net {inst names} {
    foreach name $names {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no connected [join $names { or }]"
}

# Follows one chain from a scan input through buffers, inverters and lockup
# latches. Each step must reach exactly one scan flop, lane chain or scan
# output. Returns the flop count and the scan output reached.
proc trace_chain {block net lane_lengths} {
    set length  0
    set visited {}
    while 1 {
        set hops    {}
        set pending [list $net]
        set seen    {}
        while {[llength $pending]} {
            set net     [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[$net getName] in $seen} {
                continue
            }
            lappend seen [$net getName]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    lappend hops [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {[string match SDF* $master] && $pin eq "SI"} {
                    lappend hops [list flop $inst]
                } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
                    lappend pending [output_net $inst Q]
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend pending [output_net $inst Y]
                } elseif {$master eq "rfd_lane" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                    lappend hops [list lane $inst $index]
                }
            }
        }
        if {[llength $hops] != 1} {
            error "[llength $hops] chain inputs after $length flops"
        }
        lassign [lindex $hops 0] kind target index
        switch $kind {
            port {
                return [list $length $target]
            }
            flop {
                if {[$target getName] in $visited} {
                    error "loop at [$target getName]"
                }
                lappend visited [$target getName]
                incr length
                set net [output_net $target {QN Q}]
            }
            lane {
                set length [expr {$length + [lindex $lane_lengths $index]}]
                set net    [output_net $target "scan_out\[$index\]"]
            }
        }
    }
}

# Chain lengths of one level, or "not stitched" when no scan input drives
# anything yet
proc chain_lengths {block count lane_lengths} {
    set stitched 0
    foreach bterm [$block getBTerms] {
        if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" &&
            [llength [[$bterm getNet] getITerms]] > 0} {
            set stitched 1
        }
    }
    if {!$stitched} {
        return "not stitched"
    }
    set lengths {}
    for {set i 0} {$i < $count} {incr i} {
        set bterm [$block findBTerm "scan_in\[$i\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no scan_in\[$i\]"
        }
        if {[catch {trace_chain $block [$bterm getNet] $lane_lengths} result]} {
            error "chain $i: $result"
        }
        lassign $result length end
        if {$end ne "scan_out\[$i\]"} {
            error "chain $i ends at $end"
        }
        lappend lengths $length
    }
    return $lengths
}

proc flop_count {block} {
    set flops 0
    foreach inst [$block getInsts] {
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    return $flops
}

set expected [env_or SCAN_CHAINS_EXPECTED 0]
if {[catch {
    set lane_lengths {}
    if {$level eq "rfd_top"} {
        set lane_lengths [chain_lengths $lane_block 4 {}]
        set lengths      [chain_lengths $block 16 $lane_lengths]
        if {$lengths ne "not stitched" && $lane_lengths eq "not stitched"} {
            error "the top is stitched and the lane is not"
        }
    } else {
        set lengths [chain_lengths $block 4 {}]
    }
} message]} {
    set lengths [list error $message]
}

if {$lengths eq "not stitched" && !$expected} {
    puts [format "%-5s %-18s %s" "----" chains "not stitched, not checked (SCAN_CHAINS_EXPECTED=0)"]
} else {
    item chains {
        if {$lengths eq "not stitched"} {
            error "chains: not stitched"
        }
        if {[lindex $lengths 0] eq "error"} {
            error [lindex $lengths 1]
        }
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest  [tcl::mathfunc::max {*}$lengths]
        set on_chain [expr {[tcl::mathop::+ {*}$lengths] - [llength $lanes] * [tcl::mathop::+ {*}$lane_lengths 0]}]
        set flops    [flop_count $block]
        set figure   [format "%d chains of %d to %d flops, %d of %d own flops on them" \
            [llength $lengths] $shortest $longest $on_chain $flops]
        if {$longest - $shortest > 1 || $on_chain != $flops} {
            error $figure
        }
        set figure
    }
}

exit [expr {$failures ? 1 : 0}]
