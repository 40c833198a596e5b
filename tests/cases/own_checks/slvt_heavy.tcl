# ============================================================================
# slvt_heavy.tcl
# Lane with three cells in ten swapped to SLVT
# ============================================================================
# expect: rfd_lane slvt-share FAIL

set db [odb::dbDatabase_create]
odb::read_db $db $::env(IN)
set block [[$db getChip] getBlock]

set count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] && $count % 10 < 3} {
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
            $inst swapMaster $master
        }
    }
    incr count
}

odb::write_db $db $::env(OUT)
