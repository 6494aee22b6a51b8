#!/bin/sh
set -e
if [ $# -ne 1 ] && [ $# -ne 4 ]; then
  echo "usage: $0 NETLIST [PATCH REGISTER_PATTERN COUNT]" >&2
  exit 2
fi
patch_file=${2:-eco/rtl.patch}
pattern=${3:-'u_hold_match\.newest_tag_low\[[0-3]\]_reg '}
expected=${4:-4}
repo=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$(dirname "$1")"
netlist=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
folder=$(dirname "$netlist")
cd "$repo"

export FLOW_SETTINGS=${FLOW_SETTINGS:-flow/settings.tcl}
export FLOW_LIB_DIR=${FLOW_LIB_DIR:-build/flow/lib}
export FLOW_REPORTS=${FLOW_REPORTS:-$folder/reports}
test -d "$FLOW_LIB_DIR" || { echo "no Liberty copies in $FLOW_LIB_DIR" >&2; exit 1; }
mkdir -p "$FLOW_REPORTS"

# patched copy of the RTL beside the netlist, synthesised with the base settings
copy=$folder/src
rm -rf "$copy"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for file in $files; do
  mkdir -p "$copy/$(dirname "$file")"
  cp "$file" "$copy/$file"
done
patch -d "$copy" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < "$patch_file"

export RTL_FILES=$(for file in $files; do printf '%s ' "$copy/$file"; done)
export RTL_INC=${RTL_INC:-}
FLOW_OUTPUT=$netlist yosys -c flow/scripts/synth.tcl

# the registers of the change must come through with their RTL names
count=$(grep -c "$pattern" "$netlist" || true)
if [ "$count" -ne "$expected" ]; then
  echo "$netlist has $count registers matching $pattern, not $expected" >&2
  rm -f "$netlist"
  exit 1
fi
