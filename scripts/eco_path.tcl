# ----------------------------------------------------------------------------
# eco_path.tcl   Slack of the paths through an ECO's new wires
# ----------------------------------------------------------------------------

source [file dirname [info script]]/block_session.tcl

read_block $::env(ECO_SDC)

set nets   $::env(ECO_NETS)
set output [open $::env(BLOCK_OUTPUT) w]

# Worst setup and hold path through each new net, with the start point
foreach net_name $nets {
    set net [get_nets -quiet $net_name]
    if {$net eq ""} {
        puts "FAIL: no net $net_name"
        exit 1
    }
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -path_delay $delay -through $net -group_path_count 1]
        if {![llength $paths]} {
            puts "FAIL: no $check path through $net_name"
            exit 1
        }
        set path [lindex $paths 0]
        puts $output [format "%-6s %-5s %-18s %-6s %8.3f  %s -> %s" $::env(ECO_MODE) $corner $net_name $check \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $output
puts "ECO-PATH PASS: [llength $nets] nets at $corner in mode $::env(ECO_MODE)"
