#!/usr/bin/env bash
# Four-state reset check of dir_slice in Icarus, on the RTL as Yosys elaborates it
#   tests/xcheck/run.sh [PATCH]   with PATCH applied to a copy of the RTL first
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

patch_file=${1:-}
if [[ -n $patch_file ]]; then
  build=build/checks/xcheck_bad
  source_root=$build/source
  rm -rf "$build"
  mkdir -p "$source_root"
  cp -r rtl "$source_root/rtl"
  if ! patch -s -p1 -d "$source_root" < "$patch_file"; then
    echo "XCHECK FAIL: $patch_file does not apply to rtl/"
    exit 1
  fi
else
  build=build/checks/xcheck
  source_root=.
  rm -rf "$build"
  mkdir -p "$build"
fi
log=$build/xcheck.log

mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json)
sources=("${files[@]/#/$source_root/}")
macros=("$source_root"/rtl/macros/*.v)
blackboxes=()
for macro in "${macros[@]}"; do
  blackboxes+=(--blackboxed-module "$(basename "$macro" .v)")
done

# The register files' clock gate is a kit cell, which the RTL instantiates; the project's own model
# of it (tests/cases/icg_model.v, a latch and an AND) is elaborated with the RTL.
# Icarus 13 cannot elaborate the RTL itself (variable indices into packed arrays of more than
# one dimension), so Yosys elaborates it and writes plain Verilog. Every flop and its reset
# stay as written, and if and case become multiplexers, which pass an unknown select on as X.
if ! timeout 600 yosys -q -l "$build/elaborate.log" -p "
    read_slang --top dir_slice ${blackboxes[*]} ${sources[*]} ${macros[*]} tests/cases/icg_model.v
    hierarchy -top dir_slice
    proc
    pmuxtree
    bwmuxmap
    opt_clean
    write_verilog -noattr $build/dir_slice.v" > /dev/null 2>&1; then
  tail -n 20 "$build/elaborate.log"
  echo "XCHECK FAIL: Yosys could not elaborate the RTL, see $build/elaborate.log"
  exit 1
fi

if ! timeout 600 iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb \
    "$source_root/rtl/dir_pkg.sv" "$build/dir_slice.v" "${macros[@]}" tests/xcheck/xcheck_tb.sv \
    > "$build/compile.log" 2>&1; then
  tail -n 20 "$build/compile.log"
  echo "XCHECK FAIL: Icarus could not build the bench, see $build/compile.log"
  exit 1
fi

simulated=0
timeout 600 vvp -n "$build/xcheck.vvp" > "$log" 2>&1 || simulated=$?
grep '^XCHECK' "$log" || true
if [[ $simulated -ne 0 || $(grep '^XCHECK \(PASS\|FAIL\)' "$log" | tail -n 1) != "XCHECK PASS" ]]; then
  grep -q '^XCHECK FAIL' "$log" || echo "XCHECK FAIL: the simulation did not finish, see $log"
  exit 1
fi
