#!/usr/bin/env python3
"""Prints one line of a sign-off report's main figures: verdict, power at TT in the throughput
workload with its split, worst setup and hold slack, static IR drop and cell counts.
    scripts/report_figures.py build/signoff/LEVEL/report.json
A figure that the report lacks stops the script with an error, rather than printing a gap."""
import json
import sys

report = json.load(open(sys.argv[1]))
figures = report["figures"]


def fig(name):
    if name not in figures:
        sys.exit(f"{sys.argv[1]}: no figure {name}")
    return figures[name]


print(f"{report['name']:<11} {report['verdict']}  power_mw {fig('power_mw'):.2f}"
      f"  macro {fig('macro_power_mw'):.2f}  clock {fig('clock_power_mw'):.2f}"
      f"  sequential {fig('sequential_power_mw'):.2f}  combinational {fig('combinational_power_mw'):.2f}"
      f"  leakage {fig('leakage_power_mw'):.2f}  workload_ns {fig('workload_ns'):.2f}"
      f"  setup {fig('setup_slack_ns') * 1000:+.1f} ps  hold {fig('hold_slack_ns') * 1000:+.1f} ps"
      f"  IR {fig('ir_drop_pct'):.3f}%  placed_cells {fig('placed_cells')}")
