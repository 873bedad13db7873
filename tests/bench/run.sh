#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every entry of its run list in design.json
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/bench
mkdir -p "$build"

# Sources and runs from the design description, with the project's macro models
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
macros=(rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_64x64.v tests/cases/icg_model.v)

verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module dir_slice_tb -Mdir "$build/obj" -o dir_slice_tb \
  "${rtl[@]}" "${macros[@]}" "${bench[@]}" >"$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

period=1.176
status=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/dir_slice_tb" $plusargs +period_ns=$period >"$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Verilator reports the $finish after the bench's own last line
  last=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | tail -n 1)
  figure=$(grep '^FIGURE ' "$log" | tr '\n' ' ' || true)
  printf '%-40s %6.1f s  %s %s\n' "$plusargs" "$seconds" "$last" "$figure"
  if [[ $last != "BENCH PASS" ]] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    status=1
  fi
done
exit $status
