#!/bin/sh
# ----------------------------------------------------------------------------
# pin_table_stale.sh   Pin table with core_clk at an old position
# ----------------------------------------------------------------------------

# usage: pin_table_stale.sh GOOD.rst BAD.rst
# The position of core_clk moves by 3.84 um, as in a table left from an
# earlier layout. make handoff with PIN_TABLE pointing at the result must
# fail.

set -e
awk '$1 == "core_clk" { sub(/[0-9]+\.[0-9]+/, sprintf("%.2f", $3 + 3.84)); changed++ } { print } END { if (changed != 1) exit 1 }' "$1" > "$2"
