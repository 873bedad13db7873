#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every entry of its run list
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/bench
mkdir -p "$build"

# Sources and runs from the design description, else every RTL source (packages first) and runs.txt
design=designs/dir_slice.json
if [[ -f $design ]]; then
  mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
else
  rtl=(rtl/dir_pkg.sv)
  for file in rtl/*_pkg.sv rtl/*.sv rtl/macros/*.v; do
    [[ " ${rtl[*]} " =~ " $file " ]] || rtl+=("$file")
  done
  bench=(tb/bench_pkg.sv tb/dir_slice_tb.sv)
  mapfile -t runs < <(grep -v '^#' tests/bench/runs.txt | grep .)
fi

verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module dir_slice_tb -Mdir "$build/obj" -o dir_slice_tb \
  "${rtl[@]}" "${bench[@]}" >"$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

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
