# ----------------------------------------------------------------------------
# rdo_core_eco.toml   Sign-off configuration of the release 1.2 ECO
# ----------------------------------------------------------------------------

include  = ["signoff/rdo_core.limits.toml", "signoff/rdo_core_sources.toml", "signoff/rdo_core_common.toml"]
name     = "rdo_core-eco"
design   = "build/eco/status_link_up/src/design.json"
patience = 3

[files]
synth = "build/eco/status_link_up/synth/rdo_core.v"
def   = "build/eco/status_link_up/flow/6_final.def"
gds   = "build/eco/status_link_up/flow/6_final.gds"

# The ECO starts from the routed layout of release 1.1 and changes metal
# only. The top layers are held. Metal5 and Via4 are not, because link_up
# keeps its Metal5 wire and the router leads its new branch over 35 um of
# Metal5 through two Via4 stacks (run 10).
[frozen]
start  = "build/flow/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "metal-only ECO of release 1.2 on the spare cells of release 1.1"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 16
