# ============================================================================
# check_clock_slew.tcl
# Clock network slew of a level at every corner
# ============================================================================

set root   [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level [env_or LEVEL rfd_lane]
set work  [file normalize [env_or CLOCK_SLEW_WORK [file join $root build clock_slew $level]]]
file mkdir $work
cd $root

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# OpenSTA holds every pin to the design's transition limit, clock pins too,
# so the grade's limit on clock paths is judged here. Each corner and mode
# is timed in a session of its own, since corners mix in one session.
if {[env_or CLOCK_SLEW_CORNER ""] eq ""} {
    set corners [env_or CLOCK_SLEW_CORNERS "slow typical fast"]
    set modes   [env_or CLOCK_SLEW_MODES "func shift"]
    set sta     [info nameofexecutable]

    set lines  {}
    set failed 0
    foreach mode $modes {
        foreach corner $corners {
            set log [file join $work $mode.$corner.log]
            set ::env(CLOCK_SLEW_MODE)   $mode
            set ::env(CLOCK_SLEW_CORNER) $corner
            set status [catch {exec $sta -no_init -exit $script >& $log}]
            set line ""
            set file [open $log]
            foreach text [split [read $file] \n] {
                if {[regexp {^(PASS|FAIL) +clock-slew/} $text]} {
                    set line $text
                }
            }
            close $file
            if {$line eq ""} {
                set line [format "FAIL  %-34s no verdict, status %d (%s)" clock-slew/$level/$mode/$corner $status $log]
            } elseif {$status && [string match PASS* $line]} {
                set line [format "FAIL  %-34s status %d after '%s'" clock-slew/$level/$mode/$corner $status $line]
            }
            if {![string match PASS* $line]} {
                incr failed
            }
            lappend lines $line
        }
    }
    foreach line $lines {
        puts $line
    }
    if {$failed} {
        puts [format "FAIL  %-34s %d of %d runs fail" clock-slew/$level $failed [llength $lines]]
        exit 1
    }
    puts [format "PASS  %-34s %d runs pass" clock-slew/$level [llength $lines]]
    exit 0
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

set mode   [env_or CLOCK_SLEW_MODE func]
set corner $::env(CLOCK_SLEW_CORNER)
set item   clock-slew/$level/$mode/$corner

proc fail {text} {
    puts [format "FAIL  %-34s %s" $::item $text]
    exit 1
}

proc readable {path what} {
    if {$path eq "" || ![file readable $path]} {
        fail "cannot read $what '$path'"
    }
    return $path
}

if {$corner ni {slow typical fast}} {
    fail "CLOCK_SLEW_CORNER must be slow, typical or fast, not '$corner'"
}
if {$mode ni {func shift}} {
    fail "CLOCK_SLEW_MODE must be func or shift, not '$mode'"
}

# The kit's Liberty warns of timing groups on output pins in every file
suppress_msg 1212

# Limit of the grade
set grade [readable [file join $root constraints grade.tcl] "grade script"]
set file  [open $grade]
set text  [read $file]
close $file
if {![regexp {(?n)^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} $text -> limit]} {
    fail "no clock-path transition limit in $grade"
}

# Netlist and parasitics come from the level's sign-off run if there is one,
# else from the flow's final stage
set extraction [dict get {slow SS typical TT fast FF} $corner]
set signoff    [file join $root build signoff $level]
set flow       [file join $root build flow $level results asap7 $level base]
if {[file readable [file join $signoff layout final.v]]} {
    set netlist [file join $signoff layout final.v]
    set spef    [file join $signoff parasitics $extraction.spef]
} else {
    set netlist [file join $flow 6_final.v]
    set spef    [file join $flow 6_final.spef]
}
set netlist [env_or CLOCK_SLEW_NETLIST $netlist]
set spef    [env_or CLOCK_SLEW_SPEF $spef]
set sdc     [env_or CLOCK_SLEW_SDC [file join $root constraints $level.sdc]]
set design  [env_or CLOCK_SLEW_DESIGN $level]

set lib_setting [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]
if {[catch {
    exec env -u MAKEFLAGS -u MAKELEVEL make -s -C [env_or FLOW_HOME /opt/orfs/flow] \
        DESIGN_CONFIG=[file join $root flow $level config.mk] \
        WORK_HOME=[file join $work settings] print-$lib_setting
} output]} {
    fail "cannot ask the flow for $lib_setting: $output"
}
if {![regexp "(?n)^$lib_setting: *(.+)$" $output -> libraries]} {
    fail "no $lib_setting from the flow"
}

puts [format "%-12s %s" Netlist $netlist]
puts [format "%-12s %s" Parasitics $spef]
puts [format "%-12s %s" Constraints $sdc]
puts [format "%-12s %s ps" Limit $limit]

foreach library $libraries {
    read_liberty [readable $library Liberty]
}
read_verilog [readable $netlist netlist]
link_design $design
if {$spef ne "none"} {
    read_spef [readable $spef parasitics]
}

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
read_sdc [readable $sdc constraints]

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# A pin is on the clock network when a clock reaches it as a clock
set clock_pins 0
set over       {}
set worst_pin  ""
set worst_slew 0.0
foreach pin [get_pins -hierarchical *] {
    if {![llength [get_property $pin clocks]]} {
        continue
    }
    incr clock_pins
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        continue
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin  [get_full_name $pin]
    }
    if {$slew > $limit} {
        lappend over [list [get_full_name $pin] $slew]
    }
}
if {$clock_pins == 0} {
    fail "no pin of the clock network found"
}

foreach entry [lsort -real -decreasing -index 1 $over] {
    puts [format "over %-60s %7.2f ps" {*}$entry]
}
if {[llength $over]} {
    fail [format "%d of %d clock pins over %s ps, worst %s %.2f ps" [llength $over] $clock_pins $limit $worst_pin $worst_slew]
}
puts [format "PASS  %-34s %d clock pins within %s ps, worst %s %.2f ps" $item $clock_pins $limit $worst_pin $worst_slew]
