# ----------------------------------------------------------------------------
# eco.tcl   Scripted ECO round on the routed database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

open_stage $::env(FLOW_INPUT) 1

set block [ord::get_db_block]

# Extracted parasitics of the final stage, one file for each corner
foreach corner $corners {
    read_spef -corner $corner $result_dir/6_final_$corner.spef
}
report_clock_slack "before the ECO"

# ==== Snapshot ==============================================================

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# ==== Edits =================================================================

# The ECO's own edits come from the Tcl file in FLOW_ECO_EDITS. Without one
# the round repairs timing on the extracted wires alone.
global_route -start_incremental

if {[info exists ::env(FLOW_ECO_EDITS)] && $::env(FLOW_ECO_EDITS) ne ""} {
    source $::env(FLOW_ECO_EDITS)
}
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)

# Only new and resized cells move in legalization
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# Wires of every net at a new, moved or resized cell are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $result_dir/7_eco_congestion.rpt

# ==== Routing and fill ======================================================

detailed_route \
    -output_drc $result_dir/7_eco_drc.rpt \
    -bottom_routing_layer $flow(min_signal_layer) \
    -top_routing_layer $flow(max_signal_layer)
check_antennas -report_file $result_dir/7_eco_antennas.rpt

filler_placement $flow(fill_cells)
global_connect
check_placement -verbose

# ==== Results ===============================================================

save_stage 7_eco
write_def     $result_dir/7_eco.def
write_verilog $result_dir/7_eco.v

write_corner_parasitics 7_eco
report_clock_slack "after the ECO"
