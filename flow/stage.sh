#!/bin/sh
# ----------------------------------------------------------------------------
# stage.sh   Runs a flow step when the content of its inputs changed
# ----------------------------------------------------------------------------

# usage: stage.sh TARGET LOG INPUT... -- COMMAND...
# The hash covers the inputs, the command and the FLOW_ variables. It is kept
# beside the target only after a run that succeeded and wrote the target.

set -e
target=$1
log=$2
shift 2

inputs=""
while [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
shift

sum=$( { sha256sum $inputs; echo "$*"; env | grep '^FLOW_' | sort; } | sha256sum | cut -c1-64)
name=$(basename "$target")

if [ -f "$target" ] && [ "$sum" = "$(cat "$target.sum" 2>/dev/null)" ]; then
    echo "$name: inputs unchanged"
    exit 0
fi

rm -f "$target.sum"
mkdir -p "$(dirname "$target")" "$(dirname "$log")"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 25 "$log"
    echo "$name: failed after $(( $(date +%s) - start )) s"
    exit 1
fi
if [ ! -f "$target" ]; then
    echo "$name: not written"
    exit 1
fi
echo "$sum" > "$target.sum"
echo "$name: done in $(( $(date +%s) - start )) s"
