#!/usr/bin/env bash
# Full-load draws at N = 24 and N = 40
#
# Runs +test=full_load over DRAWS draws (100 unless set) from seed FIRST_SEED
# (1 unless set) with the table at 24 and at 40 lines, and fails when a draw
# completes less than RATE_MIN (the stated full-load rate, 0.838, unless set),
# when a run prints fewer draws
# than asked, or when it fails for any reason other than the rate and
# first-response budgets. JOBS (1 unless set) splits the draws of each size
# into that many runs of consecutive seeds side by side; each run starts its
# first seed from a fresh engine, so a split can give other figures than one
# run over the same seeds.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${DRAWS_BUILD:-$root/build/full_load_draws}
draws=${DRAWS:-100}
first_seed=${FIRST_SEED:-1}
jobs=${JOBS:-1}
rate_min=${RATE_MIN:-0.838}
mkdir -p "$out"

for tool in verilator python3; do
  if ! command -v $tool >/dev/null; then
    echo "full_load_draws: $tool not found"
    exit 1
  fi
done

# Build one bench with the table and the bench's line count at the given size
build() {
  local lines=$1 dir=$out/lines$1
  local package=$dir/atomic_engine_pkg.sv
  mkdir -p "$dir"
  sed "s/^\(  localparam int LINES = \)24;/\1$lines;/" "$root/rtl/atomic_engine_pkg.sv" > "$package"
  if ! grep -q "^  localparam int LINES = $lines;" "$package"; then
    echo "full_load_draws: LINES = 24 not found in rtl/atomic_engine_pkg.sv"
    return 1
  fi
  local bench_package=$dir/atomic_engine_tb_pkg.sv
  sed "s/^\(  localparam int PENDING_LINES = \)24;/\1$lines;/" "$root/tb/atomic_engine_tb_pkg.sv" > "$bench_package"
  if ! grep -q "^  localparam int PENDING_LINES = $lines;" "$bench_package"; then
    echo "full_load_draws: PENDING_LINES = 24 not found in tb/atomic_engine_tb_pkg.sv"
    return 1
  fi
  local benches=()
  local file
  for file in "$root"/tb/*.sv; do
    if [ "$file" = "$root/tb/atomic_engine_tb_pkg.sv" ]; then
      benches+=("$bench_package")
    else
      benches+=("$file")
    fi
  done
  local sources=()
  for file in $(python3 -c 'import json; print(" ".join(json.load(open("'"$root"'/design.json"))["files"]))'); do
    if [ "$file" = rtl/atomic_engine_pkg.sv ]; then
      sources+=("$package")
    else
      sources+=("$root/$file")
    fi
  done
  echo "full_load_draws: building the bench with $lines lines"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module atomic_engine_tb -o bench --Mdir "$dir/obj" -j 4 -I"$root/tb" -I"$root/rtl" \
    "$root"/models/*.sv "$root/sim/cells/ICGx1_ASAP7_75t_R.v" "${sources[@]}" "${benches[@]}" > "$dir/build.log" 2>&1
}

# Judge one run's log
judge() {
  local lines=$1
  python3 - "$lines" "$draws" "$rate_min" $out/lines$1/run*.log <<'EOF'
import re
import sys

lines, draws, rate_min, logs = sys.argv[1], int(sys.argv[2]), float(sys.argv[3]), sys.argv[4:]
figures = []
other = []
ended = 0
for log in logs:
    text = open(log).read().splitlines()
    other += [line for line in text if line.startswith("BENCH FAIL cycle")
              and not re.search(r": \d+ budgets missed$|: \d+ first responses later than 10 cycles$", line)]
    ended += any(line.startswith(("BENCH PASS", "BENCH FAIL with")) for line in text)
    for line in text:
        match = re.match(r"full load draw (\d+) of (\d+), seed (\d+): ([0-9.]+) requests taken and ([0-9.]+) operations completed", line)
        if match:
            figures.append((int(match.group(3)), float(match.group(5))))
slow = sorted((rate, seed) for seed, rate in figures if rate < rate_min)
print(f"N = {lines}: {len(figures)} draws, lowest {min(rate for _, rate in figures) if figures else float('nan'):.4f}, "
      f"{len(slow)} under {rate_min}")
for rate, seed in slow[:12]:
    print(f"  seed {seed}: {rate:.4f}")
if len(slow) > 12:
    print(f"  and {len(slow) - 12} more")
for line in other:
    print(f"  {line}")
if len(figures) != draws or ended != len(logs):
    print(f"N = {lines}: the run ended after {len(figures)} of {draws} draws")
    sys.exit(1)
sys.exit(1 if slow or other else 0)
EOF
}

# Build both sizes side by side
for lines in 24 40; do
  build $lines &
done
for lines in 24 40; do
  wait -n || { echo "full_load_draws: a build failed, see $out/lines*/build.log"; exit 1; }
done

# Run both sizes side by side, each in JOBS runs of consecutive seeds
for lines in 24 40; do
  rm -f "$out/lines$lines"/run*.log
  echo "full_load_draws: running $draws draws from seed $first_seed with $lines lines in $jobs runs"
  for ((job = 0; job < jobs; job++)); do
    start=$((first_seed + job * draws / jobs))
    count=$((first_seed + (job + 1) * draws / jobs - start))
    [ $count -gt 0 ] || continue
    (cd "$root" && prlimit --stack=1000000000 "$out/lines$lines/obj/bench" +verilator+seed+1 +test=full_load +seed=$start \
      +seeds=$count +period_ns=1.111 > "$out/lines$lines/run$job.log" 2>&1) &
  done
done
wait

status=0
for lines in 24 40; do
  judge $lines || status=1
done
if [ $status -eq 0 ]; then
  echo "full_load_draws: PASS"
else
  echo "full_load_draws: FAIL"
fi
exit $status
