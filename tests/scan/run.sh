#!/usr/bin/env bash
# Scan shift simulation of each level, partitions first, on its routed database (or the one that
# STAGE names)
#   tests/scan/run.sh [--edit SED_SCRIPT] [LEVEL ...]
# --edit changes every written netlist with the sed script before it is simulated.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

edit=""
base=build/checks/scan
if [[ ${1:-} == --edit ]]; then
  edit=$2
  base=build/checks/scan_bad
  shift 2
fi
levels=("$@")
if [[ ${#levels[@]} -eq 0 ]]; then
  levels=(dir_bank dir_tracker dir_slice)
fi
mkdir -p "$base"

# Cell models. The kit has a model of the RVT cells only, so the LVT and SLVT ones are copies
# with the suffix of every name changed.
cells=build/checks/cells
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
if ! ls "$kit"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1; then
  echo "SCAN FAIL: no ASAP7 cell models in $kit (FLOW_HOME is '${FLOW_HOME:-}')"
  exit 1
fi
mkdir -p "$cells"
for model in "$kit"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$model")
  cp "$model" "$cells/$name"
  for flavor in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" > "$cells/${name/_RVT_/_${flavor}VT_}"
  done
done

status=0
for level in "${levels[@]}"; do
  out=$base/$level
  placed=build/$level/${STAGE:-eco}.odb
  rm -rf "$out"
  mkdir -p "$out"
  if [[ ! -f $placed ]]; then
    echo "SCAN $level FAIL: $placed does not exist"
    status=1
    continue
  fi

  # Netlist and chain table from the database
  LEVEL=$level STAGE=${STAGE:-eco} OUT=$out timeout 600 openroad -threads 1 -no_init -no_splash -exit tests/scan/chains.tcl \
    > "$out/trace.log" 2>&1
  traced=$?
  grep -E "^(chain |FAIL |$level: )" "$out/trace.log"
  if [[ ! -s $out/$level.v || ! -s $out/chains.txt ]]; then
    tail -n 10 "$out/trace.log"
    echo "SCAN $level FAIL: no netlist or chain table, see $out/trace.log"
    status=1
    continue
  fi

  netlists=("$out/$level.v")
  while read -r partition; do
    netlists+=("$base/$partition/$partition.v")
  done < <(cat "$out/partitions.txt" 2>/dev/null)
  if [[ -n $edit ]]; then
    for netlist in "${netlists[@]}"; do
      sed -f "$edit" "$netlist" > "$netlist.edited"
      if cmp -s "$netlist" "$netlist.edited"; then
        echo "SCAN $level: $edit leaves $netlist as it is"
      fi
    done
    netlists=("${netlists[@]/%/.edited}")
  fi

  chains=$(wc -l < "$out/chains.txt")
  longest=$(awk 'BEGIN {n = 0} $2 > n {n = $2} END {print n}' "$out/chains.txt")
  if [[ $chains -eq 0 ]]; then
    echo "SCAN $level FAIL: the level has no scan_in ports"
    status=1
    continue
  fi
  # Watches on every register file clock pin of the level, its partitions' too: a pulse during
  # shift fails the level, since the enables then come from flops full of shift data.
  if ! python3 tests/scan/probes.py "${netlists[@]}" > "$out/probes.v" 2> "$out/probes.log"; then
    cat "$out/probes.log"
    echo "SCAN $level FAIL: no watches on the register files, see $out/probes.log"
    status=1
    continue
  fi
  watched=$(grep -c '^  always @(posedge' "$out/probes.v")
  if ! timeout 1200 iverilog -g2012 -DLEVEL="$level" -Pscan_tb.CHAINS="$chains" -o "$out/scan.vvp" -s scan_tb -s scan_probes \
      tests/scan/scan_tb.sv "$out/probes.v" "${netlists[@]}" "$cells"/*.v rtl/macros/*.v > "$out/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$out/compile.log" | tail -n 10
    echo "SCAN $level FAIL: Icarus could not build the netlist, see $out/compile.log"
    status=1
    continue
  fi
  timeout 1800 vvp -n "$out/scan.vvp" +chains="$out/chains.txt" > "$out/sim.log" 2>&1
  simulated=$?
  grep -E '^SCAN: .*(fails|broken|missing|gives|expected|during shift)' "$out/sim.log"
  pulsed=$(grep -c '^SCAN: register file clock .* pulsed during shift' "$out/sim.log")
  seen=$(grep -c '^SCAN: watching ' "$out/sim.log")

  if [[ $traced -eq 0 && $simulated -eq 0 && $(grep '^SCAN SHIFT' "$out/sim.log" | tail -n 1) == "SCAN SHIFT PASS" \
        && $pulsed -eq 0 && $seen -eq $watched && $watched -gt 0 ]]; then
    echo "SCAN $level PASS: $chains chains, longest $longest flops; $watched register file clock pins still during shift"
  else
    echo "SCAN $level FAIL: see $out/trace.log and $out/sim.log"
    status=1
  fi
done
exit $status
