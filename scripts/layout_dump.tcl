# ============================================================================
# layout_dump.tcl
# Instance boxes of a placed level for the layout picture
# ============================================================================

read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out   [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    } else {
        set path [split [$inst getName] /]
        if {[llength $path] > 1} {
            set kind [lindex $path 0]
        } else {
            set kind boundary
        }
    }
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
close $out
