#!/bin/bash
# Own checks on their bad inputs
set -u

cd "$(dirname "$0")/.."
logs=build/own_checks/cases
export OWN_CHECKS_WORK=$logs/work
mkdir -p "$logs"

# Run one check, which must exit non-zero with a FAIL result
caught=0
missed=0
expect_failure() {
  local name=$1
  shift
  echo "Case $name: $*"
  python3 "$@" > "$logs/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep '^RESULT .* FAIL ' "$logs/$name.log" | head -1)
  if [ "$status" -ne 0 ] && [ -n "$line" ]; then
    echo "  caught: ${line#RESULT }"
    caught=$((caught + 1))
  else
    echo "  MISSED (exit $status): ${line:-no result}"
    missed=$((missed + 1))
  fi
}

expect_failure scan_closed_gate scripts/check_scan_chains.py tests/cases/scan_closed_gate.v
expect_failure reset_held_state scripts/check_reset_unknowns.py --netlist tests/cases/reset_held_state.v
expect_failure power_idle_high scripts/check_power_ratios.py --reports tests/cases/power_idle_high
expect_failure power_window_mismatch scripts/check_power_ratios.py tests/cases/clock_gating_low.v --traces tests/cases/power_window_mismatch
expect_failure clock_gating_low scripts/check_clock_gating.py tests/cases/clock_gating_low.v
expect_failure slvt_heavy scripts/check_slvt_share.py tests/cases/slvt_heavy.v
expect_failure utilization_sparse scripts/check_utilization.py tests/cases/utilization_sparse.def
expect_failure sram_enable_unused scripts/check_sram_enables.py --log tests/cases/sram_enable_unused.log
expect_failure bist_fail scripts/check_bist_netlist.py tests/cases/bist_fail
expect_failure netlist_missing scripts/check_clock_gating.py tests/cases/no_such_netlist.v
expect_failure netlist_truncated scripts/check_slvt_share.py tests/cases/netlist_truncated.v

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
