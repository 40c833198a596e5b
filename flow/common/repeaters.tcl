# ============================================================================
# repeaters.tcl
# Repeater chains from output buffers to far pins
# ============================================================================

# The top's display outputs leave from the pass-through register in the
# middle of the column, about 100 um from their pins on the north edge. Five
# hundred buffers moved to that edge would crowd its pins as they did the
# lane's south edge, so at the top (ECO_PORT_REPEATERS) each buffer stays
# and drives its pin through repeaters instead.
proc repeat_to_pin {buffer bterm} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    set step   [expr {25.0 * [$block getDbUnitsPerMicron]}]

    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set port [$bterm getNet]

    set from  [$buffer getBBox]
    set to    [[lindex [$bterm getBPins] 0] getBBox]
    set x1    [expr {([$from xMin] + [$from xMax]) / 2}]
    set y1    [expr {([$from yMin] + [$from yMax]) / 2}]
    set x2    [expr {([$to xMin] + [$to xMax]) / 2}]
    set y2    [expr {([$to yMin] + [$to yMax]) / 2}]
    set count [expr {int(ceil((abs($x2 - $x1) + abs($y2 - $y1)) / $step)) - 1}]
    if {$count < 1} {
        return 0
    }

    $output disconnect
    set previous [odb::dbNet_create $block "eco_repeater_[$buffer getName]_0_net"]
    $output connect $previous
    for {set index 1} {$index <= $count} {incr index} {
        set name     "eco_repeater_[$buffer getName]_$index"
        set repeater [odb::dbInst_create $block $master $name]
        set fraction [expr {double($index) / ($count + 1)}]
        $repeater setLocation [expr {round($x1 + $fraction * ($x2 - $x1))}] \
            [expr {round($y1 + $fraction * ($y2 - $y1))}]
        $repeater setPlacementStatus PLACED
        if {$index == $count} {
            set next $port
        } else {
            set next [odb::dbNet_create $block "${name}_net"]
        }
        [$repeater findITerm A] connect $previous
        [$repeater findITerm Y] connect $next
        set previous $next
    }
    puts "repeaters: [$buffer getName] drives [$bterm getName] through $count repeaters"
    return 1
}
