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

# Repair buffers and delay cells of a final layout, the target of release 1.3
set repair_limit 10000
set clock_ports  {core_clk link_clk ring_clk}

proc stop {message} {
    puts "FAIL: $message"
    puts "UTILIZATION FAIL"
    exit 1
}

# The final layout comes with the step that added each cell
set origins [expr {[info exists ::env(CHECK_ORIGINS)] ? $::env(CHECK_ORIGINS) : ""}]

foreach file [concat [list $def $netlist] $origins] {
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
    spares    "spare cells"
    repair    "repair buffers and delay cells"
    clock     "clock tree cells"
    ties      "tie cells"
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

set repair_cells {}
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
    if {[string match spare_* $name]} {
        charge spares $now
    } elseif {[$master getType] eq "CORE_ANTENNACELL" || $type eq $flow(diode_cell)} {
        charge diodes $now
    } elseif {[regexp {_tie(lo|hi)$} $type]} {
        charge ties $now
    } elseif {[dict exists $clock_cells $name]} {
        charge clock $now
    } elseif {[touches_port $inst] || [regexp {^(input|output)[0-9]+$} $name]} {
        charge ports $now
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $type]} {
        charge repair $now
        lappend repair_cells $inst
    } else {
        charge other $now
    }
}
dict for {name master} $synthesized {
    if {![dict exists $layout $name] && ![[$db findMaster $master] isBlock]} {
        charge removed [expr {-[master_area $master]}]
    }
}

# ==== Repair cells by cause and region ======================================

# The step that added a cell and the name that the repair gave it tell the
# cause. Buffers that timing-driven placement adds all carry one name, and
# those are split by the sinks of the tree they belong to: over the fanout
# limit of 8 it is a fanout tree, otherwise a long wire driven for its slew
# and load.
set repair_causes {
    hold      "hold"
    setup     "setup"
    slew      "slew on long wires"
    load      "capacitance on long wires"
    length    "wire length"
    fanout    "fanout"
    placement "slew and load, timing-driven placement"
    tree      "fanout, timing-driven placement"
    crosstalk "drivers exposed to crosstalk"
}

proc added_by {name} {
    if {![dict exists $::added $name]} {
        stop "$name has no step in $::origins"
    }
    dict get $::added $name
}

proc added_buffer {inst} {
    expr {![dict exists $::synthesized [plain [$inst getName]]]
          && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]}
}

proc tree_sinks {net} {
    if {[dict exists $::sinks $net]} {
        return [dict get $::sinks $net]
    }
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[added_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    incr count [tree_sinks [$out getNet]]
                }
            }
        } else {
            incr count
        }
    }
    dict set ::sinks $net $count
    return $count
}

proc tree_root {inst} {
    while {1} {
        set input [lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
        }] 0]
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![added_buffer $driver]} {
            return $input
        }
        set inst $driver
    }
}

proc repair_cause {inst} {
    set name [plain [$inst getName]]
    set step [added_by $name]
    switch -regexp -- $name {
        {^hold}       { return hold }
        {^load_slew}  { return slew }
        {^max_cap}    { return load }
        {^max_length} { return length }
        {^fanout}     { return fanout }
    }
    if {[string match *_driver $step]} {
        return crosstalk
    }
    if {[string match *dlygate* [[$inst getMaster] getName]] || [string match *_hold $step]} {
        return hold
    }
    if {[string match 5_eco*_plain $step]} {
        return setup
    }
    if {[string match *_setup $step] || ($step eq "routed_repair" && [regexp {^(rebuffer|split|clone)} $name])} {
        return setup
    }
    if {$step eq "place_global"} {
        return [expr {[tree_sinks [tree_root $inst]] > 8 ? "tree" : "placement"}]
    }
    if {[string match *_design $step]} {
        return [expr {[tree_sinks [tree_root $inst]] > 8 ? "fanout" : "slew"}]
    }
    stop "$name ([[$inst getMaster] getName]) was added by $step under no known cause"
}

# Bands from north to south between the macro rows, and the link region east
# of the last macro
proc repair_region {inst} {
    lassign [inst_centre $inst] x y
    if {$x > $::macro_east} {
        return link
    }
    foreach {region bottom} [list hit $::lp_top latency $::lp_bottom central $::eb_top buffer $::eb_bottom] {
        if {$y > $bottom} {
            return $region
        }
    }
    return south
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set repair_regions {hit latency central buffer south link}
if {$origins ne ""} {
    set added {}
    set handle [open $origins]
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 2} {
            stop "line of $origins reads '$line'"
        }
        dict set added [plain [lindex $line 0]] [lindex $line 1]
    }
    close $handle

    set lp_top 0.0
    set lp_bottom 1e9
    set eb_top 0.0
    set eb_bottom 1e9
    set macro_east 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set top    [ord::dbu_to_microns [$box yMax]]
        set bottom [ord::dbu_to_microns [$box yMin]]
        set macro_east [expr {max($macro_east, [ord::dbu_to_microns [$box xMax]])}]
        if {[[$inst getMaster] getName] eq $flow(lp_master)} {
            set lp_top    [expr {max($lp_top, $top)}]
            set lp_bottom [expr {min($lp_bottom, $bottom)}]
        } else {
            set eb_top    [expr {max($eb_top, $top)}]
            set eb_bottom [expr {min($eb_bottom, $bottom)}]
        }
    }

    set sinks {}
    foreach key [dict keys $repair_causes] {
        foreach region $repair_regions {
            set repair_count($key,$region) 0
            set repair_area($key,$region)  0.0
        }
    }
    foreach inst $repair_cells {
        set key    [repair_cause $inst]
        set region [repair_region $inst]
        incr repair_count($key,$region)
        set repair_area($key,$region) [expr {$repair_area($key,$region) + [area [$inst getMaster]]}]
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
if {$origins ne ""} {
    puts "Repair buffers and delay cells by cause and region (cells, um2)"
    puts ""
    puts [format "%-38s %s %13s" "Cause" [join [lmap region $repair_regions {format %13s $region}]] "total"]
    set column_count {}
    set column_area  {}
    foreach region $repair_regions {
        dict set column_count $region 0
        dict set column_area  $region 0.0
    }
    set all_count 0
    set all_area  0.0
    foreach {key label} $repair_causes {
        set row_count 0
        set row_area  0.0
        set cells {}
        foreach region $repair_regions {
            lappend cells [format %13s [format "%d %.0f" $repair_count($key,$region) $repair_area($key,$region)]]
            incr row_count $repair_count($key,$region)
            set row_area [expr {$row_area + $repair_area($key,$region)}]
            dict incr column_count $region $repair_count($key,$region)
            dict set column_area $region [expr {[dict get $column_area $region] + $repair_area($key,$region)}]
        }
        puts [format "%-38s %s %13s" $label [join $cells] [format "%d %.0f" $row_count $row_area]]
        incr all_count $row_count
        set all_area [expr {$all_area + $row_area}]
    }
    puts [format "%-38s %s %13s" "total" \
              [join [lmap region $repair_regions {format %13s [format "%d %.0f" [dict get $column_count $region] [dict get $column_area $region]]}]] \
              [format "%d %.0f" $all_count $all_area]]
    puts ""
    if {$all_count != $count(repair)} {
        stop "the causes hold $all_count repair cells, not $count(repair)"
    }
    if {$all_count > $repair_limit} {
        stop "$all_count repair cells in the final layout, over the target of $repair_limit"
    }
}

puts [format "UTILIZATION PASS: %.2f%% of the core in %s, standard cells %.2f%%" \
          [expr {100.0 * $utilization}] [file tail $def] [expr {100.0 * $cell_area / $core_area}]]
