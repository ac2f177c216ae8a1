#!/bin/sh
# ------------------------------------------------------------------
# run.sh   generate, compile and run the Murphi models
# ------------------------------------------------------------------

# Usage: run.sh [faults]
# Without an argument every configuration must finish with no error.
# With "faults" every fault variant must stop with its own counterexample.

set -u

MODEL_DIR=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$MODEL_DIR/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/model}
THREADS=${THREADS:-2}
TIME_LIMIT=${TIME_LIMIT:-300}
MODE=${1:-check}

mkdir -p "$BUILD" || exit 1
for tool in rumur cc timeout; do
  command -v $tool >/dev/null 2>&1 || { echo "FAIL: $tool not found"; exit 1; }
done

failures=0

# ------------------------------------------------------------------
# one run: name, model, deadlock mode, expected error ("" for none), settings
# ------------------------------------------------------------------

run() {
  name=$1
  model=$2
  deadlock=$3
  expected=$4
  shift 4

  source=$BUILD/$name.m
  cp "$MODEL_DIR/$model" "$source"
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $key *:" "$source" || { echo "FAIL $name: no constant $key"; failures=$((failures + 1)); return; }
    sed -i "s/^  $key *: *[a-z0-9]*;/  $key : $value;/" "$source"
  done

  rumur --quiet --threads "$THREADS" --deadlock-detection "$deadlock" \
    --output "$BUILD/$name.c" "$source" || { echo "FAIL $name: rumur"; failures=$((failures + 1)); return; }
  cc -O2 -mcx16 -o "$BUILD/$name" "$BUILD/$name.c" -lpthread \
    || { echo "FAIL $name: cc"; failures=$((failures + 1)); return; }

  start=$(date +%s)
  timeout "$TIME_LIMIT" "$BUILD/$name" > "$BUILD/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$BUILD/$name.log" | tail -1)
  error=$(sed -n '/error trace for the error/{n;n;p;}' "$BUILD/$name.log" | head -1 | sed 's/^[[:space:]]*//')

  if [ $status -eq 124 ]; then
    echo "FAIL $name: undecided after ${TIME_LIMIT} s"
    failures=$((failures + 1))
  elif [ -z "$expected" ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$BUILD/$name.log" && [ -n "$states" ]; then
      printf "PASS %-34s %10s states %5s s\n" "$name" "$states" "$seconds"
    else
      echo "FAIL $name: ${error:-verifier exit $status}"
      failures=$((failures + 1))
    fi
  else
    if [ $status -ne 0 ] && printf '%s\n' "$error" | grep -q "$expected"; then
      printf "PASS %-34s caught: %s (%s states)\n" "$name" "$error" "$states"
    else
      echo "FAIL $name: expected \"$expected\", got \"${error:-exit $status}\""
      failures=$((failures + 1))
    fi
  fi
}

# ------------------------------------------------------------------
# configurations
# ------------------------------------------------------------------

if [ "$MODE" = faults ]; then
  run messages_join_any        lce_messages.m stuck "differs from the last store\|last store of every line" FAULT_JOIN_ANY=true
  run messages_no_line_hold    lce_messages.m stuck "read return differs from the last store" FAULT_NO_LINE_HOLD=true
  run messages_victim_hits     lce_messages.m stuck "not in the cache" FAULT_VICTIM_HITS=true
  run messages_miss_in_comp    lce_messages.m stuck "deadlock" FAULT_MISS_IN_COMP=true
  run messages_keep_returns    lce_messages.m stuck "has not issued" CORE_RESET=true PARTIAL_LOW=1 ORT_COUNT=1 FAULT_KEEP_RETURNS=true
  run meta_pipe_victim_hits    lce_meta_pipe.m stuttering "no longer holds its region" FAULT_VICTIM_HITS=true
  run meta_pipe_evict_busy     lce_meta_pipe.m stuttering "no longer holds its region" FAULT_EVICT_BUSY=true
  run meta_pipe_no_line_hold   lce_meta_pipe.m stuttering "older store wrote its state" FAULT_NO_LINE_HOLD=true
  run meta_pipe_arrival_word   lce_meta_pipe.m stuttering "last store's code" FAULT_ARRIVAL_WORD=true
  run meta_pipe_no_forward     lce_meta_pipe.m stuttering "last store's code" FAULT_NO_FORWARD=true WAY_COUNT=2
else
  run messages                 lce_messages.m stuck ""
  run messages_core_reset      lce_messages.m stuck "" CORE_RESET=true PARTIAL_LOW=1 ORT_COUNT=1
  run meta_pipe_one_way        lce_meta_pipe.m stuttering ""
  run meta_pipe_two_ways       lce_meta_pipe.m stuttering "" WAY_COUNT=2
fi

if [ $failures -ne 0 ]; then
  echo "model: $failures run(s) failed"
  exit 1
fi
echo "model: all runs passed"
