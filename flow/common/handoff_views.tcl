# ============================================================================
# handoff_views.tcl
# Hand-off parasitics, timing views, abstract and SDC
# ============================================================================

set root  [file normalize [file join [file dirname [info script]] .. ..]]
set step  $::env(HANDOFF_STEP)
set level $::env(HANDOFF_LEVEL)
set ::env(RFD_ROOT) $root

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc readable {path} {
    if {![file readable $path]} {
        error "handoff_views.tcl: cannot read '$path'"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so one extraction serves every
# corner. The via resistances are those the database carries from the flow.
if {$step eq "parasitics"} {
    read_db [readable $::env(HANDOFF_DATABASE)]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [readable $::env(HANDOFF_RULES)]
    write_spef $::env(HANDOFF_OUT)
    exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# With -bloat_occupied_layers the obstructions cover the bounding box of every
# shape, and supply straps end a few nanometres past the outline. Each box is
# cut back to the outline, so that a router does not read a short at the edge.
if {$step eq "abstract"} {
    read_db [readable $::env(HANDOFF_DATABASE)]
    set lef $::env(HANDOFF_OUT)
    write_abstract_lef -bloat_occupied_layers $lef

    set block  [ord::get_db_block]
    set die    [$block getDieArea]
    set scale  [$block getDbUnitsPerMicron]
    set width  [expr {double([$die dx]) / $scale}]
    set height [expr {double([$die dy]) / $scale}]

    set file [open $lef]
    set lines [split [read -nonewline $file] \n]
    close $file

    set inside  0
    set clipped {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        }
        if {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
            set x1 [expr {max($x1, 0.0)}]
            set y1 [expr {max($y1, 0.0)}]
            set x2 [expr {min($x2, $width)}]
            set y2 [expr {min($y2, $height)}]
            set line [format "%s%.3f %.3f %.3f %.3f ;" $lead $x1 $y1 $x2 $y2]
        }
        lappend clipped $line
    }

    set file [open $lef w]
    puts $file [join $clipped \n]
    close $file
    puts "handoff_views.tcl: $lef"
    exit
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

# The flow's corner list. The SDC is written on the routed database with the
# lanes' own views, and the timing view in sta on the flat netlists.
set corner $::env(HANDOFF_CORNER)
if {$corner ni {slow fast typical}} {
    error "handoff_views.tcl: HANDOFF_CORNER must be slow, fast or typical, not '$corner'"
}
set setting [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
set output [exec env -u MAKEFLAGS -u MAKELEVEL make -s -C [env_or FLOW_HOME /opt/orfs/flow] \
    DESIGN_CONFIG=[file join $root flow $level config.mk] \
    WORK_HOME=[file join $::env(HANDOFF_WORK) settings] \
    LANE_VIEWS=[env_or HANDOFF_LANE_VIEWS [file join $root build flow rfd_lane results asap7 rfd_lane base]] \
    print-$setting]
if {![regexp "(?n)^$setting: *(.+)$" $output -> libraries]} {
    error "handoff_views.tcl: no $setting from the flow"
}
if {$step eq "view"} {
    set libraries [lsearch -all -inline -not -glob $libraries */rfd_lane_*.lib]
}

suppress_msg 1212
foreach library $libraries {
    read_liberty [readable $library]
}

# The lanes' views take the transition at their clock pin as ideal, and the
# top's tree gives about 26 ps there at SS, so a view written over them reads
# the lanes' scan outputs about 11 ps early. The timing view is therefore
# written from the flat netlists, with each lane's parasitics under its
# instance after the top's.
if {$step eq "view"} {
    read_verilog [readable $::env(HANDOFF_LANE_NETLIST)]
    read_verilog [readable $::env(HANDOFF_TOP_NETLIST)]
    link_design $level
    read_spef [readable $::env(HANDOFF_SPEF)]
    set lanes [get_cells -filter "ref_name == rfd_lane" *]
    if {[llength $lanes] != 4} {
        error "handoff_views.tcl: [llength $lanes] lanes in the flat netlist, 4 expected"
    }
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] [readable $::env(HANDOFF_LANE_SPEF)]
    }
} else {
    read_db [readable $::env(HANDOFF_DATABASE)]
    read_spef [readable $::env(HANDOFF_SPEF)]
}

# The SDC takes its mode and grade from sign-off's variables
set ::env(SIGNOFF_MODE)   [env_or HANDOFF_MODE func]
set ::env(SIGNOFF_ROLE)   $corner
set ::env(SIGNOFF_CORNER) $corner
set ::env(RFD_VIEW)       1
set ::clock_tree_built    1
set sdc [env_or HANDOFF_SDC [file join $root constraints $level.sdc]]

# ----------------------------------------------------------------------------
# SDC of a mode
# ----------------------------------------------------------------------------

# The grade script sets the derates of each corner and the transition
# limits, so the written SDC leaves them to it
if {$step eq "sdc"} {
    read_sdc [readable $sdc]
    set raw $::env(HANDOFF_OUT).raw
    write_sdc -no_timestamp -digits 4 $raw

    set file [open $raw]
    set lines [split [read -nonewline $file] \n]
    close $file
    set kept {}
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*(set_timing_derate|set_max_transition)\s} $line]} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    set file [open $::env(HANDOFF_OUT) w]
    puts $file "# $level, mode $::env(SIGNOFF_MODE), written from constraints/$level.sdc on the routed database"
    puts $file "# Derates and transition limits: source grade.tcl after this file, with SIGNOFF_ROLE set to the corner"
    puts $file [join $kept \n]
    close $file
    file delete $raw
    puts "handoff_views.tcl: SDC of mode $::env(SIGNOFF_MODE), [llength $kept] lines, $dropped grade lines left to grade.tcl"
    exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

set ::liberty_procedures_only 1
source [file join $root scripts check_liberty.tcl]
set ::clock_driver [expr {[env_or HANDOFF_CLOCK_DRIVER 0] eq "1"}]
read_port_sdc [readable $sdc]

set view $::env(HANDOFF_OUT)
set raw  $view.raw
write_timing_model $raw

# write_timing_model sets the SDC's derates aside, so neither the aging nor
# the variation of the grade reaches its arcs. Each arc is timed again with
# the derates and without them. Timed without, it must equal the written
# arc, which shows that the figures are those the writer takes. The view
# then takes the derated figure of each check and insertion delay, and its
# clock-to-output tables move by the derates' share.
set derated   [port_figures]
unset_timing_derate
set underated [port_figures]

lassign [walk_view $raw] arcs loads
set replacements {}
set problems     {}
set worst        {}
dict for {key arc} $arcs {
    lassign $key pin related type table
    set kind [arc_kind $type]
    if {$table in {rise_transition fall_transition}} {
        continue
    }
    if {$kind eq ""} {
        lappend problems "no derate for $type arcs ($pin)"
        continue
    }
    if {![dict exists $derated $key] || ![dict exists $underated $key]} {
        lappend problems "no figure for [join $key /]"
        continue
    }
    set written [view_value $arc $key $loads]
    set away    [expr {abs([dict get $underated $key] - $written)}]
    if {![dict exists $worst $kind] || $away > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $away [join $key /]]
    }
    if {$kind eq "clock-to-output"} {
        set shift [expr {[dict get $derated $key] - [dict get $underated $key]}]
        dict set replacements $key [lmap value [lindex $arc 1] {expr {$value + $shift}}]
    } else {
        dict set replacements $key [list [dict get $derated $key]]
    }
}
dict for {key value} $underated {
    if {![dict exists $arcs $key]} {
        lappend problems "no arc for [join $key /]"
    }
}

puts "Arcs timed again without derates, against the written view:"
dict for {kind entry} $worst {
    puts [format "  %-16s worst %8.3f ps at %s" $kind {*}$entry]
}

# The writer's clock-to-output table is exact at the port's own load, and
# linear between its points, so it is held to a looser bound
set bounds {setup 0.01 hold 0.01 insertion 0.01 clock-to-output 0.5}
dict for {kind entry} $worst {
    if {[lindex $entry 0] > [dict get $bounds $kind]} {
        lappend problems "$kind [format %.3f [lindex $entry 0]] ps from the written view at [lindex $entry 1]"
    }
}
if {[llength $problems]} {
    puts [join [lrange $problems 0 19] \n]
    error "handoff_views.tcl: [llength $problems] arcs not timed as written"
}

lassign [walk_view $raw $replacements] - - lines
set file [open $view w]
puts $file [join $lines \n]
close $file
file delete $raw
puts "handoff_views.tcl: $view, [dict size $replacements] tables with the grade's derates at $corner"
