#!/bin/bash
# The macro and supply freeze check of a placed database against copies of it: it must pass on an unchanged copy and
# fail on copies with one macro moved or flipped, one supply via removed, one strap or rail changed, on copies with
# no macro or no supply wiring, and when a database is missing or unreadable.
set -u
cd "$(dirname "$0")/.."
input=${1:-build/flow/4_place.odb}
scratch=${2:-build/macro_supply_test}
script=${FREEZE_SCRIPT:-scripts/macro_supply_check.tcl}
openroad="openroad -no_init -threads 1 -exit"
status=0
cases=0

fail() {
  echo "FAIL: $*"
  status=1
}

# $1 case, $2 base, $3 revision
check() {
  FREEZE_BASE=$2 FREEZE_REVISION=$3 $openroad $script > $scratch/$1.log 2>&1
}

# $1 case, $2 base, $3 revision, $4 lines that must differ (empty for a case that stops before comparing)
expect_fail() {
  cases=$((cases + 1))
  check "$1" "$2" "$3"
  local result=$?
  local line
  line=$(grep -m1 '^FAIL: ' $scratch/$1.log)
  if [ $result -ne 1 ] || [ -z "$line" ] || grep -q '^PASS' $scratch/$1.log; then
    fail "$1: the check did not fail with a FAIL line (exit $result, log $scratch/$1.log)"
    return
  fi
  if [ -n "$4" ]; then
    local lines
    lines=$(awk '/^[a-z]+: [0-9]+ lines? differs?,/ { sum += $2 } END { print sum + 0 }' $scratch/$1.log)
    if [ "${lines:-0}" -ne "$4" ]; then
      fail "$1: ${lines:-0} lines differ, not $4 (log $scratch/$1.log)"
      return
    fi
  fi
  echo "$1: failed as it should: ${line#FAIL: }"
  grep '^  ' $scratch/$1.log
}

for file in "$script" "$input"; do
  if [ ! -r "$file" ]; then
    echo "FAIL: cannot read $file"
    exit 1
  fi
done
rm -rf $scratch
mkdir -p $scratch

if ! FREEZE_CASE_INPUT=$input FREEZE_CASE_DIR=$scratch $openroad tests/cases/macro_supply/copies.tcl > $scratch/copies.log 2>&1; then
  tail -5 $scratch/copies.log
  echo "FAIL: the copies were not written"
  exit 1
fi
grep -E '^[a-z_]+: ' $scratch/copies.log

cases=$((cases + 1))
if check same "$input" $scratch/same.odb && grep -q '^PASS: ' $scratch/same.log; then
  echo "same: passed as it should: $(sed -n 's/^PASS: //p' $scratch/same.log)"
else
  fail "same: the check did not pass on an unchanged copy (log $scratch/same.log)"
fi

# one change each, so one line of the base's lists is lost or replaced
for change in macro_moved:2 macro_flipped:2 via_removed:1 strap_shrunk:2 rail_moved:2; do
  expect_fail ${change%:*} "$input" $scratch/${change%:*}.odb ${change#*:}
done

# equal on both sides, but nothing to compare
expect_fail no_macros $scratch/no_macros.odb $scratch/no_macros.odb ""
expect_fail no_supply $scratch/no_supply.odb $scratch/no_supply.odb ""

# missing and unreadable databases
expect_fail no_database "$input" $scratch/missing.odb ""
expect_fail no_base $scratch/missing.odb "$input" ""
echo "not a database" > $scratch/unreadable.odb
expect_fail unreadable "$input" $scratch/unreadable.odb ""

rm -f $scratch/*.odb
if [ $status -eq 0 ]; then
  echo "macro-supply-test PASS: $cases cases"
else
  echo "macro-supply-test FAIL"
fi
exit $status
