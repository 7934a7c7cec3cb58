#!/bin/sh
# ----------------------------------------------------------------------------
# breakdown_power_cut.sh   Power table whose last row is cut short
# ----------------------------------------------------------------------------

# usage: breakdown_power_cut.sh GOOD.tsv FOLDER [MAKE VARIABLES]
# Copies the per-instance power table into FOLDER with its last row cut after
# the leakage column, as if the power check had stopped while writing, and
# runs make breakdown on it with the variables given. The breakdown must
# fail on that row, and not for another reason.

set -u
good=$1
folder=$2
shift 2
mkdir -p "$folder"

head -n -1 "$good" > "$folder/instances.tsv"
tail -n 1 "$good" | cut -f 1-5 | tr -d '\n' >> "$folder/instances.tsv"

make --no-print-directory breakdown BREAKDOWN_POWER="$folder/instances.tsv" \
    BREAKDOWN_NAME=power_cut "$@" > "$folder/make.log" 2>&1
status=$?
tail -n 5 "$folder/make.log"

if [ $status -eq 0 ]; then
    echo "breakdown_power_cut: the breakdown passed on a cut table"
    exit 1
fi
if ! grep -q "^FAIL: line $(wc -l < "$good" | tr -d ' ') of $folder/instances.tsv is not parsed" "$folder/make.log"; then
    echo "breakdown_power_cut: the breakdown failed for another reason"
    exit 1
fi
echo "breakdown_power_cut: the breakdown failed as it must"
