#!/bin/bash
# The marker summary on recorded cases: a well-formed report is counted by type, layer and supply, and a report
# with an unparsed line stops the script with an error rather than reading as fewer markers.
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/drc_markers
status=0
out=$(python3 scripts/drc_markers.py $cases/two.rpt) || { echo "FAIL: two.rpt did not parse"; status=1; }
for want in "two.rpt: 2 markers" "1  Short on M3" "1  Lef58EolKeepOut on M2" "involving VDD or VSS: 1"; do
  grep -qF "$want" <<<"$out" || { echo "FAIL: two.rpt: no line with '$want'"; status=1; }
done
if python3 scripts/drc_markers.py $cases/unparsed.rpt > /dev/null 2>&1; then
  echo "FAIL: unparsed.rpt was read without an error"
  status=1
fi
[ $status -eq 0 ] && echo "drc-markers-test PASS: 2 cases"
exit $status
