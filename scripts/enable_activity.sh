#!/usr/bin/env bash
# Enable activity of every register file in runs of the locked bench, for the power estimate:
# builds the bench with Verilator and a counter bound into both register file wrappers
# (tests/cases/enable_count.sv), and runs it once for each plusargs given.
#   scripts/enable_activity.sh OUT_DIR '+test=workload' ['+test=latency' ...]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=$1
shift
mkdir -p "$out"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module dir_slice_tb -Mdir "$out/obj" -o dir_slice_tb \
  "${rtl[@]}" rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_64x64.v tests/cases/icg_model.v \
  tests/cases/enable_count.sv "${bench[@]}" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
for plusargs in "$@"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/dir_slice_tb" $plusargs +period_ns=1.176 > "$out/$name.log" 2>&1
  grep -q '^BENCH PASS' "$out/$name.log" || { echo "ACTIVITY FAIL: $plusargs did not pass, see $out/$name.log"; exit 1; }
  count=$(grep -c '^ACTIVITY ' "$out/$name.log" || true)
  if [[ $count -ne 34 ]]; then
    echo "ACTIVITY FAIL: $plusargs counted $count register files, not 34"
    exit 1
  fi
  echo "$plusargs: $count register files counted, $out/$name.log"
done
