# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its lanes as netlists
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set work [file normalize [env_or FLAT_WORK [file join $root build flat_timing]]]
file mkdir $work
cd $root

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# With several corners loaded, delays of the corners mix, so each corner and
# mode is timed in a session of its own. The run without FLAT_CORNER starts
# those sessions and gathers their verdicts.
if {[env_or FLAT_CORNER ""] eq ""} {
    set corners [env_or FLAT_CORNERS "slow fast typical"]
    set modes   [env_or FLAT_MODES "func shift"]
    set jobs    [env_or FLAT_JOBS 2]
    set sta     [info nameofexecutable]

    proc finish {run} {
        lassign $run mode corner channel
        set status [expr {[catch {close $channel}] ? 1 : 0}]
        set log [file join $::work $mode $corner flat.log]
        set line ""
        if {[file readable $log]} {
            set file [open $log]
            foreach text [split [read $file] \n] {
                if {[regexp {^(PASS|FAIL) +flat/} $text]} {
                    set line $text
                }
            }
            close $file
        }
        if {$line eq ""} {
            set line [format "FAIL  %-20s no verdict, status %d (%s)" flat/$mode/$corner $status $log]
        } elseif {$status != 0 && [string match PASS* $line]} {
            set line [format "FAIL  %-20s status %d after '%s'" flat/$mode/$corner $status $line]
        }
        dict set ::verdicts $mode/$corner $line
        puts "finished $mode $corner: $line"
    }

    set verdicts {}
    set running  {}
    foreach mode $modes {
        foreach corner $corners {
            if {[llength $running] >= $jobs} {
                finish [lindex $running 0]
                set running [lrange $running 1 end]
            }
            file mkdir [file join $work $mode $corner]
            set ::env(FLAT_MODE)   $mode
            set ::env(FLAT_CORNER) $corner
            set log [file join $work $mode $corner flat.log]
            lappend running [list $mode $corner [open "|[list $sta -no_init -exit $script] >& [list $log]" w]]
            puts "started $mode $corner, $log"
        }
    }
    foreach run $running {
        finish $run
    }
    unset ::env(FLAT_MODE) ::env(FLAT_CORNER)

    proc figure {mode corner name} {
        set path [file join $::work $mode $corner figures.txt]
        if {![file readable $path]} {
            return -
        }
        set file [open $path]
        set figures [read $file]
        close $file
        if {[dict exists $figures $name]} {
            return [dict get $figures $name]
        }
        return -
    }

    puts ""
    puts "Flat timing of rfd_top with its lanes bound to their netlists, in ps"
    puts ""
    puts [format "%-6s %-8s %10s %12s %10s %12s %10s  %s" Mode Corner "Setup WNS" "Setup TNS" \
        "Hold WNS" "Hold TNS" "Lane hold" Verdict]
    set failed {}
    foreach mode $modes {
        foreach corner $corners {
            set line [dict get $verdicts $mode/$corner]
            puts [format "%-6s %-8s %10s %12s %10s %12s %10s  %s" $mode $corner \
                [figure $mode $corner setup_wns] [figure $mode $corner setup_tns] \
                [figure $mode $corner hold_wns] [figure $mode $corner hold_tns] \
                [figure $mode $corner lane_hold] [lindex $line 0]]
            if {![string match PASS* $line]} {
                lappend failed $mode/$corner
            }
        }
    }
    puts ""
    dict for {key line} $verdicts {
        puts $line
    }
    set total [dict size $verdicts]
    if {[llength $failed]} {
        puts [format "FAIL  %-20s %d of %d runs fail: %s" flat [llength $failed] $total [join $failed {, }]]
        exit 1
    }
    puts [format "PASS  %-20s %d of %d runs pass" flat $total $total]
    exit 0
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

set corner  $::env(FLAT_CORNER)
set mode    [env_or FLAT_MODE func]
set item    flat/$mode/$corner
set session [file join $work $mode $corner]
set development [expr {[env_or FLAT_DEVELOPMENT 0] eq "1"}]
file mkdir $session
set problems {}
set figures  {}
set started  [clock seconds]

proc fail {text} {
    puts [format "FAIL  %-20s %s" $::item $text]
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

proc save_figures {} {
    set file [open [file join $::session figures.txt] w]
    puts $file $::figures
    close $file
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

proc ps {value} {
    return [format %.1f $value]
}

if {$corner ni {slow fast typical}} {
    fail "FLAT_CORNER must be slow, fast or typical, not '$corner'"
}
if {$mode ni {func shift}} {
    fail "FLAT_MODE must be func or shift, not '$mode'"
}
file delete [file join $session figures.txt]

# The kit's Liberty warns of timing groups on output pins in every file
suppress_msg 1212

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Each level comes from its sign-off run if there is one, else from the
# flow's final stage. Netlist and parasitics of a level come from one place.
proc level_inputs {level} {
    set signoff [file join $::root build signoff $level]
    set flow    [file join $::root build flow $level results asap7 $level base]
    if {[file readable [file join $signoff layout final.v]]} {
        return [list [file join $signoff layout final.v] [file join $signoff parasitics $::extraction.spef]]
    }
    return [list [file join $flow 6_final.v] [file join $flow 6_final.spef]]
}

# Sign-off names its extractions by corner
set extraction [dict get {slow SS fast FF typical TT} $corner]

lassign [level_inputs rfd_top]  top_netlist  top_spef
lassign [level_inputs rfd_lane] lane_netlist lane_spef
set top_netlist  [env_or FLAT_TOP_NETLIST  $top_netlist]
set lane_netlist [env_or FLAT_LANE_NETLIST $lane_netlist]
set top_spef     [string map [list CORNER $extraction] [env_or FLAT_TOP_SPEF  $top_spef]]
set lane_spef    [string map [list CORNER $extraction] [env_or FLAT_LANE_SPEF $lane_spef]]
set sdc_files    [concat [list [file join $root constraints rfd_top.sdc]] [env_or FLAT_SDC_EXTRA ""]]
set lane_count   [env_or FLAT_LANE_COUNT 4]

# The flow's corner lists, without the lane's own timing views
set lib_setting [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
set libraries [env_or FLAT_LIBS ""]
if {$libraries eq ""} {
    if {[catch {
        exec env -u MAKEFLAGS -u MAKELEVEL make -s -C [env_or FLOW_HOME /opt/orfs/flow] \
            DESIGN_CONFIG=[file join $root flow rfd_top config.mk] \
            WORK_HOME=[file join $work settings] print-$lib_setting
    } output]} {
        fail "cannot ask the flow for $lib_setting: $output"
    }
    if {![regexp "(?n)^$lib_setting: *(.+)$" $output -> libraries]} {
        fail "no $lib_setting from the flow"
    }
    set libraries [lsearch -all -inline -not -glob $libraries */rfd_lane_*.lib]
}

puts "Flat timing of rfd_top, mode $mode, corner $corner"
puts ""
puts [format "%-14s %s" "Top netlist"  $top_netlist]
puts [format "%-14s %s" "Top SPEF"     $top_spef]
puts [format "%-14s %s" "Lane netlist" $lane_netlist]
puts [format "%-14s %s" "Lane SPEF"    $lane_spef]
puts [format "%-14s %s" "Constraints"  [join $sdc_files {, }]]
puts [format "%-14s %d files from %s" "Liberty" [llength $libraries] $lib_setting]
foreach library $libraries {
    puts [format "%-14s %s" "" $library]
}

foreach library $libraries {
    readable $library Liberty
}
readable $top_netlist "top netlist"
readable $lane_netlist "lane netlist"
foreach path $sdc_files {
    readable $path constraints
}
set annotated [expr {$top_spef ne "none" || $lane_spef ne "none"}]
if {$top_spef ne "none"} {
    readable $top_spef "top SPEF"
}
if {$lane_spef ne "none"} {
    readable $lane_spef "lane SPEF"
}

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

# Lanes are instances of the lane's module, found at any depth
proc find_lanes {instance} {
    set lanes {}
    set children [$instance child_iterator]
    while {[$children has_next]} {
        set child [$children next]
        if {[[$child cell] name] eq "rfd_lane"} {
            lappend lanes $child
        } elseif {![$child is_leaf]} {
            lappend lanes {*}[find_lanes $child]
        }
    }
    $children finish
    return $lanes
}

set lanes [find_lanes [sta::top_instance]]
set lane_names {}
set unbound {}
foreach lane $lanes {
    set name [get_full_name $lane]
    lappend lane_names $name
    if {[$lane is_leaf]} {
        lappend unbound $name
    }
}

# A cell without Liberty is a black box. Tap cells have no pins and stay
# out of timing, any other black box is a missing view.
set unlinked {}
set physical 0
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} {
        continue
    }
    set pins [$instance pin_iterator]
    set connected [$pins has_next]
    $pins finish
    if {$connected} {
        lappend unlinked "[get_full_name $instance] ([[$instance cell] name])"
    } else {
        incr physical
    }
}
puts "[sta::network_leaf_instance_count] leaf instances, $physical without pins and Liberty"
puts "[llength $lanes] lanes: [join $lane_names {, }]"
if {[llength $unlinked]} {
    puts "Instances without Liberty: [join [lrange $unlinked 0 9] {, }]"
}

# Timing means nothing with a block left out, so these stop the session
if {[llength $unbound]} {
    fail "[llength $unbound] lanes not bound to the lane's netlist, [llength $unlinked] instances unlinked"
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances unlinked"
}
if {[llength $lanes] != $lane_count} {
    fail "[llength $lanes] lane instances, $lane_count expected"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A block's SPEF joins the top's networks at the block's pins, so the top's
# SPEF is read first; a later read at the top would replace those networks.
proc spef_design {path} {
    set file [open $path]
    set design ""
    for {set count 0} {$count < 20 && [gets $file text] >= 0} {incr count} {
        if {[regexp {^\*DESIGN\s+"?([^"]+)"?} $text -> design]} {
            break
        }
    }
    close $file
    return $design
}

proc read_parasitics {path level args} {
    set design [spef_design $path]
    if {$design ne $level} {
        fail "SPEF $path is of design '$design', not $level"
    }
    if {[catch {captured output {read_spef {*}$args $path}} message]} {
        fail "SPEF $path: $message"
    }
    set warnings [regexp -all -line {^Warning} $output]
    if {$warnings} {
        puts [join [lrange [split [string trim $output] \n] 0 9] \n]
        fail "$warnings warnings reading SPEF $path $args"
    }
}

step "Parasitics"
if {$top_spef ne "none"} {
    read_parasitics $top_spef rfd_top
}
if {$lane_spef ne "none"} {
    foreach name $lane_names {
        read_parasitics $lane_spef rfd_lane -path $name
    }
}

# Nets that no SPEF covers are counted by their drivers. A driver without
# a load, such as a clock tree's dummy load or an unused input bit, has no
# wire to extract and is left out of the count. Lines of a partially
# annotated driver's loads stand indented under it.
proc load_count {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return 1
    }
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
        }
    }
    $pins finish
    return $loads
}

captured annotation {report_parasitic_annotation -report_unannotated}
set section     ""
set unannotated {}
set loadless    0
foreach text [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $text -> partially]} {
        set section [expr {$partially eq "" ? "unannotated" : "partially"}]
        continue
    }
    set name [string trim $text]
    if {$name eq "" || $section eq "" || [string match "  *" $text]} {
        continue
    }
    if {$section eq "partially" || [load_count $name]} {
        lappend unannotated "$name ($section)"
    } else {
        incr loadless
    }
}
puts "[llength $unannotated] drivers with loads not fully annotated, $loadless drivers without loads"
foreach name [lrange $unannotated 0 9] {
    puts "  $name"
}
set unannotated_limit [env_or FLAT_UNANNOTATED_LIMIT 0]
set unannotated [llength $unannotated]
dict set figures unannotated $unannotated
if {!$annotated} {
    puts "No SPEF read: this run times cells without wires."
}

# A development run may time cells without wires, and says so in its verdict
if {!$development && !$annotated} {
    fail "no SPEF read"
}
if {!$development && $unannotated > $unannotated_limit} {
    fail "$unannotated nets unannotated, limit $unannotated_limit"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC takes its mode and corner from sign-off's variables, and its port
# budgets from the mean clock arrival, which needs propagated clocks
step "Constraints"
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_ROLE)   $corner
set ::env(SIGNOFF_CORNER) $corner
if {![info exists ::env(RFD_ROOT)]} {
    set ::env(RFD_ROOT) $root
}
set ::clock_tree_built 1
foreach path $sdc_files {
    if {[catch {captured output {source $path}} message]} {
        fail "constraints $path: $message"
    }
    set output [string trim $output]
    if {$output ne ""} {
        puts $output
    }
    set warnings [regexp -all -line {^Warning} $output]
    if {$warnings} {
        fail "$warnings warnings reading $path"
    }
}
set_propagated_clock [all_clocks]

# The flat netlist counts the lanes' registers into each clock's mean
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        puts [format "Port budgets of %-10s count from %s" $clock $pin]
    }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

proc worst_end {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

step "Setup"
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1

# Each search warns again that the asynchronous clocks share no period
suppress_msg 1010

step "Hold"
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1

# The lane's Liberty hides every path that ends inside a lane, so its hold
# margin is read here, lane by lane
step "Hold inside the lanes"
set endpoints {}
foreach pin [sta::endpoints] {
    set pin_name [get_full_name $pin]
    foreach name $lane_names {
        if {[string equal -length [string length $name/] $name/ $pin_name]} {
            dict lappend endpoints $name $pin
            break
        }
    }
}
set lane_hold ""
set worst_lane ""
foreach name $lane_names {
    set pins [expr {[dict exists $endpoints $name] ? [dict get $endpoints $name] : {}}]
    set slack [expr {[llength $pins] ? [worst_end -path_delay min -to $pins] : ""}]
    if {$slack eq ""} {
        lappend problems "no timed endpoint inside $name"
        puts [format "%-34s %6d endpoints, none timed" $name [llength $pins]]
        continue
    }
    puts [format "%-34s %6d endpoints, worst hold %8s ps" $name [llength $pins] [ps $slack]]
    if {$lane_hold eq "" || $slack < $lane_hold} {
        set lane_hold  $slack
        set worst_lane $name
    }
}
if {$worst_lane ne ""} {
    report_checks -path_delay min -to [dict get $endpoints $worst_lane] -fields {slew capacitance fanout} -digits 1
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

dict set figures setup_wns [ps $setup_wns]
dict set figures setup_tns [ps $setup_tns]
dict set figures hold_wns  [ps $hold_wns]
dict set figures hold_tns  [ps $hold_tns]
dict set figures lane_hold [expr {$lane_hold eq "" ? "-" : [ps $lane_hold]}]
save_figures

if {$setup_wns < 0} {
    lappend problems "setup slack [ps $setup_wns] ps"
}
if {$hold_wns < 0} {
    lappend problems "hold slack [ps $hold_wns] ps"
}

step "Verdict"
set summary "setup [ps $setup_wns] ps (TNS [ps $setup_tns]), hold [ps $hold_wns] ps (TNS [ps $hold_tns]), lane hold [dict get $figures lane_hold] ps"
if {!$annotated} {
    set summary "$summary, no parasitics"
} elseif {$development && $unannotated > $unannotated_limit} {
    set summary "$summary, $unannotated nets unannotated"
}
if {$development} {
    set summary "$summary, development run"
}
if {[llength $problems]} {
    fail "[join $problems {; }]; $summary"
}
puts [format "PASS  %-20s %s" $item $summary]
