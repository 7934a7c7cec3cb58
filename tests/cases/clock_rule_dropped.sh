#!/bin/sh
# ----------------------------------------------------------------------------
# clock_rule_dropped.sh   Routed DEF with one spine net off its rule
# ----------------------------------------------------------------------------

# usage: clock_rule_dropped.sh GOOD.def FOLDER
# make clock-rules must pass on GOOD.def. In the copy in FOLDER the first
# spine net of core_clk has lost its non-default rule, and the check must
# fail on it and name the net.

set -u
good=$1
folder=$2
mkdir -p "$folder"

if ! python3 scripts/clock_rules.py --def "$good" --output "$folder/good.rst" > "$folder/good.log" 2>&1; then
    tail -n 5 "$folder/good.log"
    echo "clock_rule_dropped: the check fails on the good DEF, so the case shows nothing"
    exit 1
fi

awk '
    $1 == "-" && $2 ~ /^core_clk_spine[0-9]+_[0-9]+_net$/ && !done { net = $2; inside = 1 }
    inside && / \+ NONDEFAULTRULE / { sub(/ \+ NONDEFAULTRULE [^ ]+/, ""); inside = 0; done = 1; print net > "/dev/stderr" }
    inside && /;$/ { inside = 0 }
    { print }
' "$good" > "$folder/dropped.def" 2> "$folder/net"
net=$(cat "$folder/net")
if [ -z "$net" ]; then
    echo "clock_rule_dropped: no spine net with the rule in $good"
    exit 1
fi

if python3 scripts/clock_rules.py --def "$folder/dropped.def" --output "$folder/dropped.rst" > "$folder/dropped.log" 2>&1; then
    echo "clock_rule_dropped: the check passed a spine net without its rule"
    exit 1
fi
if ! grep -qF "FAIL: $net lies above the leaf level" "$folder/dropped.log"; then
    cat "$folder/dropped.log"
    echo "clock_rule_dropped: the check failed without naming $net"
    exit 1
fi
echo "clock_rule_dropped: the check failed on $net as it must"
