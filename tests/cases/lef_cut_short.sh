#!/bin/sh
# ----------------------------------------------------------------------------
# lef_cut_short.sh   Hand-off LEF cut off inside a pin
# ----------------------------------------------------------------------------

# usage: lef_cut_short.sh GOOD.lef BAD.lef
# Only the first 2,000 lines are kept, as if the copy had been interrupted.
# scripts/check_lef.py must fail because the file cannot be read to its end.

set -e
head -n 2000 "$1" > "$2"
