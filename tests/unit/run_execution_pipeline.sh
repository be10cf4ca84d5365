#!/usr/bin/env bash
# Build and run the execution pipeline unit testbench with Verilator.
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/execution_pipeline_unit}"
seeds="${SEEDS:-1 2 3}"
operations="${OPS:-6000}"

mkdir -p "$build"
cd "$root"

echo "building in $build"
verilator --binary --timing -j 0 -CFLAGS -O1 -Wno-fatal -Wno-LATCH -Wno-MULTIDRIVEN \
  --top-module execution_pipeline_tb --Mdir "$build" -o execution_pipeline_tb \
  rtl/atomic_engine_pkg.sv \
  rtl/secded_encoder.sv \
  rtl/secded_decoder.sv \
  rtl/atomic_alu.sv \
  rtl/line_buffer.sv \
  rtl/execution_pipeline.sv \
  rtl/sram_64x256.sv \
  rtl/clock_gate.sv \
  models/fakeram7_64x256.sv \
  sim/cells/ICGx1_ASAP7_75t_R.v \
  tests/unit/execution_pipeline_tb.sv > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  exit 1
}

status=0
for seed in $seeds; do
  echo "running seed $seed"
  if "$build/execution_pipeline_tb" "+seed=$seed" "+ops=$operations" > "$build/seed_$seed.log" 2>&1 \
    && grep -q "^BENCH PASS" "$build/seed_$seed.log" && ! grep -q "BENCH FAIL" "$build/seed_$seed.log"; then
    grep -E "^(kinds|sizes|operations|same|fills|injected|cycles)" "$build/seed_$seed.log" | sed 's/^/  /'
    echo "seed $seed passed"
  else
    tail -n 20 "$build/seed_$seed.log"
    echo "seed $seed FAILED"
    status=1
  fi
done
exit $status
