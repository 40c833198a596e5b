# ============================================================================
# views.tcl
# Timing view and abstract of a level, one corner
# ============================================================================

# ORFS's own abstract step reads the stage's written SDC, which drives the
# clock pin from a buffer. write_timing_model counts that driver into every
# arc, so the views are written here from the project's SDC without it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stem $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stem.odb

set ::clock_tree_built 1
set ::env(RFD_VIEW)    1
read_sdc $::env(RFD_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
    read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "views.tcl: one corner a session, not '$corner'"
}
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# ----------------------------------------------------------------------------
# Obstructions within the outline
# ----------------------------------------------------------------------------

# With -bloat_occupied_layers the obstructions cover the bounding box of every
# shape, and the M7 straps end 9 nm past the south edge. The router then reads
# a short on every wire that leaves a south pin (DRT-0073), so each box is cut
# back to the outline.
set die    [[ord::get_db_block] getDieArea]
set scale  [[ord::get_db_block] getDbUnitsPerMicron]
set width  [expr {double([$die dx]) / $scale}]
set height [expr {double([$die dy]) / $scale}]

set path [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME).lef]
set file [open $path]
set lines [split [read $file] "\n"]
close $file

set inside 0
set clipped {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
        set inside 0
    }
    if {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
        set x1 [expr {max($x1, 0.0)}]
        set y1 [expr {max($y1, 0.0)}]
        set x2 [expr {min($x2, $width)}]
        set y2 [expr {min($y2, $height)}]
        set line [format "%s%.3f %.3f %.3f %.3f ;" $lead $x1 $y1 $x2 $y2]
    }
    lappend clipped $line
}

set file [open $path w]
puts -nonewline $file [join $clipped "\n"]
close $file
