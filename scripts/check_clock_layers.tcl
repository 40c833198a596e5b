# ============================================================================
# check_clock_layers.tcl
# Routing layers of the clock nets of a routed level
# ============================================================================

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc value_of {values key default} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return $default
}

proc fail {text} {
    puts [format "FAIL  %-14s %s" clock-layers $text]
    exit 1
}

if {[catch {
    set path [env_or ROUTED_DATABASE ""]
    if {$path eq "" || ![file readable $path]} {
        error "cannot read routed database '$path' (ROUTED_DATABASE)"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
} message]} {
    fail $message
}

set units [$block getDbUnitsPerMicron]
set tech  [$db getTech]

# Wire below M6 is pin access while it stays within this reach of a pin of
# its own net. It covers the via stack to a cell pin on M1 or M2, and the
# short M4 or M5 stub at a port, lane or SRAM pin.
set reach [expr {1.5 * $units}]
set lowest  [[$tech findLayer M6] getRoutingLevel]
set highest [[$tech findLayer M7] getRoutingLevel]

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

set roots [env_or CLOCK_PORTS ""]
if {$roots eq ""} {
    switch -- [$block getName] {
        rfd_lane { set roots {core_clk} }
        rfd_top  { set roots {core_clk fabric_clk reg_clk} }
        default  { fail "block [$block getName] needs its clock ports in CLOCK_PORTS" }
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

proc is_sequential {master} {
    return [expr {![string match ICG* [$master getName]] && [$master findMTerm CLK] ne "NULL"}]
}

proc driven_nets {inst pins} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
            ($pins eq "" || [[$iterm getMTerm] getName] in $pins)} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc has_loads {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

# Follows every clock net from its port. A net is a trunk when it is the
# port's own net or when it drives a further stage of the tree. A buffer
# or inverter with no load on its output is a dummy load that the clock tree
# placed for balance, and ends the tree like a sink.
proc trace_clock {root net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set name    [$net getName]
        if {[dict exists $::clock_nets $name]} {
            error "clock net $name is reached twice"
        }
        set stages  0
        set sinks   0
        set dummies 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set cell   [$master getName]
            set pin    [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {!(($cell eq "rfd_lane" && $pin eq "core_clk") ||
                      ([string match fakeram* $cell] && $pin eq "clk"))} {
                    error "clock net $name reaches macro pin [$inst getName]/$pin"
                }
                incr sinks
            } elseif {[string match ICG* $cell]} {
                if {$pin ne "CLK"} {
                    error "clock net $name reaches clock gate pin [$inst getName]/$pin"
                }
                incr stages
                lappend pending {*}[driven_nets $inst GCLK]
            } elseif {[is_sequential $master]} {
                if {$pin ne "CLK"} {
                    error "clock net $name reaches data pin [$inst getName]/$pin"
                }
                incr sinks
            } else {
                set outputs {}
                foreach output [driven_nets $inst ""] {
                    if {[has_loads $output]} {
                        lappend outputs $output
                    }
                }
                if {[llength $outputs]} {
                    incr stages
                    lappend pending {*}$outputs
                } else {
                    incr dummies
                }
            }
        }
        set kind [expr {$stages > 0 || [llength [$net getBTerms]] > 0 ? "trunk" : "leaf"}]
        dict set ::clock_nets $name [dict create net $net root $root kind $kind sinks $sinks dummies $dummies]
    }
}

set clock_nets {}
if {[catch {
    foreach root $roots {
        set port [$block findBTerm $root]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "no clock port $root"
        }
        trace_clock $root [$port getNet]
    }
} message]} {
    fail $message
}

# ----------------------------------------------------------------------------
# Routed wire
# ----------------------------------------------------------------------------

proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Length of a straight segment that lies farther than the reach from every
# pin box
proc outside_reach {ax ay bx by boxes} {
    if {$ay == $by} {
        set along [list $ax $bx]
        set level $ay
        set axis  x
    } elseif {$ax == $bx} {
        set along [list $ay $by]
        set level $ax
        set axis  y
    } else {
        error "segment ($ax $ay) to ($bx $by) is not straight"
    }
    set low  [tcl::mathfunc::min {*}$along]
    set high [tcl::mathfunc::max {*}$along]
    set spans {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$axis eq "x"} {
            set gap [expr {max(0, $y0 - $level, $level - $y1)}]
            set from $x0
            set to   $x1
        } else {
            set gap [expr {max(0, $x0 - $level, $level - $x1)}]
            set from $y0
            set to   $y1
        }
        if {$gap > $::reach} {
            continue
        }
        set side [expr {sqrt(double($::reach) * $::reach - double($gap) * $gap)}]
        set from [expr {max($low, $from - $side)}]
        set to   [expr {min($high, $to + $side)}]
        if {$from < $to} {
            lappend spans [list $from $to]
        }
    }
    set covered 0.0
    set end     $low
    foreach span [lsort -real -index 0 $spans] {
        lassign $span from to
        if {$to > $end} {
            set covered [expr {$covered + $to - max($from, $end)}]
            set end     $to
        }
    }
    return [expr {$high - $low - $covered}]
}

# Wire length per layer, and for a trunk the length below M6 or above M7
# outside pin access, both in database units, with the run that has the
# most of it
proc net_wire {net kind} {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire isGlobalWire]} {
        error unrouted
    }
    set lengths {}
    set outside {}
    set longest {0}
    set boxes   [pin_boxes $net]
    set walker  [odb::new_dbWirePathItr]
    set path    [odb::dbWirePath]
    set step    [odb::dbWirePathShape]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        set start [$path cget -point]
        set x     [$start getX]
        set y     [$start getY]
        while {[$walker getNextShape $step]} {
            set shape [$step cget -shape]
            set end   [$step cget -point]
            if {[$shape isSegment]} {
                set layer  [[$step cget -layer] getName]
                set length [expr {abs([$end getX] - $x) + abs([$end getY] - $y)}]
                dict incr lengths $layer $length
                set level [[$step cget -layer] getRoutingLevel]
                if {$kind eq "trunk" && $level > $::highest} {
                    dict incr outside $layer $length
                } elseif {$kind eq "trunk" && $level < $::lowest} {
                    set away [outside_reach $x $y [$end getX] [$end getY] $boxes]
                    if {$away > 0} {
                        dict set outside $layer [expr {[value_of $outside $layer 0] + $away}]
                        if {$away > [lindex $longest 0]} {
                            set longest [list $away $layer $x $y [$end getX] [$end getY]]
                        }
                    }
                }
            }
            set x [$end getX]
            set y [$end getY]
        }
    }
    odb::delete_dbWirePathItr $walker
    if {[dict size $lengths] == 0} {
        error unrouted
    }
    return [list $lengths $outside $longest]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            return "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    return "port [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]"
}

proc add_into {name values} {
    upvar 1 $name totals
    dict for {layer length} $values {
        dict set totals $layer [expr {[value_of $totals $layer 0] + $length}]
    }
}

set totals     [dict create trunk {} leaf {}]
set outside    {}
set unrouted   {}
set violations {}
set counts     {}
if {[catch {
    dict for {name entry} $clock_nets {
        set net  [dict get $entry net]
        set kind [dict get $entry kind]
        dict incr counts "[dict get $entry root] $kind"
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[catch {net_wire $net $kind} wire]} {
            if {$wire ne "unrouted"} {
                error "net $name: $wire"
            }
            lappend unrouted $name
            continue
        }
        lassign $wire lengths away longest
        set class [dict get $totals $kind]
        add_into class $lengths
        dict set totals $kind $class
        add_into outside $away
        if {[dict size $away]} {
            lappend violations [list $name [tcl::mathop::+ 0 {*}[dict values $away]] $away $longest [driver_of $net]]
        }
    }
} message]} {
    fail $message
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc um {dbu} {
    return [format %.3f [expr {double($dbu) / $::units}]]
}

set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        lappend layers [$layer getName]
    }
}

puts "Clock layers of [$block getName], $path"
puts ""
puts "The clock nets are traced from each clock port through buffers, inverters"
puts "and clock gates to the flops, SRAM clock pins and lane clock pins."
puts ""
puts [format "%-12s %12s %12s %8s %14s" Clock "Trunk nets" "Leaf nets" Sinks "Dummy loads"]
foreach root $roots {
    set sinks   0
    set dummies 0
    dict for {name entry} $clock_nets {
        if {[dict get $entry root] eq $root} {
            incr sinks   [dict get $entry sinks]
            incr dummies [dict get $entry dummies]
        }
    }
    puts [format "%-12s %12d %12d %8d %14d" $root [value_of $counts "$root trunk" 0] \
        [value_of $counts "$root leaf" 0] $sinks $dummies]
}

puts ""
puts "Trunk nets run from a clock port to the input of the last stage before the"
puts "sinks. Their wire below M6 is pin access within [um $reach] um of a pin of the"
puts "same net, and a violation anywhere else."
puts ""
puts [format "%-6s %14s %28s" Layer "Trunk (um)" "Outside pin access (um)"]
foreach layer $layers {
    set length [value_of [dict get $totals trunk] $layer 0]
    set away   [value_of $outside $layer 0]
    if {$length > 0} {
        puts [format "%-6s %14s %28s" $layer [um $length] [um $away]]
    }
}
if {[dict size [dict get $totals trunk]] == 0} {
    puts "none"
}

puts ""
puts "Leaf nets drive only sinks. Their layers are reported here and are not held"
puts "to the trunk rule."
puts ""
puts [format "%-6s %14s" Layer "Leaf (um)"]
foreach layer $layers {
    set length [value_of [dict get $totals leaf] $layer 0]
    if {$length > 0} {
        puts [format "%-6s %14s" $layer [um $length]]
    }
}
if {[dict size [dict get $totals leaf]] == 0} {
    puts "none"
}

puts ""
set trunks 0
dict for {name entry} $clock_nets {
    if {[dict get $entry kind] eq "trunk"} {
        incr trunks
    }
}
if {[llength $violations]} {
    puts "Trunk nets with wire outside M6 and M7 beyond pin access:"
    puts ""
    set width 40
    foreach violation $violations {
        set width [expr {max($width, [string length [lindex $violation 0]])}]
    }
    puts [format "%-*s %12s  %s" $width Net "Length (um)" Layers]
    foreach violation [lsort -real -decreasing -index 1 $violations] {
        lassign $violation name length away
        set parts {}
        foreach layer $layers {
            if {[dict exists $away $layer]} {
                lappend parts "$layer [um [dict get $away $layer]]"
            }
        }
        puts [format "%-*s %12s  %s" $width $name [um $length] [join $parts {, }]]
    }
    puts ""
    puts "Longest run of each, on its layer from end to end in um, and the net's driver:"
    puts ""
    foreach violation [lsort -real -decreasing -index 1 $violations] {
        lassign $violation name - - longest driver
        lassign $longest away layer x0 y0 x1 y1
        puts [format "%-*s  %s %s (%s, %s) to (%s, %s)  %s" $width $name $layer [um $away] \
            [um $x0] [um $y0] [um $x1] [um $y1] $driver]
    }
    puts ""
}
if {[llength $unrouted]} {
    puts "Clock nets without routed wire: [join [lrange $unrouted 0 9] { }]"
    puts ""
}

if {$trunks == 0} {
    fail "no trunk net found"
}
if {[llength $violations] || [llength $unrouted]} {
    fail "[llength $violations] of $trunks trunk nets leave M6 and M7 beyond pin access, [llength $unrouted] clock nets unrouted"
}
puts [format "PASS  %-14s %s" clock-layers "$trunks trunk nets on M6 and M7 apart from pin access"]
