#!/usr/bin/env bash
# First-response draws at N = 24 and N = 40

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${DRAWS_BUILD:-$root/build/first_response_draws}
draws=${DRAWS:-7}
first_seed=${FIRST_SEED:-1}
jobs=${JOBS:-1}
mkdir -p "$out"

for tool in verilator python3; do
  if ! command -v $tool >/dev/null; then
    echo "first_response_draws: $tool not found"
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
    echo "first_response_draws: LINES = 24 not found in rtl/atomic_engine_pkg.sv"
    return 1
  fi
  local bench_package=$dir/atomic_engine_tb_pkg.sv
  sed "s/^\(  localparam int PENDING_LINES = \)24;/\1$lines;/" "$root/tb/atomic_engine_tb_pkg.sv" > "$bench_package"
  if ! grep -q "^  localparam int PENDING_LINES = $lines;" "$bench_package"; then
    echo "first_response_draws: PENDING_LINES = 24 not found in tb/atomic_engine_tb_pkg.sv"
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
  echo "first_response_draws: building the bench with $lines lines"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module atomic_engine_tb -o bench --Mdir "$dir/obj" -j "$jobs" -I"$root/tb" -I"$root/rtl" \
    "$root"/models/*.sv "$root/sim/cells/ICGx1_ASAP7_75t_R.v" "${sources[@]}" "${benches[@]}" > "$dir/build.log" 2>&1
}

# Run one seed of one case and report its figures when it ends
run() {
  local lines=$1 name=$2 seed=$3
  local log=$out/lines$lines/$name.seed$seed.log
  local start=$SECONDS
  (cd "$root" && prlimit --stack=1000000000 "$out/lines$lines/obj/bench" +verilator+seed+1 +test=first_response_$name \
    +seed=$seed +period_ns=1.111 > "$log" 2>&1)
  echo $((SECONDS - start)) > "${log%.log}.seconds"
  local figures
  figures=$(grep -m1 "^first responses of case" "$log" | sed 's/^first responses of \(case .\),[^:]*: /\1: /')
  echo "first_response_draws: N = $lines, $name, seed $seed, $((SECONDS - start)) s: ${figures:-no figures}"
}

# Judge the runs of one size
judge() {
  local lines=$1
  python3 - "$lines" "$draws" "$first_seed" "$out/lines$lines" <<'EOF'
import os
import re
import sys

lines, draws, first_seed, folder = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), sys.argv[4]
status = 0
for name, case in (("held", "A"), ("bursts", "B")):
    judged = late = largest = 0
    rows = []
    for seed in range(first_seed, first_seed + draws):
        log = f"{folder}/{name}.seed{seed}.log"
        text = open(log).read().splitlines() if os.path.exists(log) else []
        seconds = open(log[:-4] + ".seconds").read().strip() if os.path.exists(log[:-4] + ".seconds") else "?"
        figures = None
        causes = ""
        for line in text:
            match = re.match(r"first responses of case .*: (\d+) lines judged, (\d+) later than \d+ cycles, largest (-?\d+)", line)
            if match:
                figures = tuple(int(group) for group in match.groups())
            match = re.match(r"  late from the last input (\d+), after a late DBIDResp (\d+), after a late read (\d+), after a credit wait (-?\d+)", line)
            if match and not causes:
                causes = " ({} from the last input, {} after a late DBIDResp, {} after a late read, {} after a credit wait)".format(*match.groups())
        ended = any(line.startswith(("BENCH PASS", "BENCH FAIL with")) for line in text)
        other = [line for line in text if line.startswith("BENCH FAIL cycle")
                 and not re.search(r"new lines answered later than \d+ cycles|\d+ first responses later than \d+ cycles$", line)]
        if figures is None or not ended:
            rows.append(f"  seed {seed}: ended early, see {log}")
            status = 1
            continue
        judged += figures[0]
        late += figures[1]
        largest = max(largest, figures[2])
        rows.append(f"  seed {seed}: {figures[0]} lines judged, {figures[1]} late{causes}, largest {figures[2]} cycles, {seconds} s")
        if figures[1] > 0:
            status = 1
        for line in other:
            rows.append(f"    {line}")
            status = 1
    print(f"N = {lines}, case {case}: {judged} lines judged, {late} late, largest {largest} cycles")
    print("\n".join(rows))
sys.exit(status)
EOF
}

# Build both sizes in turn
for lines in 24 40; do
  build $lines || { echo "first_response_draws: the build failed, see $out/lines$lines/build.log"; exit 1; }
done

# Run every seed of both cases at both sizes, JOBS at a time
for lines in 24 40; do
  rm -f "$out/lines$lines"/*.seed*.log "$out/lines$lines"/*.seed*.seconds
done
echo "first_response_draws: running $draws seeds from $first_seed of cases A and B with 24 and 40 lines, $jobs at a time"
for lines in 24 40; do
  for name in held bursts; do
    for ((seed = first_seed; seed < first_seed + draws; seed++)); do
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
      run $lines $name $seed &
    done
  done
done
wait

status=0
for lines in 24 40; do
  judge $lines || status=1
done
if [ $status -eq 0 ]; then
  echo "first_response_draws: PASS"
else
  echo "first_response_draws: FAIL"
fi
exit $status
