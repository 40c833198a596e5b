# ============================================================================
# placed_supply_loose.tcl
# Placed lane with one cell's supply pin left unconnected
# ============================================================================

read_db $::env(PLACED_GOOD)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne ""} {
        set pin [$inst findITerm VDD]
        if {$pin ne "NULL"} {
            $pin disconnect
            puts "disconnected [$inst getName]/VDD"
            break
        }
    }
}

write_db $::env(PLACED_BAD)
