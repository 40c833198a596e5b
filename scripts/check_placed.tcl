# ============================================================================
# check_placed.tcl
# Legal macros and connected supplies of a placed level
# ============================================================================

read_db $::env(PLACED_DATABASE)
set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set failures 0

proc verdict {item ok text} {
    global failures
    if {$ok} {
        puts "PASS  $item  $text"
    } else {
        puts "FAIL  $item  $text"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The manufacturing grid of the kit is 1 nm
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict macros/count [expr {[llength $macros] > 0}] "[llength $macros] macros"

foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed  [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set grid   [expr {[$box xMin] % ($units / 1000) == 0 && [$box yMin] % ($units / 1000) == 0}]
    verdict macros/$name [expr {$inside && $fixed && $grid}] \
        "inside $inside, fixed $fixed, on grid $grid, [$inst getOrient]"
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] ||
                         [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
        if {!$apart} {
            verdict overlap "0" "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set unplaced 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
}
verdict placement/unplaced [expr {$unplaced == 0}] "$unplaced instances not placed"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply/pins [expr {[llength $loose] == 0}] \
    "[llength $loose] supply pins on no net [lrange $loose 0 4]"

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set ok  [expr {$net ne "NULL" && [$net isSpecial] && [llength [$net getSWires]] > 0}]
    verdict supply/$name $ok "special net with grid wires"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_placed: $failures failures"
    exit 1
}
puts "check_placed: all items pass"
