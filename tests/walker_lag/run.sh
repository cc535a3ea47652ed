#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

# The first word may be banks8 (default), release 1.1's unprefixed engine at
# eight banks, or part, the six-bank part's prefixed copy.
size=banks8
if [ "${1:-}" = banks8 ] || [ "${1:-}" = part ]; then
  size=$1
  shift
fi
build=${1:-build/walker_lag}
[ $# -gt 0 ] && shift
periods=${*:-1.12}
for period in $periods; do
  case $period in
    *[!0-9.]* | . | "") echo "core period $period is not a number of ns"; exit 1 ;;
  esac
done
mkdir -p "$build"
build=$(cd "$build" && pwd)
src=$build/$size/src
: "${FLOW_HOME:?FLOW_HOME must name the flow for the cell models}"

# PATCHED COPY
rm -rf "$build/$size" && mkdir -p "$src"
cp -R rtl tb "$src"
for patch_file in eco/kinghorn_rte_eco1.patch parts/kinghorn_rte_b6_bench.patch; do
  if ! patch --no-backup-if-mismatch -s -p1 --fuzz=0 -d "$src" < "$patch_file"; then
    echo "$patch_file does not apply"
    exit 1
  fi
done

if [ "$size" = part ]; then
  python3 -B scripts/part_copy.py --prefix kinghorn_rte_b6_ --base-top kinghorn_rte --top kinghorn_rte_b6 \
    --parameter NUM_BANKS=6 --note "for the walker's catch-up" "$src"/rtl/*.sv "$src"/tb/*.sv || exit 1
  top=kinghorn_rte_b6_tb
  engine=kinghorn_rte_b6
  banks=
else
  top=kinghorn_rte_tb
  engine=kinghorn_rte
  banks=-GBANKS=8
fi

# FILE LIST
sed "s#^rtl/#$src/rtl/#" rtl/files.f > "$build/$size/rtl.f"
sed -e "s#^-f rtl/files.f\$#-f $build/$size/rtl.f#" -e "s#^tb/#$src/tb/#" tb/bench.f > "$build/$size/bench.f"

# TIMER SLOT TRACE
# Bound into the engine for these runs only, since the signed-off bench must
# not reach inside the design.
cat > "$build/$size/timer_trace_bind.sv" <<EOF
bind $engine walker_timer_trace #(.NUM_BANKS(NUM_BANKS)) timer_trace (
  .timer_slot  (u_intake.timer_slot),
  .timer_admit (u_intake.timer_admit),
  .timer_valid (u_intake.timer_valid),
  .timer_kind  (u_intake.timer_kind),
  .timer_conn  (u_intake.timer_conn),
  .ex_kind     (u_intake.ex_kind),
  .ex_conn     (u_intake.ex_conn),
  .start_count (u_intake.start_count),
  .walker      (u_wheel.walker),
  .lag         (u_wheel.lag)
);
EOF
printf '%s\n' "+define+TRACE_BENCH=$top" "$PWD/tests/walker_lag/timer_trace.sv" "$build/$size/timer_trace_bind.sv" \
  >> "$build/$size/bench.f"

# BUILD
# WALKER_LAG_JOBS sets the compile jobs, 4 by default.
echo "building $top ($size)"
start=$(date +%s)
verilator --binary --timing -j "${WALKER_LAG_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN $banks \
  --top-module "$top" -f "$build/$size/bench.f" --Mdir "$build/$size/obj" -o "$top" \
  > "$build/$size/build.log" 2>&1
if [ ! -x "$build/$size/obj/$top" ]; then
  tail -20 "$build/$size/build.log"
  echo "build of $top failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# RUN
# One run of test=catch_up for each core period, named by the period.
failed=0
for period in $periods; do
  log=$build/$size/catch_up_$period.log
  trace=$build/$size/timer_trace_$period.txt
  start=$(date +%s)
  "$build/$size/obj/$top" +test=catch_up +period_ns="$period" +timer_trace="$trace" > "$log" 2>&1
  echo "ran test=catch_up at $period ns in $(( $(date +%s) - start )) s, log $log, trace $trace"
  grep '^FIGURE' "$log"
  grep 'catch-up' "$log" | grep -v '^FIGURE'
  last=$(grep -v '^- \|^\s*$' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "walker lag $size at $period ns: pass"
  else
    grep 'BENCH FAIL' "$log" | head -5
    echo "walker lag $size at $period ns: FAIL"
    failed=1
  fi
done
exit $failed
