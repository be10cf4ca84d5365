#!/usr/bin/env bash
# Model checks of the far atomic engine
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"

if ! command -v rumur >/dev/null; then
  echo "rumur not found, install it with: apt-get install -y rumur"
  exit 1
fi

failures=0
summary=()

# Check one model configuration. A switch name turns that design rule off, and the
# run must then find an error; the design itself must pass.
check() {
  local model=$1 deadlock=$2 switch=${3:-}
  local name=$model source=$root/model/$model.m
  local log verdict states seconds rc message

  if [ -n "$switch" ]; then
    name=${model}_no_${switch,,}
    source=$out/$name.m
    sed "s/^  $switch : true;/  $switch : false;/" "$root/model/$model.m" > "$source"
    if ! grep -q "^  $switch : false;" "$source"; then
      echo "$name: switch $switch not found in $model.m"
      failures=$((failures + 1))
      return
    fi
  fi
  log=$out/$name.log

  echo "$name: generating verifier"
  if ! rumur --quiet --deadlock-detection "$deadlock" --output "$out/$name.c" "$source"; then
    echo "$name: rumur failed"
    failures=$((failures + 1))
    return
  fi

  echo "$name: compiling"
  if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "$name: compile failed"
    failures=$((failures + 1))
    return
  fi

  echo "$name: checking, limit ${limit} s"
  timeout "$limit" "$out/$name" > "$log" 2>&1
  rc=$?

  states=$(grep -oE '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$log" | tail -n 1)
  seconds=${states##* in }
  states=${states%% states*}
  message=$(grep -m 1 -E 'Assertion failed|Invariant|deadlock|liveness|cover .* not hit' "$log" | sed 's/^[[:space:]]*//')

  # judge the run
  if [ "$rc" -eq 124 ]; then
    verdict="timeout"
  elif grep -q 'No error found' "$log"; then
    verdict="pass"
  elif grep -q 'error(s) found' "$log"; then
    verdict="error"
  else
    verdict="failed to run"
  fi

  if [ -z "$switch" ] && [ "$verdict" = "pass" ]; then
    echo "$name: pass, ${states:-?} states in ${seconds:-?}"
  elif [ -n "$switch" ] && [ "$verdict" = "error" ]; then
    echo "$name: error found as expected: $message"
    verdict="error found"
  else
    echo "$name: $verdict${message:+ ($message)}, log in $log"
    failures=$((failures + 1))
    verdict="FAIL, $verdict"
  fi
  summary+=("$(printf '%-44s %-16s %12s %6s' "$name" "$verdict" "${states:-?}" "${seconds:-?}")")
}

# message protocol: the design, then each rule removed
check message stuck
for switch in RELEASE_COUNTS_JOINED READ_WAITS_FOR_WRITEBACK DIRTY_BIT_DISCARDS_FILL EARLY_COMP_NEEDS_CHECK; do
  check message stuck "$switch"
done

# pipeline: the design, then each rule removed
check pipeline stuttering
for switch in SLOT_REUSE_RULE EVICTION_INTERLOCK DIRTY_BIT_DISCARDS_FILL; do
  check pipeline stuttering "$switch"
done

echo
printf '%-44s %-16s %12s %6s\n' "run" "verdict" "states" "time"
printf '%s\n' "${summary[@]}"
echo

if [ "$failures" -ne 0 ]; then
  echo "model checks: $failures failed"
  exit 1
fi
echo "model checks: all passed"
