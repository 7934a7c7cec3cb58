# ----------------------------------------------------------------------------
# block_session.tcl   Routed block at one corner in a plain timer
# ----------------------------------------------------------------------------

set corner  $::env(BLOCK_CORNER)
set netlist $::env(BLOCK_NETLIST)
set spef    $::env(BLOCK_SPEF)

set platform      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

array set cell_views  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set macro_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

if {![info exists cell_views($corner)]} {
    puts "FAIL: no corner $corner"
    exit 1
}
foreach file [list $netlist $spef] {
    if {![file exists $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}

# ==== Design ================================================================

# Cells from the platform and SRAMs from the kit, as the flow and sign-off
# read them
read_liberty $platform/lib/sg13g2_stdcell_$cell_views($corner).lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macro_views($corner).lib
}
read_verilog $netlist
link_design rdo_core

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# ==== Constraints and parasitics ============================================

# The parasitics are read before the constraints, so that a budget placed at
# the mean clock arrival sees the wires, and again after them, because a load
# set later is timed without its wires until the SPEF is read again. The
# messages of the constraints are kept in ::sdc_messages.
proc read_block {sdc {tree_built 1}} {
    if {![file exists $sdc]} {
        puts "FAIL: $sdc is missing"
        exit 1
    }
    read_spef $::spef
    if {$tree_built} {
        set ::clock_tree_built 1
    }
    set log $::env(BLOCK_OUTPUT).messages
    sta::redirect_file_begin $log
    set failed [catch {read_sdc $sdc} message]
    sta::redirect_file_end
    set file [open $log]
    set ::sdc_messages [read $file]
    close $file
    if {$failed} {
        puts "FAIL: $sdc stops with: $message"
        exit 1
    }
    read_spef $::spef
}
