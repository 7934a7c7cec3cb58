#!/bin/sh
# ----------------------------------------------------------------------------
# crosstalk_bad_reading.sh   Estimate report on two damaged readings
# ----------------------------------------------------------------------------

# usage: crosstalk_bad_reading.sh ESTIMATE FOLDER
# The report must pass on ESTIMATE, the session folder of make crosstalk. In
# one copy the worst setup slack of functional mode at the slow corner turns
# negative, and in another the coupling-off reading of a lane moves by 2 ps
# from the plain one. The report must fail on each and name the miss.

set -u
good=$1
folder=$2
rm -rf "$folder"
mkdir -p "$folder"

report() {
    python3 scripts/crosstalk_report.py --folder "$1" --output "$1/report.rst" > "$1.log" 2>&1
}

if ! report "$good"; then
    tail -n 5 "$good.log"
    echo "crosstalk_bad_reading: the report fails on the estimate itself, so the case shows nothing"
    exit 1
fi

# Negative slack
cp -r "$good" "$folder/negative"
awk -F '\t' 'BEGIN { OFS = "\t" } $1 == "all end points" && $2 == "setup" { $3 = "-0.0100" } { print }' \
    "$good/func_slow_estimate/figures.tsv" > "$folder/negative/func_slow_estimate/figures.tsv"
if report "$folder/negative"; then
    echo "crosstalk_bad_reading: the report passed a negative setup slack"
    exit 1
fi
if ! grep -q "^FAIL: func slow setup slack -0.010 ns" "$folder/negative.log"; then
    cat "$folder/negative.log"
    echo "crosstalk_bad_reading: the report failed without naming the negative slack"
    exit 1
fi

# Coupling off away from the plain reading
cp -r "$good" "$folder/off"
awk -F '\t' 'BEGIN { OFS = "\t" } $1 == "lane_out[2]" { $10 = sprintf("%.4f", $10 + 0.002) } { print }' \
    "$good/func_fast_off/lanes.tsv" > "$folder/off/func_fast_off/lanes.tsv"
if report "$folder/off"; then
    echo "crosstalk_bad_reading: the report passed a coupling-off reading 2 ps off the plain one"
    exit 1
fi
if ! grep -q "^FAIL: func fast lane_out\[2\] rise_late" "$folder/off.log"; then
    cat "$folder/off.log"
    echo "crosstalk_bad_reading: the report failed without naming the lane"
    exit 1
fi
echo "crosstalk_bad_reading: the report failed on both readings as it must"
