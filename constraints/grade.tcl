# ============================================================================
# grade.tcl
# Aging, variation and transition limits of the grade
# ============================================================================

# ----------------------------------------------------------------------------
# Corner of this session
# ----------------------------------------------------------------------------

# Sign-off loads one corner a session and names its role. The flow loads all
# of its corners in one session, and set_timing_derate takes no corner, so the
# aged derate then reaches the fast corner too, which only adds hold margin.
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set aged [expr {$::env(SIGNOFF_ROLE) eq "slow"}]
} elseif {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    set aged [expr {"slow" in $::env(CORNERS)}]
} else {
    set aged [expr {[info exists ::env(CORNER)] && $::env(CORNER) eq "WC"}]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set variation      0.05
set aging          0.07
set typical_margin 0.10

set late_cell [expr {1.0 + $variation}]
if {$aged} {
    set late_cell [expr {$late_cell * (1.0 + $aging)}]
}

set_timing_derate -early -cell_delay [expr {1.0 - $variation}]
set_timing_derate -late  -cell_delay $late_cell
set_timing_derate -early -net_delay  [expr {1.0 - $variation}]
set_timing_derate -late  -net_delay  [expr {1.0 + $variation}]

# The fakeram macros have a typical view only, so they take a wider margin
# at every corner, aged like the cells at the slow one.
set late_macro [expr {1.0 + $typical_margin}]
if {$aged} {
    set late_macro [expr {$late_macro * (1.0 + $aging)}]
}
set_timing_derate -early -cell_delay [expr {1.0 - $typical_margin}] [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay $late_macro                    [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Transition limits, every corner
# ----------------------------------------------------------------------------

set_max_transition 75 [current_design]
set_max_transition -clock_path 45 [all_clocks]
