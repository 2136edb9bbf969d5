#!/usr/bin/env bash
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
bench_dir=${BENCH_DIR:-$project/build/tb/sim}
root=${ROOT:-$project}
period_ns=${PERIOD_NS:-6.4516}

declare -A plusargs=(
  [smoke]="+test=smoke"
  [workload]="+test=workload"
  [backpressure]="+test=backpressure +seed=1"
  [midsegment]="+test=midsegment"
  [swap]="+test=swap"
  [reset_core]="+test=reset_core"
  [reset_ingest]="+test=reset_ingest"
  [early_groups]="+test=early_groups"
  [line_ends]="+test=line_ends"
  [bad_packets]="+test=bad_packets"
  [pivot_kept]="+test=pivot_kept"
  [clear_order]="+test=clear_order"
)
order="smoke workload backpressure midsegment swap reset_core reset_ingest early_groups line_ends bad_packets pivot_kept clear_order"

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  read -r -a runs <<< "$order"
fi

# sources
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
if [ -n "${DUT_FILES:-}" ]; then
  read -r -a design <<< "$DUT_FILES"
else
  design=(
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
  )
  for file in "$project"/rtl/*.sv; do
    [ "$file" = "$project/rtl/azi_pkg.sv" ] || design+=("$file")
  done
fi

# build
mkdir -p "$bench_dir"
start=$(date +%s%N)
verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -DFUNCTIONAL --top-module azi_tb -Mdir "$bench_dir/obj" -o azi_tb \
  "$project/rtl/azi_pkg.sv" "${design[@]}" "$project/tb/azi_tb.sv" > "$bench_dir/build.log" 2>&1 || {
  tail -n 30 "$bench_dir/build.log"
  echo "build failed, see $bench_dir/build.log"
  exit 1
}
built=$(date +%s%N)

# runs
seconds_since() {
  local elapsed=$(( ($(date +%s%N) - $1) / 1000000 ))
  printf '%d.%03d' $((elapsed / 1000)) $((elapsed % 1000))
}

passed=0
failed=0
cd "$root"
for name in "${runs[@]}"; do
  args=${plusargs[$name]:-+test=$name}
  log=$bench_dir/$name.log
  run_start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$bench_dir/obj/azi_tb" $args +period_ns="$period_ns" > "$log" 2>&1 || true
  seconds=$(seconds_since "$run_start")
  # the simulator's own report follows the bench's last line
  last=$(awk '/^- .*: Verilog \$finish/ { exit } { line = $0 } END { print line }' "$log")
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
    printf '%-14s PASS  %6s s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-14s FAIL  %6s s  %s\n' "$name" "$seconds" "$(grep -m 1 'MISMATCH\|%Error' "$log" || echo "$last")"
  fi
  grep '^FIGURE' "$log" | sed 's/^/               /' || true
done

echo "build $(( (built - start) / 1000000000 )) s, runs $(seconds_since "$built") s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
