# ----------------------------------------------------------------------------
# floorplan.tcl   Outline, macro rows, pins and scan flops
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_physical_views
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_constraints 0

set block [ord::get_db_block]
foreach library [[ord::get_db] getLibs] {
    if {[set site [$library findSite CoreSite]] ne "NULL"} {
        break
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# ==== Outline ===============================================================

lassign $flow(die_area)  die_x0 die_y0 die_x1 die_y1
lassign $flow(core_area) core_x core_y core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x}]
set core_height [expr {$core_y1 - $core_y}]

# Rows, macros and pins are placed from the core corner, and the tracks start
# at the die origin, so the core must lie on the site and row grid.
foreach {value step name} [list $core_x $site_width "core x0" $core_width $site_width "core width" \
                               $core_y $row_height "core y0" $core_height $row_height "core height"] {
    if {abs($value - [snap $value $step]) > 1e-6} {
        error "$name of $value um is not a multiple of $step um"
    }
}
if {$core_x <= $die_x0 || $core_y <= $die_y0 || $core_x1 >= $die_x1 || $core_y1 >= $die_y1} {
    error "core $flow(core_area) does not lie inside die $flow(die_area)"
}

initialize_floorplan -site CoreSite -die_area $flow(die_area) -core_area $flow(core_area)

# ==== Tracks ================================================================

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $flow(track_x_pitch) -y_offset 0 -y_pitch $flow(track_y_pitch)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ==== Macro rows ============================================================

# Quarter q of the hit pins spans one quarter of the core west of the link
# reserve, and both of its macros are centred under it.
set quarter_width [expr {($core_width - $flow(east_reserve)) / 4.0}]

proc macros_by_quarter {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        regsub -all {[0-9]+x[0-9]+} [$inst getName] {} name
        set quarter [lindex [regexp -all -inline {[0-9]+} $name] end]
        lappend found [list $quarter $inst]
    }
    set found [lsort -integer -index 0 $found]
    if {[llength $found] != 4 || [join [lmap entry $found {lindex $entry 0}]] ne "0 1 2 3"} {
        error "expected quarters 0 to 3 of $master, found [join [lmap entry $found {[lindex $entry 1] getName}] {, }]"
    }
    lmap entry $found {lindex $entry 1}
}

proc place_macro_row {master bottom orientation} {
    global core_x core_y quarter_width site_width row_height
    set y [expr {$core_y + [snap_down $bottom $row_height]}]
    set quarter 0
    foreach inst [macros_by_quarter $master] {
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        set x [expr {$core_x + [snap [expr {($quarter + 0.5) * $quarter_width - $width / 2.0}] $site_width]}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        incr quarter
    }
    return $y
}

proc master_height {name} {
    ord::dbu_to_microns [[[ord::get_db] findMaster $name] getHeight]
}

# Latency pipeline under the hit band, pins south. Event buffer above the
# south band, mirrored so that its pins face north into the central band.
set lp_height [master_height $flow(lp_master)]
set eb_height [master_height $flow(eb_master)]
set lp_y [place_macro_row $flow(lp_master) [expr {$core_height - $flow(hit_band) - $lp_height}] R0]
set eb_y [place_macro_row $flow(eb_master) $flow(south_band) MX]

set central_band [expr {$lp_y - $eb_y - $eb_height}]
puts [format "central band %.2f um" $central_band]
if {$central_band < $flow(min_central_band)} {
    error "central band of $central_band um is under $flow(min_central_band) um"
}

cut_rows -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo)

# ==== Pins ==================================================================

proc put_pin {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Hits in strip order from the west end, 64 over each quarter
for {set strip 0} {$strip < 256} {incr strip} {
    set x [expr {$core_x + ($strip / 64) * $quarter_width + (($strip % 64) + 0.5) * $quarter_width / 64.0}]
    put_pin "hit_in\[$strip\]" $flow(pin_layer_vertical) [snap $x $flow(track_x_pitch)] $die_y1
}

# South edge: core ports centred on core_clk under the trunk channel, ring
# ports under the west channel, and each clock's scan pins in a group of
# their own
set south_groups [list \
    [expr {$core_x + 2 * $quarter_width}] {
        trig_valid trig_tag[0] trig_tag[1] trig_tag[2] trig_tag[3] trig_tag[4] trig_tag[5]
        trig_tag[6] trig_bcr trig_ready test_mode scan_en core_rst_n core_clk rd_valid
        rd_regional rd_tag[0] rd_tag[1] rd_tag[2] rd_tag[3] rd_tag[4] rd_tag[5] rd_tag[6]
        rd_quarter[0] rd_quarter[1] rd_quarter[2] rd_quarter[3] rd_full_ready rd_regional_ready
    } \
    [expr {$core_x + $quarter_width}] {
        chip_id[0] chip_id[1] chip_id[2] chip_id[3] ring_in ring_clk ring_rst_n ring_out
    }]
foreach {centre names} $south_groups {
    set x [expr {$centre - ([llength $names] - 1) / 2.0 * $flow(pin_spacing)}]
    foreach name $names {
        put_pin $name $flow(pin_layer_vertical) [snap $x $flow(track_x_pitch)] $die_y0
        set x [expr {$x + $flow(pin_spacing)}]
    }
}

foreach {clock x} $flow(scan_pin_west) {
    foreach chain [dict get $flow(scan_chains) $clock] {
        foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            put_pin $name $flow(pin_layer_vertical) [snap $x $flow(track_x_pitch)] $die_y0
            set x [expr {$x + $flow(pin_spacing)}]
        }
    }
}

# East edge: the lanes around fwd_clk, link clock and reset below them
set east_y [expr {($eb_y + $eb_height + $lp_y) / 2.0}]
set index -4
foreach name {link_rst_n link_clk {} lane_out[0] lane_out[1] fwd_clk lane_out[2] lane_out[3]} {
    if {$name ne ""} {
        set y [expr {$east_y + $index * $flow(east_pin_spacing)}]
        put_pin $name $flow(pin_layer_east) $die_x1 [snap $y $flow(track_y_pitch)]
    }
    incr index
}

# ==== Scan flops ============================================================

source $flow_dir/scan.tcl
scan_replace_flops

# ==== Utilization ===========================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
puts [format "core %.2f x %.2f um, %.0f um2" $core_width $core_height $core_area]
puts [format "cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "utilization %.1f%% (standard cells %.1f%%)" \
          [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / $core_area}]]

save_stage 2_floorplan
