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

# Targets of release 1.3 against release 1.2 (92.3 mW, 1,065,942 um2): power
# at least 15% and standard-cell area at least 10% lower
[[goal]]
figure = "power_mw"
max    = 78.0

[[goal]]
figure = "cell_area_um2"
max    = 959000
