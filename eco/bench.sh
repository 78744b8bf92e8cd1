#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

source_tree=build/func_eco/src
cases=build/func_eco/bench/cases
work=build/func_eco/bench
design=${BENCH_DESIGN:-$source_tree/design.json}
stock_netlist=build/flow/results/asap7/voxelizer/base/1_2_yosys.v
kit_libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
jobs_limit=${BENCH_JOBS:-3}
run_timeout=900

# RUNS
# The patched design list must name exactly these plusargs. The release 1.1 runs read the cases
# that the patched model writes here, outside the patched tree, whose digest eco/eco.mk keeps.
runs=(
    "+test=workload"
    "+test=config"
    "+test=rowstorm"
    "+test=edgereset"
    "+test=regreset"
    "+test=resets +verilator+rand+reset+2 +verilator+seed+7"
    "+test=reserved +cases=$cases"
    "+test=flagsweep +cases=$cases"
    "+test=flagreset +cases=$cases"
)
new_tests=" reserved flagsweep flagreset "

fail() {
    echo "BENCH CHECK FAIL $*"
    exit 1
}

test_name() {
    sed -n 's/^+test=\([^ ]*\).*/\1/p' <<< "$1"
}

is_new() {
    [[ "$new_tests" == *" $1 "* ]]
}

# CASES
# The patched model writes every case again, and the stock cases must come out unchanged.
make_cases() {
    make --no-print-directory -f eco/eco.mk func-eco-sources || fail "make -f eco/eco.mk func-eco-sources failed"
    local model=$source_tree/model/voxelizer_model.py
    grep -q "def reserved_run" "$model" || fail "$model has no reserved run, so eco/model.patch is not applied"
    local digest
    digest=$(sha1sum < "$model" | cut -d' ' -f1)
    if [ -f "$cases/reserved_flags.hex" ] && [ "$digest" = "$(cat "$work/cases.done" 2>/dev/null)" ]; then
        echo "bench: $cases is already written by this model"
        return
    fi
    rm -f "$work/cases.done"
    mkdir -p "$cases" "$work"
    python3 "$model" --out "$cases" > "$work/cases.log" 2>&1 || { cat "$work/cases.log"; fail "the patched model failed"; }
    for file in tests/cases/*.hex; do
        cmp -s "$file" "$cases/$(basename "$file")" || fail "the patched model changed $file"
    done
    echo "$digest" > "$work/cases.done"
    echo "bench: $cases written, stock cases unchanged"
}

# BUILD
# build FOLDER OPTIMIZATION SOURCES...; a build is kept while its sources and options are the same
build() {
    local folder=$1 optimization=$2
    shift 2
    local source
    for source in "$@"; do
        [ -f "$source" ] || fail "missing source $source"
    done
    local digest
    digest="$(cat "$@" | sha1sum | cut -d' ' -f1) $optimization $*"
    mkdir -p "$folder"
    if [ -x "$folder/obj/Vvoxelizer_tb" ] && [ "$digest" = "$(cat "$folder/build.done" 2>/dev/null)" ]; then
        echo "bench: $folder is already built from these sources"
        return
    fi
    rm -rf "$folder/obj" "$folder/build.done"
    echo "bench: building $folder"
    verilator --binary --timing -Wno-fatal --x-initial unique --x-assign unique --top-module voxelizer_tb \
        -Mdir "$folder/obj" -j "$jobs_limit" -MAKEFLAGS "OPT_FAST=$optimization OPT_SLOW=-O0 OPT_GLOBAL=$optimization" \
        "$@" > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; fail "build failed, see $folder/build.log"; }
    echo "$digest" > "$folder/build.done"
}

patched_sources() {
    local rtl=$1
    echo "$rtl/voxelizer_pkg.sv" "$rtl"/common/*.sv "$rtl"/memories/*.sv "$rtl"/partition/*.sv "$rtl"/top/*.sv \
         "$source_tree"/tb/models/*.sv "$source_tree/tb/models/ICGx1_ASAP7_75t_R.v" "$source_tree/tb/voxelizer_tb.sv"
}

# The stock top netlist holds the partitions as black boxes, so they are simulated as their RTL.
# The cell functions come from the kit's Liberty, and the clock gate, which Liberty gives as a
# state table, from its own model.
netlist_sources() {
    local folder=$1
    [ -f "$stock_netlist" ] || fail "missing $stock_netlist"
    mkdir -p "$folder"
    if [ ! -s "$folder/cells.v" ]; then
        local script="" flavour group
        for flavour in RVT LVT SLVT; do
            for group in AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
                         OA_${flavour}_TT_nldm_211120.lib.gz SIMPLE_${flavour}_TT_nldm_211120.lib.gz \
                         SEQ_${flavour}_TT_nldm_220123.lib; do
                [ -f "$kit_libraries/asap7sc7p5t_$group" ] || fail "missing $kit_libraries/asap7sc7p5t_$group"
                script+="read_liberty -ignore_miss_func $kit_libraries/asap7sc7p5t_$group; "
            done
        done
        yosys -q -p "$script write_verilog -noattr $folder/cells.v.part" > "$folder/cells.log" 2>&1 ||
            fail "yosys could not read the cell functions, see $folder/cells.log"
        mv "$folder/cells.v.part" "$folder/cells.v"
    fi
    echo "$folder/cells.v" tb/models/ICGx1_ASAP7_75t_R.v tb/models/*.sv "$stock_netlist" \
         rtl/voxelizer_pkg.sv rtl/common/*.sv rtl/memories/*.sv rtl/partition/*.sv "$source_tree/tb/voxelizer_tb.sv"
}

# RUN
# run FOLDER TEST...; writes FOLDER/verdicts with one line a run, "TEST PASS" or "TEST FAIL"
run() {
    local folder=$1
    shift
    local wanted=" $* " plusargs name
    rm -f "$folder"/*.run.log "$folder"/*.status "$folder/verdicts"
    for plusargs in "${runs[@]}"; do
        name=$(test_name "$plusargs")
        [[ "$wanted" == *" $name "* ]] || continue
        ( timeout "$run_timeout" "$folder/obj/Vvoxelizer_tb" $plusargs +period_ns=0.909 > "$folder/$name.run.log" 2>&1
          echo $? > "$folder/$name.status" ) &
        while [ "$(jobs -rp | wc -l)" -ge "$jobs_limit" ]; do
            sleep 1
        done
    done
    wait
    for name in "$@"; do
        local log=$folder/$name.run.log verdict=FAIL last
        last=$(grep -v -e '^- ' -e '^%Warning' "$log" 2>/dev/null | tail -1)
        if [ "$(cat "$folder/$name.status" 2>/dev/null)" = 0 ] && [ "$last" = "BENCH PASS" ] &&
           ! grep -q -e 'BENCH FAIL' -e '^%Error' -e 'Assertion failed' "$log"; then
            verdict=PASS
        fi
        echo "$name $verdict" >> "$folder/verdicts"
    done
}

all_tests() {
    local plusargs
    for plusargs in "${runs[@]}"; do
        test_name "$plusargs"
    done
}

# CHECKS
patched_runs() {
    make_cases
    build "$work/patched" -O1 $(patched_sources "$source_tree/rtl")
    run "$work/patched" $(all_tests)
    local failed=0 name verdict
    while read -r name verdict; do
        printf "  %-12s %s\n" "$name" "$verdict"
        [ "$verdict" = PASS ] || failed=$((failed + 1))
    done < "$work/patched/verdicts"
    [ "$failed" -eq 0 ] || fail "$failed runs failed on the patched RTL, logs in $work/patched"
}

check_bench() {
    patched_runs

    # The sign-off bench runs what the patched design list names
    [ -f "$design" ] || fail "missing $design"
    local listed expected
    listed=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design") ||
        fail "cannot read the bench runs of $design"
    expected=$(printf '%s\n' "${runs[@]}")
    if [ "$listed" != "$expected" ]; then
        diff <(echo "$expected") <(echo "$listed") | sed 's/^/  /'
        fail "$design names other bench runs than eco/bench.sh (< bench.sh, > design list)"
    fi
    echo "BENCH CHECK PASS patched RTL, all ${#runs[@]} runs"
}

# Every release 1.0 run must pass on release 1.0 and every release 1.1 run must fail there.
check_old() {
    make_cases
    build "$work/stock_rtl" -O1 rtl/voxelizer_pkg.sv rtl/common/*.sv rtl/memories/*.sv rtl/partition/*.sv rtl/top/*.sv \
        tb/models/*.sv tb/models/ICGx1_ASAP7_75t_R.v "$source_tree/tb/voxelizer_tb.sv"
    build "$work/stock_netlist" -O1 $(netlist_sources "$work/stock_netlist")
    run "$work/stock_rtl" $(all_tests)
    run "$work/stock_netlist" $(all_tests)
    local wrong=0 design_name name verdict expected
    printf "  %-14s %-12s %-9s %s\n" design run expected result
    for design_name in stock_rtl stock_netlist; do
        while read -r name verdict; do
            expected=PASS
            is_new "$name" && expected=FAIL
            printf "  %-14s %-12s %-9s %s\n" "$design_name" "$name" "$expected" "$verdict"
            [ "$verdict" = "$expected" ] || wrong=$((wrong + 1))
        done < "$work/$design_name/verdicts"
    done
    [ "$wrong" -eq 0 ] || fail "$wrong runs gave another result than expected on release 1.0"
    echo "BENCH CHECK PASS release 1.0 fails every new run and passes every old one, on its RTL and its netlist"
}

# MUTANTS
# Each mutant is one edit of the new logic in a copy of the patched RTL, and some release 1.1 run
# must fail on it. An edit whose text is not found exactly once fails the check.
mutate() {
    python3 - "$1" "$2" <<'PY'
import sys
from pathlib import Path

MUTANTS = {
    "clear_wins": ("top/register_core.sv",
                   "    else if (reserved_seen)\n",
                   "    else if (reserved_seen && !(perform && copy_write && copy_address == REG_ERROR && copy_data[2]))\n"),
    "set_in_access": ("top/register_core.sv",
                      "    else if (reserved_seen)\n",
                      "    else if (reserved_seen && perform)\n"),
    "no_reset": ("top/register_core.sv",
                 "    if (!rst_n)\n      error[2] <= 1'b0;\n    else if (reserved_seen)\n",
                 "    if (reserved_seen)\n"),
    "early_read": ("top/register_core.sv",
                   "REG_ERROR:      read_value = {29'b0, error};",
                   "REG_ERROR:      read_value = {29'b0, error[2] | reserved_seen, error[1:0]};"),
    "without_bit_245": ("top/edge_input.sv",
                        "|edge_data[255:EDGE_RESERVED_LSB]",
                        "|edge_data[255:EDGE_RESERVED_LSB + 1]"),
    "without_bit_255": ("top/edge_input.sv",
                        "|edge_data[255:EDGE_RESERVED_LSB]",
                        "|edge_data[254:EDGE_RESERVED_LSB]"),
    "offered_not_taken": ("top/edge_input.sv",
                          "reserved_seen <= accept & ",
                          "reserved_seen <= edge_valid & "),
}

name, rtl = sys.argv[1], Path(sys.argv[2])
if name == "list":
    print(" ".join(MUTANTS))
    sys.exit(0)
file, old, new = MUTANTS[name]
path = rtl / file
text = path.read_text()
if text.count(old) != 1:
    sys.exit(f"mutant {name}: {old.strip()!r} occurs {text.count(old)} times in {path}")
path.write_text(text.replace(old, new))
PY
}

check_mutants() {
    local names
    names=$(mutate list -) || fail "no mutant list"
    patched_runs > "$work/mutant_baseline.log" 2>&1 || { tail -20 "$work/mutant_baseline.log"; fail "the patched RTL fails its own bench"; }
    local survivors=0 name caught verdict test
    for name in $names; do
        local folder=$work/mutants/$name
        rm -rf "$folder/rtl"
        mkdir -p "$folder"
        cp -r "$source_tree/rtl" "$folder/rtl"
        mutate "$name" "$folder/rtl" || fail "mutant $name cannot be applied"
        build "$folder" -O0 $(patched_sources "$folder/rtl")
        run "$folder" $new_tests
        caught=""
        while read -r test verdict; do
            [ "$verdict" = FAIL ] && caught+=" $test"
        done < "$folder/verdicts"
        if [ -n "$caught" ]; then
            printf "  %-18s caught by%s\n" "$name" "$caught"
        else
            printf "  %-18s SURVIVED\n" "$name"
            survivors=$((survivors + 1))
        fi
    done
    [ "$survivors" -eq 0 ] || fail "$survivors mutants survived"
    echo "BENCH CHECK PASS every mutant of the new logic is caught by a release 1.1 run"
}

case "${1:-}" in
    cases)   make_cases ;;
    bench)   check_bench ;;
    old)     check_old ;;
    mutants) check_mutants ;;
    *)       fail "usage: eco/bench.sh cases|bench|old|mutants" ;;
esac
