# ----------------------------------------------------------------------------
# pdn.tcl   Supply grid: rails, macro straps, TopMetal1 pins
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $::env(FLOW_INPUT)

# ==== Supply nets ===========================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==== Core grid =============================================================

# Metal1 rails under every row, fed by TopMetal1 straps that are also the
# block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $flow(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $flow(top_strap_width) \
    -pitch $flow(top_strap_pitch) -offset $flow(top_strap_offset)

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ==== Macro grid ============================================================

# The SRAM supply pins run north-south on Metal4. Metal5 straps cross them
# and carry them up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells [list $flow(lp_master) $flow(eb_master)] \
    -voltage_domains CORE -halo {2 2 2 2}

add_pdn_stripe -grid sram -layer Metal5 -width $flow(macro_strap_width) \
    -pitch $flow(macro_strap_pitch) -offset $flow(macro_strap_offset)

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ==== Checks ================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_pdn
