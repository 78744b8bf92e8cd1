#!/bin/bash
set -u

rtl=${1:-rtl}
out=${2:-build/sim/fourstate}
root=$(cd "$(dirname "$0")/.." && pwd)
timeout_seconds=600

fail() {
    echo "FOURSTATE FAIL $*"
    exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

# SOURCES
sources=("$rtl/voxelizer_pkg.sv")
for folder in common memories partition top; do
    found=("$rtl/$folder"/*.sv)
    [ -e "${found[0]}" ] || fail "no RTL in $rtl/$folder"
    sources+=("${found[@]}")
done
sources+=("$root"/tb/models/*.sv "$root/tb/models/ICGx1_ASAP7_75t_R.v" "$root/tb/fourstate_tb.sv")
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$out"

# COMPILE
# Icarus 13 does not parse concurrent assertions, so -gsupported-assertions drops them and keeps
# the immediate ones.
if ! iverilog -g2012 -gsupported-assertions -s fourstate_tb -o "$out/fourstate.vvp" \
        "${sources[@]}" > "$out/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/compile.log" | head -20
    fail "compile error, see $out/compile.log"
fi

# RUN
timeout $timeout_seconds vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1
status=$?
grep "^FOURSTATE" "$out/sim.log"
[ $status -eq 124 ] && fail "time-out after $timeout_seconds s"
grep -q "^FOURSTATE FAIL" "$out/sim.log" && exit 1
[ $status -eq 0 ] || fail "vvp exit $status, see $out/sim.log"
grep -q "^FOURSTATE PASS$" "$out/sim.log" || fail "no verdict in $out/sim.log"
exit 0
