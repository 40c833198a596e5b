# ============================================================================
# pdn.tcl
# Power grid of the lane and of the top
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# The lane's supply pins are its M7 straps. The top's are on its M9 mesh,
# which the bumps feed at a 40 um pitch.
if {$::env(DESIGN_NAME) eq "rfd_lane"} {
    define_pdn_grid -name core -voltage_domains CORE -pins M7
} else {
    define_pdn_grid -name core -voltage_domains CORE -pins M9
}

# The lane's drop limit is 0.4%. At 5.4 um, the M5 pitch left 0.49% at the
# densest cells and the M7 pitch 0.82% at the stream buffer SRAM, on the
# sustained workload. Halving both brought the flow's own analysis of the
# routed lane from 6.8 to 3.4 mV at the cells and from 5.6 to 2.1 mV there.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.40 -offset 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cuts between M6 and M7 break the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# The top's drop limit is 1.6%. At a 20 um pitch each bump's 16 um pad fed
# one M9 strap of its net, which carried 4 to 7 mA some 10 um to the next M8
# strap, and the routed top dropped 2.75%. At 8 um each pad covers two or
# three straps of its net on both layers, and a trial on the routed top
# dropped 1.40%. M8 and M9 are no wider than 2 um.
if {$::env(DESIGN_NAME) eq "rfd_top"} {
    add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.400 -pitch 8.00 -offset 4.000
    add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.400 -pitch 8.00 -offset 4.000

    add_pdn_connect -grid core -layers {M7 M8}

    # pdngen's default cuts between M8 and M9 break the GDS wire rules
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The fakeram supply pins are M4 bars across the macro. The macro grid adds
# M5 straps at a fifth of the core pitch over it, so that each bar has
# vias every 1.08 um, and joins them to the core grid's M6 straps.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master] && $master ni $sram_masters} {
        lappend sram_masters $master
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# The lanes' M7 supply straps meet the top's M8 straps that cross them
if {$::env(DESIGN_NAME) eq "rfd_top"} {
    define_pdn_grid -name lane -voltage_domains CORE -macro -cells {rfd_lane} -halo {0 0 0 0}
    add_pdn_connect -grid lane -layers {M7 M8}
}
