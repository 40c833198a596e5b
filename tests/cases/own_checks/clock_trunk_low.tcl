# ============================================================================
# clock_trunk_low.tcl
# Longest wire of a lane clock root moved below M6
# ============================================================================
# clock-layers: rfd_lane FAIL

set db [odb::dbDatabase_create]
odb::read_db $db $::env(IN)
set block [[$db getChip] getBlock]
set tech  [$db getTech]

# The root net from core_clk and the root of each tree below it drive
# further stages, so each is a trunk. The one with the longest M6 or M7
# segment is rewritten.
set candidates [list [[$block findBTerm core_clk] getNet]]
foreach net [$block getNets] {
    if {[string match clknet_0_* [$net getName]]} {
        lappend candidates $net
    }
}

# ----------------------------------------------------------------------------
# Paths of a net
# ----------------------------------------------------------------------------

proc wire_paths {wire} {
    set walker [odb::new_dbWirePathItr]
    set path   [odb::dbWirePath]
    set step   [odb::dbWirePathShape]
    set paths  {}
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        set start  [$path cget -point]
        set shapes {}
        while {[$walker getNextShape $step]} {
            set shape [$step cget -shape]
            set end   [$step cget -point]
            if {[$shape isSegment]} {
                lappend shapes [list segment [$end getX] [$end getY]]
            } elseif {[$shape getTechVia] ne "NULL"} {
                lappend shapes [list tech_via [$shape getTechVia]]
            } else {
                lappend shapes [list via [$shape getVia]]
            }
        }
        lappend paths [list [[$path cget -layer] getName] [$start getX] [$start getY] $shapes]
    }
    odb::delete_dbWirePathItr $walker
    return $paths
}

# ----------------------------------------------------------------------------
# Longest M6 or M7 segment
# ----------------------------------------------------------------------------

# M6 and M4 run horizontally, M7 and M5 vertically, so the moved segment
# keeps its preferred direction
set lower   {M6 M4 M7 M5}
set longest -1
set length  0
set net     ""
foreach candidate $candidates {
    set wire [$candidate getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set candidate_paths [wire_paths $wire]
    for {set i 0} {$i < [llength $candidate_paths]} {incr i} {
        lassign [lindex $candidate_paths $i] layer x y shapes
        if {![dict exists $lower $layer]} {
            continue
        }
        foreach shape $shapes {
            if {[lindex $shape 0] eq "segment"} {
                set span [expr {abs([lindex $shape 1] - $x) + abs([lindex $shape 2] - $y)}]
                if {$span > $length} {
                    set net     $candidate
                    set paths   $candidate_paths
                    set longest $i
                    set length  $span
                }
                set x [lindex $shape 1]
                set y [lindex $shape 2]
            }
        }
    }
}
if {$length < 5 * [$block getDbUnitsPerMicron]} {
    error "no M6 or M7 segment of 5 um on the clock roots"
}
set wire [$net getWire]

# ----------------------------------------------------------------------------
# Rewritten wire
# ----------------------------------------------------------------------------

set rule    [$net getNonDefaultRule]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
for {set i 0} {$i < [llength $paths]} {incr i} {
    lassign [lindex $paths $i] layer x y shapes
    if {$i == $longest} {
        set moved $layer
        set layer [dict get $lower $layer]
    }
    set layer [$tech findLayer $layer]
    if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    } else {
        $encoder newPath $layer ROUTED
    }
    $encoder addPoint $x $y
    foreach shape $shapes {
        switch [lindex $shape 0] {
            segment  { $encoder addPoint [lindex $shape 1] [lindex $shape 2] }
            tech_via { $encoder addTechVia [lindex $shape 1] }
            via      { $encoder addVia [lindex $shape 1] }
        }
    }
}
$encoder end

puts [format "%s: %.3f um moved from %s to %s" [$net getName] \
    [expr {double($length) / [$block getDbUnitsPerMicron]}] $moved [dict get $lower $moved]]
odb::write_db $db $::env(OUT)
