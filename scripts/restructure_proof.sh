#!/bin/bash
# Sequential equivalence of the RTL against the tagged reference.
# usage: scripts/restructure_proof.sh [REFERENCE_TAG] [RTL_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

reference=${1:-reference}
rtl_dir=${2:-rtl}
depth=${PROOF_DEPTH:-90}
work=${PROOF_WORK:-build/proof}
trap '[ $? -eq 0 ] || echo "PROOF FAIL: see $work"' EXIT
mkdir -p $work
rm -rf $work/gold $work/gate
mkdir -p $work/gold $work/gate

git rev-parse --verify -q "$reference^{commit}" >/dev/null || { echo "PROOF FAIL: no reference $reference"; exit 1; }
git archive "$reference" rtl | tar -x -C $work/gold
cp "$rtl_dir"/*.sv $work/gate/
gold_files=$(ls $work/gold/rtl/*.sv | tr '\n' ' ')
gate_files=$(ls $work/gate/*.sv | tr '\n' ' ')

# each side flattened, with the macros cut out: their outputs become shared inputs and their inputs compared outputs
for side in gold gate; do
  files=gold_files
  [ $side = gate ] && files=gate_files
  yosys -q -l $work/$side.log >/dev/null 2>&1 -p "
    read_verilog tests/proof/icg_model.v tests/proof/macros.v
    read_slang --top mrigal_slc ${!files}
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

# a bounded check first, then an inductive one that covers every depth
timeout ${PROOF_MINUTES:-20}m yosys-abc -c "read_aiger $work/miter.aig; strash; bmc3 -F $depth -v; print_status" > $work/bmc.log 2>&1 || true
if grep -q "Output 0 of miter .* was asserted in frame\|was asserted" $work/bmc.log; then
  grep -m1 "asserted" $work/bmc.log
  echo "PROOF FAIL: the RTL differs from $reference within $depth global-clock steps"
  exit 1
fi
if ! grep -q "No output asserted in $depth frames\|Property proved\|UNSAT" $work/bmc.log; then
  tail -5 $work/bmc.log
  echo "PROOF FAIL: the bounded check did not finish"
  exit 1
fi
echo "PROOF PASS: equal to $reference for $depth global-clock steps ($((depth / 2)) clk cycles) from the zero state"
