# ============================================================================
# stitch_chains.tcl
# Scan flops and balanced chains for the chain check's cases
# ============================================================================

# Sourced by the chain cases with IN and OUT in the environment. Every flop
# becomes its scan twin in place, and the flops are stitched by location into
# chains whose totals, with any lane chain on them, differ by one flop at most.
# A case may set chain_count, lane_lengths and unbalance before sourcing.

if {![info exists chain_count]} {
    set chain_count 4
}
if {![info exists lane_lengths]} {
    set lane_lengths {}
}
if {![info exists unbalance]} {
    set unbalance 0
}

set db [odb::dbDatabase_create]
odb::read_db $db $::env(IN)
set block [[$db getChip] getBlock]

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN} $name SDFH twin]} {
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets [[$inst findITerm $pin] getNet]
    }
    set origin [$inst getLocation]
    set orient [$inst getOrient]
    set label  [$inst getName]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster $twin] $label]
    foreach pin {D CLK QN} net $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    $flop setOrient $orient
    $flop setLocation {*}$origin
    $flop setPlacementStatus PLACED
    lappend flops [list [lindex $origin 1] [lindex $origin 0] $flop]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rfd_lane"} {
        lappend lanes [$inst getName]
    }
}
set lanes [lsort -dictionary $lanes]

for {set i 0} {$i < $chain_count} {incr i} {
    set total($i) [expr {$i / 4 < [llength $lanes] ? [lindex $lane_lengths [expr {$i % 4}]] : 0}]
    set chain($i) {}
}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
    set shortest 0
    for {set i 1} {$i < $chain_count} {incr i} {
        if {$total($i) < $total($shortest)} {
            set shortest $i
        }
    }
    lappend chain($shortest) [lindex $entry 2]
    incr total($shortest)
}
for {set n 0} {$n < $unbalance} {incr n} {
    lappend chain(0) [lindex $chain(1) end]
    set chain(1) [lrange $chain(1) 0 end-1]
}

proc net_of {block iterm name} {
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block $name]
    }
    return [$iterm getNet]
}

# Each chain runs from its scan input through its flops, then through a
# lockup latch and the lane chain of the same number where a lane exists, to
# its scan output
for {set i 0} {$i < $chain_count} {incr i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    foreach flop $chain($i) {
        [$flop findITerm SI] connect $net
        set net [net_of $block [$flop findITerm QN] "[$flop getName]_scan"]
    }
    if {$i / 4 < [llength $lanes]} {
        set lane [$block findInst [lindex $lanes [expr {$i / 4}]]]
        set lane_in  [$lane findITerm "scan_in\[[expr {$i % 4}]\]"]
        set lane_out [$lane findITerm "scan_out\[[expr {$i % 4}]\]"]

        # Lockup latch on the lane's clock at the entry
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] lockup_$i]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$lane findITerm core_clk] getNet]
        $lane_in disconnect
        $lane_in connect [net_of $block [$latch findITerm Q] lockup_${i}_q]
        $latch setLocation {*}[$lane getLocation]
        $latch setPlacementStatus PLACED
        set net [net_of $block $lane_out "[$lane getName]_scan_$i"]
    }
    set port [$block findBTerm "scan_out\[$i\]"]
    set old  [$port getNet]
    foreach iterm [$old getITerms] {
        $iterm disconnect
    }
    $port disconnect
    $port connect $net
    puts "chain $i: [llength $chain($i)] flops"
}

odb::write_db $db $::env(OUT)
