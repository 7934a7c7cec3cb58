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

# ==== Core size =============================================================

# Flops are counted at their scan twins' area, because the swap below comes
# after the outline is fixed.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        continue
    }
    if {[dict exists $flow(scan_twins) [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $flow(scan_twins) [$master getName]]]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set core_area   [expr {($cell_area + $macro_area) / $flow(utilization)}]
set core_width  [snap [expr {sqrt($core_area * $flow(aspect))}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]
set margin      $flow(core_margin)
set margin_y    [snap $margin $row_height]

puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin $margin_y [expr {$margin + $core_width}] [expr {$margin_y + $core_height}]]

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
    global margin margin_y quarter_width site_width row_height
    set y [expr {$margin_y + [snap_down $bottom $row_height]}]
    set quarter 0
    foreach inst [macros_by_quarter $master] {
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        set x [expr {$margin + [snap [expr {($quarter + 0.5) * $quarter_width - $width / 2.0}] $site_width]}]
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

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin_y}]

proc put_pin {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Hits in strip order from the west end, 64 over each quarter
for {set strip 0} {$strip < 256} {incr strip} {
    set x [expr {$margin + ($strip / 64) * $quarter_width + (($strip % 64) + 0.5) * $quarter_width / 64.0}]
    put_pin "hit_in\[$strip\]" $flow(pin_layer_vertical) [snap $x $flow(track_x_pitch)] $die_height
}

# South edge: core ports centred on core_clk under the trunk channel, ring
# ports under the west channel. Scan pins start evenly spread and move to
# their chain ends after stitching.
set south_groups [list \
    [expr {$margin + 2 * $quarter_width}] {
        trig_valid trig_tag[0] trig_tag[1] trig_tag[2] trig_tag[3] trig_tag[4] trig_tag[5]
        trig_tag[6] trig_bcr trig_ready test_mode scan_en core_rst_n core_clk rd_valid
        rd_regional rd_tag[0] rd_tag[1] rd_tag[2] rd_tag[3] rd_tag[4] rd_tag[5] rd_tag[6]
        rd_quarter[0] rd_quarter[1] rd_quarter[2] rd_quarter[3] rd_full_ready rd_regional_ready
    } \
    [expr {$margin + $quarter_width}] {
        chip_id[0] chip_id[1] chip_id[2] chip_id[3] ring_in ring_clk ring_rst_n ring_out
    }]
foreach {centre names} $south_groups {
    set x [expr {$centre - ([llength $names] - 1) / 2.0 * $flow(pin_spacing)}]
    foreach name $names {
        put_pin $name $flow(pin_layer_vertical) [snap $x $flow(track_x_pitch)] 0
        set x [expr {$x + $flow(pin_spacing)}]
    }
}
for {set chain 0} {$chain < 8} {incr chain} {
    set x [expr {$margin + ($chain + 0.25) * $core_width / 8.0}]
    put_pin "scan_in\[$chain\]"  $flow(pin_layer_vertical) [snap $x $flow(track_x_pitch)] 0
    put_pin "scan_out\[$chain\]" $flow(pin_layer_vertical) [snap [expr {$x + $core_width / 16.0}] $flow(track_x_pitch)] 0
}

# East edge: the lanes around fwd_clk, link clock and reset below them
set east_y [expr {($eb_y + $eb_height + $lp_y) / 2.0}]
set index -4
foreach name {link_rst_n link_clk {} lane_out[0] lane_out[1] fwd_clk lane_out[2] lane_out[3]} {
    if {$name ne ""} {
        set y [expr {$east_y + $index * $flow(east_pin_spacing)}]
        put_pin $name $flow(pin_layer_east) $die_width [snap $y $flow(track_y_pitch)]
    }
    incr index
}

# ==== Scan flops ============================================================

source $flow_dir/scan.tcl
scan_replace_flops

save_stage 2_floorplan
