#!/bin/sh
# Top unit test

set -e
cd "$(dirname "$0")/../../.."
out=${BUILD:-build}/top_rtl/unit
mkdir -p "$out"

# Build the testbench
echo "unit test: building in $out"
verilator --binary --timing -j 3 --top-module tb_top -f tests/unit/top/files.f \
  -Wno-fatal -Wno-lint -Wno-style -Mdir "$out" -o tb_top > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# Run one case and require its verdict
run_case() {
  verdict=$1
  shift
  echo "unit test: $*"
  "$out/tb_top" "$@" > "$out/case.log" 2>&1 || true
  grep -v '^- ' "$out/case.log"
  grep -q "^$verdict:" "$out/case.log" || { echo "unit test: expected $verdict"; exit 1; }
}

# Traffic, registers, resets and BIST
for seed in 1 2 3; do
  run_case PASS +seed=$seed
done

# BIST finds a fault, and blames the right bank
run_case PASS +seed=4 +fault_bank=6 '+sram_fault_path=staging[6].u_bank' +sram_fault_bit=77
run_case FAIL +seed=4 +fault_bank=6 '+sram_fault_path=staging[5].u_bank' +sram_fault_bit=77

echo "unit test: passed"
