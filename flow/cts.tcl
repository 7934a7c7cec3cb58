# ----------------------------------------------------------------------------
# cts.tcl   Clock trunk, clock trees and timing repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

open_stage $::env(FLOW_INPUT) 0

set block [ord::get_db_block]
set db    [ord::get_db]

# ==== core_clk trunk ========================================================

# core_clk enters at the middle of the south edge. A root buffer beside the
# pin drives a trunk north through the channel between event buffer macros 1
# and 2 to the middle of the central band. From there a balanced spine of
# three buffer levels runs east and west along the band to eight slices of
# the core. Each slice has a tap in the central band and a second one in the
# hit band, so that the hit registers are not reached round the latency
# pipeline macros. The tree builder works below the taps only, so the trunk
# stays as drawn.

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
        set hit_name core_clk_hit_tap[llength $::taps]
        set hit_buffer [clock_buffer $hit_name $x $::hit_y]
        set hit_net [clock_net ${hit_name}_net]
        $hit_net setSigType CLOCK
        [$hit_buffer findITerm A] connect $parent
        [$hit_buffer findITerm X] connect $hit_net
        lappend ::trunk_cells $hit_buffer
        lappend ::taps [list $net $west $east $parent $hit_net]
        return
    }
    spine $net $west [expr {($west + $east) / 2.0}] [expr {$level - 1}]
    spine $net [expr {($west + $east) / 2.0}] $east [expr {$level - 1}]
}

set taps {}
set trunk_cells [list $root]
spine $trunk $core_x0 $core_x1 $flow(spine_levels)

# Each register moves to a tap of its slice, in the hit band or below it.
# The SRAM clock pins join the net above the taps, one buffer and the tap's
# tree earlier than the registers, because their read data comes 6.4 to
# 6.6 ns after the clock and their inputs need up to 1 ns of hold.
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    foreach tap $taps {
        lassign $tap net west east parent hit_net
        if {$x < $east || $tap eq [lindex $taps end]} {
            $iterm disconnect
            if {[[[$iterm getInst] getMaster] isBlock]} {
                $iterm connect $parent
            } elseif {$y > $lp_top} {
                $iterm connect $hit_net
            } else {
                $iterm connect $net
            }
            break
        }
    }
}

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
set lane_net [clock_net link_clk_lanes]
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

# ==== Clock trees ===========================================================

set tap_nets {}
foreach tap $taps {
    lappend tap_nets [[lindex $tap 0] getName] [[lindex $tap 4] getName]
}
clock_tree_synthesis \
    -clk_nets [concat $tap_nets [[[$block findBTerm link_clk] getNet] getName] [[[$block findBTerm ring_clk] getNet] getName]] \
    -buf_list $flow(cts_buffers) \
    -root_buf $flow(cts_root_buffer) \
    -sink_clustering_size $flow(cts_cluster_size) \
    -sink_clustering_max_diameter $flow(cts_cluster_diameter) \
    {*}[flow_hook cts_options]

# The constraints are read again with propagated clocks before any repair,
# because port budgets follow the tree.
read_constraints 1
estimate_parasitics -placement

report_clock_slack "after the tree"

flow_hook tree_built
estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_latency -corner fast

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
        -buffer_name fwd_clk_delay$step -net_name fwd_clk_delay$step]
    estimate_parasitics -placement
    lassign [lane_window] new_setup new_hold
    if {min($new_setup, $new_hold) <= min($setup, $hold)} {
        remove_buffers [get_full_name $delay]
        estimate_parasitics -placement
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

# ==== Timing repair =========================================================

repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_slack "after repair"
report_design_area

save_stage 4_cts
