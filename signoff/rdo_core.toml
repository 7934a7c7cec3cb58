# ----------------------------------------------------------------------------
# rdo_core.toml   Sign-off configuration of the rdo_core block
# ----------------------------------------------------------------------------

include  = ["signoff/rdo_core.limits.toml", "signoff/rdo_core_sources.toml", "signoff/rdo_core_common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "$netlist"
def   = "$layout.def"
gds   = "$layout.gds"

[vars]
layout  = "build/flow/6_final"
netlist = "build/synth/rdo_core.v"

# Targets of release 1.4 against release 1.3 (60.2 mW, 930,862 um2): the
# crosstalk repair may add at most 1.3 mW and 9,138 um2
[[goal]]
figure = "power_mw"
max    = 61.5

[[goal]]
figure = "cell_area_um2"
max    = 940000
