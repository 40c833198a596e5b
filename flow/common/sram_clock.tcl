# ============================================================================
# sram_clock.tcl
# SRAM clock pins kept off the tree builder's macro tree
# ============================================================================

# The tree builder puts SRAMs and hardened blocks on one macro tree, which
# clocked the top's header SRAM early enough that the flops capturing its
# data missed hold by up to 98 ps (run 10). Each SRAM's clock pin is taken
# off before the tree and joins the register tree in cts.tcl.
set ::sram_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "sram_clock: [$inst getName] has no connected clock pin"
    }
    lappend ::sram_clock_pins [$inst getName]
    puts "sram_clock: [$inst getName] off [[$iterm getNet] getName]"

    # The timer's own edit keeps its graph and the parasitics in step
    disconnect_pin [[$iterm getNet] getName] [$inst getName]/clk
}
