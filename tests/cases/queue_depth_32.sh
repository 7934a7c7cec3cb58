#!/bin/sh
# ----------------------------------------------------------------------------
# queue_depth_32.sh   rdo_core elaborated with QUEUE_DEPTH 32
# ----------------------------------------------------------------------------

# usage: queue_depth_32.sh OUTDIR [RTLDIR]
# A packet queue of 32 words cannot hold a largest packet of 34, so
# elaboration of rdo_core must stop with an error. The same sources must
# elaborate at 34 first, so that the error is the depth check and not a
# broken source list.

set -u
out=$1
rtl=${2:-rtl}
mkdir -p "$out"

kit=$(sed -n 's#\${PDK_ROOT}#'"$PDK_ROOT"'#p' tb/files.f)

elaborate() {
    verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR \
        --top-module rdo_core -GQUEUE_DEPTH="$1" $kit "$rtl"/*.v > "$out/depth_$1.log" 2>&1
}

if ! elaborate 34; then
    tail -n 20 "$out/depth_34.log"
    echo "QUEUE-DEPTH FAIL: rdo_core does not elaborate at QUEUE_DEPTH 34"
    exit 1
fi

if elaborate 32; then
    echo "QUEUE-DEPTH FAIL: rdo_core elaborates at QUEUE_DEPTH 32"
    exit 1
fi

if ! grep -q 'USERERROR.*QUEUE_DEPTH' "$out/depth_32.log"; then
    tail -n 20 "$out/depth_32.log"
    echo "QUEUE-DEPTH FAIL: elaboration at QUEUE_DEPTH 32 stopped for another reason"
    exit 1
fi

grep 'USERERROR.*QUEUE_DEPTH' "$out/depth_32.log"
echo "QUEUE-DEPTH PASS: elaboration stops at QUEUE_DEPTH 32 and passes at 34"
