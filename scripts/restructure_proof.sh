#!/bin/bash
# Sequential equivalence of the RTL against the tagged reference.
# usage: scripts/restructure_proof.sh [REFERENCE_TAG] [RTL_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

reference=${1:-reference}
rtl_dir=${2:-rtl}
depth=${PROOF_DEPTH:-90}
work=${PROOF_WORK:-build/proof}
# each proof step gets 120 minutes: the induction took about 57 minutes in release 1.1's runs and did not finish
# within 60 in route-07's, on a machine loaded beyond its cores; the proof runs beside the layout, so the longer
# limit does not lengthen make signoff's chain. A step that reaches its limit is still a failure.
minutes=${PROOF_MINUTES:-120}
trap '[ $? -eq 0 ] || echo "PROOF FAIL: see $work"' EXIT
mkdir -p $work
rm -rf $work/gold $work/gate
mkdir -p $work/gold $work/gate

git rev-parse --verify -q "$reference^{commit}" >/dev/null || { echo "PROOF FAIL: no reference $reference"; exit 1; }
git archive "$reference" rtl | tar -x -C $work/gold
cp "$rtl_dir"/*.sv $work/gate/
# the window depth is a parameter of the reference; both sides are built at the depth the RTL now sets
depth_setting=$(sed -n 's/.*parameter int WINDOW_DEPTH = \([0-9]*\).*/\1/p' "$rtl_dir"/mrigal_slc.sv)
[ -n "$depth_setting" ] || { echo "PROOF FAIL: no WINDOW_DEPTH in $rtl_dir/mrigal_slc.sv"; exit 1; }
gold_files=$(ls $work/gold/rtl/*.sv | tr '\n' ' ')
gate_files=$(ls $work/gate/*.sv | tr '\n' ' ')

# each side flattened, with the macros cut out: their outputs become shared inputs and their inputs compared outputs
for side in gold gate; do
  files=gold_files
  [ $side = gate ] && files=gate_files
  yosys -q -l $work/$side.log >/dev/null 2>&1 -p "
    read_verilog tests/proof/icg_model.v tests/proof/macros.v
    read_slang --top mrigal_slc -G WINDOW_DEPTH=$depth_setting ${!files}
    hierarchy -top mrigal_slc
    proc
    memory -nomap
    flatten
    expose -evert t:fakeram*
    opt_clean
    rename mrigal_slc $side
    write_rtlil $work/$side.il"
done

# miter on the global clock; the clocks are free inputs, so every clocking is covered
yosys -q -l $work/miter.log >/dev/null 2>&1 -p "
  read_rtlil $work/gold.il $work/gate.il
  miter -equiv -flatten gold gate miter
  hierarchy -top miter
  memory_map
  clk2fflogic
  techmap
  opt -fast
  dffunmap
  setundef -undriven -zero
  setundef -init -zero
  setundef -zero
  aigmap
  opt_clean
  tee -o $work/miter_stat.txt stat
  write_aiger -zinit -map $work/miter.map $work/miter.aig"

# induction with latch correspondence first (dprove, for a one-output miter); where it leaves the question open, a bounded check of the given depth
timeout ${minutes}m yosys-abc -c "read_aiger $work/miter.aig; strash; dprove -v; print_status" > $work/prove.log 2>&1 || true
if grep -q "Networks are equivalent" $work/prove.log; then
  echo "PROOF PASS: equal to $reference at WINDOW_DEPTH $depth_setting in every cycle from the zero state (induction, so beyond $depth global-clock steps)"
  exit 0
fi
if grep -q "NOT EQUIVALENT\|Networks are not equivalent\|asserted in frame" $work/prove.log; then
  grep -m1 -i "not equivalent\|asserted" $work/prove.log
  echo "PROOF FAIL: the RTL differs from $reference"
  exit 1
fi
timeout ${minutes}m yosys-abc -c "read_aiger $work/miter.aig; strash; scorr; bmc3 -F $depth -v; print_status" > $work/bmc.log 2>&1 || true
if grep -q "was asserted" $work/bmc.log; then
  grep -m1 "asserted" $work/bmc.log
  echo "PROOF FAIL: the RTL differs from $reference within $depth global-clock steps"
  exit 1
fi
if ! grep -q "No output asserted in $depth frames" $work/bmc.log; then
  tail -3 $work/bmc.log
  echo "PROOF FAIL: neither the induction nor the bounded check finished"
  exit 1
fi
echo "PROOF PASS: equal to $reference at WINDOW_DEPTH $depth_setting for $depth global-clock steps ($((depth / 2)) clk cycles) from the zero state"
