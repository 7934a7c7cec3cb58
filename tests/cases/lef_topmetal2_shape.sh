#!/bin/sh
# ----------------------------------------------------------------------------
# lef_topmetal2_shape.sh   Hand-off LEF with a TopMetal2 obstruction
# ----------------------------------------------------------------------------

# usage: lef_topmetal2_shape.sh GOOD.lef BAD.lef
# A 100 by 20 um TopMetal2 rectangle is added at the start of the obstruction
# section, where the chip's straps run. scripts/check_lef.py must fail on the
# result.

set -e
awk '{ print } /^  OBS$/ { print "    LAYER TopMetal2 ;"; print "     RECT  1000 400 1100 420 ;" }' "$1" > "$2"
grep -q 'LAYER TopMetal2' "$2"
