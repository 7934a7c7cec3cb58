# ----------------------------------------------------------------------------
# picture.tcl   Layout picture from a DEF
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    set views [concat [glob -nocomplain $platform/lef/$master.lef] [glob -nocomplain $kit/sg13g2_sram/lef/$master.lef]]
    read_lef [lindex $views 0]
}
read_def $::env(PICTURE_DEF)

# Supply straps, fill and the track grid hide the cells at this scale
set hidden {
    Nets/Power Nets/Ground Instances/Physical/* Tracks/* Misc/Instances/Names
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}

set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 2400.0}] {*}$options $::env(PICTURE_PNG)
