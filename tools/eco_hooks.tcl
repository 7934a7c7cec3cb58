# ----------------------------------------------------------------------------
# eco_hooks.tcl   laypnr's own settings for metal-only ECOs
# ----------------------------------------------------------------------------

# Kept apart from the flow's hooks, so that the stages of the frozen layout
# keep their inputs.

# ==== Routing ===============================================================

# The nets that an ECO routes anew keep to the layers that it may change.
# laypnr routes a bounded net in full, so nets that keep their wires stay
# unbounded.
proc hook_eco_nets {} {
    set_net_routing -layers $::eco(layers) [lmap net $::eco(nets) {$net getName}]
}
