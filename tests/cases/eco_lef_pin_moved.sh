#!/bin/sh
# ----------------------------------------------------------------------------
# eco_lef_pin_moved.sh   ECO abstract with one pin moved
# ----------------------------------------------------------------------------

# usage: eco_lef_pin_moved.sh FOLDER
# Copies the ECO's abstract into FOLDER with the first pin rectangle moved
# by one manufacturing grid step, and runs the LEF check of the 1.2
# hand-off against it. make eco-lef-check must fail.

set -e
folder=$1
mkdir -p "$folder"
awk '!done && /^ *RECT / { $2 = sprintf("%.3f", $2 + 0.005); done = 1 } { print }' \
    build/eco/status_link_up/flow/6_final.lef > "$folder/6_final.lef"
if make --no-print-directory eco-lef-check ECO_RESULTS="$folder"; then
    echo "eco_lef_pin_moved: the check passed on a moved pin"
    exit 1
fi
echo "eco_lef_pin_moved: the check failed as it must"
