#!/bin/sh
# Bank unit testbench: builds it with Verilator and runs every test, exit status 1 on a miss
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BANK_BUILD:-$root/build/bank_unit/sim}"
mkdir -p "$build"
cd "$root"

verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module bank_tb \
  -Mdir "$build/obj" -o bank_tb \
  rtl/dir_pkg.sv rtl/ecc_encode.sv rtl/ecc_decode.sv rtl/bist_check.sv \
  rtl/clock_gate.sv rtl/sram_2p_128x64.sv rtl/macros/fakeregfile_128x64.v tests/cases/icg_model.v \
  rtl/victim_buffer.sv rtl/bank_init.sv rtl/bank_regs.sv rtl/bank_collar.sv \
  rtl/dir_pipe.sv rtl/dir_bank.sv tests/bank/bank_tb.sv \
  > "$build/build.log" 2>&1 || { echo "build failed, see $build/build.log"; exit 1; }

misses=0
run() {
  name=$1
  shift
  if timeout 300 "$build/obj/bank_tb" +verilator+quiet "$@" > "$build/$name.log" 2>&1 && [ "$(grep -v "^- " "$build/$name.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "pass  $name"
  else
    echo "MISS  $name (see $build/$name.log)"
    misses=$((misses + 1))
  fi
}

run init +test=init
run table +test=table
run bypass +test=bypass
run evict +test=evict
run victim +test=victim
run random_1 +test=random +seed=1
run random_2 +test=random +seed=2
run ecc +test=ecc
run reset +test=reset
run bist +test=bist
run bist_stuck_1 +test=bist +stuck_macro=u_sram_d2 +stuck_bit=5 +stuck_value=1 +expect_fail=40
run bist_stuck_0 +test=bist +stuck_macro=u_sram_h0 +stuck_bit=63 +stuck_value=0 +expect_fail=01
run all +test=all

[ "$misses" -eq 0 ] || { echo "$misses runs missed"; exit 1; }
echo "all runs passed"
