#!/bin/sh
# ----------------------------------------------------------------------------
# link_reset_no_discard.sh   Link arbiter that keeps a cut packet's tail
# ----------------------------------------------------------------------------

# usage: link_reset_no_discard.sh OUTDIR [RTLDIR]
# The copy of link_arbiter.v never sets discard, so the words of a packet
# cut by a link reset that are still in its queue are moved to link_fifo
# after the restart. make link-reset must fail on that copy. The case passes
# only when the bench reached its verdict and the verdict names the tail.

set -u
out=$1
rtl=${2:-rtl}
make=${MAKE:-make}

rm -rf "$out"
mkdir -p "$out/rtl"
cp "$rtl"/*.v "$out/rtl/"

sed 's/\(discard *<= *1.b\)1;/\10;/' "$rtl/link_arbiter.v" > "$out/rtl/link_arbiter.v"
patched=$(diff "$rtl/link_arbiter.v" "$out/rtl/link_arbiter.v" | grep -c '^>')
if [ "$patched" -ne 1 ]; then
    echo "LINK-RESET-CASE FAIL: $patched lines of link_arbiter.v patched, 1 expected"
    exit 1
fi

$make --no-print-directory link-reset LINK_RESET_DIR="$out" LINK_RESET_RTL="$out/rtl" \
    LINK_RESET_SEEDS=1 > "$out/make.log" 2>&1
log=$out/sim_1.log

if [ ! -f "$log" ] || ! grep -q '^BENCH ' "$log"; then
    tail -n 20 "$out/make.log"
    echo "LINK-RESET-CASE FAIL: the bench did not reach its verdict"
    exit 1
fi

if [ "$(grep '^BENCH ' "$log" | tail -n 1)" != 'BENCH FAIL' ]; then
    echo "LINK-RESET-CASE FAIL: the bench passes an arbiter that keeps the cut packet's tail"
    exit 1
fi

if ! grep -q 'after the link reset that cut it' "$log"; then
    grep -m 5 '^ERROR' "$log"
    echo "LINK-RESET-CASE FAIL: the bench failed for another reason"
    exit 1
fi

grep -m 3 '^ERROR' "$log"
echo "LINK-RESET-CASE PASS: the bench fails on an arbiter that keeps the cut packet's tail"
