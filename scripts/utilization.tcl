# ----------------------------------------------------------------------------
# utilization.tcl   Placed utilization against the planned start
# ----------------------------------------------------------------------------

set root     [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def      $::env(CHECK_DEF)

source $root/flow/config.tcl

# The specification's starting utilization, and how far placement may move
# it. Buffers, tie cells and repair only add area, so the placed figure
# lies at or above the start unless the outline came from another netlist.
# Five points above it, the design still sits well under the placement
# density of the flow.
set plan_start 0.52
set below      0.01
set above      0.05

if {![file exists $def]} {
    puts "FAIL: $def is missing"
    exit 1
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master [list $flow(lp_master) $flow(eb_master)] {
    set views [concat [glob -nocomplain $platform/lef/$master.lef] [glob -nocomplain $kit/sg13g2_sram/lef/$master.lef]]
    read_lef [lindex $views 0]
}
read_def $def

# ==== Areas =================================================================

proc area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + [area $master]}]
        incr cells
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# ==== Report ================================================================

puts "Utilization of $def"
puts ""
puts [format "%-22s %12s" "" "um2"]
puts [format "%-22s %12.0f  (%d)" "cells" $cell_area $cells]
puts [format "%-22s %12.0f  (%d)" "macros" $macro_area $macros]
puts [format "%-22s %12.0f" "core" $core_area]
puts ""
puts [format "%-22s %12.3f" "placed utilization" $utilization]
puts [format "%-22s %12.3f" "floorplan figure" $flow(utilization)]
puts [format "%-22s %12.3f" "specification start" $plan_start]
puts ""

set failures 0
if {abs($flow(utilization) - $plan_start) > 1e-6} {
    puts [format "FAIL: the floorplan sizes the core at %.3f, not at the start of %.2f" $flow(utilization) $plan_start]
    incr failures
}
if {$utilization < $flow(utilization) - $below || $utilization > $flow(utilization) + $above} {
    puts [format "FAIL: placed utilization %.3f outside %.2f to %.2f" $utilization \
              [expr {$flow(utilization) - $below}] [expr {$flow(utilization) + $above}]]
    incr failures
}

if {$failures} {
    puts "UTILIZATION FAIL"
    exit 1
}
puts "UTILIZATION PASS"
