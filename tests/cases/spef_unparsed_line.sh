#!/bin/sh
# ----------------------------------------------------------------------------
# spef_unparsed_line.sh   SPEF with one coupling value that is no number
# ----------------------------------------------------------------------------

# usage: spef_unparsed_line.sh DEF SPEF FOLDER LEF...
# scripts/spef_classes.py must pass on SPEF. The copy in FOLDER has the value
# of the first coupling entry of a *CAP section replaced by x, and the script
# must fail on it and name that line.

set -u
def=$1
good=$2
folder=$3
shift 3
mkdir -p "$folder"
script=$(dirname "$0")/../../scripts/spef_classes.py

for lef do
    shift
    set -- "$@" --lef "$lef"
done

awk -v damaged="$folder/damaged_line" '
    /^\*CAP/ { cap = 1; print; next }
    /^\*/ { cap = 0 }
    !done && cap && NF == 4 {
        $4 = "x"
        print NR > damaged
        print > damaged
        done = 1
    }
    { print }
' "$good" > "$folder/unparsed.spef"
line=$(sed -n 1p "$folder/damaged_line")
text=$(sed -n 2p "$folder/damaged_line")
if [ -z "$line" ]; then
    echo "spef_unparsed_line: $good holds no coupling entry, so the case shows nothing"
    exit 1
fi

python3 "$script" --def "$def" "$@" --spef "good=$good" \
    --output "$folder/good.rst" > "$folder/good.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ "$(tail -n 1 "$folder/good.log")" != "SPEF-CLASSES PASS" ]; then
    cat "$folder/good.log"
    echo "spef_unparsed_line: the script fails on the good SPEF, so the case shows nothing"
    exit 1
fi

python3 "$script" --def "$def" "$@" --spef "damaged=$folder/unparsed.spef" \
    --output "$folder/unparsed.rst" > "$folder/unparsed.log" 2>&1
status=$?
cat "$folder/unparsed.log"

if [ $status -eq 0 ]; then
    echo "spef_unparsed_line: the script passed on a coupling value of x"
    exit 1
fi
if [ "$(tail -n 1 "$folder/unparsed.log")" != "SPEF-CLASSES FAIL" ]; then
    echo "spef_unparsed_line: the script stopped without its verdict line"
    exit 1
fi
if ! grep "^FAIL: " "$folder/unparsed.log" | grep -qF -e "unparsed.spef:$line: " ||
   ! grep "^FAIL: " "$folder/unparsed.log" | grep -qF -e "$text"; then
    echo "spef_unparsed_line: the script failed without naming line $line ($text)"
    exit 1
fi
echo "spef_unparsed_line: the script failed on line $line ($text) as it must"
