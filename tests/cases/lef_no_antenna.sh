#!/bin/sh
# ----------------------------------------------------------------------------
# lef_no_antenna.sh   Hand-off LEF without two pins' antenna figures
# ----------------------------------------------------------------------------

# usage: lef_no_antenna.sh GOOD.lef BAD.lef
# hit_in[100] loses its ANTENNAGATEAREA and trig_ready its ANTENNADIFFAREA.
# scripts/check_lef.py must fail on the result. scripts/lef_antenna.py, given
# the result as the abstract, must put both figures back.

set -e
awk '
    $1 == "PIN" { pin = $2 }
    pin == "hit_in[100]" && $1 == "ANTENNAGATEAREA" { dropped++; next }
    pin == "trig_ready" && $1 == "ANTENNADIFFAREA" { dropped++; next }
    { print }
    END { if (dropped != 2) exit 1 }
' "$1" > "$2"
