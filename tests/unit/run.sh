#!/usr/bin/env bash
# Link and periphery unit testbenches

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD_DIR:-$root/build/periphery/unit}
mkdir -p "$out"

common="rtl/atomic_engine_pkg.sv rtl/clock_gate.sv rtl/bit_synchronizer.sv rtl/reset_synchronizer.sv sim/cells/ICGx1_ASAP7_75t_R.v"

declare -A sources
sources[chi_receiver_tb]="rtl/flit_fifo.sv rtl/chi_receive_channel.sv rtl/chi_receiver.sv"
sources[chi_transmitter_tb]="rtl/chi_transmit_channel.sv rtl/chi_transmitter.sv"
sources[apb_registers_tb]="rtl/apb_registers.sv"
sources[memory_bist_tb]="rtl/memory_bist.sv rtl/sram_64x256.sv rtl/sram_256x64.sv rtl/regfile_64x64.sv models/fakeram7_64x256.sv models/fakeram_256x64.sv models/fakeregfile_64x64.sv"

benches=${*:-"chi_receiver_tb chi_transmitter_tb apb_registers_tb memory_bist_tb"}
passed=0
failed=0

cd "$root" || exit 1
for bench in $benches; do
  echo "== $bench: build"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module "$bench" -Mdir "$out/$bench" -o "$bench" \
      $common ${sources[$bench]} "tests/unit/$bench.sv" > "$out/$bench.build.log" 2>&1; then
    echo "== $bench: build failed, see $out/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi

  echo "== $bench: run"
  "$out/$bench/$bench" +seed=${SEED:-1} 2>&1 | tee "$out/$bench.log"
  if grep -q "TEST PASS" "$out/$bench.log" && ! grep -q -E "TEST FAIL|%Error|Assertion failed" "$out/$bench.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
