# ============================================================================
# io.tcl
# Pin sides and spans by port name
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}

proc span {edge from to} {
    return [format "%s:%.3f-%.3f" $edge $from $to]
}

# ----------------------------------------------------------------------------
# rfd_lane
# ----------------------------------------------------------------------------

if {$::env(DESIGN_NAME) eq "rfd_lane"} {
    set_io_pin_constraint -region [span right {*}$fit_span] \
        -pin_names [port_names {fit_*}]
    set_io_pin_constraint -region [span right {*}$stream_span] \
        -pin_names [port_names {stream_* credit_*}]
    set_io_pin_constraint -region [span bottom {*}$output_span] \
        -pin_names [port_names {out_*}]
    set_io_pin_constraint -region [span bottom {*}$control_span] \
        -pin_names [port_names {core_clk core_rst_n scan_*}]
}

# ----------------------------------------------------------------------------
# rfd_top
# ----------------------------------------------------------------------------

# The lanes cover every layer that carries signals, so the pins of each side
# lie in the column or the band where that side meets it.
if {$::env(DESIGN_NAME) eq "rfd_top"} {
    set middle [expr {($core_y0 + $core_y1) / 2}]

    set_io_pin_constraint -region [span bottom $column_x0 $column_x1] \
        -pin_names [port_names {cmp_* disp_in_*}]
    set_io_pin_constraint -region [span top $column_x0 $column_x1] \
        -pin_names [port_names {disp_out_*}]
    set_io_pin_constraint -region [span right $band_y0 $band_y1] \
        -pin_names [port_names {pix_*}]

    # The core clock root is at the middle of the west edge
    set_io_pin_constraint -region [span left [expr {$middle - 0.5}] [expr {$middle + 0.5}]] \
        -pin_names [port_names {core_clk}]
    set_io_pin_constraint -region [span left $band_y0 $band_y1] \
        -pin_names [port_names {reg_* fabric_clk core_rst_n fabric_rst_n scan_*}]
}
