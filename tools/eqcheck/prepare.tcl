# ----------------------------------------------------------------------------
# prepare.tcl   Inputs and job file of the eqcheck run
# ----------------------------------------------------------------------------

lassign $argv placed_netlist stages_dir eq_dir
set libraries [lrange $argv 3 end]

# ============================================================================
# Netlist without scan_out
# ============================================================================

# The reference has no scan_out, so the port becomes a plain wire here.
set channel [open $placed_netlist r]
set text [read $channel]
close $channel

set header_end [string first ";" $text [string first "module rdo_core" $text]]
set header     [string range $text 0 $header_end]
set body       [string range $text [expr {$header_end + 1}] end]

regsub {,\s*scan_out\s*\)}     $header ")"  header
regsub {\(\s*scan_out\s*,\s*}  $header "("  header
regsub {,\s*scan_out\s*,}      $header ","  header
if {[regsub {\moutput(\s*\[7:0\]\s*)scan_out\s*;} $body {wire\1scan_out;} body] != 1} {
    error "prepare.tcl: no scan_out output in $placed_netlist"
}

set channel [open $eq_dir/in/placed.v w]
puts -nonewline $channel $header$body
close $channel

file copy $stages_dir $eq_dir/in/stages

# ============================================================================
# Job
# ============================================================================

# Where the reference holds x, such as a read past the end of an array, any
# value of the netlist passes there.
set channel [open $eq_dir/in/reference.findings r]
set findings [read $channel]
close $channel

set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case) } $findings]} {
    set golden_x dont_care
}

# Three asynchronous clocks leave glitches and crossings to the sign-off
# crossing check, so the control rule is off.
set channel [open $eq_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $channel "  - \['in/placed.v', 'in/reference.v.boxes'\]"
puts $channel "verilog_design1_top: 'rdo_core'"
puts $channel "verilog_design2_top: 'rdo_core'"
puts $channel "liberty_files: \['[join $libraries "', '"]'\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \['core_clk', 'link_clk', 'ring_clk'\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/stages'\]"
puts $channel "threads: 4"
puts $channel "budget_wall_s: 1800"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel
