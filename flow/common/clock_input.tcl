# ============================================================================
# clock_input.tcl
# Clock input buffers at the clock pins
# ============================================================================

# The port's driver (BUFx2 in the limits) sees only the short wire to a
# strong buffer at the pin. Without it, the driver reached the tree's root
# 83 um inside the lane and broke the slew limit there (115 ps at SS). The
# buffer is inserted after the tree, which it would otherwise stop.
set block [ord::get_db_block]
set inside 1.0

foreach port {core_clk fabric_clk reg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]

    # One micron in from the edge that holds the pin
    set die [$block getDieArea]
    if {[$box yMin] == [$die yMin]} {
        set y [expr {$y + $inside}]
    } elseif {[$box yMax] == [$die yMax]} {
        set y [expr {$y - $inside}]
    } elseif {[$box xMin] == [$die xMin]} {
        set x [expr {$x + $inside}]
    } else {
        set x [expr {$x - $inside}]
    }

    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $port] \
        -location [list $x $y] -buffer_name ${port}_input -net_name ${port}_root
    puts "clock_input: ${port}_input at $x $y"
}
