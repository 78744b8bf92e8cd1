#!/bin/bash
# Full sign-off, the recipe of 'make signoff': every level from RTL to GDS, the sign-off command
# on each, the project's own checks and the hand-off views, for the stock kit and then for the
# kit-update ECO. Steps that read each other's results run in order; steps that do not run side
# by side, in three phases:
#
#   1. the partition to GDS, its hold ECO and its timing views (the top reads them);
#   2. the top to GDS and its ECO, beside the partition's sign-off run, the kit update, the
#      partition's kit ECO with its views and the partition ECO's sign-off run;
#   then the window round of the top's port registers (it reads the partition's sign-off folder);
#   3. the top's sign-off run, its own checks and hand-off, beside the top's kit ECO (which reads
#      the partition ECO's sign-off folder), then its sign-off run, own checks and hand-off beside
#      release 1.1's functional ECO on it and that level's release run (signoff run --release,
#      which also gives the netlist and extraction that its own checks and hand-off read). The
#      functional ECO's checks that read only databases run beside its release run, the rest and
#      its hand-off after it; that hand-off waits for the kit-update ECO's, whose partition views
#      it reads.
#
# Release 1.1's patched sources, their synthesis and the bench checks on them run in phase 2
# beside the top, since they read only the partition's views and the top's synthesis.
#
# The longest chain (partition, hold ECO, views, top, its ECO, window round, kit ECO of the top,
# functional ECO, its release run, its timing checks) never shares its cores beyond the machine's
# fifteen. Threads at once, by phase, with the defaults (SIGNOFF_JOBS=8, SIGNOFF_SIDE_JOBS=3):
#
#   1. flow step 8;
#   2. top flow step 8 + partition sign-off run 3 or partition kit ECO 4 + patched bench 3 = 15;
#   3. kit ECO of the top 8 + stock top's sign-off run 3 (then its own checks and hand-off, 2);
#      functional ECO 8 + ECO top's sign-off run 3 (then its own checks and hand-off, 2 each);
#      release run 8 + the functional ECO's database checks 1 + ECO top's checks and hand-off 2.
#
# The flow steps keep their thread counts (FLOW_CORES for the stock flow, the kit ECO's own), since
# a run repeats exactly only at a fixed count. A sign-off run beside a step of the longest chain
# takes SIGNOFF_SIDE_JOBS. A failed step does not stop the others; each step's log is
# build/make_signoff/STEP.log and build/make_signoff/steps.tsv lists every step with its exit
# status and seconds. The run fails when any step fails or was not run.
set -u
BUILD=${BUILD:-build}
JOBS=${SIGNOFF_JOBS:-8}
SIDE_JOBS=${SIGNOFF_SIDE_JOBS:-3}
MAKE=${MAKE:-make}
LOGS=$BUILD/make_signoff
mkdir -p "$LOGS"
: > "$LOGS/steps.tsv"

STEPS="finish-partition eco-hold-partition views-partition
       partition-signoff kit-partition partition-eco-signoff finish-top eco-top
       window-top top-signoff own-checks handoff eco-kit-top top-eco-signoff own-checks-eco handoff-eco
       func-synth func-bench func-eco-top func-eco-signoff own-checks-func-eco-db own-checks-func-eco-timing
       handoff-func-eco"

step() {
    local name=$1
    shift
    local start status
    start=$(date +%s)
    echo "make signoff: $name started $(date -u +%H:%M:%S)"
    "$@" > "$LOGS/$name.log" 2>&1
    status=$?
    printf '%s\t%d\t%d\n' "$name" "$status" $(($(date +%s) - start)) >> "$LOGS/steps.tsv"
    echo "make signoff: $name exit $status after $(($(date +%s) - start)) s"
    return 0
}

# A sign-off run whose folder is still the result of its configuration on unchanged inputs
# (scripts/signoff_unchanged.py) is not run again, so that 'make signoff', taken up after a stop,
# goes on from the first step left to do; its kept exit status counts as the step's.
# run_signoff TOML OUT JOBS [FLAGS...]; the flags (--release) are part of the stamp.
run_signoff() {
    local toml=$1 out=$2 jobs=$3 status
    shift 3
    export SIGNOFF_UNCHANGED_FLAGS="$*"
    if python3 scripts/signoff_unchanged.py check "$toml" "$out"; then
        return "$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['status'])" \
                  "$out/make_signoff.stamp.json")"
    fi
    signoff run "$toml" --out "$out" -j "$jobs" "$@"
    status=$?
    python3 scripts/signoff_unchanged.py stamp "$toml" "$out" $status
    return $status
}

# wait_step NAME: until NAME has a line in steps.tsv (a step of a sibling branch)
wait_step() {
    until awk -F'\t' -v n="$1" '$1 == n { found = 1 } END { exit !found }' "$LOGS/steps.tsv"; do
        sleep 20
    done
}

# The dates are recorded again at once, so that a run stopped part way is taken up by the next
# 'make signoff' on a fresh checkout from the stages it had finished.
python3 scripts/stage_dates.py restore
python3 scripts/stage_dates.py record

# 1. partition
step finish-partition $MAKE -f flow/Makefile finish-partition FLOW_CORES=$JOBS
step eco-hold-partition $MAKE -f flow/Makefile eco-hold-partition FLOW_CORES=$JOBS
step views-partition $MAKE -f flow/Makefile views-partition

# 2. top beside the partition's sign-off and kit ECO
(
    step partition-signoff run_signoff signoff/voxel_partition.toml $BUILD/signoff/voxel_partition $SIDE_JOBS
    step kit-partition $MAKE -f flow/kit/kit.mk kit-update eco-kit-partition views-kit-partition
    step partition-eco-signoff run_signoff signoff/voxel_partition_eco.toml $BUILD/signoff/voxel_partition_eco $SIDE_JOBS
) &
(
    step func-synth $MAKE -f eco/eco.mk func-eco-sources func-eco-synth
    step func-bench $MAKE -k -f eco/bench.mk func-eco-bench func-eco-old func-eco-mutant
) &
(
    step finish-top $MAKE -f flow/Makefile finish-top FLOW_CORES=$JOBS
    step eco-top $MAKE -f flow/Makefile eco-top FLOW_CORES=$JOBS
) &
wait
step window-top $MAKE -f flow/Makefile window-top FLOW_CORES=$JOBS

# 3. the stock top's sign-off beside the top's kit ECO, then the ECO levels
(
    step top-signoff run_signoff signoff/voxelizer.toml $BUILD/signoff/voxelizer $SIDE_JOBS
    step own-checks $MAKE -k own-checks
    step handoff $MAKE -f flow/handoff.mk handoff handoff-check handoff-check-fault
) &
(
    step eco-kit-top $MAKE -f flow/kit/kit.mk eco-kit-top
    (
        step top-eco-signoff run_signoff signoff/voxelizer_eco.toml $BUILD/signoff/voxelizer_eco $SIDE_JOBS
        step own-checks-eco $MAKE own-checks-eco &
        step handoff-eco $MAKE -f flow/handoff.mk handoff handoff-check HANDOFF_VARIANT=kit_eco &
        wait
    ) &
    (
        step func-eco-top $MAKE -f flow/func_eco.mk func-eco-top
        step own-checks-func-eco-db $MAKE own-checks-func-eco-db &
        (
            step func-eco-signoff run_signoff signoff/voxelizer_func_eco.toml $BUILD/signoff/voxelizer_func_eco \
                $JOBS --release
            step own-checks-func-eco-timing $MAKE own-checks-func-eco-timing &
            ( wait_step handoff-eco; step handoff-func-eco $MAKE handoff-func-eco ) &
            wait
        ) &
        wait
    ) &
    wait
) &
wait

python3 scripts/stage_dates.py record

failed=0
for name in $STEPS; do
    status=$(awk -F'\t' -v n="$name" '$1 == n { print $2 }' "$LOGS/steps.tsv")
    if [ -z "$status" ]; then
        echo "make signoff: $name was not run"
        failed=$((failed + 1))
    elif [ "$status" != 0 ]; then
        echo "make signoff: $name failed (exit $status, $LOGS/$name.log)"
        failed=$((failed + 1))
    fi
done
echo "make signoff: $failed steps failed"
test $failed -eq 0
