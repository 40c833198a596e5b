# ============================================================================
# rfd_top.sdc
# Timing constraints of rfd_top, modes func and shift
# ============================================================================

# Sign-off names the mode. The flow times the functional mode with scan_en
# left free, so that the enable's own tree and the shift paths are repaired.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
    set flow 0
} else {
    set mode func
    set flow 1
}
if {$mode ni {func shift}} {
    error "rfd_top.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    set core_period   943
    set fabric_period 1000
    set reg_period    5000
} else {
    set core_period   10000
    set fabric_period 10000
    set reg_period    10000
}

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
create_clock -name reg_clk    -period $reg_period    [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$mode eq "func" && !$flow} {
    # Scan enable is held low in functional operation
    set_case_analysis 0 [get_ports scan_en]

    # The netlist of synthesis has no lockup latches yet
    set lockups [get_pins -quiet scan_lockup_*/Q]
    if {[llength $lockups]} {
        # With scan_en low no scan flop loads its scan input, and the lockup
        # latches feed only scan inputs (scripts/check_scan_paths.tcl proves
        # both on each routed level). The half-cycle paths of the core clock's
        # latches into the lanes' scan inputs therefore matter in shift
        # alone, where they are timed. Latches of the other clocks keep the
        # bound of their crossing.
        set_false_path -setup -from [get_clocks core_clk] -through $lockups -through [get_pins lane_slot*/scan_in*]
    }
} elseif {$flow} {
    # The flow leaves scan_en free, so that the shift paths get their hold
    # repair. Its setup is timed in shift mode, at the tester clock, because
    # the enable never changes in functional operation.
    set_false_path -setup -from [get_ports scan_en]
}

# Shift mode leaves scan_en free, so that its tree into every scan enable
# pin is timed against its budget at the tester clock. The functional paths
# are then timed at that clock as well.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------

# The flow reads a copy of this file elsewhere, so paths count from the
# project's root: the flow's RFD_ROOT, or the folder that sign-off starts in.
if {[info exists ::env(RFD_ROOT)]} {
    set root $::env(RFD_ROOT)
} else {
    set root [pwd]
}
source [file join $root constraints grade.tcl]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Budgets count from the mean clock arrival at the registers
proc set_port_budget {clock budget inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -max $budget $inputs
        set_input_delay  {*}$outside -min 0       $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0       $outputs
    }
}

# The clock of the first flop of a scan input's chain, through the buffers
# on the way. Before the chains are stitched the input drives nothing.
proc scan_chain_clock {port} {
    set net [get_nets -quiet [get_full_name $port]]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq ""} {
            return core_clk
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 0} {
            return core_clk
        }
        if {[llength $loads] != 1} {
            error "rfd_top.sdc: [get_full_name $port] fans out to [llength $loads] pins"
        }
        set load [lindex $loads 0]
        set cell [get_cells -of_objects $load]
        if {[get_property $load lib_pin_name] eq "SI"} {
            set clocks [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks]
            if {[llength $clocks] != 1} {
                error "rfd_top.sdc: [get_full_name $cell] has [llength $clocks] clocks"
            }
            return [get_name [lindex $clocks 0]]
        }
        if {![string match BUF* [get_property $cell ref_name]]} {
            error "rfd_top.sdc: [get_full_name $port] reaches [get_full_name $load]"
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    error "rfd_top.sdc: no scan flop behind [get_full_name $port]"
}

set compressed_in  [get_ports {cmp_valid cmp_data[*] cmp_tile[*] cmp_header cmp_chroma cmp_last}]
set compressed_out [get_ports {cmp_ready cmp_space[*]}]
set pixel_in       [get_ports {pix_ready}]
set pixel_out      [get_ports {pix_valid pix_data[*] pix_tile[*] pix_lane[*] pix_chroma pix_last}]
set display_in     [get_ports {disp_in_data[*] disp_in_side[*]}]
set display_out    [get_ports {disp_out_data[*] disp_out_side[*]}]
set register_in    [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out   [get_ports {reg_ack reg_rdata[*]}]
set scan_in        [get_ports {scan_en scan_in[*]}]
set scan_out       [get_ports {scan_out[*]}]

if {$mode eq "func"} {
    set_port_budget fabric_clk 425  $compressed_in $compressed_out
    set_port_budget core_clk   330  $pixel_in      $pixel_out
    set_port_budget fabric_clk 550  $display_in    {}
    set_port_budget fabric_clk 500  {}             $display_out
    set_port_budget reg_clk    2000 $register_in   $register_out
    # Sign-off holds scan_en low in this mode, so its budget here serves
    # the flow's hold repair alone
    set_port_budget core_clk   [expr {0.5 * $core_period}] [get_ports scan_en] $scan_out

    # A chain may begin on a flop of any clock, so each scan input is
    # budgeted on the clock of the flop that it feeds
    set periods [dict create core_clk $core_period fabric_clk $fabric_period reg_clk $reg_period]
    foreach port [get_ports {scan_in[*]}] {
        set clock [scan_chain_clock $port]
        set_port_budget $clock [expr {0.5 * [dict get $periods $clock]}] $port {}
    }
} else {
    set shift_budget [expr {0.5 * $core_period}]
    set_port_budget fabric_clk $shift_budget $compressed_in $compressed_out
    set_port_budget core_clk   $shift_budget $pixel_in      $pixel_out
    set_port_budget fabric_clk $shift_budget $display_in    $display_out
    set_port_budget reg_clk    $shift_budget $register_in   $register_out
    set_port_budget core_clk   $shift_budget $scan_in       $scan_out
}

# ----------------------------------------------------------------------------
# Resets, func
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    set reset_in [get_ports {core_rst_n fabric_rst_n reg_rst_n}]

    # Each reset input is given the clock of its own domain, so that its paths
    # are timed at all. The bound below replaces that clock's period.
    set_port_budget core_clk   0 [get_ports core_rst_n]   {}
    set_port_budget fabric_clk 0 [get_ports fabric_rst_n] {}
    set_port_budget reg_clk    0 [get_ports reg_rst_n]    {}

    # Asynchronous reset inputs, each into three-flop synchronizers in every
    # domain that it clears. The bound keeps the wires to the first stages short.
    set_max_delay -ignore_clock_latency 943 -from $reset_in

    # The first synchronizer stage may go metastable, so it has no hold check
    set_false_path -hold -from $reset_in
}

# ----------------------------------------------------------------------------
# Crossings between the asynchronous clocks, func
# ----------------------------------------------------------------------------

# Each bound is one core period, so the bits of a Gray count and the data that
# it releases arrive within one cycle of either clock. Hold is not checked on a
# crossing, because its capture may go metastable by design.
if {$mode eq "func"} {
    set core   [get_clocks core_clk]
    set fabric [get_clocks fabric_clk]
    set reg    [get_clocks reg_clk]

    # Intake FIFO entries and Gray write pointer, read once the pointer is synchronized
    set_max_delay -ignore_clock_latency 943 -from $fabric -to $core
    # Hold on the same crossing, metastable capture
    set_false_path -hold -from $fabric -to $core

    # Gray counts of the words and records freed, into fabric-side synchronizers
    set_max_delay -ignore_clock_latency 943 -from $core -to $fabric
    # Hold on the same crossing, metastable capture
    set_false_path -hold -from $core -to $fabric

    # Register request, with address and data held until the acknowledge returns
    set_max_delay -ignore_clock_latency 943 -from $reg -to $core
    # Hold on the same crossing, metastable capture
    set_false_path -hold -from $reg -to $core

    # Scan link from the fabric flops into the register flops, through a
    # lockup latch. No functional path joins the two clocks, and before the
    # chains are stitched no path at all.
    if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
        set_max_delay -ignore_clock_latency 943 -from $fabric -to $reg
        # Hold on the same crossing, checked in shift mode
        set_false_path -hold -from $fabric -to $reg
    }

    # Register acknowledge, with read data held while it is high
    set_max_delay -ignore_clock_latency 943 -from $core -to $reg
    # Hold on the same crossing, metastable capture
    set_false_path -hold -from $core -to $reg
}

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    # The resets are held high while the chains shift
    set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n reg_rst_n}]

    # With scan_en high every scan flop loads its scan input, so the flops
    # that capture a crossing between the clocks take nothing from it while
    # the chains shift. These are the synchronizers' first stages and the
    # registers that load held data once a synchronized count allows. The
    # chains' own links between clocks run through lockup latches into scan
    # inputs and stay timed. A list of every D pin instead took sign-off's
    # timing an hour.
    set capture_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" \
        {*sync/stage_first* intake/core/stage_entry* regs/access_* regs/reg_rdata*}]
    set scan_data [dict create]
    foreach flop $capture_flops {
        set clocks [get_property [get_pins -of_objects $flop -filter "lib_pin_name == CLK"] clocks]
        if {[llength $clocks] == 1} {
            dict lappend scan_data [get_name [lindex $clocks 0]] \
                [get_pins -of_objects $flop -filter "lib_pin_name == D"]
        }
    }
    dict for {capture pins} $scan_data {
        foreach launch {core_clk fabric_clk reg_clk} {
            if {$launch ne $capture} {
                set_false_path -hold -from [get_clocks $launch] -to $pins
            }
        }
    }
}
