# ----------------------------------------------------------------------------
# pnr_hooks.tcl   laypnr's own settings for the layout stages
# ----------------------------------------------------------------------------

# The stage scripts call hook_NAME where it exists; a hook may return options
# for the command that follows its call.

# ==== After the constraints =================================================

# Timing, repairs and reports read slack as sign-off does. Sign-off times
# the extracted wires by the Liberty tables alone, with no crosstalk, so the
# plain aim fits it. The default aim added 1.15 on late data for a design with
# clock gates and buffered against switching neighbours (RSZ-9972 on 2,588
# nets), which no limit asks for.
proc hook_constraints {} {
    set_signoff_aim -plain
}

# ==== Parasitics ============================================================

# Estimates foretell extraction from the kit's rules. With the platform's
# wire values alone, the long spine wires up to the hit band read up to
# 0.3 ns slower than extracted, which misled the balance of the taps.
proc hook_parasitics {} {
    set_extraction_rules_file $::platform/IHP_rcx_patterns.rules
}

# ==== Clock trees ===========================================================

# Without a bound the tree builder spends skew on timing
proc hook_cts_options {} {
    list -max_skew $::flow(cts_max_skew)
}

# The builder balances each core_clk tap on its own, so the taps are evened
# out against each other afterwards.
proc hook_tree_built {} {
    repair_clock_tree -max_skew $::flow(cts_max_skew) -no_timing
}

# ==== Routing ===============================================================

# The clock nets that cross the latency pipeline row keep to their planned
# layers in both routers and are routed first in detail, so that their
# tracks are taken before the hit wires.
proc hook_clock_crossings {} {
    set_net_routing -layers $::flow(crossing_layers) [get_nets $::crossing_nets]
}

proc hook_detailed_route_options {} {
    list -first_nets $::crossing_nets
}

# ==== After detailed routing ================================================

# Rounds of repair on extracted wires, routed again in place
proc hook_routed {} {
    repair_routed_timing \
        -hold_margin $::flow(hold_margin) \
        -extract_args [list -ext_model_file $::platform/IHP_rcx_patterns.rules]
}

# ==== Crosstalk repair ======================================================

# The ECO stage alone adds the coupling model to the plain reading, with
# late and early shares of 1. Cures of noise, which no limit asks for, stay
# off.
proc hook_crosstalk_on {} {
    set_signoff_aim -plain -share 1 -early 1 -stacks 0 -coupling 2
    set_signoff_parts -noise_cures 0
}

proc hook_crosstalk_off {} {
    set_signoff_parts -reset
    set_signoff_aim -plain
}

# Hold repair in the ECO pads only the ends that miss its margin
proc hook_eco_hold_options {} {
    list -hold_missed_only
}

