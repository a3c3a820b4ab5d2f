#!/bin/bash
# Builds the lane testbench in Verilator and runs it once per run.
#   tests/run_bench.sh [--n-tail N] [--rtl DIR] [--build DIR] [RUN ...]
# Without RUN names every case folder of that N_TAIL is run.
set -euo pipefail
cd "$(dirname "$0")/.."

n_tail=19
rtl=rtl
build=""
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --n-tail) n_tail=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    -*) echo "unknown option $1" >&2; exit 2 ;;
    *) runs+=("$1"); shift ;;
  esac
done
build=${build:-build/tb/ntail$n_tail}

cases=tests/cases/ntail$n_tail
if [ ${#runs[@]} -eq 0 ]; then
  for folder in "$cases"/*/; do
    [ -d "$folder" ] && runs+=("$(basename "$folder")")
  done
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "no cases in $cases" >&2
  exit 1
fi

# Package first, then the rest of the RTL, the cell and macro models and the bench
sources=("$rtl/dfe_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/dfe_pkg.sv" ] || sources+=("$file")
done
sources+=(tb/cells/*.sv tb/models/*.sv tb/*.sv)

mkdir -p "$build"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DDFE_N_TAIL="$n_tail" --top-module dfe_lane_tb -Mdir "$build/obj" -o dfe_lane_tb \
    "${sources[@]}" > "$build/verilator.log" 2>&1; then
  tail -n 40 "$build/verilator.log"
  echo "build failed"
  exit 1
fi

passed=0
failed=0
total_ms=0
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s%N)
  status=0
  "$build/obj/dfe_lane_tb" +test="$run" +period_ns=0.9033 > "$log" 2>&1 || status=$?
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$((total_ms + ms))

  # The verdict is the bench's last BENCH line; any error report fails the run.
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ] \
      && ! grep -qE '^(%Error|ERROR)|BENCH FAIL|Assertion failed' "$log"; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  printf '%-12s %s %6.2f s' "$run" "$result" "$(echo "scale=2; $ms / 1000" | bc)"
  { grep -E '^FIGURE' "$log" || true; } | tr '\n' ' ' | sed 's/^/  /'
  echo
  if [ $result = FAIL ]; then
    { grep -E '^(ERROR|%Error)' "$log" || true; } | head -n 3 | sed 's/^/    /'
  fi
done

printf 'all runs %.2f s\n' "$(echo "scale=2; $total_ms / 1000" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
