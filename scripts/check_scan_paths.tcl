# ============================================================================
# check_scan_paths.tcl
# Scan enable and scan-only nets of a routed level
# ============================================================================

# The functional mode holds scan_en low and sets a setup false path from the
# top's lockup latches into the lanes' scan inputs. It stands if every scan
# enable pin follows scan_en through buffers alone, so that no scan flop
# loads its scan input, and if those latches and the lanes' scan inputs
# reach nothing but scan inputs and scan outputs.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts [format "FAIL  %-14s %s" scan-paths $text]
    exit 1
}

if {[catch {
    set path [env_or ROUTED_DATABASE ""]
    if {$path eq "" || ![file readable $path]} {
        error "cannot read routed database '$path' (ROUTED_DATABASE)"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
} message]} {
    fail $message
}

set level [$block getName]
if {$level ni {rfd_top rfd_lane}} {
    fail "unknown level '$level'"
}

proc repeater {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc inverting {master} {
    return [string match INV* [$master getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Each enable pin is traced back through buffers and inverters to a port
proc enable_source {iterm} {
    set inversions 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return "no net"
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $inversions]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "no driver on [$net getName]"
        }
        set master [[$driver getInst] getMaster]
        if {![repeater $master]} {
            return "[[$driver getInst] getName] ([$master getName])"
        }
        if {[inverting $master]} {
            incr inversions
        }
        set input NULL
        foreach candidate [[$driver getInst] getITerms] {
            if {[$candidate isInputSignal]} {
                set input $candidate
            }
        }
        if {$input eq "NULL"} {
            return "[[$driver getInst] getName] has no input"
        }
        set net [$input getNet]
    }
    return "over 64 stages"
}

set enables 0
set wrong   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm scan_en] ne "NULL"} {
        set pin [$inst findITerm scan_en]
    } elseif {[string match SDF* [$master getName]]} {
        set pin [$inst findITerm SE]
    } else {
        continue
    }
    if {$pin eq "NULL"} {
        lappend wrong "[$inst getName] has no scan enable pin"
        continue
    }
    incr enables
    set source [enable_source $pin]
    if {[llength $source] != 2 || [lindex $source 0] ne "scan_en" || [lindex $source 1] % 2} {
        lappend wrong "[$inst getName]/[[$pin getMTerm] getName] from $source"
    }
}
if {$enables == 0} {
    fail "no scan enable pin in $level"
}

# ----------------------------------------------------------------------------
# Scan-only nets
# ----------------------------------------------------------------------------

# From each start, buffers, inverters and lockup latches are followed, and
# every other sink must be a scan input or a scan output
proc scan_sinks {net} {
    set bad     {}
    set count   0
    set pending [list $net]
    set seen    [dict create]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                if {[string match scan_out* [$port getName]]} {
                    incr count
                } else {
                    lappend bad "port [$port getName]"
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[$master isBlock] && [string match scan_in* $pin]} {
                incr count
            } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
                incr count
            } elseif {[repeater $master] || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend bad "[$inst getName]/$pin ([$master getName])"
            }
        }
    }
    return [list $count $bad]
}

set starts {}
if {$level eq "rfd_top"} {
    foreach inst [$block getInsts] {
        if {[string match scan_lockup_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend starts [list [$inst getName] [$iterm getNet]]
                }
            }
        }
    }
} else {
    foreach port [$block getBTerms] {
        if {[string match scan_in* [$port getName]]} {
            lappend starts [list [$port getName] [$port getNet]]
        }
    }
}
if {[llength $starts] == 0} {
    fail "no lockup latch or scan input in $level"
}

set sinks 0
foreach start $starts {
    lassign $start name net
    if {$net eq "NULL"} {
        lappend wrong "$name drives nothing"
        continue
    }
    lassign [scan_sinks $net] count bad
    incr sinks $count
    if {$count == 0} {
        lappend wrong "$name reaches no scan input"
    }
    foreach item $bad {
        lappend wrong "$name reaches $item"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach item [lrange $wrong 0 19] {
    puts "  $item"
}
if {[llength $wrong]} {
    fail [format "%d of %d enable pins and starts wrong in %s" [llength $wrong] \
        [expr {$enables + [llength $starts]}] $level]
}
puts [format "PASS  %-14s %s: %d scan enable pins follow scan_en, %d starts reach only %d scan inputs and outputs" \
    scan-paths $level $enables [llength $starts] $sinks]
exit 0
