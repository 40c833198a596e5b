# ============================================================================
# rfd_lane.sdc
# Timing constraints of rfd_lane, modes func and shift
# ============================================================================

# Sign-off names the mode. The flow times the functional mode with scan_en
# left free, so that the enable's own tree and the shift paths are repaired.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
    set flow 0
} else {
    set mode func
    set flow 1
}
if {$mode ni {func shift}} {
    error "rfd_lane.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    set core_period 943
} else {
    set core_period 10000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$mode eq "func" && !$flow} {
    # Scan enable is held low in functional operation
    set_case_analysis 0 [get_ports scan_en]
} elseif {$flow} {
    # The flow leaves scan_en free, so that the shift paths get their hold
    # repair. Its setup is timed in shift mode, at the tester clock, because
    # the enable never changes in functional operation.
    set_false_path -setup -from [get_ports scan_en]
}

# Shift mode leaves scan_en free, so that its tree into every scan enable
# pin is timed against its budget at the tester clock. The functional paths
# are then timed at that clock as well.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The clock pin is driven by the top's tree. Its driving cell would be
# counted into every arc of the lane's timing views, so the views are
# written without it.
if {[info exists ::env(RFD_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------

# The flow reads a copy of this file elsewhere, so paths count from the
# project's root: the flow's RFD_ROOT, or the folder that sign-off starts in.
if {[info exists ::env(RFD_ROOT)]} {
    set root $::env(RFD_ROOT)
} else {
    set root [pwd]
}
source [file join $root constraints grade.tcl]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every lane port is registered on both sides of the boundary. The top's side
# carries the wire across a channel and gets 60% of the period. The lane's side
# holds only a port buffer and a short wire to its register.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival core_clk]
set budget  [expr {0.6 * $core_period}]
set_input_delay  {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0       [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0       [all_outputs]

# The chains of the east lanes leave the block on its west edge, so at the
# top their scan outputs cross the die with no register. They get 70%.
set scan_budget [expr {0.7 * $core_period}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
