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
