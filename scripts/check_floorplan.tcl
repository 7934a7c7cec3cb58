# ----------------------------------------------------------------------------
# check_floorplan.tcl   Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

set root     [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$root/build/flow/3_place.def"}]

source $root/flow/config.tcl

# ==== Targets ===============================================================

# Frozen outline, x0 y0 x1 y1 in um
set die_box           {0.0 0.0 4305.12 880.74}
set core_box          {10.08 11.34 4295.04 869.40}
set utilization_range {0.50 0.60}
set aspect_range      {4.5 5.5}
set least_halo        10.0
set signal_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer  TopMetal1
set chains_per_clock  {core_clk 6 link_clk 1 ring_clk 1}
set east_ports        {lane_out[0] lane_out[1] lane_out[2] lane_out[3] fwd_clk link_clk link_rst_n}
set core_ports        {^(trig_|rd_)|^(test_mode|scan_en|core_rst_n|core_clk)$}
set ring_ports        {^(chip_id|ring_)}
set spare_clusters    {hit 11 central 42 south 11 link 10}
set spare_name        {^spare_([a-z]+)_([0-9]+)_([0-9]+)_([a-z0-9]+)$}

# ==== Design ================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master [list $flow(lp_master) $flow(eb_master)] {
    set views [concat [glob -nocomplain $platform/lef/$master.lef] [glob -nocomplain $kit/sg13g2_sram/lef/$master.lef]]
    read_lef [lindex $views 0]
}
read_def $def_file

set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc pass {message} {
    puts "ok    $message"
}

proc um {value} {
    ord::dbu_to_microns $value
}

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# ==== Utilization and outline ===============================================

set die  [$block getDieArea]
set core [$block getCoreArea]

# Outline to the database unit
foreach {name box target} [list die $die $die_box core $core $core_box] {
    set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set wanted [lmap value $target {ord::microns_to_dbu $value}]
    set shown [join [lmap value $found {format %.2f [um $value]}]]
    if {$found ne $wanted} {
        fail "$name box ($shown) um is not the frozen outline ($target) um"
    } else {
        pass "$name box ($shown) um"
    }
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *fill* [$master getName]]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set message [format "utilization %.3f, core %.1f x %.1f um (aspect %.2f)" $utilization [um [$core dx]] [um [$core dy]] $aspect]
if {$utilization < [lindex $utilization_range 0] || $utilization > [lindex $utilization_range 1]} {
    fail "$message: utilization outside $utilization_range"
} elseif {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
    fail "$message: aspect outside $aspect_range"
} else {
    pass $message
}

# ==== Pins ==================================================================

proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box xMin] <= [$die xMin]} { return west }
    return inside
}

proc pin_x {name} {
    set box [[$::block findBTerm $name] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set sig  [$bterm getSigType]
    if {$sig in {POWER GROUND}} {
        continue
    }
    if {[string match {hit_in\[*} $name]} {
        set expected north
    } elseif {$name in $east_ports} {
        set expected east
    } else {
        set expected south
    }
    if {[pin_side $bterm] ne $expected} {
        lappend misplaced "$name ([pin_side $bterm], not $expected)"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $signal_layers} {
                lappend misplaced "$name on [[$box getTechLayer] getName]"
            }
        }
    }
}
if {[llength $misplaced]} {
    fail "pins off their side or layer: [join [lrange $misplaced 0 9] {, }]"
} else {
    pass "every pin on its edge: hits north, link east, the rest south"
}

set out_of_order 0
for {set strip 1} {$strip < 256} {incr strip} {
    if {[pin_x "hit_in\[$strip\]"] <= [pin_x "hit_in\[[expr {$strip - 1}]\]"]} {
        incr out_of_order
    }
}
if {$out_of_order} {
    fail "hit_in pins out of strip order at $out_of_order places"
} else {
    pass "hit_in pins in strip order from the west end"
}

# ==== South pin groups ======================================================

# Core and ring ports are centred on quarter boundaries, and each clock's
# scan pins run east from the west pin that the flow setting plans. A pin
# may sit half a track off its plan.
set track [ord::microns_to_dbu [expr {$flow(track_x_pitch) / 2.0 + 0.005}]]
set pitch [ord::microns_to_dbu $flow(pin_spacing)]
set quarter_width [expr {([lindex $core_box 2] - [lindex $core_box 0] - $flow(east_reserve)) / 4.0}]

set south {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [pin_side $bterm] eq "south"} {
        dict set south [$bterm getName] [pin_x [$bterm getName]]
    }
}

set groups {}
foreach {group pattern quarter} [list "core ports" $core_ports 2 "ring ports" $ring_ports 1] {
    set names [lmap name [dict keys $south] {
        if {![regexp $pattern $name]} continue
        set name
    }]
    set centre [ord::microns_to_dbu [expr {[lindex $core_box 0] + $quarter * $quarter_width}]]
    set half [expr {([llength $names] - 1) * $pitch / 2}]
    dict set groups $group [list $names [expr {$centre - $half}] [expr {$centre + $half}]]
}
foreach {clock west} $flow(scan_pin_west) {
    set names {}
    foreach chain [dict get $flow(scan_chains) $clock] {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set west [ord::microns_to_dbu $west]
    dict set groups "$clock scan" [list $names $west [expr {$west + ([llength $names] - 1) * $pitch}]]
}

set grouped {}
dict for {group plan} $groups {
    lassign $plan names west east
    lappend grouped {*}$names
    set missing [lmap name $names {
        if {[dict exists $south $name]} continue
        set name
    }]
    if {![llength $names] || [llength $missing]} {
        fail "south group $group: [llength $names] pins, [llength $missing] not on the south edge"
        continue
    }
    set xs [lmap name $names {dict get $south $name}]
    set first [tcl::mathfunc::min {*}$xs]
    set last  [tcl::mathfunc::max {*}$xs]
    set span [format "%.2f to %.2f um" [um $first] [um $last]]
    set intruders [lmap name [dict keys $south] {
        set x [dict get $south $name]
        if {$name in $names || $x < $first || $x > $last} continue
        set name
    }]
    if {[llength $intruders]} {
        set shown [join [lrange [lsort -dictionary $intruders] 0 4] {, }]
        if {[llength $intruders] > 5} {
            append shown " and [expr {[llength $intruders] - 5}] more"
        }
        fail "south group $group ($span) has pins of other groups between its ends: $shown"
    } elseif {$first < $west - $track || $last > $east + $track} {
        fail [format "south group %s (%s) leaves its plan of %.2f to %.2f um" $group $span [um $west] [um $east]]
    } else {
        pass "south group $group: [llength $names] pins from $span, together and as planned"
    }
}
set strays [lmap name [dict keys $south] {
    if {$name in $grouped} continue
    set name
}]
if {[llength $strays]} {
    fail "south pins in no group: [join $strays {, }]"
}

# ==== Macros ================================================================

proc quarter_of {inst} {
    regsub -all {[0-9]+x[0-9]+} [plain_name $inst] {} name
    lindex [regexp -all -inline {[0-9]+} $name] end
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach {master orientation row} [list $flow(lp_master) R0 latency $flow(eb_master) MX event] {
    set found [lsort -integer -index 0 [lmap inst $macros {
        if {[[$inst getMaster] getName] ne $master} continue
        list [quarter_of $inst] $inst
    }]]
    if {[llength $found] != 4} {
        fail "$row row: [llength $found] macros of $master, not 4"
        continue
    }
    set previous -1
    set before $failures
    foreach entry $found {
        lassign $entry quarter inst
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$inst getOrient] ne $orientation} {
            fail "[plain_name $inst] is [$inst getOrient], not $orientation"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "[plain_name $inst] is not fixed"
        }
        if {$centre <= $previous} {
            fail "[plain_name $inst] is not east of quarter [expr {$quarter - 1}]"
        }
        set west [pin_x "hit_in\[[expr {64 * $quarter}]\]"]
        set east [pin_x "hit_in\[[expr {64 * $quarter + 63}]\]"]
        if {$centre < $west || $centre > $east} {
            fail "[plain_name $inst] is not under the hit pins of quarter $quarter"
        }
        set previous $centre
    }
    if {$failures == $before} {
        pass "$row row: four $master, $orientation, in quarter order under the hit pins"
    }
}

set lp_bottom [tcl::mathfunc::min {*}[lmap inst $macros {
    if {[[$inst getMaster] getName] ne $flow(lp_master)} continue
    [$inst getBBox] yMin
}]]
set eb_top [tcl::mathfunc::max {*}[lmap inst $macros {
    if {[[$inst getMaster] getName] ne $flow(eb_master)} continue
    [$inst getBBox] yMax
}]]
if {$lp_bottom <= $eb_top} {
    fail "latency pipeline row is not north of the event buffer row"
} else {
    pass [format "central band of %.1f um between the macro rows" [um [expr {$lp_bottom - $eb_top}]]]
}

# ==== Keep-outs =============================================================

set halo [ord::microns_to_dbu $flow(macro_halo)]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders [plain_name $inst]
        }
    }
}
if {$flow(macro_halo) < $least_halo} {
    fail "macro halo of $flow(macro_halo) um is under $least_halo um"
} elseif {[llength $intruders]} {
    fail "[llength $intruders] cells inside a macro halo, such as [lindex $intruders 0]"
} else {
    pass "no cell within $flow(macro_halo) um of a macro"
}

# ==== Layers ================================================================

set layer_faults {}
foreach side {min_signal_layer max_signal_layer} {
    if {$flow($side) ni $signal_layers} {
        lappend layer_faults "flow setting $side is $flow($side)"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    lappend layer_faults "[$net getName] on TopMetal2"
                    break
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]
            && [[$decoder getLayer] getName] ni $signal_layers} {
            lappend layer_faults "[$net getName] on [[$decoder getLayer] getName]"
            break
        }
    }
}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend layer_faults "no supply pin $name"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                lappend layer_faults "$name pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
if {[llength $layer_faults]} {
    fail "layers: [join [lrange $layer_faults 0 9] {, }]"
} else {
    pass "signals on Metal1 to Metal5, supply pins on $supply_pin_layer, nothing on TopMetal2"
}

# ==== Scan chains ===========================================================

set twins [dict values $flow(scan_twins)]

proc net_of_port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return NULL
    }
    $bterm getNet
}

# Clock domain of every scan flop, through buffers, inverters and gates
set domain {}
set clock_nets {}
foreach clock [dict keys $chains_per_clock] {
    set queue [list [net_of_port $clock]]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        dict set clock_nets $net $clock
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_sdf} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set domain $inst $clock
            } elseif {[regexp {_(buf|inv|slgcp|lgcp)_} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
}

# Walk each chain from scan_in through SCD and Q, and through the buffers
# and inverter pairs that placement and repair put between them.
proc next_flop {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_sdf} $master] && [[$iterm getMTerm] getName] eq "SCD"} {
                return $inst
            }
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return NULL
}

proc reaches_port {net port} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return 0
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

set chained {}
set chain 0
set scan_wire 0
set farthest_end 0
dict for {clock count} $chains_per_clock {
    if {[llength [dict get $flow(scan_chains) $clock]] != $count} {
        fail "flow setting gives $clock [llength [dict get $flow(scan_chains) $clock]] chains, not $count"
    }
    set lengths {}
    for {set index 0} {$index < $count} {incr index; incr chain} {
        set length 0
        set foreign 0
        set flop [next_flop [net_of_port "scan_in\[$chain\]"]]
        set last NULL
        set points [list [centre [[$block findBTerm "scan_in\[$chain\]"] getBBox]]]
        while {$flop ne "NULL" && ![dict exists $chained $flop]} {
            dict set chained $flop $chain
            lappend points [centre [$flop getBBox]]
            incr length
            if {![dict exists $domain $flop] || [dict get $domain $flop] ne $clock} {
                incr foreign
            }
            set last $flop
            set flop [next_flop [[$flop findITerm Q] getNet]]
        }
        if {$length == 0} {
            fail "chain $chain: scan_in\[$chain\] reaches no scan flop"
        } elseif {![reaches_port [[$last findITerm Q] getNet] "scan_out\[$chain\]"]} {
            fail "chain $chain: ends at [plain_name $last], not at scan_out\[$chain\]"
        } elseif {$foreign} {
            fail "chain $chain: $foreign of $length flops are not on $clock"
        } else {
            foreach end [list [next_flop [net_of_port "scan_in\[$chain\]"]] $last] {
                if {[regexp $flow(sync_first_stage) [plain_name $end]]} {
                    fail "chain $chain ends on synchronizer stage [plain_name $end]"
                }
            }
            lappend points [centre [[$block findBTerm "scan_out\[$chain\]"] getBBox]]
            foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
                incr scan_wire [distance $from $to]
            }
            set farthest_end [expr {max($farthest_end, [distance [lindex $points 0] [lindex $points 1]],
                                        [distance [lindex $points end-1] [lindex $points end]])}]
        }
        lappend lengths $length
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
        fail "$clock chains unbalanced: $lengths flops"
    } else {
        pass "$clock: $count chains of $lengths flops"
    }
}

set flops 0
set loose {}
set enable_free {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        continue
    }
    incr flops
    if {![dict exists $chained $inst]} {
        lappend loose [plain_name $inst]
    }
    if {[[$inst findITerm SCE] getNet] eq "NULL"} {
        lappend enable_free [plain_name $inst]
    }
}
set plain_flops [llength [lmap inst [$block getInsts] {
    if {![regexp {^sg13g2_df} [[$inst getMaster] getName]] || [regexp $spare_name [plain_name $inst]]} continue
    set inst
}]]
if {[llength $loose] || $plain_flops || [llength $enable_free]} {
    fail "scan: [llength $loose] flops outside every chain, $plain_flops without scan, [llength $enable_free] with a free enable"
} else {
    pass "scan: all $flops flops in a chain, each enable connected"
}
pass [format "scan: %.0f um of chain from pin to pin, ends within %.0f um of their pins" [um $scan_wire] [um $farthest_end]]

# ==== Spare cells ===========================================================

# Regions as the flow lays its grid of clusters, in database units
set link_west 0
set lp_top    0
set eb_bottom [$core yMax]
foreach macro $macros {
    set box [$macro getBBox]
    set link_west [expr {max($link_west, [$box xMax] + $halo)}]
    switch [[$macro getMaster] getName] \
        $flow(lp_master) { set lp_top    [expr {max($lp_top, [$box yMax])}] } \
        $flow(eb_master) { set eb_bottom [expr {min($eb_bottom, [$box yMin])}] }
}
set spare_regions [dict create \
    hit     [list [$core xMin] [expr {$lp_top + $halo}] $link_west   [$core yMax]] \
    central [list [$core xMin] [expr {$eb_top + $halo}] $link_west   [expr {$lp_bottom - $halo}]] \
    south   [list [$core xMin] [$core yMin]             $link_west   [expr {$eb_bottom - $halo}]] \
    link    [list $link_west   [$core yMin]             [$core xMax] [$core yMax]]]

set labels {}
foreach name [concat [dict keys $flow(spare_cells)] [dict values $flow(spare_ties)]] {
    lappend labels [regsub {^sg13g2_} [regsub {_1$} $name {}] {}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A cell whose every output is open is a spare, whatever its name
set clusters {}
set used_spares {}
set faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [plain_name $inst]
    set outputs 0
    set driven 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                incr driven
            }
        }
    }
    if {![regexp $spare_name $name -> region row column label]} {
        if {$outputs && !$driven} {
            lappend faults "$name drives nothing but is not named as a spare"
        }
        continue
    }
    set prefix spare_${region}_${row}_${column}
    if {![dict exists $spare_regions $region] || $label ni $labels
        || [regsub {^sg13g2_} [regsub {_1$} [$master getName] {}] {}] ne $label} {
        lappend faults "$name ([$master getName]) is no cell of the cluster plan"
        continue
    }
    dict lappend clusters $region $prefix $label
    set box [$inst getBBox]
    lassign [dict get $spare_regions $region] x0 y0 x1 y1
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
        lappend faults "$name lies outside the $region region"
    }
    if {[string match tie* $label]} {
        continue
    }
    if {[dict exists $chained $inst]} {
        lappend faults "$name is in scan chain [dict get $chained $inst]"
    }

    # A spare that an ECO has wired drives a net and has no input on its
    # cluster's ties. A free one has every input tied and its output open.
    set tied 0
    set inputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal]} {
            continue
        }
        incr inputs
        if {$net eq "NULL"} {
            lappend faults "$name/[[$iterm getMTerm] getName] is open"
        } elseif {[dict exists $clock_nets $net]} {
            lappend faults "$name/[[$iterm getMTerm] getName] is on a [dict get $clock_nets $net] net"
        } elseif {[set tie [driver_of $net]] ne "NULL" && [regexp "^${prefix}_tie(lo|hi)\$" [plain_name $tie]]} {
            incr tied
        }
    }
    if {$driven && $tied == 0} {
        dict lappend used_spares $region $prefix $label
    } elseif {$driven} {
        lappend faults "$name drives a net with $tied of $inputs inputs still tied"
    } elseif {$tied != $inputs} {
        lappend faults "$name has [expr {$inputs - $tied}] inputs not tied in its cluster"
    }
}

set counts {}
dict for {region plan} $spare_clusters {
    set members {}
    if {[dict exists $clusters $region]} {
        foreach {prefix label} [dict get $clusters $region] {
            dict lappend members $prefix $label
        }
    }
    dict for {prefix found} $members {
        if {[lsort $found] ne [lsort $labels]} {
            lappend faults "$prefix holds [join [lsort $found] {, }], not [join [lsort $labels] {, }]"
        }
    }
    if {[dict size $members] != $plan} {
        lappend faults "$region region: [dict size $members] clusters, planned $plan"
    }
    lappend counts "$region [dict size $members]"
}
# Clusters with a wired cell count as used
set usage {}
dict for {region plan} $spare_clusters {
    set cells 0
    set prefixes {}
    if {[dict exists $used_spares $region]} {
        foreach {prefix label} [dict get $used_spares $region] {
            incr cells
            dict set prefixes $prefix 1
        }
    }
    lappend usage "$region [dict size $prefixes] used of $plan ($cells cells)"
}
if {[llength $faults]} {
    fail "spares: [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
} else {
    pass "spares: clusters of [join $labels {, }] by region [join $counts {, }], free cells tied and open, off chains and clocks"
    pass "spare clusters: [join $usage {, }]"
}

# ==== Verdict ===============================================================

if {$failures} {
    puts "check_floorplan: $failures failures in $def_file"
    exit 1
}
puts "check_floorplan: passed on $def_file"
exit 0
