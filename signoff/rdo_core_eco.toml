# ----------------------------------------------------------------------------
# rdo_core_eco.toml   Sign-off configuration of the release 1.2 ECO
# ----------------------------------------------------------------------------

include  = ["signoff/rdo_core.limits.toml", "signoff/rdo_core_sources.toml", "signoff/rdo_core_common.toml"]
name     = "rdo_core-eco"
design   = "build/eco/status_link_up/src/design.json"
patience = 3

[files]
synth = "build/eco/status_link_up/synth/rdo_core.v"
def   = "build/eco/status_link_up/flow/7_eco.def"
gds   = "build/eco/status_link_up/flow/7_eco.gds"
