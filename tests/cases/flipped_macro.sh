#!/bin/sh
# ----------------------------------------------------------------------------
# flipped_macro.sh   Placed DEF with one latency pipeline macro mirrored
# ----------------------------------------------------------------------------

# usage: flipped_macro.sh GOOD.def BAD.def
# The first RM_IHPSG13_1P_512x64 macro turns from N to FS, so that its pins
# face north. scripts/check_floorplan.tcl must fail on the result.

set -e
awk '!done && / RM_IHPSG13_1P_512x64_c2_bm_bist .* N ;$/ { sub(/ N ;$/, " FS ;"); done = 1 } { print }' "$1" > "$2"
grep -q ' RM_IHPSG13_1P_512x64_c2_bm_bist .* FS ;$' "$2"
