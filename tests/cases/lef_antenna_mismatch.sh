#!/bin/sh
# ----------------------------------------------------------------------------
# lef_antenna_mismatch.sh   Abstract whose hit_in[5] gate area is wrong
# ----------------------------------------------------------------------------

# usage: lef_antenna_mismatch.sh GOOD.lef BAD.lef
# The ANTENNAGATEAREA of hit_in[5] becomes 9.9 um2, which no cell that its
# net reaches adds up to. scripts/lef_antenna.py, given the result as the
# abstract, must fail.

set -e
awk '
    $1 == "PIN" { pin = $2 }
    pin == "hit_in[5]" && $1 == "ANTENNAGATEAREA" { sub(/ANTENNAGATEAREA [0-9.]+/, "ANTENNAGATEAREA 9.900000"); changed++ }
    { print }
    END { if (changed != 1) exit 1 }
' "$1" > "$2"
