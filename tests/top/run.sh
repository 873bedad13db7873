#!/bin/sh
# Lint of the top's RTL, the top unit bench with stand-in partitions, and the rate runs on the slice's own
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/top_unit"
mkdir -p "$build"

rtl="$root/rtl/reset_pipe.sv $root/rtl/ingress.sv $root/rtl/egress_queue.sv
     $root/rtl/egress.sv $root/rtl/dispatch.sv $root/rtl/cfg_decoder.sv $root/rtl/bist_sequencer.sv"

# The stand-ins carry the partitions' port lists, so the top lints on its own
verilator --lint-only -Wall -j 2 --top-module dir_slice "$root/tests/top/lint.vlt" \
  "$root/rtl/dir_pkg.sv" "$root/tests/top/top_tb_pkg.sv" $rtl \
  "$root/tests/top/stand_in/dir_bank.sv" "$root/tests/top/stand_in/dir_tracker.sv" "$root/rtl/dir_slice.sv"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module top_tb -Mdir "$build/obj" \
  "$root/rtl/dir_pkg.sv" "$root/tests/top/top_tb_pkg.sv" $rtl \
  "$root/tests/top/stand_in/dir_bank.sv" "$root/tests/top/stand_in/dir_tracker.sv" \
  "$root/rtl/dir_slice.sv" "$root/tests/top/top_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

failed=""
for test in reset dispatch config bist fairness; do
  (cd "$root" && timeout 300 "$build/obj/Vtop_tb" "+test=$test") > "$build/$test.log" 2>&1 || true
  if grep -qx "BENCH PASS" "$build/$test.log" && ! grep -q "BENCH FAIL" "$build/$test.log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (see $build/$test.log)"
    failed="$failed $test"
  fi
done

# The rate runs need the slice's own partitions
slice_rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
(cd "$root" && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module top_tb \
  -Mdir "$build/obj_slice" $slice_rtl rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_64x64.v \
  tests/cases/icg_model.v tests/top/top_tb_pkg.sv tests/top/top_tb.sv) > "$build/build_slice.log" 2>&1 || {
  cat "$build/build_slice.log"
  exit 1
}

for test in slice_bank_rate slice_pair_rate slice_alternate_rate; do
  (cd "$root" && timeout 600 "$build/obj_slice/Vtop_tb" "+test=$test") > "$build/$test.log" 2>&1 || true
  grep "^slice_" "$build/$test.log" || true
  if grep -qx "BENCH PASS" "$build/$test.log" && ! grep -q "BENCH FAIL" "$build/$test.log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (see $build/$test.log)"
    failed="$failed $test"
  fi
done

if [ -n "$failed" ]; then
  echo "failed:$failed"
  exit 1
fi
