# ============================================================================
# clock_slew_weak.sdc
# Clock and grade of the weak clock case
# ============================================================================

create_clock -name core_clk -period 943 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_L -pin Y [get_ports core_clk]

source [file join [pwd] constraints grade.tcl]
