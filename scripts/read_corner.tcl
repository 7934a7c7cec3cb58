# ----------------------------------------------------------------------------
# read_corner.tcl   Routed design at one corner for timing checks
# ----------------------------------------------------------------------------

# Later scripts of the same session find the design loaded
if {[info exists ::corner_loaded]} {
    return
}
set ::corner_loaded 1

set corner  $::env(CHECK_CORNER)
set spef    $::env(CHECK_SPEF)
set sdc     $::env(CHECK_SDC)

# The routed database stands in for the netlist where CHECK_DB names one
set netlist [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : $::env(CHECK_NETLIST)}]

set kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

array set cell_views  {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set macro_views {slow slow_1p08V_125C fast fast_1p32V_m55C}

foreach file [list $netlist $spef $sdc] {
    if {![file exists $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}

# ==== Design ================================================================

# The cells are timed by the flow platform's Liberty, as the layout flow and
# the sign-off read them. The kit's own copy is a later revision whose
# delays differ by tens of picoseconds.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_views($corner).lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macro_views($corner).lib
}
if {[info exists ::env(CHECK_DB)]} {
    read_db $netlist
} else {
    read_verilog $netlist
    link_design rdo_core
}

# The constraints place the port budgets at the mean arrival of the built
# tree. The parasitics come after them, because a load set later is timed
# without its wires until the SPEF is read again.
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(CHECK_COUPLINGS)]} {
    read_spef -keep_capacitive_coupling $spef
} else {
    read_spef $spef
}

# ==== Annotation ============================================================

# A net that the SPEF covers only in part is timed on a broken network, so
# the check stops. Unloaded nets, such as unused SRAM outputs, have no wires.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}

set unannotated {}
set partial {}
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {Found \d+ unannotated drivers} $line]} {
        set section unannotated
    } elseif {[regexp {Found \d+ partially unannotated drivers} $line]} {
        set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        lappend $section $name
    }
}

set loaded {}
foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}

if {[llength $partial] || [llength $loaded]} {
    puts "FAIL: $spef leaves [llength $partial] drivers partly and [llength $loaded] loaded drivers wholly unannotated"
    foreach name [lrange [concat $partial $loaded] 0 9] {
        puts "      $name"
    }
    exit 1
}
