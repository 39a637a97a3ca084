#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}
out=$build/scan_shift
threads=${THREADS:-4}
if (( threads > 4 )); then
    threads=4
fi
: "${FLOW_HOME:?scan: FLOW_HOME names no flow folder}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
bench=$root/tests/scan/scan_shift_tb.sv

# Pick the last netlist that the layout flow wrote
# The flow writes each netlist with its scan outputs beside the copy for the
# equivalence check, which lacks them.
last_netlist() {
    local level=$1
    if [[ -s $build/$level/5_route.v ]]; then
        echo "$build/$level/5_route.v"
    else
        echo "$build/$level/3_place.v"
    fi
}
engine_netlist=${ENGINE_NETLIST:-$(last_netlist brotli_engine)}
engine_report=$build/brotli_engine/reports/scan_chains.txt
top_netlist=${TOP_NETLIST:-$(last_netlist brotli_encoder)}
top_report=$build/brotli_encoder/reports/scan_chains.txt

mkdir -p "$out"

# Write the sequential and other threshold cell models
# The flops get a 50 ps clock-to-output delay in these copies, because the
# kit's models have none, and in a zero-delay run a flop on a short clock
# branch would change its output before a flop on a longer branch samples
# it. The kit models only its regular threshold cells. The other flavours
# have the same function, so their copies rename the modules and leave out
# the primitives, which stay defined once.
prepare_models() {
    local flavour group
    local delay='s/^\(\s*buf\) (\(QN\?\), /\1 #0.05 (\2, /'
    mkdir -p "$out/models"
    if [[ ! -s $out/models/sequential_R.v ]]; then
        echo "scan: writing regular threshold sequential cell models"
        sed -e '/^primitive/,/^endprimitive/d' -e "$delay" "$cells"/asap7sc7p5t_SEQ_RVT_*.v > "$out/models/sequential_R.v.new"
        mv "$out/models/sequential_R.v.new" "$out/models/sequential_R.v"
    fi
    for flavour in L SL; do
        if [[ -s $out/models/cells_$flavour.v ]]; then
            continue
        fi
        echo "scan: writing $flavour cell models"
        for group in AO INVBUF OA SEQ SIMPLE; do
            sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e "$delay" \
                "$cells"/asap7sc7p5t_${group}_RVT_*.v
        done > "$out/models/cells_$flavour.v.new"
        mv "$out/models/cells_$flavour.v.new" "$out/models/cells_$flavour.v"
    done
}

# Convert a chain report into index and length lines
chain_list() {
    local report=$1 list=$2
    [[ -s $report ]] || { echo "scan: no chain report $report" >&2; exit 1; }
    awk '$1 == "chain" { for (i = 3; i < NF; i++) if ($i == "flops") print $2, $(i + 1) }' "$report" > "$list"
    [[ -s $list ]] || { echo "scan: no chains in $report" >&2; exit 1; }
    echo "scan: $(wc -l < "$list") chains from $report"
}

# Compile the bench around one netlist
compile() {
    local name=$1 design=$2 width=$3
    shift 3
    local directory=$out/$name
    local start=$SECONDS
    mkdir -p "$directory"
    echo "scan: compiling $name"
    verilator --binary --timing -j "$threads" --top-module scan_shift_tb \
        --x-initial unique --x-assign unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        +define+DESIGN=$design +define+SCAN_WIDTH=$width \
        --Mdir "$directory/obj" -o scan_shift \
        "$@" "$bench" \
        "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v "$out/models/sequential_R.v" \
        "$out/models/cells_L.v" "$out/models/cells_SL.v" \
        "$root"/sim/models/fakeram_256x128.v "$root"/sim/models/fakeram_256x64.v \
        "$root"/sim/models/fakeram7_64x28.v "$root"/sim/models/fakeram7_64x256.v \
        > "$directory/compile.log" 2>&1 \
        || { tail -30 "$directory/compile.log"; echo "scan: $name does not compile"; exit 1; }
    echo "scan: compiled $name in $((SECONDS - start)) s"
}

# Run a compiled bench on a chain list
# expect is pass or fail, and a run that ends otherwise fails the script.
simulate() {
    local name=$1 list=$2 log=$3 expect=$4
    local start=$SECONDS
    local status=0
    echo "scan: shifting $name with $(basename "$list")"
    "$out/$name/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 +chains="$list" > "$log" 2>&1 || status=$?
    grep -E 'scan: (chain|PASS|FAIL)' "$log" | head -40
    echo "scan: $name ran in $((SECONDS - start)) s"
    if [[ $expect == pass ]] && { (( status != 0 )) || ! grep -q 'scan: PASS' "$log"; }; then
        echo "scan: $name FAILED, see $log"
        exit 1
    fi
    if [[ $expect == fail ]] && { (( status == 0 )) || ! grep -q 'scan: FAIL' "$log"; }; then
        echo "scan: $name passed a faulty input, see $log"
        exit 1
    fi
}

# Engine chains
run_engine() {
    [[ -s $engine_netlist ]] || { echo "scan: no engine netlist $engine_netlist" >&2; exit 1; }
    chain_list "$engine_report" "$out/engine_chains.txt"
    echo "scan: engine netlist $engine_netlist"
    compile engine brotli_engine 16 "$engine_netlist"
    simulate engine "$out/engine_chains.txt" "$out/engine.log" pass
}

# Top chains
# The engines are empty stubs here, so only the top's own chains are
# checked, and their scan ports are left out of the chain list.
run_top() {
    [[ -s $top_netlist ]] || { echo "scan: no top netlist $top_netlist" >&2; exit 1; }
    [[ -s $engine_netlist ]] || { echo "scan: no engine netlist $engine_netlist for the stub" >&2; exit 1; }
    chain_list "$top_report" "$out/top_chains.txt"
    awk '/^module brotli_engine/ { on = 1 } on && /^ *wire / { exit } on { print } END { print "endmodule" }' \
        "$engine_netlist" > "$out/engine_stub.v"
    echo "scan: top netlist $top_netlist"
    compile top brotli_encoder 76 +define+SECOND_CLOCK "$top_netlist" "$out/engine_stub.v"
    simulate top "$out/top_chains.txt" "$out/top.log" pass
}

# Faulty inputs
# The bench must fail on a chain list with one length off by one, and on a
# netlist copy in which one scan flop's SI is tied low.
run_faults() {
    [[ -x $out/engine/obj/scan_shift ]] || run_engine
    awk 'NR == 4 { $2 = $2 + 1 } { print }' "$out/engine_chains.txt" > "$out/engine_chains_long.txt"
    simulate engine "$out/engine_chains_long.txt" "$out/engine_long.log" fail

    local victim
    victim=$(awk '$1 == "chain" && $2 == 5 { for (i = 3; i < NF; i++) if ($i == "last") print $(i + 1) }' "$engine_report" | sed 's/\\//g')
    [[ -n $victim ]] || { echo "scan: no last flop for chain 5 in $engine_report" >&2; exit 1; }
    echo "scan: tying SI of $victim low"
    awk -v victim="\\\\$victim " '
        index($0, victim) { found = 1 }
        found && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); found = 0; tied = 1 }
        { print }
        END { if (!tied) exit 1 }' "$engine_netlist" > "$out/engine_si_tied.v" \
        || { echo "scan: $victim not found in $engine_netlist" >&2; exit 1; }
    compile engine_si_tied brotli_engine 16 "$out/engine_si_tied.v"
    simulate engine_si_tied "$out/engine_chains.txt" "$out/engine_si_tied.log" fail
}

levels=("$@")
if (( ${#levels[@]} == 0 )); then
    levels=(engine top)
fi
prepare_models
for level in "${levels[@]}"; do
    case $level in
        engine) run_engine ;;
        top) run_top ;;
        faults) run_faults ;;
        *) echo "usage: $0 [engine] [top] [faults]" >&2; exit 2 ;;
    esac
done
echo "scan: done"
