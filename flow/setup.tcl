# ----------------------------------------------------------------------------
# setup.tcl   Libraries, corners, parasitics and stage procedures
# ----------------------------------------------------------------------------

set flow_dir   [file dirname [file normalize [info script]]]
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set result_dir $::env(FLOW_RESULTS)

source $flow_dir/config.tcl

# ==== Tool hooks ============================================================

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# A hook may return options for the command that follows it
proc flow_hook {point} {
    if {[llength [info procs ::hook_$point]]} {
        return [::hook_$point]
    }
    return {}
}

set_thread_count $flow(threads)

# ==== Views =================================================================

# Macro LEFs come from the platform, as sign-off reads them. Liberty comes
# from the kit, because the platform copy of the 512x64 view gives its read
# data a capacitance limit of 6.4e-14 pF.
proc macro_view {master suffix} {
    if {[string match *.lib $suffix]} {
        set folders [list $::kit/sg13g2_sram/lib $::platform/lib]
    } else {
        set folders [list $::platform/lef $::kit/sg13g2_sram/lef]
    }
    foreach folder $folders {
        if {[file exists $folder/$master$suffix]} {
            return $folder/$master$suffix
        }
    }
    error "no view $master$suffix"
}

set macro_masters [list $flow(lp_master) $flow(eb_master)]

# ==== Corners ===============================================================

# A session loads the corners in FLOW_CORNERS, slow and fast unless given.
# Timing views are written one corner to a session.
set corner_libraries {
    slow  {sg13g2_stdcell_slow_1p08V_125C.lib  _slow_1p08V_125C.lib}
    typ   {sg13g2_stdcell_typ_1p20V_25C.lib    _typ_1p20V_25C.lib}
    fast  {sg13g2_stdcell_fast_1p32V_m40C.lib  _fast_1p32V_m55C.lib}
}
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
    set corners $::env(FLOW_CORNERS)
}

define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_libraries $corner] cells suffix
    read_liberty -corner $corner $platform/lib/$cells
    foreach master $macro_masters {
        read_liberty -corner $corner [macro_view $master $suffix]
    }
}

set_dont_use $flow(dont_use)

# ==== Stage procedures =========================================================

proc read_physical_views {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach master $::macro_masters {
        read_lef [macro_view $master .lef]
    }
}

# A constraint that matches nothing stops the stage.
proc read_constraints {tree_built} {
    set ::clock_tree_built $tree_built
    utl::teeStringBegin
    read_sdc $::env(FLOW_SDC)
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line {not found} $messages]
    if {$unmatched} {
        error "$unmatched constraints in $::env(FLOW_SDC) match nothing"
    }
    release_scan_enable
    time_reset_release
    set_clock_uncertainty -hold $::flow(macro_hold_uncertainty) [macro_clock_pins]
    flow_hook constraints
}

proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
                    lappend pins [get_pins [$iterm getName]]
                }
            }
        }
    }
    return $pins
}

# The functional constraints hold scan_en at 0, which leaves every shift path
# (scan flop to the next scan input) without hold repair. The flow frees it,
# so that both inputs of each scan flop, and scan_en itself, are timed and
# repaired. Sign-off still times each mode with its own case analysis.
proc release_scan_enable {} {
    set port [get_ports scan_en]
    unset_case_analysis $port
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max $::flow(scan_enable_delay) $port
    set_input_delay {*}$outside -min 0.0 $port
}

# Each reset pin reaches the first flops of its own synchronizer directly,
# and shift mode times it there as an input of its domain. The flow times
# the release there too, so that hold repair gives it the removal margin.
proc time_reset_release {} {
    foreach {name clock} {core_rst_n core_clk link_rst_n link_clk ring_rst_n ring_clk} {
        set port [get_ports $name]
        unset_path_exceptions -hold -from $port
        set outside [at_mean_arrival $clock]
        set_input_delay {*}$outside -max 0.0 $port
        set_input_delay {*}$outside -min 0.0 $port
    }
}

# The platform's wire settings give each via 2 ohms, a tenth of the kit's
# figure, so the cut layers take the technology LEF's resistance back, as
# sign-off extracts.
proc set_parasitics {} {
    source $::platform/setRC.tcl
    set file [open $::platform/lef/sg13g2_tech.lef]
    set cut 0
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\M} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    close $file
    set_routing_layers -signal $::flow(min_signal_layer)-$::flow(max_signal_layer)
    flow_hook parasitics
}

# The kit's rules hold the nominal process only. Each corner gets a copy of
# the nominal SPEF whose capacitance unit carries the corner's factor, the
# maximum at slow and the minimum at fast, as sign-off scales its extraction.
proc write_corner_parasitics {name} {
    set nominal $::result_dir/$name.spef
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef $nominal
    foreach {corner scale} {slow 1.12 typ 1.00 fast 0.88} {
        set source [open $nominal]
        set target [open $::result_dir/${name}_$corner.spef w]
        set scaled 0
        while {!$scaled && [gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $scale}] $unit"
                set scaled 1
            }
            puts $target $line
        }
        fcopy $source $target
        close $source
        close $target
        if {!$scaled} {
            error "$nominal has no capacitance unit"
        }
    }
    foreach corner $::corners {
        read_spef -corner $corner $::result_dir/${name}_$corner.spef
    }
}

proc open_stage {database tree_built} {
    read_db $database
    read_constraints $tree_built
    set_parasitics
}

proc save_stage {name} {
    mark_added $name
    write_db $::result_dir/$name.odb
}

# ==== Latency pipeline channels =============================================

# Boxes between neighbouring latency pipeline macros, from their south to
# their north edge, in database units
proc lp_channels {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::flow(lp_master)} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set boxes [lsort -integer -index 0 $boxes]
    lmap west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]
    }
}

# ==== Cell origins ==========================================================

# Each cell is marked with the step that added it, so that the repair cells
# of the final layout can be traced to their cause.
proc mark_added {step} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[odb::dbStringProperty_find $inst added] eq "NULL"} {
            odb::dbStringProperty_create $inst added $step
        }
    }
}

proc write_origins {file} {
    set handle [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        set step [odb::dbStringProperty_find $inst added]
        puts $handle "[$inst getName] [expr {$step eq "NULL" ? "unmarked" : [$step getValue]}]"
    }
    close $handle
}

# Worst setup slack at the slow corner and hold slack at both, per clock,
# with recovery and removal in the last row
proc report_clock_slack {title} {
    puts "==== $title"
    puts [format "%-12s %12s %12s %12s" clock "setup slow" "hold slow" "hold fast"]
    foreach name [concat [lmap clock [get_clocks *] {get_full_name $clock}] asynchronous] {
        set row [list $name]
        foreach {delay corner} {max slow min slow min fast} {
            if {$corner ni $::corners} {
                lappend row "-"
                continue
            }
            set ends [find_timing_paths -path_delay $delay -corner $corner -path_group $name -group_path_count 1]
            lappend row [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "-"}]
        }
        puts [format "%-12s %12s %12s %12s" {*}$row]
    }
}
