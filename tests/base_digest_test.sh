#!/bin/bash
# The base digest check against the digest of a placed database: it must pass on that database and fail on copies
# with one cell moved, flipped, resized or removed, on a garbled reference and when the check cannot read its inputs.
set -u
cd "$(dirname "$0")/.."
input=${1:-build/flow/4_place.odb}
scratch=${2:-build/base_digest_test}
script=${DIGEST_SCRIPT:-scripts/base_digest.tcl}
openroad="openroad -no_init -threads 1 -exit"
status=0
cases=0

fail() {
  echo "FAIL: $*"
  status=1
}

# $1 case, $2 database, $3 reference (empty for none)
check() {
  DIGEST_INPUT=$2 DIGEST_LIST=$scratch/$1.txt DIGEST_REFERENCE=$3 $openroad $script > $scratch/$1.log 2>&1
}

# $1 case, $2 database, $3 reference: the check must stop with a FAIL line of its own, not a crash
expect_fail() {
  cases=$((cases + 1))
  check "$1" "$2" "$3"
  local result=$?
  local line
  line=$(grep -m1 '^FAIL: ' $scratch/$1.log)
  if [ $result -eq 1 ] && [ -n "$line" ]; then
    echo "$1: failed as it should: ${line#FAIL: }"
  else
    fail "$1: the check did not fail with a FAIL line (exit $result, log $scratch/$1.log)"
  fi
}

for file in "$script" "$input"; do
  if [ ! -r "$file" ]; then
    echo "FAIL: cannot read $file"
    exit 1
  fi
done
rm -rf $scratch
mkdir -p $scratch

# digest of the database as its reference
if ! check base "$input" ""; then
  tail -5 $scratch/base.log
  echo "FAIL: the check did not run on $input"
  exit 1
fi
count=$(sed -n 's/^instances \([0-9][0-9]*\)$/\1/p' $scratch/base.log)
digest=$(sed -n 's/^sha256 \([0-9a-f]\{64\}\)$/\1/p' $scratch/base.log)
if [ -z "$count" ] || [ -z "$digest" ]; then
  echo "FAIL: no count or digest in $scratch/base.log"
  exit 1
fi
reference=$scratch/reference.sha256
printf '# digest of %s\ninstances %s\nsha256 %s\n' "$input" "$count" "$digest" > $reference
echo "$input: $count instances, sha256 $digest"

cases=$((cases + 1))
if check same "$input" $reference && grep -q '^PASS: ' $scratch/same.log; then
  echo "same: passed as it should"
else
  fail "same: the check did not pass on $input against its own digest (log $scratch/same.log)"
fi

# copies with one cell changed, each differing from the database's list in that cell's line only
if ! DIGEST_CASE_INPUT=$input DIGEST_CASE_DIR=$scratch $openroad tests/cases/base_digest/copies.tcl > $scratch/copies.log 2>&1; then
  tail -5 $scratch/copies.log
  echo "FAIL: the copies were not written"
  exit 1
fi
grep -E '^(moved|flipped|resized|removed): ' $scratch/copies.log
for change in moved flipped resized removed; do
  if [ ! -r $scratch/$change.odb ]; then
    fail "$change: no copy"
    continue
  fi
  expect_fail $change $scratch/$change.odb $reference
  lines=$(diff $scratch/base.txt $scratch/$change.txt | grep -c '^[<>]')
  want=2
  [ $change = removed ] && want=1
  if [ "$lines" -ne $want ]; then
    fail "$change: the list differs from the database's in $lines lines, not $want"
  fi
done

# reference with an unparsed line, missing reference and missing database
{ cat $reference; echo "cells $count"; } > $scratch/garbled.sha256
expect_fail garbled "$input" $scratch/garbled.sha256
expect_fail no_reference "$input" $scratch/missing.sha256
cases=$((cases + 1))
if check no_database $scratch/missing.odb $reference || grep -q '^PASS' $scratch/no_database.log; then
  fail "no_database: the check did not fail on a missing database (log $scratch/no_database.log)"
else
  echo "no_database: failed as it should: $(grep -v '^OpenROAD\|^Features\|^This program\|^Components\|^\[INFO' $scratch/no_database.log | head -1)"
fi

rm -f $scratch/*.odb
if [ $status -eq 0 ]; then
  echo "base-digest-test PASS: $cases cases"
else
  echo "base-digest-test FAIL"
fi
exit $status
