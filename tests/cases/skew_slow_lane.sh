#!/bin/sh
# ----------------------------------------------------------------------------
# skew_slow_lane.sh   SPEF with the lane_out[2] pin net made resistive
# ----------------------------------------------------------------------------

# usage: skew_slow_lane.sh GOOD.spef BAD.spef
# Lane 2 then changes well after the fwd_clk edge. make skew-table with
# SPEF_SLOW pointing at the result must fail.

set -e
exec python3 "$(dirname "$0")/clock_slow_leaf.py" "$1" "$2" "lane_out[2]" 5000
