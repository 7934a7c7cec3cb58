# ----------------------------------------------------------------------------
# scan.tcl   Scan flop replacement and chain stitching
# ----------------------------------------------------------------------------

# ==== Replacement ===========================================================

# swapMaster refuses a master with more pins, so the flop is rebuilt under
# its own name with the same connections.
proc replace_instance {inst master} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
}

proc scan_replace_flops {} {
    set db    [ord::get_db]
    set twins [dict values $::flow(scan_twins)]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[dict exists $::flow(scan_twins) $name]} {
            set twin [$db findMaster [dict get $::flow(scan_twins) $name]]
            replace_instance $inst $twin
            incr count
        } elseif {[regexp {^sg13g2_s?df} $name] && $name ni $twins} {
            error "flop [$inst getName] ($name) has no scan twin"
        }
    }
    puts "scan: $count flops replaced"
}

# ==== Stitching =============================================================

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Follows a clock port through buffers, inverters and clock gates and
# returns the scan flops that it clocks.
proc clocked_flops {clock} {
    set twins [dict values $::flow(scan_twins)]
    set flops {}
    set queue [list [port_net $clock]]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $twins} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend flops $inst
                }
            } elseif {[regexp {_(buf|inv|slgcp|lgcp)_} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $flops
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Angle 0 points east and pi west. Flops below the centre keep counting
# round from their side, so that those south-west of it sort after the
# west and those south-east before the east.
proc polar {inst centre} {
    lassign [inst_centre $inst] x y
    lassign $centre centre_x centre_y
    set pi [expr {acos(-1)}]
    set angle [expr {atan2($y - $centre_y, $x - $centre_x)}]
    if {$angle < -$pi / 2} {
        set angle [expr {$angle + 2 * $pi}]
    }
    list $inst [expr {hypot($x - $centre_x, $y - $centre_y)}] $angle
}

# One leg of a loop: bands of distance from the chain's pins, each swept
# across the half sector. The band next to the other half meets it at the
# join.
proc sweep {entries outward join_high} {
    set bands {}
    foreach entry $entries {
        dict lappend bands [expr {int([lindex $entry 1] / $::flow(scan_band))}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$outward} {
        set keys [lreverse $keys]
    }
    set count [llength $keys]
    set order {}
    set index 0
    foreach key $keys {
        set steps [expr {$outward ? $count - 1 - $index : $index}]
        set rising [expr {($steps % 2 == 0) == ($outward == $join_high)}]
        set band [lsort -real -index 2 [expr {$rising ? "-increasing" : "-decreasing"}] [dict get $bands $key]]
        lappend order {*}[lmap entry $band {lindex $entry 0}]
        incr index
    }
    return $order
}

# A chain leaves its scan_in through the half of its sector on that pin's
# side and comes back to its scan_out through the other half, so that it
# starts and ends next to its pins.
proc fan_loop {flops centre pins west_first} {
    lassign $pins pin_x pin_y
    set entries [lmap inst $flops {
        lassign [inst_centre $inst] x y
        list $inst [expr {hypot($x - $pin_x, $y - $pin_y)}] [lindex [polar $inst $centre] 2]
    }]
    set angles [lsort -real [lmap entry $entries {lindex $entry 2}]]
    set middle [lindex $angles [expr {[llength $angles] / 2}]]
    set west {}
    set east {}
    foreach entry $entries {
        if {[lindex $entry 2] >= $middle} {
            lappend west $entry
        } else {
            lappend east $entry
        }
    }
    if {$west_first} {
        concat [sweep $west 1 0] [sweep $east 0 1]
    } else {
        concat [sweep $east 1 1] [sweep $west 0 0]
    }
}

# A chain must not begin or end on a synchronizer's first stage: swap such
# an end with the nearest flop that is not one.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc keep_sync_off_ends {chain} {
    set last [expr {[llength $chain] - 1}]
    foreach {end step} [list 0 1 $last -1] {
        if {![regexp $::flow(sync_first_stage) [plain_name [lindex $chain $end]]]} {
            continue
        }
        for {set index [expr {$end + $step}]} {$index >= 0 && $index <= $last} {incr index $step} {
            if {![regexp $::flow(sync_first_stage) [plain_name [lindex $chain $index]]]} {
                set other [lindex $chain $index]
                lset chain $index [lindex $chain $end]
                lset chain $end $other
                break
            }
        }
    }
    return $chain
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# Buffers and inverters that drive nothing after the chains come apart go,
# back to a net that is kept or still has a load.
proc prune_dangling {name keep} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    while {$net ne "NULL" && [$net getName] ni $keep && [llength [$net getBTerms]] == 0} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            lappend drivers [$iterm getInst]
        }
        if {![llength $drivers]} {
            odb::dbNet_destroy $net
            return
        }
        set inst [lindex $drivers 0]
        if {[llength $drivers] != 1 || ![is_repeater $inst] || [$inst isDoNotTouch]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# The first call joins each scan_in and scan_out to its chain. A later call
# takes the chains apart again, keeping the buffers of the scan ports, and
# returns the nets that start each chain and the pins that its end drives.
proc scan_unhook_chains {} {
    set block [ord::get_db_block]
    set ends {}
    if {[info exists ::stitched_chains]} {
        set loose {}
        dict for {number chain} $::stitched_chains {
            set source [port_net "scan_in\[$number\]"]
            set loads [lmap iterm [$source getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }]
            if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set source [[[[lindex $loads 0] getInst] findITerm X] getNet]
            }
            set sink [$block findBTerm "scan_out\[$number\]"]
            foreach iterm [[$sink getNet] getITerms] {
                if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
                    set sink [[$iterm getInst] findITerm A]
                }
            }
            foreach iterm [concat [lmap inst $chain {$inst findITerm SCD}] [list $sink]] {
                lappend loose [[$iterm getNet] getName]
                $iterm disconnect
            }
            dict set ends $number [list $source $sink]
        }
        set keep [lmap entry [dict values $ends] {[lindex $entry 0] getName}]
        foreach name $loose {
            prune_dangling $name $keep
        }
        return $ends
    }

    # The RTL ties scan_out low; the tie goes and the last flop drives the port.
    foreach {clock numbers} $::flow(scan_chains) {
        foreach number $numbers {
            set port [$block findBTerm "scan_out\[$number\]"]
            set tied [$port getNet]
            $port disconnect
            if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
                set iterms [$tied getITerms]
                if {[llength $iterms] == 1 && [regexp {_tie(lo|hi)$} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [[lindex $iterms 0] getInst]
                }
                if {[llength [$tied getITerms]] == 0} {
                    odb::dbNet_destroy $tied
                }
            }
            dict set ends $number [list [port_net "scan_in\[$number\]"] $port]
        }
    }
    return $ends
}

# The chains of one clock share a pin group on the south edge, fixed in the
# floorplan. They fan out from a centre above the group at the foot of the
# central band, so that each sector opens onto the band and not onto the
# event buffer row. Sectors hold equal counts, in pin order from the west.
proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set twins [dict values $::flow(scan_twins)]
    set enable [port_net scan_en]
    set stitched 0
    set chains {}

    set core   [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set foot   [$core yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] < $middle} {
            set foot [expr {max($foot, [[$inst getBBox] yMax])}]
        }
    }
    set foot [expr {[ord::dbu_to_microns $foot] + $::flow(macro_halo)}]

    foreach {clock numbers} $::flow(scan_chains) {
        set pins {}
        foreach number $numbers {
            set in_x  [lindex [pin_centre "scan_in\[$number\]"] 0]
            set out_x [lindex [pin_centre "scan_out\[$number\]"] 0]
            lappend pins [list $number $in_x $out_x]
        }
        set pins [lsort -real -index 1 $pins]
        set xs [concat [lmap pin $pins {lindex $pin 1}] [lmap pin $pins {lindex $pin 2}]]
        set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] $foot]

        set flops [lsort -real -decreasing -index 2 [lmap inst [clocked_flops $clock] {polar $inst $centre}]]
        set flops [lmap entry $flops {lindex $entry 0}]
        set total [llength $flops]
        set count [llength $pins]
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $pins $index] number in_x out_x
            set first [expr {$index * $total / $count}]
            set last  [expr {($index + 1) * $total / $count - 1}]
            set apex  [expr {($in_x + $out_x) / 2.0}]
            set pin_y [lindex [pin_centre "scan_in\[$number\]"] 1]
            dict set chains $number [list $clock [keep_sync_off_ends [fan_loop [lrange $flops $first $last] \
                [list $apex $foot] [list $apex $pin_y] [expr {$in_x <= $out_x}]]]]
        }
        incr stitched $total
    }

    set flop_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $twins} {
            incr flop_count
        }
    }
    if {$flop_count != $stitched} {
        error "scan: [expr {$flop_count - $stitched}] flops are clocked by none of [dict keys $::flow(scan_chains)]"
    }

    set ends [scan_unhook_chains]
    set ::stitched_chains {}
    set total_wire 0.0
    foreach number [lsort -integer [dict keys $chains]] {
        lassign [dict get $chains $number] clock chain
        lassign [dict get $ends $number] previous sink
        foreach inst $chain {
            [$inst findITerm SCD] connect $previous
            if {[[$inst findITerm SCE] getNet] eq "NULL"} {
                [$inst findITerm SCE] connect $enable
            }
            set previous [output_net $inst Q]
        }
        $sink connect $previous
        dict set ::stitched_chains $number $chain

        # Manhattan length from scan_in through every flop to scan_out
        set points [concat [list [pin_centre "scan_in\[$number\]"]] [lmap inst $chain {inst_centre $inst}] \
                        [list [pin_centre "scan_out\[$number\]"]]]
        set wire 0.0
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            set wire [expr {$wire + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        }
        set total_wire [expr {$total_wire + $wire}]

        set file [open $::result_dir/scan_chain_$number.txt w]
        puts $file "# chain $number, $clock, scan_in\[$number\] to scan_out\[$number\], [llength $chain] flops"
        foreach inst $chain {
            puts $file [plain_name $inst]
        }
        close $file
        puts [format "scan: chain %d on %s, %d flops, %.0f um from pin to pin" $number $clock [llength $chain] $wire]
    }
    puts [format "scan: %.0f um of chain over all chains" $total_wire]
}
