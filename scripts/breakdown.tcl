# ----------------------------------------------------------------------------
# breakdown.tcl   Layout dump for the power and repair breakdown
# ----------------------------------------------------------------------------

set_thread_count 4

proc fail {message} {
    puts "FAIL: $message"
    puts "BREAKDOWN FAIL"
    exit 1
}

foreach variable {CHECK_DEF CHECK_SYNTH CHECK_ORIGINS CHECK_SPEF CHECK_SDC CHECK_OUTPUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set spef   $::env(CHECK_SPEF)
set sdc    $::env(CHECK_SDC)
set output $::env(CHECK_OUTPUT)
foreach file [list $spef $sdc] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
file mkdir $output

# ==== Cell classes ==========================================================

# The utilization check reads the layout and sorts every added cell by cause.
# It runs here in the same session, so that the clock cells and repair
# causes below are exactly those of its table.
source [file dirname [info script]]/utilization.tcl

# Fast corner views of the kit, as sign-off reads them
set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $views/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master [list $flow(lp_master) $flow(eb_master)] {
    read_liberty $views/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [plain [get_full_name $cell]] 1
}

# Cause of an added cell outside the clock network and repair, tested in the
# order of the utilization check
proc added_cause {inst} {
    set name   [plain [$inst getName]]
    set master [$inst getMaster]
    if {[string match spare_* $name]} {
        return spares
    } elseif {[$master getType] eq "CORE_ANTENNACELL" || [$master getName] eq $::flow(diode_cell)} {
        return diodes
    } elseif {[regexp {_tie(lo|hi)$} [$master getName]]} {
        return ties
    } elseif {[touches_port $inst] || [regexp {^(input|output)[0-9]+$} $name]} {
        return ports
    }
    return other
}

set repair_set {}
foreach inst $repair_cells {
    dict set repair_set [plain [$inst getName]] 1
}

set handle [open $output/cells.tsv w]
puts $handle [join {instance master area_um2 class synthesized step cause region} \t]
foreach inst [$block getInsts] {
    set name   [plain [$inst getName]]
    set master [$inst getMaster]
    set cause  -
    set region -
    if {[$master isBlock]} {
        set class macro
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set class fill
    } elseif {[dict exists $clock_cells $name]} {
        set class clock
    } elseif {[dict exists $repair_set $name]} {
        set class  repair
        set cause  [repair_cause $inst]
        set region [repair_region $inst]
    } elseif {[dict exists $registers $name]} {
        set class register
    } else {
        set class logic
    }
    set original [dict exists $synthesized $name]
    if {!$original && $class in {register logic}} {
        set cause [added_cause $inst]
    }
    puts $handle [join [list $name [$master getName] [format %.4f [area $master]] $class $original \
                            [added_by $name] $cause $region] \t]
}
close $handle

# ==== Nets ==================================================================

# One line per signal net: name, drivers and loads, each an instance pin or
# a port
set handle [open $output/nets.tsv w]
puts $handle [join {net drivers loads} \t]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers {}
    set loads   {}
    foreach iterm [$net getITerms] {
        set pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            lappend drivers $pin
        } elseif {[$iterm isInputSignal]} {
            lappend loads $pin
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers "port:[plain [$bterm getName]]"
        } else {
            lappend loads "port:[plain [$bterm getName]]"
        }
    }
    puts $handle [join [list [plain [$net getName]] [join $drivers " "] [join $loads " "]] \t]
}
close $handle

# ==== Fanout trees ==========================================================

# Each buffer of a placement fanout tree with the net it splits, that net's
# driver and the sinks of the whole tree
set handle [open $output/trees.tsv w]
puts $handle [join {buffer root driver sinks} \t]
foreach inst $repair_cells {
    if {[repair_cause $inst] ne "tree"} {
        continue
    }
    set root [tree_root $inst]
    set driver -
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$root getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver "port:[plain [$bterm getName]]"
        }
    }
    puts $handle [join [list [plain [$inst getName]] [plain [$root getName]] $driver [tree_sinks $root]] \t]
}
close $handle

# ==== Hold paths ============================================================

# The fast corner in functional mode, where hold repair was done
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# A driver that the SPEF covers only in part is timed on a broken network
with_output_to_variable annotation {
    report_parasitic_annotation
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no partial annotation count in the report of [file tail $spef]"
}
if {$partial > 0} {
    fail "$spef leaves $partial drivers partly unannotated"
}

set handle [open $output/hold.tsv w]
puts $handle [join {cell startpoint endpoint slack_ns} \t]
set hold_count 0
foreach inst $repair_cells {
    if {[repair_cause $inst] ne "hold"} {
        continue
    }
    incr hold_count
    set name [plain [$inst getName]]
    # Brackets are escaped, or the timer takes the name for a pattern
    set cell [get_cells -quiet [string map {\[ \\\[ \] \\\]} $name]]
    if {[llength $cell] != 1} {
        fail "timing finds [llength $cell] cells for $name"
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set paths [find_timing_paths -path_delay min -through $outputs -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $handle [join [list $name - - -] \t]
        continue
    }
    set path [lindex $paths 0]
    puts $handle [join [list $name [plain [get_full_name [get_property $path startpoint]]] \
                            [plain [get_full_name [get_property $path endpoint]]] \
                            [format %.4f [get_property $path slack]]] \t]
}
close $handle

puts "BREAKDOWN LAYOUT PASS: [llength [$block getInsts]] instances, [llength $repair_cells] repair cells, $hold_count for hold"
