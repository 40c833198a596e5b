# ============================================================================
# count.tcl
# Cell count, area and flavour shares of a database
# ============================================================================

read_db $::env(COUNT_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------------

# Taps, fill and decap are not logic, so they are left out of the count
set skipped {TAPCELL* FILLER* DECAP*}

array set unit_cells {}
array set unit_area  {}
array set flavour    {L 0 R 0 SL 0}
set cells      0
set flops      0
set area       0.0
set macros     0
set macro_area 0.0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    set filler 0
    foreach pattern $skipped {
        if {[string match $pattern $name]} {
            set filler 1
        }
    }
    if {$filler} {
        continue
    }

    incr cells
    set area [expr {$area + $size}]
    if {[regexp {^(DFF|SDF)} $name]} {
        incr flops
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
        incr flavour($tag)
    }

    # Hierarchical synthesis keeps the unit's instance name as a prefix
    set unit [lindex [split [$inst getName] "./"] 0]
    if {[$inst getName] eq $unit} {
        set unit (top)
    }
    incr unit_cells($unit)
    if {![info exists unit_area($unit)]} {
        set unit_area($unit) 0.0
    }
    set unit_area($unit) [expr {$unit_area($unit) + $size}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-32s %8s %12s" unit cells area_um2]
foreach unit [lsort [array names unit_cells]] {
    puts [format "%-32s %8d %12.1f" $unit $unit_cells($unit) $unit_area($unit)]
}
puts ""
puts [format "cells          %8d" $cells]
puts [format "cell_area_um2  %10.1f" $area]
puts [format "flops          %8d" $flops]
puts [format "macros         %8d" $macros]
puts [format "macro_area_um2 %10.1f" $macro_area]
foreach tag {L R SL} {
    set share [expr {$cells ? 100.0 * $flavour($tag) / $cells : 0.0}]
    puts [format "flavour_%-6s %8d %6.1f%%" $tag $flavour($tag) $share]
}
