#!/bin/bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/murphi}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"
out=$(cd "$out" && pwd)

if ! command -v rumur > /dev/null; then
  echo "FAIL rumur not found, install the Debian package rumur"
  exit 1
fi

failures=0

# check NAME SOURCE EXPECTED: EXPECTED is empty for a model that must pass,
# else the message of the error that the variant must hit.
check() {
  local name=$1 source=$2 expected=$3 status=0 states seconds

  rumur --quiet --threads "$threads" --output "$out/$name.c" "$source" || { echo "FAIL $name: rumur"; failures=$((failures + 1)); return; }
  cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "FAIL $name: cc"; failures=$((failures + 1)); return; }

  seconds=$SECONDS
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  seconds=$((SECONDS - seconds))
  states=$(grep -oE '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: ran past five minutes"
    failures=$((failures + 1))
  elif [ -z "$expected" ] && [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "PASS $name: $states, ${seconds} s"
  elif [ -n "$expected" ] && [ "$status" -ne 0 ] && grep -q "$expected" "$out/$name.log"; then
    echo "PASS $name: counterexample '$expected' found, ${seconds} s"
  else
    echo "FAIL $name: see $out/$name.log"
    failures=$((failures + 1))
  fi
}

# MODELS
check lane_protocol "$here/lane_protocol.m" ""
check bank_engine "$here/bank_engine.m" ""

# KNOWN HAZARDS
# Each variant undoes one fix, and its model must fail with the hazard's own message.
sed -e 's/^  REGISTERED_READY : false;/  REGISTERED_READY : true; /' \
    -e 's/^  XBAR_LANE_DEPTH  : 2;/  XBAR_LANE_DEPTH  : 1;/' \
    "$here/lane_protocol.m" > "$out/lane_registered_ready.m"
check lane_registered_ready "$out/lane_registered_ready.m" "crossbar lane overflow"

sed -e '/push_status(d, DONE_FALL);/d' \
    -e '/clear_done while sets_done is still seen high/d' \
    "$here/lane_protocol.m" > "$out/lane_stale_sets_done.m"
check lane_stale_sets_done "$out/lane_stale_sets_done.m" "drain_start before sets_done"

sed -e 's/^  R1_FIX          : true; /  R1_FIX          : false;/' \
    "$here/bank_engine.m" > "$out/bank_merge_into_issue.m"
check bank_merge_into_issue "$out/bank_merge_into_issue.m" "every set taken is in memory"

sed -e 's/^  HEAD_WAIT_LIMIT : 2; /  HEAD_WAIT_LIMIT : 1; /' \
    "$here/bank_engine.m" > "$out/bank_head_wait.m"
check bank_head_wait "$out/bank_head_wait.m" "queue head starved"

sed -e 's/^  has_room := count < QUEUE_DEPTH | !write_now;/  has_room := true;/' \
    "$here/bank_engine.m" > "$out/bank_full_admits.m"
check bank_full_admits "$out/bank_full_admits.m" "queue overflow"

if [ "$failures" -ne 0 ]; then
  echo "MODEL FAIL ($failures)"
  exit 1
fi
echo "MODEL PASS"
