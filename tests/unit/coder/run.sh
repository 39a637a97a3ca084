#!/bin/sh
# Coder unit test: lint, then the model against the RTL at several lane counts
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/coder}
seed=${SEED:-1}
lane_counts=${LANE_COUNTS:-"2 6 7"}
threads=${THREADS:-3}

sources="$root/rtl/engine_coder.v $root/rtl/command_unit.v $root/rtl/word_scheduler.v
  $root/rtl/block_switch.v $root/rtl/length_code.v $root/rtl/distance_cache.v
  $root/rtl/literal_aligner.v $root/rtl/literal_lane.v $root/rtl/context_lut.v"

for lanes in $lane_counts; do
  echo "coder: lint at $lanes lanes"
  verilator --lint-only -Wall -GLANES="$lanes" "$here/lint.vlt" $sources --top-module engine_coder

  echo "coder: model at $lanes lanes, seed $seed"
  case_folder="$build/lanes$lanes"
  rm -rf "$case_folder"
  python3 "$here/coder_model.py" --lanes "$lanes" --seed "$seed" --out "$case_folder/case"

  echo "coder: build at $lanes lanes"
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -GLANES="$lanes" --top-module coder_tb --Mdir "$case_folder/obj" -o coder_tb \
    "$here/coder_tb.sv" $sources > "$case_folder/build.log"

  echo "coder: run at $lanes lanes"
  "$case_folder/obj/coder_tb" +case="$case_folder/case"
done
echo "coder: all lane counts passed"
