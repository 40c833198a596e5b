# ============================================================================
# check_liberty.tcl
# Port arcs of a Liberty view against flat timing
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# OpenSTA's with_output_to_variable swallows errors and runs its body in a
# scope of its own
proc captured {name body} {
    upvar 1 $name output
    sta::redirect_string_begin
    catch {uplevel 1 $body} result options
    set output [sta::redirect_string_end]
    return -options $options $result
}

# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------

# An arc's key is its pin, related pin, timing type and table, such as
# {cmp_valid fabric_clk setup_rising rise_constraint}. A clock's insertion
# delay has no related pin. Each arc holds its load index, empty for a
# scalar, and its values. Tables named in replacements are written with the
# new values, and every other line stays as it was.
proc walk_view {path {replacements {}}} {
    set file [open $path]
    set lines [split [read -nonewline $file] \n]
    close $file

    set tables {cell_rise cell_fall rise_constraint fall_constraint rise_transition fall_transition}
    set arcs    {}
    set loads   {}
    set written {}
    set frames  {}
    set pin     ""
    set related ""
    set type    ""
    set table   ""
    set index   {}
    foreach line $lines {
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group argument]} {
            lappend frames $group
            if {$group eq "pin"} {
                set pin $argument
            } elseif {$group eq "timing"} {
                set related ""
                set type    ""
            } elseif {$group in $tables} {
                set table $group
                set index {}
            }
        } elseif {[regexp {^\s*\}\s*$} $line]} {
            set group  [lindex $frames end]
            set frames [lrange $frames 0 end-1]
            if {$group eq "pin"} {
                set pin ""
            } elseif {$group in $tables} {
                set table ""
            }
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]*)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[lindex $frames end] eq "pin" && [regexp {^\s*capacitance\s*:\s*([-+0-9.eE]+)} $line -> load]} {
            dict set loads $pin $load
        } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
        } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent numbers tail]} {
            set key [list $pin $related $type $table]
            dict set arcs $key [list $index [split [string map {" " ""} $numbers] ,]]
            if {[dict exists $replacements $key]} {
                set numbers [lmap value [dict get $replacements $key] {format %.5f $value}]
                set line "${indent}values(\"[join $numbers ,]\")$tail"
            }
        }
        lappend written $line
    }
    if {[llength $frames]} {
        error "$path ends inside [join $frames { }]"
    }
    return [list $arcs $loads $written]
}

# Linear in the load, as a timer reads a one-axis table
proc table_at {index values load} {
    if {[llength $index] == 0} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $load > [lindex $index $i+1]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc arc_kind {type} {
    switch -glob -- $type {
        setup_*          { return setup }
        hold_*           { return hold }
        rising_edge      { return clock-to-output }
        falling_edge     { return clock-to-output }
        *_clock_tree_path { return insertion }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Constraints for port figures
# ----------------------------------------------------------------------------

# The project's SDC is read with four of its commands changed. Its driving
# cell stays off the clock ports, since write_timing_model would count it
# into every arc, unless ::clock_driver is set. Port delays are left out, as
# write_timing_model sets them aside. Output loads are noted, and applied
# only where ::apply_loads is set. A view's clock-to-output table counts
# from the load that its writer saw, so a view written with the SDC's load
# would add it a second time at the top.
set ::clock_driver 0
set ::apply_loads  0
set ::output_loads {}

proc read_port_sdc {path} {
    rename ::set_driving_cell  ::port_sdc_driving_cell
    rename ::set_input_delay   ::port_sdc_input_delay
    rename ::set_output_delay  ::port_sdc_output_delay
    rename ::set_load          ::port_sdc_load

    proc ::set_driving_cell {args} {
        set ports [lindex $args end]
        if {!$::clock_driver} {
            set data  [all_inputs -no_clocks]
            set ports [lmap port $ports {expr {$port in $data ? $port : [continue]}}]
        }
        if {[llength $ports]} {
            ::port_sdc_driving_cell {*}[lrange $args 0 end-1] $ports
        }
    }
    proc ::set_input_delay {args} {}
    proc ::set_output_delay {args} {}
    proc ::set_load {args} {
        foreach port [lindex $args end] {
            dict set ::output_loads [get_full_name $port] [lindex $args end-1]
        }
        if {$::apply_loads} {
            ::port_sdc_load {*}$args
        }
    }

    set status [catch {captured output {source $path}} message options]

    foreach command {set_driving_cell set_input_delay set_output_delay set_load} {
        rename ::$command {}
        rename ::port_sdc_[string map {set_ ""} $command] ::$command
    }
    set output [string trim $output]
    if {$output ne ""} {
        puts $output
    }
    if {$status} {
        return -options $options $message
    }
    if {[regexp -all -line {^Warning} $output]} {
        error "warnings reading $path"
    }

    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

# The figures that write_timing_model takes, from the session's own timing
# and derates. An input's setup is its data delay to a register, less that
# register's clock latency, plus its setup time, and hold is the latency less
# the data delay plus the hold time, each the worst over the registers. An
# output's clock-to-output is its latest arrival after the clock edge, at the
# load that the session applies. A clock's insertion delay is its least and
# greatest latency.
proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc keep_worst {name key value} {
    upvar 1 $name figures
    if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
        dict set figures $key $value
    }
}

proc port_figures {} {
    set figures {}

    # Inputs start at time 0 on the timer's default clock, as in the writer.
    # Each search warns again that the asynchronous clocks share no period.
    sta::set_use_default_arrival_clock 1
    sta::worst_slack -max
    suppress_msg 1010

    set clock_ports {}
    foreach clock [all_clocks] {
        dict set clock_ports [get_name $clock] [lmap source [get_property $clock sources] {get_full_name $source}]
    }

    # Inputs. A search limited to the port's own endpoints takes a few
    # milliseconds, where one over the whole top took 0.6 s.
    foreach port [all_inputs -no_clocks] {
        set name      [get_full_name $port]
        set endpoints [get_fanout -from $port -endpoints_only -trace_arcs timing]
        if {[llength $endpoints] == 0} {
            continue
        }
        foreach rf {rise fall} {
            set ends [find_timing_paths -${rf}_from $port -to $endpoints -path_delay min_max \
                -group_path_count 1000000 -endpoint_path_count 1]
            foreach end $ends {
                set edge [$end target_clk_edge]
                if {$edge eq "NULL"} {
                    continue
                }
                set data    [$end data_arrival_time]
                set latency [$end target_clk_delay]
                set check   [$end margin]
                if {[$end min_max] eq "max"} {
                    set type   setup
                    set margin [expr {$data - $latency + $check}]
                } else {
                    set type   hold
                    set margin [expr {$latency - $data + $check}]
                }
                set type ${type}_[expr {[$edge transition] eq "^" ? "rising" : "falling"}]
                foreach clock_port [dict get $clock_ports [get_name [$edge clock]]] {
                    keep_worst figures [list $name $clock_port $type ${rf}_constraint] [ps $margin]
                }
            }
        }
    }

    # Outputs
    foreach port [all_outputs] {
        set name   [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach rf {rise fall} {
            set paths [$vertex path_iterator $rf max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock mark] ||
                    ![dict exists $clock_ports $clock]} {
                    continue
                }
                set edge  [expr {$mark eq "^" ? "rise" : "fall"}]
                set type  [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
                set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
                foreach clock_port [dict get $clock_ports $clock] {
                    keep_worst figures [list $name $clock_port $type cell_$rf] [ps $delay]
                }
            }
            $paths finish
        }
    }

    # Clock insertion, to the clock pins of registers and SRAMs as the
    # writer counts it, the lanes' own among them in a flat session
    foreach clock [all_clocks] {
        captured report {report_clock_latency -include_internal_latency -clocks $clock -digits 6}
        set rf ""
        foreach line [split $report \n] {
            if {[regexp {^(rise|fall) -> } $line -> rf]} {
                continue
            }
            if {$rf eq ""} {
                continue
            }
            if {[regexp {^(-?[0-9.]+)\s+network latency} $line -> least]} {
                set type min_clock_tree_path
                set latency $least
            } elseif {[regexp {^\s+(-?[0-9.]+)\s+network latency} $line -> greatest]} {
                set type max_clock_tree_path
                set latency $greatest
            } else {
                continue
            }
            foreach clock_port [dict get $clock_ports [get_name $clock]] {
                dict set figures [list $clock_port "" $type cell_$rf] [ps [sta::time_ui_sta $latency]]
            }
        }
    }
    return $figures
}

# The figure of a view's arc. A table is read at the port's own load in the
# view, with the SDC's load added where the session applies it.
proc view_value {arc key loads} {
    lassign $arc index values
    set pin  [lindex $key 0]
    set load 0.0
    if {[llength $index]} {
        set load [dict get $loads $pin]
        if {$::apply_loads && [dict exists $::output_loads $pin]} {
            set load [expr {$load + [dict get $::output_loads $pin]}]
        }
    }
    return [table_at $index $values $load]
}

# The view writer reads these procedures alone
if {[info exists ::liberty_procedures_only]} {
    return
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set corner  [env_or LIBERTY_CORNER slow]
set mode    [env_or LIBERTY_MODE func]
set item    liberty/$corner
set handoff [file normalize [env_or LIBERTY_HANDOFF [file join $root build handoff]]]
set work    [file normalize [env_or LIBERTY_WORK [file join $root build own_checks liberty]]]
set started [clock seconds]
file mkdir $work

proc fail {text} {
    puts [format "FAIL  %-16s %s" $::item $text]
    exit 1
}

proc step {text} {
    puts [format "\n== %s (%d s)" $text [expr {[clock seconds] - $::started}]]
}

proc readable {path what} {
    if {$path eq "" || ![file readable $path]} {
        fail "cannot read $what '$path'"
    }
    return $path
}

if {$corner ni {slow fast typical}} {
    fail "LIBERTY_CORNER must be slow, fast or typical, not '$corner'"
}
set suffix [dict get {slow ss fast ff typical tt} $corner]
set view_name [dict get {slow rfd_top_ss_aged.lib fast rfd_top_ff.lib typical rfd_top_tt.lib} $corner]

set view         [env_or LIBERTY_VIEW         [file join $handoff $view_name]]
set top_netlist  [env_or LIBERTY_TOP_NETLIST  [file join $handoff rfd_top.v]]
set lane_netlist [env_or LIBERTY_LANE_NETLIST [file join $handoff rfd_lane.v]]
set top_spef     [env_or LIBERTY_TOP_SPEF     [file join $handoff rfd_top_$suffix.spef]]
set lane_spef    [env_or LIBERTY_LANE_SPEF    [file join $handoff rfd_lane_$suffix.spef]]
set sdc          [env_or LIBERTY_SDC          [file join $root constraints rfd_top.sdc]]
set lane_count   [env_or LIBERTY_LANE_COUNT 4]

# Tolerances in ps. Every input ends at the top's own registers, so its
# setup and hold must match flat timing to rounding, as must each clock's
# least and greatest insertion delay. The view is written from the flat
# netlists, and its clock-to-output tables are exact only at the port's own
# load. Read at that load plus the SDC's, the scan outputs of the databases
# of run 19 came 3.2 ps early at SS, so 5 ps is allowed.
set tolerances [dict create \
    setup           [env_or LIBERTY_CHECK_TOLERANCE 1.0] \
    hold            [env_or LIBERTY_CHECK_TOLERANCE 1.0] \
    insertion       [env_or LIBERTY_CHECK_TOLERANCE 1.0] \
    clock-to-output [env_or LIBERTY_OUTPUT_TOLERANCE 5.0]]

# The flow's corner list, without the lane's own views
set setting [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
set libraries [env_or LIBERTY_LIBS ""]
if {$libraries eq ""} {
    if {[catch {
        exec env -u MAKEFLAGS -u MAKELEVEL make -s -C [env_or FLOW_HOME /opt/orfs/flow] \
            DESIGN_CONFIG=[file join $root flow rfd_top config.mk] \
            WORK_HOME=[file join $work settings] print-$setting
    } output]} {
        fail "cannot ask the flow for $setting: $output"
    }
    if {![regexp "(?n)^$setting: *(.+)$" $output -> libraries]} {
        fail "no $setting from the flow"
    }
    set libraries [lsearch -all -inline -not -glob $libraries */rfd_lane_*.lib]
}

puts "Liberty view of rfd_top against flat timing, mode $mode, corner $corner"
puts ""
puts [format "%-14s %s" "View"         $view]
puts [format "%-14s %s" "Top netlist"  $top_netlist]
puts [format "%-14s %s" "Top SPEF"     $top_spef]
puts [format "%-14s %s" "Lane netlist" $lane_netlist]
puts [format "%-14s %s" "Lane SPEF"    $lane_spef]
puts [format "%-14s %s" "Constraints"  $sdc]
puts [format "%-14s %d files from %s" "Liberty" [llength $libraries] $setting]
puts [format "%-14s %.1f ps setup, hold and insertion, %.1f ps clock-to-output" "Tolerance" \
    [dict get $tolerances setup] [dict get $tolerances clock-to-output]]

foreach library $libraries {
    readable $library Liberty
}
foreach {path what} [list $view view $top_netlist "top netlist" $lane_netlist "lane netlist" \
                         $top_spef "top SPEF" $lane_spef "lane SPEF" $sdc constraints] {
    readable $path $what
}

# The kit's Liberty warns of timing groups on output pins in every file
suppress_msg 1212

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

step "Liberty"
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        fail "Liberty $library: $message"
    }
}

step "Netlists"
if {[catch {
    read_verilog $lane_netlist
    read_verilog $top_netlist
    link_design rfd_top
} message]} {
    fail "link: $message"
}

set lanes [lmap instance [get_cells -filter "ref_name == rfd_lane" *] {get_full_name $instance}]
set unlinked 0
foreach instance [sta::network_leaf_instances] {
    set pins [$instance pin_iterator]
    set connected [$pins has_next]
    $pins finish
    if {[$instance liberty_cell] eq "NULL" && $connected} {
        incr unlinked
    }
}
puts "[llength $lanes] lanes: [join $lanes {, }]"
if {[llength $lanes] != $lane_count || $unlinked} {
    fail "[llength $lanes] lanes bound to their netlist, $lane_count expected, $unlinked instances without Liberty"
}

# A block's SPEF joins the top's networks at the block's pins, so the top's
# SPEF is read first
step "Parasitics"
proc read_parasitics {path args} {
    if {[catch {captured output {read_spef {*}$args $path}} message]} {
        fail "SPEF $path: $message"
    }
    if {[regexp -all -line {^Warning} $output]} {
        puts [join [lrange [split [string trim $output] \n] 0 9] \n]
        fail "warnings reading SPEF $path $args"
    }
}
read_parasitics $top_spef
foreach lane $lanes {
    read_parasitics $lane_spef -path $lane
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

step "Constraints"
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_ROLE)   $corner
set ::env(SIGNOFF_CORNER) $corner
set ::env(RFD_VIEW)       1
if {![info exists ::env(RFD_ROOT)]} {
    set ::env(RFD_ROOT) $root
}
set ::clock_tree_built 1
set ::apply_loads      1
if {[catch {read_port_sdc $sdc} message]} {
    fail "constraints $sdc: $message"
}

step "Flat figures"
suppress_msg 1010
set flat [port_figures]

step "View"
if {[catch {walk_view $view} result]} {
    fail "view $view: $result"
}
lassign $result arcs loads

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set kinds    {setup hold clock-to-output insertion}
set worst    {}
set counts   {}
set beyond   {}
set missing  {}
dict for {key arc} $arcs {
    lassign $key pin related type table
    if {$table in {rise_transition fall_transition}} {
        continue
    }
    set kind [arc_kind $type]
    if {$kind eq ""} {
        lappend missing "[join $key /] (no rule for $type)"
        continue
    }
    if {![dict exists $flat $key]} {
        lappend missing "[join $key /] (no flat figure)"
        continue
    }
    set written    [view_value $arc $key $loads]
    set figure     [dict get $flat $key]
    set difference [expr {$written - $figure}]
    dict incr counts $kind
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference [join $key /] $written $figure]
    }
    if {abs($difference) > [dict get $tolerances $kind]} {
        lappend beyond [list $difference [join $key /] $written $figure $kind]
    }
}
dict for {key value} $flat {
    if {![dict exists $arcs $key]} {
        lappend missing "[join $key /] (not in the view)"
    }
}

step "Result"
puts "Each figure is the view's value less flat timing's, in ps. Clock-to-output"
puts "is read from the view's table at the port's load in the view plus the"
puts "SDC's load, which flat timing applies."
puts ""
puts [format "%-16s %6s %7s %10s  %-48s %10s %10s" Kind Arcs Beyond Worst Arc View Flat]
foreach kind $kinds {
    set over [llength [lsearch -all -exact -index 4 $beyond $kind]]
    if {![dict exists $worst $kind]} {
        puts [format "%-16s %6d %7d %10s" $kind 0 $over -]
        continue
    }
    lassign [dict get $worst $kind] difference name written figure
    puts [format "%-16s %6d %7d %10.2f  %-48s %10.2f %10.2f" $kind [dict get $counts $kind] $over $difference $name $written $figure]
}

if {[llength $beyond]} {
    puts ""
    puts "Arcs beyond the tolerance, worst first:"
    set ranked [lmap entry $beyond {linsert $entry 0 [expr {abs([lindex $entry 0])}]}]
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 19] {
        lassign $entry - difference name written figure
        puts [format "  %-48s %10.2f %10.2f %10.2f" $name $difference $written $figure]
    }
}
if {[llength $missing]} {
    puts ""
    puts "Arcs on one side only:"
    foreach name [lrange $missing 0 19] {
        puts "  $name"
    }
}

set summary [join [lmap kind $kinds {
    expr {[dict exists $worst $kind] ? "$kind [format %+.2f [lindex [dict get $worst $kind] 0]] ps" : "$kind none"}
}] ", "]
if {[llength $beyond] || [llength $missing]} {
    fail "[llength $beyond] arcs beyond the tolerance, [llength $missing] on one side only; worst $summary"
}
foreach kind $kinds {
    if {![dict exists $counts $kind]} {
        fail "no $kind arc compared"
    }
}
puts [format "PASS  %-16s %d arcs within the tolerance; worst %s" $item [tcl::mathop::+ {*}[dict values $counts]] $summary]
