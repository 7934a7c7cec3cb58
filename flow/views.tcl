# ----------------------------------------------------------------------------
# views.tcl   Liberty timing view of the block in one mode at one corner
# ----------------------------------------------------------------------------

# FLOW_CORNERS names exactly one corner, because with several loaded the
# fast view takes the slow clock-to-output.
source [file dirname [info script]]/setup.tcl

set corner [lindex $corners 0]
set mode   $::env(FLOW_VIEW_MODE)
set sdc    [dict get [list func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC)] $mode]

# The netlist is read in place of the database, which carries the layout
# tool's own timing settings and would slow every late arc of the view.
read_physical_views
read_verilog $result_dir/6_final.v
link_design $design_top

# Input drivers would count into every arc of the view, so the constraints
# are read without set_driving_cell.
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set view_sdc $result_dir/6_views_${mode}_$corner.sdc
set file [open $view_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $file

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $result_dir/6_final_$corner.spef

write_timing_model -corner $corner -library_name rdo_core_${mode}_$corner \
    $result_dir/6_final_${mode}_$corner.lib
