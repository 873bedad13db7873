#!/usr/bin/env python3
"""Static IR drop of the slice across its levels.

A cell in a partition sees the top's drop at the partition's supply pins and the partition's
own drop on top of that, so the worst top drop and the worst partition drop are added and held
to the 3% limit of each rail.

    ir_sum.py [SIGNOFF_DIR]      default build/signoff, which holds each level's sign-off run
"""
import json
import sys
from pathlib import Path

LIMIT_PCT = 3.0
TOP = "dir_slice"
PARTITIONS = ("dir_bank", "dir_tracker")


def drop(folder, level):
    report = folder / level / "report.json"
    if not report.exists():
        raise SystemExit(f"IR FAIL: {report} is missing, run the sign-off of {level} first")
    data = json.loads(report.read_text())
    ir = data.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        raise SystemExit(f"IR FAIL: the ir check of {level} did not run ({ir.get('status') if ir else 'absent'})")
    value = data.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise SystemExit(f"IR FAIL: {level} reports no ir_drop_pct")
    return float(value)


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff")
    top = drop(folder, TOP)
    partitions = {level: drop(folder, level) for level in PARTITIONS}
    worst_level = max(partitions, key=partitions.get)
    total = top + partitions[worst_level]
    for level, value in [(TOP, top), *partitions.items()]:
        print(f"{level:12s} {value:6.3f} %")
    print(f"top + {worst_level}: {total:.3f} % against {LIMIT_PCT:.1f} %")
    if total > LIMIT_PCT:
        print("IR FAIL")
        return 1
    print("IR PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
