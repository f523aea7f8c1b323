#!/bin/bash
# Strict antenna cases

check=$1
work=$2
threads=${3:-4}
cases_dir=$(dirname "$0")
if [ -z "$check" ] || [ -z "$work" ]; then
    echo "usage: run_cases.sh CHECK WORK_DIR [THREADS]"
    exit 2
fi

# Write the layouts
rm -rf "$work"
mkdir -p "$work"
klayout -b -r "$cases_dir/generate.py" -rd work="$work" || { echo "strict antenna cases: FAIL, the layouts were not written"; exit 1; }

# Run the check on each layout and compare with the expected result
failed=0
total=0
while read -r case status places above gates x y ratio; do
    case $case in ''|'#'*) continue ;; esac
    total=$((total + 1))
    echo "strict antenna cases: running $case"
    report=$work/$case.rpt
    python3 "$check" "$work/$case.gds" TOP "$work/$case" "$report" "$threads"
    got_status=$?
    got=$(awk '$1 ~ /^[0-9]+$/ {places++; gates += $9; if ($8 == "yes") above++; if (places == 1) {x = $5; y = $6; ratio = $3}}
               END {printf "%d %d %d %s %s %s", places, above, gates, x == "" ? "-" : x, y == "" ? "-" : y, ratio == "" ? "-" : ratio}' "$report" 2>/dev/null)
    want="$places $above $gates $x $y $ratio"
    verdict=$(tail -n 1 "$report" 2>/dev/null)
    word=PASS
    [ "$status" -eq 1 ] && word=FAIL
    if [ "$got_status" -ne "$status" ] || [ "$got" != "$want" ] || [[ $verdict != "strict antenna: $word,"* ]]; then
        echo "strict antenna cases: $case FAILED: exit $got_status, places/over 110%/gates/x/y/ratio '$got', expected exit $status, '$want'"
        failed=$((failed + 1))
    else
        echo "strict antenna cases: $case gave exit $got_status as expected ($verdict)"
    fi
done < "$cases_dir/expected.txt"

echo "strict antenna cases: $((total - failed)) of $total as expected"
[ "$total" -eq 3 ] && [ "$failed" -eq 0 ]
