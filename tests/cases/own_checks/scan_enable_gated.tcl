# ============================================================================
# scan_enable_gated.tcl
# One scan flop's enable taken from a logic gate
# ============================================================================
# scan-paths: rfd_lane FAIL

set db [odb::dbDatabase_create]
odb::read_db $db $::env(IN)
set block [[$db getChip] getBlock]

# The first scan flop and the first two-input NAND in the database
set flop NULL
set gate NULL
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$flop eq "NULL" && [string match SDFH* $master]} {
        set flop $inst
    }
    if {$gate eq "NULL" && [string match NAND2* $master]} {
        set gate $inst
    }
}
if {$flop eq "NULL" || $gate eq "NULL"} {
    error "no scan flop or NAND2 in [$block getName]"
}

set enable [$flop findITerm SE]
$enable disconnect
$enable connect [[$gate findITerm Y] getNet]

puts "[$flop getName]: SE moved to the output of [$gate getName]"
odb::write_db $db $::env(OUT)
