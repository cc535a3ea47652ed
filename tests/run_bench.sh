#!/bin/sh
set -u
cd "$(dirname "$0")/.."

# The first word may name the simulator, verilator (default) or simulator
# (tools/bench.mk); the others name runs, such as test=timers or banks7.
mode=verilator
if [ "${1:-}" = simulator ] || [ "${1:-}" = verilator ]; then
  mode=$1
  shift
fi
build=${BENCH_BUILD:-build/tb}
list=${BENCH_LIST:-tb/bench.f}
bench_top=${BENCH_TOP:-kinghorn_rte_tb}
mkdir -p "$build/logs"

# RUNS
# The sign-off runs, then the seven-bank run, then the runs that a level
# adds (BENCH_EXTRA_RUNS).
if [ $# -gt 0 ]; then
  runs="$*"
else
  runs="test=workload
test=idle
test=core_reset
test=fabric_reset
test=sack_credit
test=timers
test=same_conn
test=backpressure
test=registers
test=random,seed=1
test=random,seed=2
test=wheel
${BENCH_OWN_RUNS-banks7} ${BENCH_EXTRA_RUNS:-}"
fi

# BUILD
verilate() {
  top=$1
  list=$2
  echo "building $top"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module "$top" -f "$list" --Mdir "$build/$top" -o "$top" \
    > "$build/logs/build_$top.log" 2>&1
  if [ ! -x "$build/$top/$top" ]; then
    tail -20 "$build/logs/build_$top.log"
    echo "build of $top failed"
    exit 1
  fi
}

# Each top is built only if a run needs it.
sed 's#tb/kinghorn_rte_tb.sv#tb/kinghorn_rte_banks7_tb.sv#' "$list" > "$build/banks7.f"
if [ "$mode" = verilator ]; then
  for name in $runs; do
    if [ "$name" != banks7 ]; then
      verilate "$bench_top" "$list"
      break
    fi
  done
  for name in $runs; do
    if [ "$name" = banks7 ]; then
      verilate kinghorn_rte_banks7_tb "$build/banks7.f"
      break
    fi
  done
fi

# RUN
passed=0
failed=0
failed_runs=""
run_one() {
  name=$1
  top=$2
  list=$3
  plusargs=$(echo "$name" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' ')
  log="$build/logs/$(echo "$name" | tr ',=' '__').log"
  start=$(date +%s.%N)
  if [ "$mode" = verilator ]; then
    "$build/$top/$top" $plusargs +period_ns=${BENCH_PERIOD_NS:-1.12} > "$log" 2>&1
  else
    make -s -f tools/bench.mk bench-sim BENCH_TOP="$top" BENCH_LIST="$list" \
      PLUSARGS="$plusargs +period_ns=${BENCH_PERIOD_NS:-1.12}" > "$log" 2>&1
  fi
  end=$(date +%s.%N)
  seconds=$(awk "BEGIN { print $end - $start }")
  last=$(grep -v '^- \|^\s*$' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-28s pass %6.2f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    failed_runs="$failed_runs $name"
    printf '%-28s FAIL %6.2f s  %s\n' "$name" "$seconds" "$figures"
    grep 'BENCH FAIL' "$log" | head -5 | sed 's/^/    /'
  fi
}

# banks7 is the capacity run at NUM_BANKS = 7, outside the sign-off bench.
for name in $runs; do
  if [ "$name" = banks7 ]; then
    run_one banks7 kinghorn_rte_banks7_tb "$build/banks7.f"
  else
    run_one "$name" "$bench_top" "$list"
  fi
done

echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
