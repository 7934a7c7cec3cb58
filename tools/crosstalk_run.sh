#!/bin/sh
# ----------------------------------------------------------------------------
# crosstalk_run.sh   One laypnr session of the crosstalk estimate
# ----------------------------------------------------------------------------

# usage: crosstalk_run.sh FOLDER MODE CORNER READING
# CHECK_DB, XTALK_SPEF (the SPEF files less their corner) and XTALK_THREADS
# come from the make rule.

set -u
folder=$1/$2_$3_$4
mkdir -p "$folder"

func=0
[ "$2" = func ] && func=1

CHECK_CORNER=$3 CHECK_SPEF=${XTALK_SPEF}_$3.spef CHECK_SDC=constraints/rdo_core_$2.sdc \
XTALK_READING=$4 XTALK_FOLDER=$folder XTALK_FUNC=$func CHECK_COUPLINGS=1 \
    laypnr -no_init -threads "$XTALK_THREADS" -exit tools/crosstalk.tcl > "$folder/session.log" 2>&1
status=$?

if [ $status -ne 0 ] || ! grep -q "^XTALK-READING DONE $4\$" "$folder/session.log"; then
    grep -v -e '^\[INFO' -e '^\[WARNING' "$folder/session.log" | tail -n 15
    echo "crosstalk: $2 $3 $4 failed (exit $status), log in $folder/session.log"
    exit 1
fi
echo "crosstalk: $2 $3 $4 done"
