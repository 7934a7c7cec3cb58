# ----------------------------------------------------------------------------
# cts.tcl   Clock trunk, clock trees and timing repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

open_stage $::env(FLOW_INPUT) 0

set block [ord::get_db_block]
set db    [ord::get_db]

# ==== Bands =================================================================

# The band regions steer global placement only. The legalizer keeps every
# cell outside a band's group out of its region, so clock and repair buffers
# would be pushed below the latency pipeline macros. The regions go here.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ==== core_clk trunk ========================================================

# core_clk enters at the middle of the south edge. A root buffer beside the
# pin drives a trunk north through the channel between event buffer macros 1
# and 2 to the middle of the central band. From there a balanced spine of
# three buffer levels runs east and west along the band to eight slices of
# the core. Each slice has a tap in the central band and a second one in the
# hit band, so that the hit registers are not reached round the latency
# pipeline macros. The tree builder works below the taps only, so the trunk
# stays as drawn. The clock gates of each slice and band hang on a gate tap
# of their own beside the register tap, so that the gate's delay can be
# matched on the register tap by a pad (see the tap balance below).

set core     [$block getCoreArea]
set core_x0  [ord::dbu_to_microns [$core xMin]]
set core_x1  [ord::dbu_to_microns [$core xMax]]
set core_y0  [ord::dbu_to_microns [$core yMin]]

set core_y1  [ord::dbu_to_microns [$core yMax]]

set lp_bottom {}
set lp_top    {}
set eb_top    {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] \
        $flow(lp_master) {
            lappend lp_bottom [ord::dbu_to_microns [$box yMin]]
            lappend lp_top    [ord::dbu_to_microns [$box yMax]]
        } \
        $flow(eb_master) {
            lappend eb_top    [ord::dbu_to_microns [$box yMax]]
        }
}
set lp_top [tcl::mathfunc::max {*}$lp_top]
set band_y [expr {([tcl::mathfunc::min {*}$lp_bottom] + [tcl::mathfunc::max {*}$eb_top]) / 2.0}]
set hit_y  [expr {($lp_top + $flow(macro_halo) + $core_y1) / 2.0}]

proc clock_buffer {name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $::flow(trunk_buffer)] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    odb::dbNet_create $::block $name
}

proc driver_iterm_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "nothing drives [$net getName]"
}

set port_net [[$block findBTerm core_clk] getNet]
set sinks    [$port_net getITerms]
set pin_box  [[$block findBTerm core_clk] getBBox]
set pin_x    [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

set root  [clock_buffer core_clk_root $pin_x [expr {$core_y0 + 20.0}]]
set trunk [clock_net core_clk_trunk]
[$root findITerm A] connect $port_net
[$root findITerm X] connect $trunk
$trunk setSigType CLOCK

# Spine levels halve the core width down to the taps
proc spine {parent west east level} {
    set x [expr {($west + $east) / 2.0}]
    set name core_clk_spine${level}_[expr {int($west)}]
    if {$level == 0} {
        set name core_clk_tap[llength $::taps]
    }
    set buffer [clock_buffer $name $x $::band_y]
    set net [clock_net ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    lappend ::trunk_cells $buffer
    if {$level == 0} {
        set index [llength $::taps]
        set nets [list $net]
        foreach {tap_name tap_x tap_y} [list core_clk_hit_tap$index $x $::hit_y \
                                            core_clk_gate_tap$index [expr {$x + $::flow(gate_tap_offset)}] $::band_y \
                                            core_clk_hit_gate_tap$index [expr {$x + $::flow(gate_tap_offset)}] $::hit_y] {
            set tap_buffer [clock_buffer $tap_name $tap_x $tap_y]
            set tap_net [clock_net ${tap_name}_net]
            $tap_net setSigType CLOCK
            [$tap_buffer findITerm A] connect $parent
            [$tap_buffer findITerm X] connect $tap_net
            lappend ::trunk_cells $tap_buffer
            lappend nets $tap_net
        }
        lassign $nets net hit_net gate_net hit_gate_net
        lappend ::taps [list $net $west $east $parent $hit_net $gate_net $hit_gate_net]
        return
    }
    spine $net $west [expr {($west + $east) / 2.0}] [expr {$level - 1}]
    spine $net [expr {($west + $east) / 2.0}] $east [expr {$level - 1}]
}

set taps {}
set trunk_cells [list $root]
spine $trunk $core_x0 $core_x1 $flow(spine_levels)

# ==== Channel crossings =====================================================

# The spine net of each slice pair feeds the hit band taps of both slices,
# which would cross the latency pipeline row wherever the router finds room.
# Each slice's crossing is planned instead: a buffer at the north mouth of
# the channel nearest the slice's hit band taps takes them over, so that
# the crossing is one straight wire up that channel. Two slices that share a
# channel get buffers side by side.
set lp_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $flow(lp_master)} {
        set box [$inst getBBox]
        lappend lp_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
}
set lp_boxes [lsort -real -index 0 $lp_boxes]
set channels {}
set west $core_x0
foreach box $lp_boxes {
    lappend channels [list $west [lindex $box 0]]
    set west [lindex $box 1]
}
lappend channels [list $west $core_x1]

set crossing_nets {}
set mouth_y [expr {$lp_top + $flow(macro_halo) + $flow(crossing_mouth)}]
foreach tap $taps {
    lassign $tap net west east parent hit_net gate_net hit_gate_net
    set hit_taps [lmap tap_net [list $hit_net $hit_gate_net] {[driver_iterm_of $tap_net] getInst}]
    lassign [[lindex $hit_taps 0] getLocation] x y
    set x [ord::dbu_to_microns $x]
    set ranked [lsort -real -index 2 [lmap channel $channels {
        list {*}$channel [expr {abs(([lindex $channel 0] + [lindex $channel 1]) / 2.0 - $x)}]
    }]]
    lassign [lindex $ranked 0] channel_west channel_east
    set middle [expr {($channel_west + $channel_east) / 2.0}]

    set index [expr {[llength $crossing_nets] / 2}]
    set buffer [clock_buffer core_clk_crossing$index [expr {$middle + ($x < $middle ? -10.0 : 10.0)}] $mouth_y]
    set crossing [clock_net core_clk_crossing${index}_net]
    $crossing setSigType CLOCK
    foreach inst $hit_taps {
        set iterm [$inst findITerm A]
        $iterm disconnect
        $iterm connect $crossing
    }
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $crossing
    lappend trunk_cells $buffer
    lappend crossing_nets [$parent getName] [$crossing getName]
    puts [format "crossing %d: %s to the hit band taps at %.1f um through the channel %.1f to %.1f um" \
              $index [$parent getName] $x $channel_west $channel_east]
}
set crossing_nets [lsort -unique $crossing_nets]

# ==== Clock gates ===========================================================

# Each clock gate sits at the middle of its bank and drives one level of
# buffers, each clocking at most flow(gate_group) flops that lie together.
# The gate cell has drive strength 1, and a bank spread over its entry
# would give it a clock slew well over the limit.
proc is_clock_gate {inst} {
    expr {[[$inst getMaster] getName] eq $::flow(clock_gate_cell)}
}

proc middle {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Groups are grown from the westmost flop left, each taking its nearest
# neighbours, so that a group's wire stays short.
proc flop_groups {iterms size} {
    set left [lmap iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        list $iterm $x $y
    }]
    set groups {}
    while {[llength $left]} {
        set left [lsort -integer -index 1 $left]
        lassign [lindex $left 0] seed x0 y0
        set near [lsort -integer -index 3 [lmap entry $left {
            lassign $entry iterm x y
            list $iterm $x $y [expr {abs($x - $x0) + abs($y - $y0)}]
        }]]
        lappend groups [lmap entry [lrange $near 0 [expr {$size - 1}]] {lindex $entry 0}]
        set left [lmap entry [lrange $near $size end] {lrange $entry 0 2}]
    }
    return $groups
}

set gate_buffers 0
foreach iterm $sinks {
    set gate [$iterm getInst]
    if {![is_clock_gate $gate]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set flops [lmap load [$gated_net getITerms] {
        if {![$load isInputSignal]} continue
        set load
    }]
    lassign [middle $flops] x y
    $gate setLocation $x $y
    set name [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
    set group_index 0
    set group_count [expr {([llength $flops] + $flow(gate_group) - 1) / $flow(gate_group)}]
    set group_size  [expr {([llength $flops] + $group_count - 1) / $group_count}]
    foreach group [flop_groups $flops $group_size] {
        lassign [middle $group] x y
        set buffer [insert_buffer -buffer_cell $flow(gate_buffer) \
            -load_pins [lmap load $group {get_pins [$load getName]}] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${name}_leaf$group_index -net_name ${name}_leaf${group_index}_net]
        set inst [$block findInst [get_full_name $buffer]]
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setSigType CLOCK
        incr group_index
        incr gate_buffers
    }
    $gated_net setSigType CLOCK
}
puts "clock gate buffers: $gate_buffers"

# Each register moves to a tap of its slice, in the hit band or below it.
# The SRAM clock pins join the spine two levels above the taps, ahead of the
# registers, because their read data comes 6.4 to 6.6 ns after the clock and
# their inputs need up to 1 ns of hold. How far ahead is set once the tree
# stands. The level just above the taps already drives the four taps of each
# of its two slices, the fanout limit of 8.
proc spine_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    error "nothing drives [$net getName]"
}

foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    foreach tap $taps {
        lassign $tap net west east parent hit_net gate_net hit_gate_net
        if {$x < $east || $tap eq [lindex $taps end]} {
            set inst [$iterm getInst]
            $iterm disconnect
            if {[[$inst getMaster] isBlock]} {
                $iterm connect [spine_input $parent]
            } elseif {[is_clock_gate $inst]} {
                $iterm connect [expr {$y > $lp_top ? $hit_gate_net : $gate_net}]
            } else {
                $iterm connect [expr {$y > $lp_top ? $hit_net : $net}]
            }
            break
        }
    }
}

# A slice or band without gates loses its gate tap
set kept_taps {}
foreach tap $taps {
    foreach position {5 6} {
        set net [lindex $tap $position]
        if {[llength [$net getITerms]] > 1} {
            continue
        }
        set buffer [[lindex [$net getITerms] 0] getInst]
        set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $buffer]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        lset tap $position NULL
    }
    lappend kept_taps $tap
}
set taps $kept_taps

# ==== Lane branch ===========================================================

# The four lane flops and the fwd_clk gate share one clock buffer beside the
# east pins, so that lanes and fwd_clk differ only by their own cells.
proc driver_cell {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            return [driver_cell [[$inst findITerm A] getNet]]
        }
        return $inst
    }
    error "nothing drives [$net getName]"
}

set lane_cells {}
foreach buffer {lane_out_0_buffer lane_out_1_buffer lane_out_2_buffer lane_out_3_buffer fwd_clkbuffer} {
    lappend lane_cells [driver_cell [[[$block findInst $buffer] findITerm A] getNet]]
}
set gate [lindex $lane_cells end]

set link_net [[$block findBTerm link_clk] getNet]
lassign [[[lindex $lane_cells 0] findITerm CLK] getAvgXY] found lane_x lane_y
set lane_branch [clock_buffer link_clk_lanes \
    [expr {[ord::dbu_to_microns $lane_x] - 20.0}] [ord::dbu_to_microns $lane_y]]
set lane_net [clock_net link_clk_lanes_net]
$lane_net setSigType CLOCK
[$lane_branch findITerm A] connect $link_net
[$lane_branch findITerm X] connect $lane_net
foreach inst $lane_cells {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $lane_net
}
lappend trunk_cells $lane_branch

detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
global_connect

# ==== Clock routing rule ====================================================

# The rule is given to every net above the leaf level before the tree is
# balanced, so that the tap, gate and SRAM balance below reads the lower
# capacitance of the spaced wires. Nets added by the balance get it too.
create_ndr -name $flow(clock_rule) -spacing $flow(clock_rule_spacing) -width *1

proc clock_drivers {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master] || $master eq $::flow(clock_gate_cell)} {
        return [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            $iterm getNet
        }]
    }
    return {}
}

proc rule_clock_nets {} {
    set rule [$::block findNonDefaultRule $::flow(clock_rule)]
    set nets [lmap root $::flow(clock_rule_roots) {[$::block findBTerm $root] getNet}]
    set count 0
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set below {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend below {*}[clock_drivers [$iterm getInst]]
            }
        }
        if {[llength $below]} {
            $net setNonDefaultRule $rule
            incr count
        } elseif {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
        lappend nets {*}$below
    }
    return $count
}

proc estimate_clock_parasitics {} {
    rule_clock_nets
    estimate_parasitics -placement
}

# ==== Clock trees ===========================================================

set tap_nets {}
foreach tap $taps {
    foreach net [concat [lindex $tap 0] [lrange $tap 4 6]] {
        if {$net ne "NULL"} {
            lappend tap_nets [$net getName]
        }
    }
}
clock_tree_synthesis \
    -clk_nets [concat $tap_nets [[[$block findBTerm link_clk] getNet] getName] [[[$block findBTerm ring_clk] getNet] getName]] \
    -buf_list $flow(cts_buffers) \
    -root_buf $flow(cts_root_buffer) \
    -sink_clustering_size $flow(cts_cluster_size) \
    -sink_clustering_max_diameter $flow(cts_cluster_diameter) \
    -apply_ndr none \
    {*}[flow_hook cts_options]
puts "clock routing rule on [rule_clock_nets] nets"

# The constraints are read again with propagated clocks before any repair,
# because port budgets follow the tree.
read_constraints 1
estimate_clock_parasitics

report_clock_slack "after the tree"

flow_hook tree_built
estimate_clock_parasitics

# ==== Tap balance ===========================================================

# The builder balances each tap on its own, so a tap with few sinks, such as
# the one at the east end, comes out a level early. Buffers go in behind the
# early taps until each lies within flow(tap_balance) of the latest. Arrivals
# are those of the slow corner.
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
        set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![[$inst getMaster] isBlock]} {
            lappend pins $pin [$inst findITerm [get_property $pin lib_pin_name]]
        }
    }
    return $pins
}

proc tap_arrivals {names} {
    set found {}
    foreach {pin iterm} [register_clock_pins] {
        set net [$iterm getNet]
        while {[$net getName] ni $names} {
            set driver [driver_iterm $net]
            if {$driver eq ""} {
                break
            }
            set inst [$driver getInst]
            set net [[$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]] getNet]
        }
        if {[$net getName] in $names} {
            dict lappend found [$net getName] [get_property $pin arrival_max_rise]
        }
    }
    dict map {name times} $found {
        expr {[tcl::mathop::+ {*}$times] / [llength $times]}
    }
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [get_pins [$iterm getName]]
        }
    }
    return $loads
}

# A later pad goes behind those already in place, which repairs must keep
proc chain_end {net} {
    set loads [net_loads $net]
    if {[llength $loads] == 1} {
        set inst [$::block findInst [get_full_name [get_cells -of_objects [lindex $loads 0]]]]
        if {[$inst isDoNotTouch]} {
            return [chain_end [[$inst findITerm X] getNet]]
        }
    }
    return $net
}

# The latest tap at the start of a call is the target, so that a pad that
# comes out longer than the tolerance does not raise the target further.
proc balance_taps {} {
    set target [tcl::mathfunc::max {*}[dict values [tap_arrivals $::tap_nets]]]
    for {set round 1} {$round <= $::flow(tap_pad_rounds)} {incr round} {
        set padded 0
        dict for {name mean} [tap_arrivals $::tap_nets] {
            if {$target - $mean <= $::flow(tap_balance)} {
                continue
            }
            set net [chain_end [$::block findNet $name]]
            lassign [[[driver_iterm $net] getInst] getLocation] x y
            set pad [insert_buffer -buffer_cell $::flow(clock_delay_buffer) -load_pins [net_loads $net] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${name}_pad -net_name ${name}_pad_net]
            [$::block findInst [get_full_name $pad]] setDoNotTouch 1
            puts [format "tap %s: %.3f ns, %.3f ns before %.3f ns, padded" $name $mean [expr {$target - $mean}] $target]
            incr padded
        }
        if {!$padded} {
            break
        }
        estimate_clock_parasitics
    }
}

balance_taps

# ==== Gate balance ==========================================================

# Within a gate tap, a gate that drives few buffers or short wires clocks
# its bank earlier than the rest. Small buffers go in front of the clock pin
# of each gate whose bank lies more than flow(gate_balance) before the
# latest bank or register tap, and the register taps follow the latest bank.
proc gate_arrivals {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![is_clock_gate $inst] || [[[$inst findITerm CLK] getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set times {}
        foreach leaf [net_loads [[$inst findITerm GCLK] getNet]] {
            set leaf_inst [$::block findInst [get_full_name [get_cells -of_objects $leaf]]]
            if {[is_clock_gate $leaf_inst] || [$leaf_inst findITerm X] eq "NULL"} {
                lappend times [get_property $leaf arrival_max_rise]
                continue
            }
            foreach pin [net_loads [[$leaf_inst findITerm X] getNet]] {
                lappend times [get_property $pin arrival_max_rise]
            }
        }
        if {[llength $times]} {
            dict set found $inst [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }
    return $found
}

proc balance_gates {} {
    set means [concat [dict values [gate_arrivals]] [dict values [tap_arrivals $::tap_nets]]]
    set target [tcl::mathfunc::max {*}$means]
    for {set round 1} {$round <= $::flow(gate_pad_rounds)} {incr round} {
        set padded 0
        dict for {inst mean} [gate_arrivals] {
            if {$target - $mean <= $::flow(gate_balance)} {
                continue
            }
            set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
            lassign [$inst getLocation] x y
            set pad [insert_buffer -buffer_cell $::flow(gate_pad_buffer) -load_pins [get_pins [$inst getName]/CLK] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${name}_pad -net_name ${name}_pad_net]
            [$::block findInst [get_full_name $pad]] setDoNotTouch 1
            incr padded
        }
        puts [format "gate balance round %d: %d gates padded towards %.3f ns" $round $padded $target]
        if {!$padded} {
            break
        }
        estimate_clock_parasitics
    }
}

balance_gates
balance_taps
detailed_placement

# ==== fwd_clk against the lanes ============================================

# The lanes must change within their window about the fwd_clk edge at both
# corners. Delay cells go in front of the gate's clock pin while they bring
# the lanes nearer the middle of that window, judged by the worse of setup
# and hold over the slow and the fast corner.
proc lane_window {} {
    set lanes [get_ports {lane_out[*]}]
    set setup {}
    set hold  {}
    foreach corner {slow fast} {
        lappend setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -to $lanes] 0] slack]
        lappend hold  [get_property [lindex [find_timing_paths -path_delay min -corner $corner -to $lanes] 0] slack]
    }
    list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]
}

set gate_clock [get_pins -of_objects [get_cells [$gate getName]] -filter "name == CLK"]

lassign [lane_window] setup hold
puts [format "lane window: setup %.3f ns, hold %.3f ns" $setup $hold]
for {set step 1} {$step <= $flow(fwd_delay_steps) && $setup < $hold} {incr step} {
    set delay [insert_buffer -buffer_cell $flow(fwd_delay_cell) -load_pins $gate_clock \
        -buffer_name fwd_clk_delay$step -net_name fwd_clk_delay${step}_net]
    estimate_clock_parasitics
    lassign [lane_window] new_setup new_hold
    if {min($new_setup, $new_hold) <= min($setup, $hold)} {
        remove_buffers [get_full_name $delay]
        estimate_clock_parasitics
        break
    }
    [$block findInst [get_full_name $delay]] setDoNotTouch 1
    set setup $new_setup
    set hold  $new_hold
    puts [format "lane window after %d delay cells: setup %.3f ns, hold %.3f ns" $step $setup $hold]
}
detailed_placement

# Repairs leave the lane flops, the gate and their outputs as they are now
foreach inst $lane_cells {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

mark_added cts_tree

# ==== Setup repair ==========================================================

repair_timing -setup -setup_margin $flow(setup_margin)
estimate_clock_parasitics
mark_added cts_setup

# ==== Macro clocks ==========================================================

# Buffers go in front of each macro's clock pins, one at a time, while the
# macro lies more than flow(macro_clock_lead) ahead of the latest register,
# so that the skew over all sinks stays in its limit. A buffer that would
# leave the macro's read data less than flow(macro_read_slack) of setup
# slack is taken out again. This comes after setup repair, because the
# buffers on the event buffer's read data are only sized there.
proc latest_register {} {
    set latest 0.0
    foreach {pin iterm} [register_clock_pins] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

proc macro_clock_state {macro pins} {
    set arrival 0.0
    foreach pin $pins {
        set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    }
    set path [find_timing_paths -path_delay max -corner slow -from $macro]
    list $arrival [get_property $path slack]
}

proc lead_macros {} {
    incr ::macro_rounds
    set latest [latest_register]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set macro [get_cells [$inst getName]]
        set pins {}
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend pins [get_pins [$iterm getName]]
                lassign [$iterm getAvgXY] found x y
                lappend xs [ord::dbu_to_microns $x]
                lappend ys [ord::dbu_to_microns $y]
            }
        }
        set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        lassign [macro_clock_state $macro $pins] arrival slack
        set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
        for {set step 1} {$step <= $::flow(macro_clock_steps) && $latest - $arrival > $::flow(macro_clock_lead)} {incr step} {
            set buffer [insert_buffer -buffer_cell $::flow(clock_delay_buffer) -load_pins $pins -location $location \
                -buffer_name ${name}_clock${::macro_rounds}_$step -net_name ${name}_clock${::macro_rounds}_${step}_net]
            estimate_clock_parasitics
            lassign [macro_clock_state $macro $pins] new_arrival new_slack
            if {$new_slack < $::flow(macro_read_slack)} {
                remove_buffers [get_full_name $buffer]
                estimate_clock_parasitics
                break
            }
            [$::block findInst [get_full_name $buffer]] setDoNotTouch 1
            set arrival $new_arrival
            set slack $new_slack
        }
        puts [format "macro %s: clock %.3f ns, %.3f ns before the latest register, read slack %.3f ns" \
            [$inst getName] $arrival [expr {$latest - $arrival}] $slack]
    }
}

set macro_rounds 0
lead_macros

# The macro buffers change the load on the spine, so the branches are evened
# out once more, and the macros follow them.
balance_gates
balance_taps
lead_macros
detailed_placement
mark_added cts_macro_clocks

report_clock_latency -corner slow
report_clock_latency -corner fast

# ==== Timing repair =========================================================

repair_timing -setup -setup_margin $flow(setup_margin)
mark_added cts_setup
repair_timing -hold -hold_margin $flow(hold_margin)
mark_added cts_hold
detailed_placement
check_placement -verbose
global_connect

estimate_clock_parasitics
report_clock_latency -corner slow
report_clock_slack "after repair"
report_design_area

save_stage 4_cts
