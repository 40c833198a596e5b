# ============================================================================
# clock_guides.tcl
# Global-route guides of clock trunks on M6 and M7
# ============================================================================

# The global router keeps a clock net on the clock layers only when no
# register clock pin hangs on it, and a clock gate's clock pin is one. The
# lane's trunk nets that drive clock gates got M4 and M5 guides so, and a
# level-5 net of the top's core clock that feeds a lockup latch got M2 to
# M4. The guides of every trunk net, from a clock port to the input of the
# last stage before the sinks, are redrawn here, after global routing and
# in an ECO, where the incremental router takes up only nets whose pins
# moved. Each run goes to M6 when horizontal and to M7 when vertical, a
# pin's gcell keeps a column of every layer, and each end of a run gets M6
# and M7 for the via between them.
proc redraw_clock_guides {} {
    set block [ord::get_db_block]

    set pending {}
    foreach port {core_clk fabric_clk reg_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend pending [$bterm getNet]
        }
    }

    set trunks {}
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set stages  {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]])} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend stages [$output getNet]
                }
            }
        }
        set loaded {}
        foreach stage $stages {
            foreach iterm [$stage getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loaded $stage
                    break
                }
            }
        }
        if {[llength $loaded]} {
            lappend trunks $net
            lappend pending {*}$loaded
        }
    }

    set tech   [ord::get_db_tech]
    set grid   [[$block getGCellGrid] getGridX]
    set gcell  [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set layers {}
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
        lappend layers [$tech findLayer $name]
    }

    set lowered 0
    foreach net $trunks {
        set boxes  [dict create]
        set pins   {}
        set joints {}
        foreach guide [$net getGuides] {
            set box   [$guide getBox]
            set x1    [$box xMin]
            set y1    [$box yMin]
            set x2    [$box xMax]
            set y2    [$box yMax]
            if {$x2 - $x1 == $gcell && $y2 - $y1 == $gcell} {
                if {[$guide isConnectedToTerm]} {
                    lappend pins [list $x1 $y1]
                } else {
                    lappend joints [list $x1 $y1]
                }
                continue
            }
            if {[[$guide getLayer] getRoutingLevel] < 6} {
                incr lowered
            }
            set level [expr {$x2 - $x1 > $y2 - $y1 ? 6 : 7}]
            dict set boxes [list $level $x1 $y1 $x2 $y2] 1
            lappend joints [list $x1 $y1] [list [expr {$x2 - $gcell}] [expr {$y2 - $gcell}]]
        }
        foreach joint [lsort -unique $joints] {
            lassign $joint x y
            foreach level {6 7} {
                dict set boxes [list $level $x $y [expr {$x + $gcell}] [expr {$y + $gcell}]] 1
            }
        }
        foreach pin [lsort -unique $pins] {
            lassign $pin x y
            foreach level {1 2 3 4 5 6 7} {
                dict set boxes [list $level $x $y [expr {$x + $gcell}] [expr {$y + $gcell}]] 1
            }
        }

        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        dict for {key unused} $boxes {
            lassign $key level x1 y1 x2 y2
            set above $level
            if {$x2 - $x1 == $gcell && $y2 - $y1 == $gcell} {
                set above [expr {min($level + 1, 7)}]
            }
            set layer [lindex $layers [expr {$level - 1}]]
            set guide [odb::dbGuide_create $net $layer [lindex $layers [expr {$above - 1}]] [odb::Rect -args $x1 $y1 $x2 $y2] 0]
            if {$level == 1} {
                $guide setIsConnectedToTerm 1
            }
        }
    }
    puts "clock guides: [llength $trunks] trunk nets redrawn, $lowered runs moved up to M6 and M7"
    return $trunks
}
