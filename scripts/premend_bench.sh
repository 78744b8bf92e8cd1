#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD:-build}
work=$build/premend
source_tree=$work/src
netlist=${PREMEND_NETLIST:-$build/flow/results/asap7/voxelizer/premend_synth/1_2_yosys.v}
kit_libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
jobs_limit=${BENCH_JOBS:-4}
run_timeout=900
new_tests=" rejectreset rejectread "

fail() {
    echo "PREMEND BENCH FAIL $*"
    exit 1
}

for tool in verilator yosys python3 timeout awk; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

# RUNS
# The runs are those of the sign-off bench, and rejectreset and rejectread must be among them.
listed=$(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))") ||
    fail "cannot read the bench runs of design.json"
mapfile -t runs <<< "$listed"

test_name() {
    sed -n 's/^+test=\([^ ]*\).*/\1/p' <<< "$1"
}

is_new() {
    [[ "$new_tests" == *" $1 "* ]]
}

all_tests() {
    local plusargs
    for plusargs in "${runs[@]}"; do
        test_name "$plusargs"
    done
}

for name in $new_tests; do
    all_tests | grep -qx "$name" || fail "design.json has no run +test=$name"
done

# BUILD
# build FOLDER SOURCES...; a build is kept while its sources are the same
build() {
    local folder=$1
    shift
    local source
    for source in "$@"; do
        [ -f "$source" ] || fail "missing source $source"
    done
    local digest
    digest="$(cat "$@" | sha1sum | cut -d' ' -f1) $*"
    mkdir -p "$folder"
    if [ -x "$folder/obj/Vvoxelizer_tb" ] && [ "$digest" = "$(cat "$folder/build.done" 2>/dev/null)" ]; then
        echo "premend: $folder is already built from these sources"
        return
    fi
    rm -rf "$folder/obj" "$folder/build.done"
    echo "premend: building $folder"
    local start=$SECONDS
    verilator --binary --timing -Wno-fatal --x-initial unique --x-assign unique --top-module voxelizer_tb \
        -Mdir "$folder/obj" -j "$jobs_limit" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
        "$@" > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; fail "build failed, see $folder/build.log"; }
    echo "$digest" > "$folder/build.done"
    echo "premend: $folder built in $((SECONDS - start)) s"
}

rtl_sources() {
    local rtl=$1
    echo "$rtl/voxelizer_pkg.sv" "$rtl"/common/*.sv "$rtl"/memories/*.sv "$rtl"/partition/*.sv "$rtl"/top/*.sv \
         tb/models/*.sv tb/models/ICGx1_ASAP7_75t_R.v tb/voxelizer_tb.sv
}

# The top netlist holds the partitions as black boxes, so they run as their RTL. The cells come
# from the kit's TT Liberty, and the clock gate, which Liberty gives as a state table, from its
# own model.
netlist_sources() {
    local folder=$1
    [ -f "$netlist" ] || fail "missing $netlist"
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
    local rtl=$source_tree/rtl
    echo "$folder/cells.v" tb/models/ICGx1_ASAP7_75t_R.v tb/models/*.sv "$netlist" \
         "$rtl/voxelizer_pkg.sv" "$rtl"/common/*.sv "$rtl"/memories/*.sv "$rtl"/partition/*.sv tb/voxelizer_tb.sv
}

# RUN
# run FOLDER TEST...; writes FOLDER/verdicts with a line a run: name, PASS, FAIL or BROKEN, seconds
# and the first error. FAIL is a run that its own checks failed. A time-out, a crash, a failed
# assertion or a run without a verdict is BROKEN, so it never stands in for an expected failure.
run() {
    local folder=$1
    shift
    local wanted=" $* " plusargs name
    rm -f "$folder"/*.run.log "$folder"/*.status "$folder"/*.seconds "$folder/verdicts"
    for plusargs in "${runs[@]}"; do
        name=$(test_name "$plusargs")
        [[ "$wanted" == *" $name "* ]] || continue
        ( start=$EPOCHREALTIME
          timeout "$run_timeout" "$folder/obj/Vvoxelizer_tb" $plusargs +period_ns=0.909 > "$folder/$name.run.log" 2>&1
          echo $? > "$folder/$name.status"
          awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f\n", end - start }' > "$folder/$name.seconds" ) &
        while [ "$(jobs -rp | wc -l)" -ge "$jobs_limit" ]; do
            sleep 1
        done
    done
    wait
    for name in "$@"; do
        local log=$folder/$name.run.log verdict=BROKEN status last first
        status=$(cat "$folder/$name.status" 2>/dev/null)
        last=$(grep -v -e '^- ' -e '^%Warning' "$log" 2>/dev/null | tail -1)
        first=$(grep -m1 '^ERROR run=' "$log" 2>/dev/null | sed 's/^ERROR run=[^:]*: //')
        if [ "$status" = 0 ] && ! grep -q -e '^%Error' -e 'Assertion failed' -e 'watchdog expired' "$log"; then
            if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
                verdict=PASS
            elif [[ "$last" == "BENCH FAIL"* ]] && [ -n "$first" ]; then
                verdict=FAIL
            fi
        fi
        [ "$status" = 124 ] && first="time-out after $run_timeout s"
        echo "$name $verdict $(cat "$folder/$name.seconds" 2>/dev/null || echo -) $first" >> "$folder/verdicts"
    done
    [ "$(wc -l < "$folder/verdicts")" -eq $# ] || fail "$folder/verdicts does not hold a line for each of $*"
}

# judge FOLDER DESIGN; rejectreset and rejectread must fail on their ERROR reads and every other run must pass
wrong=0
judge() {
    local folder=$1 design_name=$2 name verdict seconds first expected
    while read -r name verdict seconds first; do
        expected=PASS
        is_new "$name" && expected=FAIL
        printf "  %-16s %-12s %-9s %-7s %6s s  %s\n" "$design_name" "$name" "$expected" "$verdict" "$seconds" "$first"
        if [ "$verdict" != "$expected" ]; then
            wrong=$((wrong + 1))
        elif [ "$expected" = FAIL ] && [[ "$first" != "ERROR read"* ]]; then
            echo "  $name failed on something other than an ERROR read"
            wrong=$((wrong + 1))
        fi
    done < "$folder/verdicts"
}

# CURRENT RTL
# rejectreset and rejectread must pass on the mended RTL.
start=$SECONDS
build "$work/bench/current" $(rtl_sources rtl)
run "$work/bench/current" $new_tests
failed=0
while read -r name verdict seconds first; do
    printf "  %-16s %-12s %-9s %-7s %6s s  %s\n" current "$name" PASS "$verdict" "$seconds" "$first"
    [ "$verdict" = PASS ] || failed=$((failed + 1))
done < "$work/bench/current/verdicts"
[ "$failed" -eq 0 ] || fail "$failed of rejectreset and rejectread failed on the current RTL, logs in $work/bench/current"

# PRE-MEND RTL AND NETLIST
[ -d "$source_tree/rtl" ] || fail "missing $source_tree/rtl, make -f scripts/premend.mk premend-sources writes it"
build "$work/bench/rtl" $(rtl_sources "$source_tree/rtl")
netlist_files=$(netlist_sources "$work/bench/netlist") || { echo "$netlist_files"; exit 1; }
build "$work/bench/netlist" $netlist_files
run "$work/bench/rtl" $(all_tests)
run "$work/bench/netlist" $(all_tests)
printf "  %-16s %-12s %-9s %-7s %8s  %s\n" design run expected result time "first error"
judge "$work/bench/rtl" premend_rtl
judge "$work/bench/netlist" premend_netlist
[ "$wrong" -eq 0 ] || fail "$wrong runs gave another result than expected before the mend, logs in $work/bench"
echo "PREMEND BENCH PASS rejectreset and rejectread pass on the current RTL and fail before the mend, on its RTL and its netlist, where every other run passes ($((SECONDS - start)) s)"
