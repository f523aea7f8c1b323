#!/bin/bash
# Stage stamp test

set -uo pipefail

# Keep the settings of a calling make out of the cases
# The Makefile exports the flow variables, so a make that calls this test would
# hand its own FLOW_SDC and VERILOG_FILES paths to every case.
unset MAKEFLAGS MFLAGS MAKELEVEL FLOW_DIR REPORT_DIR
unset $(sed -n 's/^export \([A-Z0-9_]*\) .*/\1/p' "$(dirname "$0")/../flow/config.mk" "$(dirname "$0")/../flow/settings.mk")

source_dir=$(cd "${1:-$(dirname "$0")/..}" && pwd)
work=$(mktemp -d /tmp/jialing_stamps.XXXXXX)
trap 'rm -rf "$work"' EXIT
all_stages="synth floorplan pads macros pdn global_place place scan cts groute route eco final gds fill"
failed=0

# Copy the tracked files with new dates
copy_tracked() {
    mkdir -p "$2"
    git -C "$1" ls-files -z | tar -C "$1" --null -T - -cf - | tar -C "$2" -xmf -
}

# Run make with stub tools and compare the stages it ran
run_case() {
    local name=$1 expected=$2 directory=$3
    shift 3
    : > "$work/ran.log"
    PATH=$directory/tests/cases/stamps/bin:$PATH STAMP_TEST_LOG=$work/ran.log make -C "$directory" --no-print-directory "$@" \
        OPENROAD="$directory/tests/cases/stamps/bin/openroad" \
        'ORFS=$(CURDIR)/tests/cases/stamps/bin/orfs $(ORFS_RESULTS) $(ORFS_REPORTS)' \
        > "$work/make.log" 2>&1
    local status=$?
    local ran
    ran=$(tr '\n' ' ' < "$work/ran.log" | sed 's/ $//')
    local status_ok=$(( (status == 0) != ${EXPECT_FAIL:-0} ))
    if [ "$ran" = "$expected" ] && [ $status_ok -eq 1 ]; then
        echo "PASS  $name: ran [${ran}]"
    else
        echo "FAIL  $name: ran [${ran}], expected [${expected}], make exit $status"
        sed 's/^/      /' "$work/make.log" | tail -n 20
        failed=$((failed + 1))
    fi
}

# List every file of the build folder with its size and date
build_state() {
    if [ -d "$1/build" ]; then
        find "$1/build" -printf '%P %s %T@\n' | sort
    fi
}

# Run make -n and compare the stages that it lists
# A dry run must leave the build folder as it was, stamps included.
dry_case() {
    local name=$1 expected=$2 directory=$3
    shift 3
    local before after
    before=$(build_state "$directory")
    PATH=$directory/tests/cases/stamps/bin:$PATH make -n -C "$directory" --no-print-directory "$@" \
        OPENROAD="$directory/tests/cases/stamps/bin/openroad" \
        'ORFS=$(CURDIR)/tests/cases/stamps/bin/orfs $(ORFS_RESULTS) $(ORFS_REPORTS)' \
        > "$work/make.log" 2>&1
    local status=$?
    after=$(build_state "$directory")
    local listed
    listed=$(sed -nE 's/.*bin\/orfs .* (synth)$/\1/p; s/.*(bin\/openroad|klayout -zz -r) ([^ ]+).*/\2/p' "$work/make.log" \
        | sed -E 's|.*/||; s/\.(tcl|py)$//' | tr '\n' ' ' | sed 's/ $//')
    local written
    written=$(diff <(echo "$before") <(echo "$after") | grep -c '^>')
    if [ "$listed" = "$expected" ] && [ $status -eq 0 ] && [ "$written" -eq 0 ]; then
        echo "PASS  $name: lists [${listed}], writes nothing"
    else
        echo "FAIL  $name: lists [${listed}], expected [${expected}], make exit $status, $written files written or changed"
        diff <(echo "$before") <(echo "$after") | grep '^>' | head -n 5 | sed 's/^/      /'
        sed 's/^/      /' "$work/make.log" | grep -v "printf '%s" | tail -n 20
        failed=$((failed + 1))
    fi
}

if ! copy_tracked "$source_dir" "$work/repo"; then
    echo "STAMPS FAIL: cannot copy the tracked files of $source_dir"
    exit 1
fi
repo=$work/repo
echo "Copied $(git -C "$source_dir" ls-files | wc -l) tracked files to $repo"

# Check the stamp inputs, then break them once
if make -C "$repo" --no-print-directory check-stamp-inputs > "$work/inputs.log" 2>&1; then
    echo "PASS  stamp inputs of the stage scripts"
else
    echo "FAIL  stamp inputs of the stage scripts"
    sed 's/^/      /' "$work/inputs.log"
    failed=$((failed + 1))
fi
cp "$repo/flow/route.tcl" "$work/route.tcl"
echo 'source $::env(PROJECT_DIR)/flow/route_extra.tcl' >> "$repo/flow/route.tcl"
make -C "$repo" --no-print-directory check-stamp-inputs > "$work/inputs.log" 2>&1
status=$?
miss=$(grep -m 1 'reads flow/route_extra.tcl' "$work/inputs.log")
if [ $status -ne 0 ] && [ -n "$miss" ]; then
    echo "PASS  stamp inputs fail on a file that route.tcl sources: $miss"
else
    echo "FAIL  stamp inputs take a file that route.tcl sources, make exit $status"
    sed 's/^/      /' "$work/inputs.log" | tail -n 5
    failed=$((failed + 1))
fi
cp "$work/route.tcl" "$repo/flow/route.tcl"

# Run the stages
dry_case "make -n on an empty build folder" "$all_stages" "$repo" final gds
run_case "first make -j4 final gds" "$all_stages" "$repo" -j4 final gds
run_case "second make final gds" "" "$repo" final gds

find "$repo" -path "$repo/build" -prune -o -type f -exec touch {} +
run_case "touch on every file" "" "$repo" final gds

dry_case "make -n final gds" "" "$repo" final gds

sed -i '1s/$/ /' "$repo/flow/final.tcl"
dry_case "make -n after one byte of flow/final.tcl" "final gds fill" "$repo" final gds
run_case "one byte of flow/final.tcl" "final gds fill" "$repo" final gds

sed -i '1s/$/ /' "$repo/flow/cts.tcl"
run_case "one byte of flow/cts.tcl" "cts groute route eco final gds fill" "$repo" final gds

mkdir -p "$repo/constraints/copy"
cp "$repo/constraints/jialing_chip.flow.sdc" "$repo/constraints/copy/"
run_case "FLOW_SDC on a copy of the SDC" "$all_stages" "$repo" final gds FLOW_SDC="$repo/constraints/copy/jialing_chip.flow.sdc"
run_case "FLOW_SDC back on the SDC" "$all_stages" "$repo" final gds
rm -r "$repo/constraints/copy"

# Redo a stage that failed
sed -i '1s/$/ /' "$repo/flow/groute.tcl"
EXPECT_FAIL=1 STAMP_TEST_FAIL=route run_case "failing route" "groute route" "$repo" final gds
run_case "make after the failing route" "route eco final gds fill" "$repo" final gds

# Keep the build folder beside a fresh copy
copy_tracked "$source_dir" "$work/fresh"
sed -i '1s/$/ /' "$work/fresh/flow/cts.tcl" "$work/fresh/flow/groute.tcl" "$work/fresh/flow/final.tcl"
rm -rf "$work/fresh/build"
mv "$repo/build" "$work/fresh/build"
run_case "fresh copy beside the kept build folder" "" "$work/fresh" final gds

# Take over a build folder without stamps
rm -r "$work/fresh/build/flow/stamps"
run_case "adopt-stamps" "" "$work/fresh" adopt-stamps
run_case "make after adopt-stamps" "" "$work/fresh" final gds
sed -i '1s/$/ /' "$work/fresh/flow/fill.py"
run_case "one byte of flow/fill.py" "fill" "$work/fresh" final gds

if [ $failed -eq 0 ]; then
    echo "STAMPS PASS"
else
    echo "STAMPS FAIL: $failed cases"
    exit 1
fi
