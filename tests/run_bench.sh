#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD_DIR:-build/bench}

# DESIGN_FILES can name a netlist and its cell models instead of the RTL
design=${DESIGN_FILES:-"$(ls rtl/*.sv tb/models/*.sv 2>/dev/null | tr '\n' ' ')"}

runs=(
  "+test=workload"
  "+test=half"
  "+test=idle"
  "+test=stall +seed=1"
  "+test=stall +seed=2"
  "+test=odd"
  "+test=stripes"
  "+test=reset_core"
  "+test=reset_csr"
  "+test=bist"
  "+test=bist_fault +sram_fault=1"
  "+test=slow_core +core_period_ns=10"
)

mkdir -p "$build"
echo "building the testbench in $build"
# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$(nproc)" \
    --top-module gromwell_tb -Mdir "$build" -o gromwell_tb \
    $design tb/gromwell_tb.sv > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/gromwell_tb" $plusargs > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E '^- |^FIGURE |^Aborting|^\[[0-9]+\] %Error|^%Error' "$log" | grep -v '^\s*$' | tail -n 1)
  printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "$last"
  grep '^FIGURE ' "$log" | sed 's/^/    /'
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
printf 'all runs took %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
