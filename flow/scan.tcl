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

# Serpentine through columns of one slice, north in even columns and south
# in odd ones, so that both ends of the chain lie at the south edge.
proc serpentine {flops} {
    set placed [lmap inst $flops {list $inst {*}[inst_centre $inst]}]
    set xs [lmap entry $placed {lindex $entry 1}]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set columns [expr {max(2, 2 * round(($east - $west) / (2.0 * $::flow(scan_column))))}]
    set width [expr {max(1.0, ($east - $west) / $columns)}]
    set keyed {}
    foreach entry $placed {
        lassign $entry inst x y
        set column [expr {min($columns - 1, int(($x - $west) / $width))}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap entry $keyed {lindex $entry 2}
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

proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set twins [dict values $::flow(scan_twins)]
    set enable [port_net scan_en]
    set stitched 0
    set chains {}

    foreach {clock numbers} $::flow(scan_chains) {
        set flops [clocked_flops $clock]
        set flops [lsort -real -index 1 [lmap inst $flops {list $inst {*}[inst_centre $inst]}]]
        set flops [lmap entry $flops {lindex $entry 0}]
        set total [llength $flops]
        set count [llength $numbers]
        for {set index 0} {$index < $count} {incr index} {
            set first [expr {$index * $total / $count}]
            set last  [expr {($index + 1) * $total / $count - 1}]
            set chain [keep_sync_off_ends [serpentine [lrange $flops $first $last]]]
            dict set chains [lindex $numbers $index] [list $clock $chain]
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

    dict for {number entry} $chains {
        lassign $entry clock chain
        set previous [port_net "scan_in\[$number\]"]
        foreach inst $chain {
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $enable
            set previous [output_net $inst Q]
        }

        # The RTL ties scan_out low; the tie goes and the last flop drives the port.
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
        $port connect $previous

        set file [open $::result_dir/scan_chain_$number.txt w]
        puts $file "# chain $number, $clock, scan_in\[$number\] to scan_out\[$number\], [llength $chain] flops"
        foreach inst $chain {
            puts $file [plain_name $inst]
        }
        close $file
        puts "scan: chain $number on $clock, [llength $chain] flops"

        set first_x [lindex [inst_centre [lindex $chain 0]] 0]
        set last_x  [lindex [inst_centre [lindex $chain end]] 0]
        place_pin -pin_name "scan_in\[$number\]"  -layer $::flow(pin_layer_vertical) -location [list $first_x 0] -force_to_die_boundary
        place_pin -pin_name "scan_out\[$number\]" -layer $::flow(pin_layer_vertical) -location [list $last_x 0] -force_to_die_boundary
    }
}
