#!/bin/bash
# Full sign-off, the recipe of 'make signoff': every level from RTL to GDS, the sign-off command
# on each, the project's own checks and the hand-off views, for the stock kit and then for the
# kit-update ECO. Steps that read each other's results run in order; steps that do not run side
# by side, in three phases:
#
#   1. the partition to GDS, its hold ECO and its timing views (the top reads them);
#   2. the top to GDS and its ECO, beside the partition's sign-off run, the kit update, the
#      partition's kit ECO with its views and the partition ECO's sign-off run, and beside the
#      pre-mend bench;
#   then the window round of the top's port registers (it reads the partition's sign-off folder)
#   and the stock top's clock round of delay-buffer removals and moves after it, then its hold
#   mends, from the data input ports at FF and into every endpoint at SS in each mode, in
#   sign-off's own constraints;
#   3. the top's sign-off run, its own checks and hand-off, beside the top's kit ECO (which reads
#      the partition ECO's sign-off folder) and its hold mends, then the kit ECO's release run
#      (signoff run --release), and its own checks beside its hand-off, both of which read that run.
#
# The longest chain (partition, hold ECO, views, top, its ECO, window and clock rounds, hold mends,
# kit ECO of the top and its hold mends, its release run, its own checks) never shares its cores beyond the machine's fifteen. Threads
# at once, by phase, with the defaults (SIGNOFF_JOBS=8, SIGNOFF_SIDE_JOBS=3, SIGNOFF_TOP_JOBS=7):
#
#   1. flow step 8;
#   2. top flow step 8 + partition sign-off run 3 or partition kit ECO 4 + pre-mend bench 3 = 15;
#   3. kit ECO of the top 8 + stock top's sign-off run 7, then its own checks 4 and hand-off 2;
#      release run 8 + whichever of those three is left;
#      own checks of the kit ECO 4 + its hand-off 2.
#
# The own checks peak at 4 threads while the partition is extracted under the top's straps at
# two corners side by side. The flow steps keep their thread counts (FLOW_CORES for the stock
# flow, the kit ECO's own), since a run repeats exactly only at a fixed count. A sign-off run or
# bench beside a step of the longest chain takes SIGNOFF_SIDE_JOBS, except the stock top's sign-off
# run, which takes the 7 cores that the top's kit ECO leaves. A failed step does not stop the
# others. Each step's log is build/make_signoff/STEP.log, and build/make_signoff/steps.tsv lists
# every step with its exit status and seconds. The run fails when any step fails or was not run.
set -u
BUILD=${BUILD:-build}
JOBS=${SIGNOFF_JOBS:-8}
SIDE_JOBS=${SIGNOFF_SIDE_JOBS:-3}
TOP_JOBS=${SIGNOFF_TOP_JOBS:-7}
MAKE=${MAKE:-make}
LOGS=$BUILD/make_signoff
mkdir -p "$LOGS"
: > "$LOGS/steps.tsv"

STEPS="finish-partition eco-hold-partition views-partition
       partition-signoff kit-partition partition-eco-signoff premend-bench finish-top eco-top
       window-top round-top porthold-top top-signoff own-checks handoff eco-kit-top porthold-kit-top top-eco-signoff own-checks-eco handoff-eco"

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

# The dates are recorded again at once, so that a run stopped part way is taken up by the next
# 'make signoff' on a fresh checkout from the stages it had finished.
python3 scripts/stage_dates.py restore
python3 scripts/stage_dates.py record

# 1. partition
step finish-partition $MAKE -f flow/Makefile finish-partition FLOW_CORES=$JOBS
step eco-hold-partition $MAKE -f flow/Makefile eco-hold-partition FLOW_CORES=$JOBS
step views-partition $MAKE -f flow/Makefile views-partition

# 2. top beside the partition's sign-off and kit ECO, and the pre-mend bench
(
    step partition-signoff run_signoff signoff/voxel_partition.toml $BUILD/signoff/voxel_partition $SIDE_JOBS
    step kit-partition $MAKE -f flow/kit/kit.mk kit-update eco-kit-partition views-kit-partition
    step partition-eco-signoff run_signoff signoff/voxel_partition_eco.toml $BUILD/signoff/voxel_partition_eco $SIDE_JOBS
) &
step premend-bench $MAKE premend-bench BENCH_JOBS=$SIDE_JOBS PREMEND_CORES=$SIDE_JOBS &
(
    step finish-top $MAKE -f flow/Makefile finish-top FLOW_CORES=$JOBS
    step eco-top $MAKE -f flow/Makefile eco-top FLOW_CORES=$JOBS
) &
wait
step window-top $MAKE -f flow/Makefile window-top FLOW_CORES=$JOBS
step round-top $MAKE -f flow/Makefile round-top FLOW_CORES=$JOBS
step porthold-top $MAKE -f flow/Makefile porthold-top FLOW_CORES=$JOBS

# 3. the stock top's sign-off beside the top's kit ECO, then the release run
(
    step top-signoff run_signoff signoff/voxelizer.toml $BUILD/signoff/voxelizer $TOP_JOBS
    step own-checks $MAKE -k own-checks
    step handoff $MAKE -f flow/handoff.mk handoff handoff-check handoff-check-fault
) &
(
    step eco-kit-top $MAKE -f flow/kit/kit.mk eco-kit-top
    step porthold-kit-top $MAKE -f flow/kit/kit.mk porthold-kit-top
    step top-eco-signoff run_signoff signoff/voxelizer_eco.toml $BUILD/signoff/voxelizer_eco $JOBS --release
    step own-checks-eco $MAKE own-checks-eco &
    step handoff-eco $MAKE -f flow/handoff.mk handoff handoff-check HANDOFF_VARIANT=kit_eco &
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
