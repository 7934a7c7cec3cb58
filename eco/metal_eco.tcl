# ----------------------------------------------------------------------------
# metal_eco.tcl   Procedures of metal-only ECOs on spare cells
# ----------------------------------------------------------------------------

# Layer bounds of the rerouted nets
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
    source $::env(ECO_HOOKS)
}

# ==== Base layout ===========================================================

# Parasitics of the flow lie beside the database
proc open_base {database} {
    open_stage $database 1
    foreach corner $::corners {
        read_spef -corner $corner [file rootname $database]_$corner.spef
    }
}

# ==== Queries ===============================================================

# Names are matched without the escapes that the database keeps in them
proc only_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] cells match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return $net
}

# Cell centre
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Manhattan distance
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {length} {
    format %.1f [expr {$length / double([[ord::get_db_block] getDefUnits])}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# NULL for a net driven from a port
proc driver {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getInst]
}

# ==== Truth tables ==========================================================

# One bit for each combination of the source values, carried through the
# combinational forward cone by each cell's Liberty function
proc truth_tables {sources} {
    set count [llength $sources]
    set mask  [expr {(1 << (1 << $count)) - 1}]
    set tables {}

    # Source columns
    set index 0
    foreach net $sources {
        set table 0
        for {set row 0} {$row < (1 << $count)} {incr row} {
            if {($row >> $index) & 1} {
                set table [expr {$table | (1 << $row)}]
            }
        }
        dict set tables [$net getName] $table
        incr index
    }

    # Forward cone
    set frontier $sources
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst   [$load getInst]
                set output [output_iterm $inst]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    continue
                }
                set out_net [$output getNet]
                if {[dict exists $tables [$out_net getName]]} {
                    continue
                }
                set cell     [[$inst getMaster] getName]
                set pin      [lindex [get_lib_pins $cell/[[$output getMTerm] getName]] 0]
                set function [get_property $pin function]
                if {$function eq "" || [regexp {IQ} $function]} {
                    continue
                }
                set known 1
                set values {}
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set input_net [$iterm getNet]
                    if {$input_net eq "NULL" || ![dict exists $tables [$input_net getName]]} {
                        set known 0
                        break
                    }
                    dict set values [[$iterm getMTerm] getName] [dict get $tables [$input_net getName]]
                }
                if {!$known} {
                    continue
                }
                set formula [string map {! ~ * & + |} $function]
                set formula [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $formula {[dict get $values &]}]
                dict set tables [$out_net getName] [expr "([subst $formula]) & $mask"]
                lappend next $out_net
            }
        }
        set frontier $next
    }
    return $tables
}

proc table_nets {tables table} {
    set found {}
    foreach {net_name value} $tables {
        if {$value == $table} {
            set net [[ord::get_db_block] findNet $net_name]
            if {[driver $net] ne "NULL"} {
                lappend found $net
            }
        }
    }
    return $found
}

# Nearest driver of a table
proc nearest_net {tables table point} {
    set best NULL
    foreach net [table_nets $tables $table] {
        set span [distance [location [driver $net]] $point]
        if {$best eq "NULL" || $span < $best_span} {
            set best $net
            set best_span $span
        }
    }
    if {$best eq "NULL"} {
        error "no net has the table [format %llx $table]"
    }
    return $best
}

# ==== Spare cells ===========================================================

# Named spare_<region>_<row>_<column>_<kind>, tie cells left out
proc spare_cells {} {
    set ties [dict values $::flow(spare_ties)]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ni $ties} {
            lappend found $inst
        }
    }
    return $found
}

proc spare_cluster {inst} {
    regsub {_[^_]+$} [$inst getName] {}
}

proc spare_kind {inst} {
    lindex [split [$inst getName] _] end
}

# A spare is free while every input sits on a tie cell's net
proc spare_free {inst} {
    set ties [dict values $::flow(spare_ties)]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [driver $net] eq "NULL"} {
            return 0
        }
        if {[[[driver $net] getMaster] getName] ni $ties} {
            return 0
        }
    }
    return 1
}

proc free_spares {kind} {
    set free {}
    foreach inst [spare_cells] {
        if {[spare_kind $inst] eq $kind && [spare_free $inst]} {
            lappend free $inst
        }
    }
    return $free
}

proc nearest_spare {spares point} {
    if {![llength $spares]} {
        error "no free spare to choose from"
    }
    set best [lindex $spares 0]
    foreach inst $spares {
        if {[distance [location $inst] $point] < [distance [location $best] $point]} {
            set best $inst
        }
    }
    return $best
}

# ==== Edits =================================================================

# Spares are placed as dont_touch, and stay so once wired. The touched nets
# are those that gain or lose a pin.
proc begin_edits {cells} {
    set ::eco(cells)   $cells
    set ::eco(touched) {}
    foreach inst $cells {
        $inst setDoNotTouch 0
    }
    global_route -start_incremental
}

# Old and new net both touched
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old   [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::eco(touched) [$old getName] $old
    }
    $iterm disconnect
    $iterm connect $net
    dict set ::eco(touched) [$net getName] $net
}

proc new_net {net_name} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $net setSigType SIGNAL
    return $net
}

# ==== Routing ===============================================================

# Layers of the net's wire
proc wire_layers {net} {
    set layers {}
    if {[$net getWire] ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
            if {[$decoder getLayer] ne "NULL"} {
                dict set layers [[$decoder getLayer] getName] 1
            }
        }
    }
    dict keys $layers
}

# A touched net with wire above top_layer keeps its wires and gains only its
# new branch, because the router routes a net with bounded layers anew in
# full and would lose that wire. Every other touched net loses its wires and
# is routed again up to top_layer.
proc route_edits {top_layer} {
    foreach inst $::eco(cells) {
        $inst setDoNotTouch 1
    }

    # Wires kept or removed
    set tech  [ord::get_db_tech]
    set level [[$tech findLayer $top_layer] getRoutingLevel]
    set routed {}
    dict for {net_name net} $::eco(touched) {
        set layers [wire_layers $net]
        set above  0
        foreach layer $layers {
            if {[[$tech findLayer $layer] getRoutingLevel] > $level} {
                set above 1
            }
        }
        if {$above} {
            puts "eco: $net_name keeps its wires on [join $layers {, }]"
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend routed $net
    }
    puts "eco: [dict size $::eco(touched)] nets touched, [llength $routed] of them routed anew"

    # Bounded routing
    set ::eco(layers) $::flow(min_signal_layer)-$top_layer
    set ::eco(nets)   $routed
    flow_hook eco_nets
    global_route -end_incremental

    detailed_route \
        -output_drc $::result_dir/6_route_drc.rpt \
        -bottom_routing_layer $::flow(min_signal_layer) \
        -top_routing_layer $::flow(max_signal_layer)
    check_antennas -report_file $::result_dir/6_antennas.rpt
    global_connect
}

# ==== Results ===============================================================

# The ECO's database is the final stage of its own results folder, so that
# the views and checks of the flow read it as they read the base layout.
proc write_results {} {
    set folder $::result_dir
    save_stage 6_final
    write_def          $folder/6_final.def
    write_verilog      $folder/6_final.v
    write_verilog      -include_pwr_gnd $folder/6_final_pg.v
    write_sdc          $folder/6_final.sdc
    write_abstract_lef -bloat_occupied_layers $folder/6_final.lef
    write_origins      $folder/6_final_origins.txt
    write_corner_parasitics 6_final
}

# Spares used
proc report_spares {cells} {
    puts [format "%-28s %-16s %-40s %-26s %9s" cell function inputs output "wire um"]
    foreach inst $cells {
        set inputs {}
        set output -
        set length -
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output [[$iterm getNet] getName]
                set wire   [[$iterm getNet] getWire]
                if {$wire ne "NULL"} {
                    set length [microns [$wire getLength]]
                }
            }
        }
        puts [format "%-28s %-16s %-40s %-26s %9s" [$inst getName] [[$inst getMaster] getName] \
            [join $inputs] $output $length]
    }
}
