# ----------------------------------------------------------------------------
# metal_eco.tcl   STATUS bit 9 wired from spare cells, metal only
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../../flow/setup.tcl
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
    source $::env(ECO_HOOKS)
}

open_stage $::env(FLOW_INPUT) 1

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set base   $::env(ECO_BASE)

foreach corner $corners {
    read_spef -corner $corner $base/6_final_$corner.spef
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

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Truth tables over the given register outputs, one bit for each of their
# combinations, carried through every combinational cell of their forward
# cone by the function of its Liberty view
proc truth_tables {sources} {
    set count [llength $sources]
    set mask  [expr {(1 << (1 << $count)) - 1}]
    set tables {}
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

# The net of a given table whose driver lies nearest to a point
proc nearest_net {tables table point} {
    set best NULL
    foreach {net_name value} $tables {
        if {$value != $table} {
            continue
        }
        set net [[ord::get_db_block] findNet $net_name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set span [distance [location [$iterm getInst]] $point]
                if {$best eq "NULL" || $span < $best_span} {
                    set best $net
                    set best_span $span
                }
            }
        }
    }
    if {$best eq "NULL"} {
        error "no net has the table [format %llx $table]"
    }
    return $best
}

# ==== Nets of the change ====================================================

set link_up_reg [only_inst {u_link_fifo.u_link_ready_sync.stage2$*}]
set rdata_reg   [only_inst {u_config_regs.rdata_reg\[9\]$*}]
set link_up     [pin_net $link_up_reg Q]
set next_state  [pin_net $rdata_reg D]
set target      [location $rdata_reg]

# Access strobe of the ring: confirm[2] with ring_up and core_ready
set strobe_regs [list \
    [only_inst {u_config_regs.confirm\[2\]$*}] \
    [only_inst {u_config_regs.u_ring_ready_sync.stage2$*}] \
    [only_inst {u_core_ready.ready_reg$*}]]
set tables   [truth_tables [lmap reg $strobe_regs {pin_net $reg Q}]]
set strobe_n [nearest_net $tables [expr {0xff ^ 0x80}] $target]

# STATUS decode of the held address, addr_hold == 0x14
set address_regs {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address_regs [only_inst "u_config_regs.addr_hold\\\[$bit\\\]\$*"]
}
set tables   [truth_tables [lmap reg $address_regs {pin_net $reg Q}]]
set status_n [nearest_net $tables [expr {((1 << 256) - 1) ^ (1 << 0x14)}] $target]

puts "eco: link up        [$link_up getName]"
puts "eco: next state     [$next_state getName]"
puts "eco: strobe, low    [$strobe_n getName]"
puts "eco: STATUS, low    [$status_n getName]"

# ==== Spare cells ===========================================================

# A spare is free while every input sits on a tie cell's net
proc free_spares {kind} {
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_*_$kind [$inst getName]]} {
            continue
        }
        set tied 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    set tied 0
                }
            }
        }
        if {$tied} {
            lappend free $inst
        }
    }
    return $free
}

proc nearest_spare {spares point} {
    set best [lindex $spares 0]
    foreach inst $spares {
        if {[distance [location $inst] $point] < [distance [location $best] $point]} {
            set best $inst
        }
    }
    return $best
}

# The select gate and the mux come from the cluster nearest the pin register
set select [nearest_spare [free_spares nor2] $target]
set cluster [string range [$select getName] 0 end-5]
set mux [$block findInst ${cluster}_mux2]
if {$mux eq "NULL" || [lsearch [free_spares mux2] $mux] < 0} {
    error "$cluster has no free mux"
}

# The first repeater is the free spare buffer nearest link_up's register,
# so that the net gains only a short branch. Further repeaters stand on the
# straight line on to the mux, one for each started repeater_span, each the
# free spare buffer nearest its point. A spare buffer drives 1,000 um of
# Metal2 to Metal4 wire (about 0.1 pF) with a slow-corner slew under 0.9 ns,
# and each further stage costs about 1 ns.
set repeater_span [expr {int(1000.0 * $dbu)}]
set buffers [free_spares buf]
set first   [nearest_spare $buffers [location $link_up_reg]]
set repeaters [list $first]
set buffers   [lsearch -all -inline -not -exact $buffers [lindex $repeaters 0]]
set start     [location [lindex $repeaters 0]]
set end       [location $mux]
set spans     [expr {([distance $start $end] + $repeater_span - 1) / $repeater_span}]
for {set step 1} {$step < $spans} {incr step} {
    set point [list \
        [expr {[lindex $start 0] + ([lindex $end 0] - [lindex $start 0]) * $step / $spans}] \
        [expr {[lindex $start 1] + ([lindex $end 1] - [lindex $start 1]) * $step / $spans}]]
    set repeater [nearest_spare $buffers $point]
    lappend repeaters $repeater
    set buffers [lsearch -all -inline -not -exact $buffers $repeater]
}

# ==== Edits =================================================================

set touched {}

proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old   [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
    }
    $iterm disconnect
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

proc new_net {net_name} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $net setSigType SIGNAL
    return $net
}

# Spares are placed as dont_touch. They stay so once wired.
set used [concat $repeaters [list $select $mux]]
foreach inst $used {
    $inst setDoNotTouch 0
}

global_route -start_incremental

# link_up along the repeaters to the mux
set source $link_up
set index 1
foreach repeater $repeaters {
    rewire $repeater A $source
    set source [new_net eco_link_up_$index]
    rewire $repeater X $source
    incr index
}

# next = (strobe & STATUS) ? link_up : next, because bit 9 of the old read
# value is 0 wherever the strobe and the STATUS decode are both 1
rewire $select A $strobe_n
rewire $select B $status_n
set status_read [new_net eco_status_read]
rewire $select Y $status_read

set next_eco [new_net eco_rdata_next]
rewire $mux S  $status_read
rewire $mux A0 $next_state
rewire $mux A1 $source
rewire $mux X  $next_eco
rewire $rdata_reg D $next_eco

foreach inst $used {
    $inst setDoNotTouch 1
}

# ==== Routing ===============================================================

# A touched net with wire on Metal5 or above keeps its wires and gains only
# its new branch, because the router routes a net with bounded layers anew
# in full and would lose that wire. Every other touched net loses its wires
# and is routed again on Metal2 to Metal4.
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

set held   {Metal5 TopMetal1 TopMetal2}
set routed {}
dict for {net_name net} $touched {
    set layers [wire_layers $net]
    if {[llength [lmap layer $layers {expr {$layer in $held ? $layer : [continue]}}]]} {
        puts "eco: $net_name keeps its wires on [join $layers {, }]"
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend routed $net
}
puts "eco: [dict size $touched] nets touched, [llength $routed] of them routed anew"

set eco(layers) $flow(min_signal_layer)-Metal4
set eco(nets)   $routed
flow_hook eco_nets
global_route -end_incremental

detailed_route \
    -output_drc $result_dir/6_route_drc.rpt \
    -bottom_routing_layer $flow(min_signal_layer) \
    -top_routing_layer $flow(max_signal_layer)
check_antennas -report_file $result_dir/6_antennas.rpt
global_connect

# ==== Results ===============================================================

# The ECO's database is the final stage of its own results folder, so that
# the views and checks of the flow read it as they read release 1.1.
save_stage 6_final
write_def          $result_dir/6_final.def
write_verilog      $result_dir/6_final.v
write_verilog      -include_pwr_gnd $result_dir/6_final_pg.v
write_sdc          $result_dir/6_final.sdc
write_abstract_lef -bloat_occupied_layers $result_dir/6_final.lef
write_origins      $result_dir/6_final_origins.txt

write_corner_parasitics 6_final

# ==== Spares used ===========================================================

puts [format "%-28s %-16s %-36s %-26s %9s" cell function inputs output "wire um"]
foreach inst $used {
    set inputs {}
    set output -
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        } elseif {[$iterm isOutputSignal]} {
            set output [[$iterm getNet] getName]
            set wire   [[$iterm getNet] getWire]
        }
    }
    puts [format "%-28s %-16s %-36s %-26s %9.1f" [$inst getName] [[$inst getMaster] getName] \
        [join $inputs] $output [expr {[$wire getLength] / double($dbu)}]]
}

# ==== New path ==============================================================

foreach {delay corner} {max slow min fast} {
    report_checks -path_delay $delay -corner $corner -through [get_nets eco_rdata_next] \
        -fields {slew cap} -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_slack "after the ECO"
report_checks -path_delay max -corner slow -group_path_count 3 -path_group core_clk -digits 3
