# ----------------------------------------------------------------------------
# utilization.tcl   Layout utilization against the starting figure
# ----------------------------------------------------------------------------

set root     [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def      $::env(CHECK_DEF)
set netlist  $::env(CHECK_SYNTH)

source $root/flow/config.tcl

# ==== Targets ===============================================================

# The outline is frozen, so utilization is a result. A move of more than one
# point from the specification's start is reported with its causes and does
# not fail the check.
set start_figure 0.52
set notable_move 0.01
set clock_ports  {core_clk link_clk ring_clk}

proc stop {message} {
    puts "FAIL: $message"
    puts "UTILIZATION FAIL"
    exit 1
}

foreach file [list $def $netlist] {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}

# ==== Layout ================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master [list $flow(lp_master) $flow(eb_master)] {
    set views [concat [glob -nocomplain $platform/lef/$master.lef] [glob -nocomplain $kit/sg13g2_sram/lef/$master.lef]]
    read_lef [lindex $views 0]
}
read_def $def

set db    [ord::get_db]
set block [ord::get_db_block]

proc area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc master_area {name} {
    area [$::db findMaster $name]
}

proc plain {name} {
    string map {\\ {}} $name
}

# The figure means something only over the core of the flow settings
set core  [$block getCoreArea]
set found [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]
set core_width  [expr {[lindex $found 2] - [lindex $found 0]}]
set core_height [expr {[lindex $found 3] - [lindex $found 1]}]
set core_area   [expr {$core_width * $core_height}]
foreach value $found wanted $flow(core_area) {
    if {abs($value - $wanted) > 1e-3} {
        stop [format "core of %s is (%s) um, not the flow settings' (%s) um" $def \
                  [join [lmap value $found {format %.2f $value}]] $flow(core_area)]
    }
}

set layout     {}
set cell_area  0.0
set macro_area 0.0
set macros     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        incr macros
        continue
    }
    set cell_area [expr {$cell_area + [area $master]}]
    dict set layout [plain [$inst getName]] $inst
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# ==== Synthesized netlist ===================================================

# Every statement that opens with a word other than a declaration is taken as
# an instance, and its master must be a known cell.
set synthesized {}
set unknown {}
set handle [open $netlist]
while {[gets $handle line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]} {
        continue
    }
    if {$master in {module input output inout wire reg assign}} {
        continue
    }
    if {[$db findMaster $master] eq "NULL"} {
        lappend unknown $master
        continue
    }
    dict set synthesized [plain [string trimleft $name \\]] $master
}
close $handle
if {[dict size $synthesized] == 0 || [llength $unknown]} {
    stop "$netlist gives [dict size $synthesized] instances, with [llength $unknown] of unknown masters ([lrange [lsort -unique $unknown] 0 4])"
}

set synthesized_area 0.0
dict for {name master} $synthesized {
    if {![[$db findMaster $master] isBlock]} {
        set synthesized_area [expr {$synthesized_area + [master_area $master]}]
    }
}
set synthesized_utilization [expr {($synthesized_area + $macro_area) / $core_area}]

# ==== Clock network =========================================================

# Buffers, inverters and gates reached from the clock ports, up to the sinks
set clock_cells {}
set queue [lmap port $clock_ports {[$block findBTerm $port] getNet}]
set seen {}
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
            continue
        }
        dict set clock_cells [plain [$inst getName]] 1
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
                lappend queue [$out getNet]
            }
        }
    }
}

# ==== Causes ================================================================

set causes {
    scan      "scan flops in place of plain flops"
    sizing    "cells resized by repair"
    ports     "port and lane buffers"
    repair    "repair buffers and delay cells"
    clock     "clock tree cells"
    ties      "tie cells split per pin"
    diodes    "antenna diodes"
    other     "other added cells"
    removed   "synthesized cells taken out"
}
foreach {key label} $causes {
    set change($key) 0.0
    set count($key)  0
}

proc charge {key delta} {
    set ::change($key) [expr {$::change($key) + $delta}]
    incr ::count($key)
}

proc touches_port {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] && [$net getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

dict for {name inst} $layout {
    set master [$inst getMaster]
    set now [area $master]
    if {[dict exists $synthesized $name]} {
        set before [dict get $synthesized $name]
        set expected $before
        if {[dict exists $flow(scan_twins) $before]} {
            set expected [dict get $flow(scan_twins) $before]
            charge scan [expr {[master_area $expected] - [master_area $before]}]
        }
        if {[$master getName] ne $expected} {
            charge sizing [expr {$now - [master_area $expected]}]
        }
        continue
    }
    set type [$master getName]
    if {[$master getType] eq "CORE_ANTENNACELL" || $type eq $flow(diode_cell)} {
        charge diodes $now
    } elseif {[regexp {_tie(lo|hi)$} $type]} {
        charge ties $now
    } elseif {[dict exists $clock_cells $name]} {
        charge clock $now
    } elseif {[touches_port $inst]} {
        charge ports $now
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $type]} {
        charge repair $now
    } else {
        charge other $now
    }
}
dict for {name master} $synthesized {
    if {![dict exists $layout $name] && ![[$db findMaster $master] isBlock]} {
        charge removed [expr {-[master_area $master]}]
    }
}

# ==== Report ================================================================

proc points {value} {
    format %+.2f [expr {100.0 * $value}]
}

set move [expr {$utilization - $start_figure}]

puts "Utilization of $def"
puts ""
puts [format "%-38s %12s %9s" "Area" "um2" "core %"]
puts [format "%-38s %12.0f %9.2f" [format "core, %.2f x %.2f um" $core_width $core_height] $core_area 100.0]
puts [format "%-38s %12.0f %9.2f" "standard cells, [dict size $layout]" $cell_area [expr {100.0 * $cell_area / $core_area}]]
puts [format "%-38s %12.0f %9.2f" "macros, $macros" $macro_area [expr {100.0 * $macro_area / $core_area}]]
puts [format "%-38s %12.0f %9.2f" "cells and macros" [expr {$cell_area + $macro_area}] [expr {100.0 * $utilization}]]
puts [format "%-38s %12s %9.2f" "specification start" "" [expr {100.0 * $start_figure}]]
puts ""
puts [format "%-38s %7s %12s %9s" "Move from the start" "cells" "um2" "points"]
puts [format "%-38s %7d %12.0f %9s" "synthesized netlist over this core" [dict size $synthesized] \
          [expr {$synthesized_area + $macro_area}] [points [expr {$synthesized_utilization - $start_figure}]]]
set explained [expr {$synthesized_utilization - $start_figure}]
foreach {key label} $causes {
    puts [format "%-38s %7d %12.0f %9s" $label $count($key) $change($key) [points [expr {$change($key) / $core_area}]]]
    set explained [expr {$explained + $change($key) / $core_area}]
}
puts [format "%-38s %7s %12s %9s" "total" "" "" [points $move]]
puts ""

# The causes cover every instance, so they must add up to the move
if {abs($explained - $move) > 1e-6} {
    stop [format "the causes add up to %s points, not to the move of %s" [points $explained] [points $move]]
}

if {abs($move) > $notable_move} {
    set named [list [list "the synthesized netlist with plain flops" [expr {$synthesized_utilization - $start_figure}]]]
    foreach {key label} $causes {
        lappend named [list $label [expr {$change($key) / $core_area}]]
    }
    set named [lsort -real -decreasing -index 2 [lmap entry $named {list {*}$entry [expr {abs([lindex $entry 1])}]}]]
    puts [format "NOTE: utilization %.1f%% lies %s points from the start of %.0f%%, the largest parts being %s" \
              [expr {100.0 * $utilization}] [points $move] [expr {100.0 * $start_figure}] \
              [join [lmap entry [lrange $named 0 2] {format "%s (%s)" [lindex $entry 0] [points [lindex $entry 1]]}] ", "]]
}
puts [format "UTILIZATION PASS: %.2f%% of the core in %s, standard cells %.2f%%" \
          [expr {100.0 * $utilization}] [file tail $def] [expr {100.0 * $cell_area / $core_area}]]
