# ----------------------------------------------------------------------------
# shift.tcl   Scan shift timing of the final database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $::env(FLOW_INPUT)

# The shift constraints hold test_mode and scan_en at 1 by case analysis, so
# they are read here on their own and not through the flow's procedure.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
flow_hook constraints
set_parasitics
foreach corner $corners {
    read_spef -corner $corner $result_dir/6_final_$corner.spef
}

utl::teeStringBegin
report_clock_slack "shift mode, extracted"
set report [utl::teeStringEnd]

set file [open $result_dir/6_shift.rpt w]
puts -nonewline $file $report
close $file
