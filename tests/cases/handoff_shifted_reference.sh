#!/bin/sh
# ----------------------------------------------------------------------------
# handoff_shifted_reference.sh   Hand-off SDC with the core_clk reference late
# ----------------------------------------------------------------------------

# usage: handoff_shifted_reference.sh GOOD.sdc BAD.sdc
# The late core_clk arrival written into the file grows by 0.1 ns, as if it
# came from another layout. BAD.sdc keeps the corner at the end of its name
# (rdo_core_func_slow.sdc), and the committed slacks are copied beside it.
# make handoff-sdc-check with HANDOFF_CHECK pointing at the result must fail.

set -e
awk '/^set core_outside_late / { $3 = sprintf("%.5f", $3 + 0.1) } { print }' "$1" > "$2"
cp "${1%.sdc}.slacks" "${2%.sdc}.slacks"
! cmp -s "$1" "$2"
