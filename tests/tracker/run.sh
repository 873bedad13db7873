#!/usr/bin/env bash
# Tracker unit checks: lint, bench runs and a generic synthesis
#   tests/tracker/run.sh [lint|sim|synth|all] [test ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/tracker
build=$root/build/tracker_unit
step=${1:-all}
shift || true
mkdir -p "$build/logs"
cd "$root"

sources=$(sed 's|^|rtl/|' "$here/files.f")
macro="rtl/macros/fakeregfile_64x64.v tests/cases/icg_model.v"
status=0

lint() {
  verilator --lint-only -Wall -j 2 --top-module dir_tracker \
    "$here/lint.vlt" $sources $macro > "$build/logs/lint.log" 2>&1
  if [ $? -eq 0 ]; then
    echo "lint PASS"
  else
    echo "lint FAIL (see $build/logs/lint.log)"
    status=1
  fi
}

# One bench binary for each table size
build_bench() {
  local entries=$1
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
    -GENTRIES="$entries" --top-module tracker_tb \
    --Mdir "$build/obj_$entries" -o tracker_tb \
    $sources $macro "$here/tracker_tb.sv" > "$build/logs/build_$entries.log" 2>&1
}

run_test() {
  local entries=$1 test=$2 seed=$3
  shift 3
  local log="$build/logs/${test}_${entries}_${seed}${1:+_fault}.log"
  timeout 1200 "$build/obj_$entries/tracker_tb" +test="$test" +seed="$seed" "$@" > "$log" 2>&1
  if grep -q "^TEST $test ENTRIES=$entries PASS" "$log"; then
    echo "$test entries=$entries seed=$seed $* PASS"
  else
    echo "$test entries=$entries seed=$seed $* FAIL (see $log)"
    status=1
  fi
}

sim() {
  local tests=${*:-"latency init same_line snoop retry lane_turns evict reset_evict memwr_hold uncorrectable unexpected credits bank_rate pair_rate workload cfg bist snoop_rate finish_credit evict_timing evict_rate random"}
  for entries in 40 32 48; do
    if ! build_bench "$entries"; then
      echo "bench build FAIL for $entries entries (see $build/logs/build_$entries.log)"
      status=1
      return
    fi
  done
  for test in $tests; do
    run_test 40 "$test" 1
  done
  for seed in 2 3 4; do
    run_test 40 random "$seed"
  done
  run_test 32 random 5
  run_test 48 random 6
  run_test 32 same_line 7
  run_test 48 snoop 8
  run_test 32 bank_rate 11
  run_test 32 pair_rate 12
  run_test 40 bist 9 +stuck_macro=u_payload_device +stuck_bit=13 +stuck_value=1
  run_test 40 bist 10 +stuck_macro=u_payload_host +stuck_bit=60 +stuck_value=0
}

synth() {
  for source in $sources $macro; do
    echo "$root/$source"
  done > "$build/files.f"
  sed "s|@BUILD@|$build|g" "$here/synth.ys" > "$build/synth.ys"
  if (cd "$build" && timeout 3000 yosys -q -l synth.log synth.ys > /dev/null 2>&1); then
    echo "synth PASS: $(awk '/ cells$/ {print $1}' "$build/synth_stat.txt") cells," \
      "$(awk '/\$_.*DFF/ {n += $1} END {print n}' "$build/synth_stat.txt") flops"
  else
    echo "synth FAIL (see $build/synth.log)"
    status=1
  fi
}

case $step in
  lint) lint ;;
  sim) sim "$@" ;;
  synth) synth ;;
  all) lint; sim "$@"; synth ;;
  *) echo "usage: $0 [lint|sim|synth|all] [test ...]"; exit 2 ;;
esac
exit $status
