# ----------------------------------------------------------------------------
# views.tcl   Liberty timing view of the block at one corner
# ----------------------------------------------------------------------------

# FLOW_CORNERS names exactly one corner, because with several loaded the
# fast view takes the slow clock-to-output.
source [file dirname [info script]]/setup.tcl

set corner [lindex $corners 0]
read_db $result_dir/6_final.odb

# Input drivers would count into every arc of the view, so the constraints
# are read without set_driving_cell.
set file [open $::env(FLOW_SDC)]
set lines [split [read $file] \n]
close $file
set file [open $result_dir/6_final_views.sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $file

set ::clock_tree_built 1
read_sdc $result_dir/6_final_views.sdc
read_spef $result_dir/6_final.spef

write_timing_model -corner $corner -library_name rdo_core_$corner $result_dir/6_final_$corner.lib
