#!/bin/sh
# ----------------------------------------------------------------------------
# lef_pins_moved.sh   Block LEF with one pin moved by 5 nm
# ----------------------------------------------------------------------------

# usage: lef_pins_moved.sh GOOD.lef FOLDER
# make lef-pins-check must pass on GOOD.lef. The copy in FOLDER has the first
# pin shape moved east by one manufacturing grid step (5 nm), and the check
# must fail on it and name that pin.

set -u
good=$1
folder=$2
mkdir -p "$folder"

awk -v moved="$folder/moved_pin" '
    $1 == "PIN" { pin = $2 }
    !done && pin != "" && $1 == "RECT" {
        $2 = sprintf("%.3f", $2 + 0.005); $4 = sprintf("%.3f", $4 + 0.005)
        print pin > moved
        done = 1
    }
    { print }
' "$good" > "$folder/6_final.lef"
pin=$(cat "$folder/moved_pin")

if ! make --no-print-directory lef-pins-check LEF_PINS_LEF="$good" > "$folder/good.log" 2>&1; then
    cat "$folder/good.log"
    echo "lef_pins_moved: the check fails on the unmoved LEF, so the case shows nothing"
    exit 1
fi

make --no-print-directory lef-pins-check LEF_PINS_LEF="$folder/6_final.lef" > "$folder/moved.log" 2>&1
status=$?
cat "$folder/moved.log"

if [ $status -eq 0 ]; then
    echo "lef_pins_moved: the check passed on a moved pin"
    exit 1
fi
if ! grep -qF -- "  +$pin " "$folder/moved.log"; then
    echo "lef_pins_moved: the check failed without naming $pin"
    exit 1
fi
echo "lef_pins_moved: the check failed on $pin as it must"
