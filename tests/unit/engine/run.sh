#!/bin/sh
# Engine unit tests
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/engine_rtl/unit}
seeds=${SEEDS:-"1 2"}
lane_counts=${LANE_COUNTS:-"2 6 7"}
threads=${THREADS:-3}

# Check the packer against a plain concatenation, then the receive phase and
# memory BIST of the whole engine
for lanes in $lane_counts; do
  echo "engine: lint at $lanes lanes"
  verilator --lint-only -Wall -GLANES="$lanes" -I"$root/rtl" -I"$root/sim/models" \
    "$here/lint.vlt" "$root/tests/unit/coder/lint.vlt" "$root/rtl/brotli_engine.v" --top-module brotli_engine

  for seed in $seeds; do
    echo "engine: packer at $lanes lanes, seed $seed"
    folder="$build/packer_lanes${lanes}_seed$seed"
    rm -rf "$folder"
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      -GLANES="$lanes" -GSEED="$seed" --top-module bit_packer_tb --Mdir "$folder" -o bit_packer_tb \
      -I"$root/rtl" "$here/bit_packer_tb.sv" "$root/sim/models/ICGx2_ASAP7_75t_R.v" > "$folder.log" 2>&1
    "$folder/bit_packer_tb"
  done

  echo "engine: receive and BIST at $lanes lanes"
  folder="$build/engine_lanes$lanes"
  rm -rf "$folder"
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -GLANES="$lanes" --top-module brotli_engine_tb --Mdir "$folder" -o brotli_engine_tb \
    -I"$root/rtl" -I"$root/sim/models" "$here/brotli_engine_tb.sv" > "$folder.log" 2>&1
  "$folder/brotli_engine_tb"

  # Break one bit of the distance SRAM and expect its fail bit
  echo "engine: BIST with a faulty distance SRAM at $lanes lanes"
  "$folder/brotli_engine_tb" +sram_fault_path=u_distance +sram_fault_bit=7 +expect_fail=$((2 * lanes + 3))
done
echo "engine: all lane counts passed"
