# ----------------------------------------------------------------------------
# place.tcl   Global placement, scan chains, repair, legalization
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl

open_stage $::env(FLOW_INPUT) 0

set block [ord::get_db_block]

# ==== Macro legality ========================================================

set core       [$block getCoreArea]
set grid       [[ord::get_db_tech] getManufacturingGrid]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros     {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        error "macro $name is off the placement grid"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
            && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "macro $name overlaps [$other getName]"
        }
    }
}

# ==== Link outputs ==========================================================

# The four lanes and fwd_clk each leave through one output buffer of the same
# type, beside their pins, so that the lane flops and the fwd_clk gate drive
# equal loads. Buffers that synthesis put in front of these pins go first.
proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "nothing drives [$net getName]"
}

proc link_output {port} {
    set block  [ord::get_db_block]
    set bterm  [$block findBTerm $port]
    set net    [$bterm getNet]
    set driver [output_driver $net]
    while {[regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        set input [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        foreach iterm [$input getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        foreach other [$input getBTerms] {
            $other disconnect
            $other connect $net
        }
        odb::dbNet_destroy $input
        set driver [output_driver $net]
    }

    # The port keeps its net, and the driver with any other loads moves to a
    # new one in front of the buffer.
    set name   [regsub -all {[][]} $port _]
    set source [odb::dbNet_create $block ${name}source]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::flow(lane_buffer)] ${name}buffer]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $source
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    list [$driver getInst] $buffer
}

proc place_beside_pin {port cells} {
    set block [ord::get_db_block]
    set pin_box [[$block findBTerm $port] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$pin_y >= [$box yMin] && $pin_y < [$box yMax]} {
            break
        }
    }
    set x [$box xMax]
    foreach inst [lreverse $cells] {
        set x [expr {$x - [[$inst getMaster] getWidth]}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        set x [expr {$x - [[$row getSite] getWidth]}]
    }
}

# The lane flops take their stronger size, so that their clock-to-output
# stays near the gate's. The buffers are kept from repair. The flops and the
# gate stay free until the tree is built, since stitching and the tree
# builder must still reach them.
foreach port {lane_out[0] lane_out[1] lane_out[2] lane_out[3] fwd_clk} {
    set cells [link_output $port]
    set driver [lindex $cells 0]
    set stronger [[ord::get_db] findMaster [regsub {_1$} [[$driver getMaster] getName] _2]]
    if {$stronger ne "NULL" && [[$driver getMaster] getName] ne [$stronger getName]} {
        $driver swapMaster $stronger
    }
    place_beside_pin $port $cells
    [lindex $cells end] setDoNotTouch 1
}
global_connect

# ==== Bands =================================================================

# The hit and strip mask registers stay in the band under the hit pins, the
# trigger, read and ring port registers in the band along the south pins, and
# the link domain east of the last macros. All are inclusive regions, so other
# cells may share them.
proc band_region {name west bottom east top insts} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west $bottom $east $top
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts "band $name: [llength $insts] cells"
}

proc port_registers {ports} {
    set found {}
    foreach port $ports {
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {D Q}} {
                lappend found $inst
            }
        }
    }
    lsort -unique $found
}

# Logic that serves only band cells joins the band too, or the placer leaves
# it in the central band and the hit wires run down a channel and back.
proc with_fanin_cone {registers} {
    set members {}
    foreach inst $registers {
        dict set members $inst 1
    }
    set queue $registers
    while {[llength $queue]} {
        set inst  [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set cell [$driver getInst]
                if {[dict exists $members $cell] || [regexp {^sg13g2_s?df} [[$cell getMaster] getName]]
                    || [[$cell getMaster] isBlock]} {
                    continue
                }
                set exclusive 1
                foreach out [$cell getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                        continue
                    }
                    if {[llength [[$out getNet] getBTerms]]} {
                        set exclusive 0
                    }
                    foreach load [[$out getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                            set exclusive 0
                        }
                    }
                }
                if {$exclusive} {
                    dict set members $cell 1
                    lappend queue $cell
                }
            }
        }
    }
    dict keys $members
}

# Logic whose inputs all come from band cells, such as the votes of the
# triplicated strip mask, joins the band as well. Left out, the votes sat in
# the channel mouths beside the latency pipeline macros, and three wires a
# mask bit ran there through the macro corners.
proc with_fanout_logic {members} {
    set found {}
    foreach inst $members {
        dict set found $inst 1
    }
    set queue $members
    while {[llength $queue]} {
        set inst  [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach out [$inst getITerms] {
            set net [$out getNet]
            if {![$out isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                continue
            }
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {![$load isInputSignal] || [dict exists $found $cell]
                    || [regexp {^sg13g2_s?df} [[$cell getMaster] getName]] || [[$cell getMaster] isBlock]} {
                    continue
                }
                set inside 1
                foreach input [$cell getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                        continue
                    }
                    set drivers [lmap iterm [[$input getNet] getITerms] {
                        expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
                    }]
                    if {[llength $drivers] != 1 || ![dict exists $found [lindex $drivers 0]]} {
                        set inside 0
                        break
                    }
                }
                if {$inside} {
                    dict set found $cell 1
                    lappend queue $cell
                }
            }
        }
    }
    dict keys $found
}

set halo [ord::microns_to_dbu $flow(macro_halo)]
set lp_top     0
set eb_bottom  [$core yMax]
set macro_east 0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_east [expr {max($macro_east, [$box xMax])}]
    switch [[$inst getMaster] getName] \
        $flow(lp_master) { set lp_top    [expr {max($lp_top, [$box yMax])}] } \
        $flow(eb_master) { set eb_bottom [expr {min($eb_bottom, [$box yMin])}] }
}

set hit_registers [lmap inst [$block getInsts] {
    if {![regexp {^u_(hit_stage|config_regs\.g_mask)} [$inst getName]]} continue
    set inst
}]
band_region hit_band [$core xMin] [expr {$lp_top + $halo}] [$core xMax] [$core yMax] \
    [with_fanout_logic [with_fanin_cone $hit_registers]]

set south_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(trig_|rd_|ring_(in|out)$)} [$bterm getName]]} {
        lappend south_ports [$bterm getName]
    }
}
set south_registers [port_registers $south_ports]
foreach inst [$block getInsts] {
    if {[regexp {^u_(config_ring|core_reset|ring_reset)\.} [$inst getName]]} {
        lappend south_registers $inst
    }
}
band_region south_band [$core xMin] [$core yMin] [$core xMax] [expr {$eb_bottom - $halo}] \
    [lsort -unique $south_registers]

# Nothing else holds the link domain at the east end, and a placement that
# drew it 3 mm west stretched the link_clk tree to 1.2 ns and took the lanes
# out of their window against fwd_clk.
band_region link_region [expr {$macro_east + $halo}] [$core yMin] [$core xMax] [$core yMax] \
    [with_fanin_cone [clocked_flops link_clk]]

# ==== Channel mouths ========================================================

# The hit wires reach the latency pipeline pins through the channels between
# the macros and turn along their south edges at the channel mouths, where
# global routing overflowed at the macro corners. Soft blockages keep global
# placement out of each channel and of a strip beyond each mouth.
set mouth [ord::microns_to_dbu $flow(channel_mouth)]
foreach channel [lp_channels] {
    lassign $channel x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {$x0 - $mouth}] [expr {$y0 - $halo - $mouth}] \
        [expr {$x1 + $mouth}] [expr {$y1 + $halo + $mouth}]]
    $blockage setSoft
}

# ==== Gated banks ===========================================================

# The placer would spread the flops of a gated bank along the data paths of
# their bit columns, hundreds of um apart, and the bank's clock with them.
# Each gate and its flops are placed as one cluster, so that the gate's
# buffer level stays short and every gated branch has the same delay.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(clock_gate_cell)} {
        continue
    }
    set bank [list $inst]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend bank [$iterm getInst]
        }
    }
    if {[llength $bank] > 1} {
        placement_cluster $bank
    }
}

# ==== First placement and chains ============================================

global_placement -density $flow(place_density) -random_seed $flow(place_seed)

scan_stitch_chains

# ==== Port buffers ==========================================================

# Every port meets a buffer of its own. The lane and fwd_clk pins keep the
# buffers placed beside them above. buffer_ports leaves out test_mode, which
# is held by case analysis, so it gets its buffer by hand. A new buffer
# joins the band of the cells on its far side, because the legalizer keeps
# every cell outside a band's group out of the band.
foreach port {lane_out[0] lane_out[1] lane_out[2] lane_out[3] fwd_clk} {
    [[$block findBTerm $port] getNet] setDoNotTouch 1
}
buffer_ports -inputs -outputs -buffer_cell $flow(port_buffer)
insert_buffer -net [get_nets test_mode] -buffer_cell $flow(port_buffer) \
    -buffer_name test_mode_buffer -net_name test_mode_net
mark_added place_ports

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getITerms]] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]] || [$buffer getGroup] ne "NULL"} {
        continue
    }
    set far [$buffer findITerm [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]]
    set groups {}
    foreach iterm [[$far getNet] getITerms] {
        if {[$iterm getInst] ne $buffer} {
            lappend groups [[$iterm getInst] getGroup]
        }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
        [lindex $groups 0] addInst $buffer
    }
}

# ==== Timing-driven placement ===============================================

set timing_option [expr {$flow(timing_driven) ? "-timing_driven" : ""}]
global_placement {*}$timing_option -density $flow(place_density) -random_seed $flow(place_seed)
mark_added place_global

# ==== Macro read registers ==================================================

# The register that takes a macro's read data must stand at the macro's pin.
# The timing-driven placer pulls the event buffer's read registers towards
# their loads at the east end, up to 2 mm from the macro, which costs the
# read data over a nanosecond of wire. Each goes back in front of its pin,
# beyond the halo, before legalization.
proc read_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            lappend found {*}[read_registers [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]]
        }
    }
    return $found
}

set moved 0
foreach macro $macros {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
            set y [expr {[$box yMin] - $halo - 2 * $row_height}]
        } else {
            set y [expr {[$box yMax] + $halo + $row_height}]
        }
        foreach register [read_registers $net] {
            $register setLocation $pin_x $y
            incr moved
        }
    }
}
puts "read registers placed at their macro pins: $moved"

# ==== Chains on the final placement =========================================

# The timing-driven placement starts afresh and moves flops up to 2 mm from
# where the first placement put them, so the chains are stitched again.
scan_stitch_chains

# ==== Spare cells ===========================================================

# A cluster stands at each point of a grid over each region, for metal-only
# changes. Gates and ties are dont_touch. The flop is left free, because
# the tree builder stops on a dont_touch flop, and its clock pin is tied,
# so no tree reaches it. The chains are already stitched and leave it out.
set link_west 0
set lp_bottom [$core yMax]
set eb_top    0
foreach inst $macros {
    set box [$inst getBBox]
    set link_west [expr {max($link_west, [$box xMax] + $halo)}]
    switch [[$inst getMaster] getName] \
        $flow(lp_master) { set lp_bottom [expr {min($lp_bottom, [$box yMin])}] } \
        $flow(eb_master) { set eb_top    [expr {max($eb_top, [$box yMax])}] }
}
set spare_regions [list \
    hit     [$core xMin] [expr {$lp_top + $halo}]    $link_west   [$core yMax] \
    central [$core xMin] [expr {$eb_top + $halo}]    $link_west   [expr {$lp_bottom - $halo}] \
    south   [$core xMin] [$core yMin]                $link_west   [expr {$eb_bottom - $halo}] \
    link    $link_west   [$core yMin]                [$core xMax] [$core yMax]]

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc signal_pins {inst direction} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $direction} continue
        set iterm
    }
}

set cell_count 0
set cell_area  0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cell_count
        set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
    }
}

proc add_spare {prefix master row x} {
    set label [regsub {^sg13g2_} [regsub {_1$} [$master getName] {}] {}]
    set inst [odb::dbInst_create [ord::get_db_block] $master ${prefix}_$label]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

set gates {}
foreach {name level} $flow(spare_cells) {
    lappend gates [[ord::get_db] findMaster $name] $level
}
set ties {}
foreach {level name} $flow(spare_ties) {
    lappend ties [[ord::get_db] findMaster $name] $level
}
set cluster_width 0
set cluster_area  0.0
foreach {master level} [concat $ties $gates] {
    set cluster_width [expr {$cluster_width + [$master getWidth]}]
    set cluster_area  [expr {$cluster_area + [master_area $master]}]
}

set clusters 0
foreach {region x0 y0 x1 y1} $spare_regions {
    set pitch   [ord::microns_to_dbu [dict get $flow(spare_pitch) $region]]
    set columns [expr {int(ceil(double($x1 - $x0) / $pitch))}]
    set rows    [expr {int(ceil(double($y1 - $y0) / $pitch))}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $columns)}]
            set y [expr {$y0 + round(($row + 0.5) * ($y1 - $y0) / $rows)}]
            set left [expr {$x - $cluster_width / 2}]
            set home NULL
            foreach cell_row [$block getRows] {
                set box [$cell_row getBBox]
                if {$y >= [$box yMin] && $y < [$box yMax] && $left >= [$box xMin] && $left + $cluster_width <= [$box xMax]} {
                    set home $cell_row
                    break
                }
            }
            if {$home eq "NULL"} {
                error "spares: no row holds a cluster at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
            }
            set left [expr {[$box xMin] + ($left - [$box xMin]) / $site_width * $site_width}]
            set prefix spare_${region}_${row}_${column}

            # A cluster in a band joins the band's group, or legalization
            # moves it out of the band.
            set band NULL
            foreach group [$block getGroups] {
                if {[$group getRegion] eq "NULL"} {
                    continue
                }
                foreach area [[$group getRegion] getBoundaries] {
                    if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
                        set band $group
                    }
                }
            }

            set levels  {}
            set members {}
            foreach {master level} $ties {
                set inst [add_spare $prefix $master $home $left]
                set net  [odb::dbNet_create $block ${prefix}_[expr {$level ? "high" : "low"}]]
                [lindex [signal_pins $inst OUTPUT] 0] connect $net
                $inst setDoNotTouch 1
                dict set levels $level $net
                lappend members $inst
                incr left [$master getWidth]
            }
            foreach {master level} $gates {
                set inst [add_spare $prefix $master $home $left]
                lappend members $inst
                foreach iterm [signal_pins $inst INPUT] {
                    $iterm connect [dict get $levels $level]
                }
                if {![regexp {^sg13g2_s?df} [$master getName]]} {
                    $inst setDoNotTouch 1
                }
                incr left [$master getWidth]
            }
            if {$band ne "NULL"} {
                foreach inst $members {
                    $band addInst $inst
                }
            }
            incr clusters
        }
    }
    puts "spares $region: $rows x $columns clusters"
}
set spare_count [expr {$clusters * [llength [concat $ties $gates]] / 2}]
set spare_area  [expr {$clusters * $cluster_area}]
puts [format "spares: %d clusters, %d cells (%.2f%% of %d), %.0f um2 (%.2f%% of %.0f um2)" $clusters \
          $spare_count [expr {100.0 * $spare_count / $cell_count}] $cell_count \
          $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
mark_added place_spares

# ==== Legalization and repair ===============================================

# The global placer lets some band registers stray, and legalization then
# moves them back by up to a few hundred microns. Repairs therefore start
# from a legal placement. Setup is repaired here already, because the hit
# band spreads the sampling enable over the width of the block.
detailed_placement
estimate_parasitics -placement
repair_design
mark_added place_design

# ==== Shared tie cells ======================================================

# The repair gives every tied pin a tie cell of its own. Pins that lie close
# together share one again, up to the fanout limit, and the tie moves to
# their middle. Later repairs would split them again, so the shared ties
# and their nets are dont_touch. Spare cells keep their own ties.
set tie_kept 0
set tie_removed 0
foreach master [lsort -unique [dict values $flow(spare_ties)]] {
    set left {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set net [[lindex [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }] 0] getNet]
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            continue
        }
        lassign [[lindex $loads 0] getAvgXY] found x y
        lappend left [list $inst $net [lindex $loads 0] $x $y]
    }
    set reach [ord::microns_to_dbu $flow(tie_reach)]
    while {[llength $left]} {
        set left [lsort -integer -index 3 $left]
        lassign [lindex $left 0] seed seed_net seed_load x0 y0
        set near [lsort -integer -index 5 [lmap entry $left {
            lassign $entry inst net load x y
            list $inst $net $load $x $y [expr {abs($x - $x0) + abs($y - $y0)}]
        }]]
        set group {}
        set rest {}
        foreach entry $near {
            if {[llength $group] < $flow(tie_group) && [lindex $entry 5] <= $reach} {
                lappend group $entry
            } else {
                lappend rest [lrange $entry 0 4]
            }
        }
        set left $rest
        lassign [lindex $group 0] keep keep_net
        set xs {}
        set ys {}
        foreach entry $group {
            lassign $entry inst net load x y
            lappend xs $x
            lappend ys $y
            if {$inst eq $keep} {
                continue
            }
            $load disconnect
            $load connect $keep_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr tie_removed
        }
        $keep setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $keep setDoNotTouch 1
        $keep_net setDoNotTouch 1
        incr tie_kept
    }
}
puts "tie cells: $tie_kept shared, $tie_removed taken out"
repair_timing -setup -setup_margin $flow(setup_margin)
mark_added place_setup

detailed_placement
improve_placement
global_connect
check_placement -verbose

# ==== Checks ================================================================

check_setup -unconstrained_endpoints -verbose > $result_dir/3_place_unconstrained.rpt
set file [open $result_dir/3_place_unconstrained.rpt]
set unconstrained [read $file]
close $file

foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}

# ==== Reports ===============================================================

estimate_parasitics -placement
report_design_area
report_clock_slack "after placement"

# ==== Results ===============================================================

save_stage 3_place
write_def     $result_dir/3_place.def
write_verilog $result_dir/3_place.v
write_sdc     $result_dir/3_place.sdc

if {[regexp {unconstrained endpoint} $unconstrained]} {
    error "unconstrained endpoints after placement"
}
if {$unpowered} {
    error "$unpowered supply pins are on no net"
}
