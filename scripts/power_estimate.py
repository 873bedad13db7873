#!/usr/bin/env python3
"""Estimate of the sign-off power with the register files' clocks gated.

Reads the enable counts of a bench run (scripts/enable_activity.sh) and each register file's
clock-pin energy and leakage from the kit's Liberty, and adds the fixed power that the limits
assign each register file for IR (macro_mw in signoff/*.limits.toml) and the logic power of
release 1.0 (run 26, the split of each level's report.json, written below). A gated clock pin
sees one rising and one falling edge in each cycle that its enable is set.

    scripts/power_estimate.py ACTIVITY_LOG [WORKLOAD_NS]

The bank level's power is that of dut.u_bank0 (designs/dir_bank.json), and the slice counts
each of its four bank copies with the bank level's figure, as sign-off does. The estimate
leaves out the gates' own power. It fails on a log that does not count 34 register files.
"""
import os
import re
import sys

# Release 1.0 (run 26), from build/signoff/LEVEL/report.json: power outside the register files
# in mW at TT in the throughput workload, over its 2593.08 ns.
LOGIC_MW = {"dir_bank": 56.1317 - 53.6836, "dir_tracker": 24.2905 - 12.4075, "dir_slice": 10.0045}
RELEASE_1_0 = {"dir_bank": 56.1317, "dir_tracker": 24.2905, "dir_slice": 258.8215}
FIXED_MW = {"fakeregfile_128x64": 2.0, "fakeregfile_64x64": 1.5}
MACRO = {"sram_2p_128x64": "fakeregfile_128x64", "sram_2p_64x64": "fakeregfile_64x64"}


def liberty(name):
    path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM", name + ".lib")
    text = open(path).read()
    energies = []
    for pin in ("rclk", "wclk"):
        block = re.search(r"pin\s*\(\s*%s\s*\)(.*?)\n\s{4}\}" % pin, text, re.S)
        if not block:
            sys.exit("ESTIMATE FAIL: no pin %s in %s" % (pin, path))
        rise = re.search(r"rise_power\([^)]*\)\s*\{[^}]*values\s*\(\"([0-9.]+)", block.group(1))
        fall = re.search(r"fall_power\([^)]*\)\s*\{[^}]*values\s*\(\"([0-9.]+)", block.group(1))
        if not rise or not fall:
            sys.exit("ESTIMATE FAIL: no clock energy on %s of %s" % (pin, path))
        energies.append(float(rise.group(1)) + float(fall.group(1)))
    leakage = re.search(r"(?<!default_)cell_leakage_power\s*:\s*([0-9.]+)", text)
    if not leakage:
        sys.exit("ESTIMATE FAIL: no leakage in %s" % path)
    return energies, float(leakage.group(1)) * 1e-3  # pJ per pulse on rclk and wclk; mW


def main():
    log = sys.argv[1]
    workload_ns = float(sys.argv[2]) if len(sys.argv) > 2 else 2593.08
    counts = {}
    for line in open(log):
        match = re.match(r"ACTIVITY dir_slice_tb\.dut\.(\S+)\.u_enable_count cycles (\d+) reads (\d+) writes (\d+)", line)
        if match:
            counts[match.group(1)] = tuple(int(x) for x in match.group(2, 3, 4))
    if len(counts) != 34:
        sys.exit("ESTIMATE FAIL: %s counts %d register files, not 34" % (log, len(counts)))
    libs = {m: liberty(m) for m in FIXED_MW}
    macro_mw = {}
    for path, (cycles, reads, writes) in sorted(counts.items()):
        name = "fakeregfile_128x64" if "u_bank" in path else "fakeregfile_64x64"
        (read_pj, write_pj), leakage = libs[name]
        clock = (reads * read_pj + writes * write_pj) / workload_ns  # pJ/ns = mW
        macro_mw[path] = (clock, leakage, FIXED_MW[name], reads / cycles, writes / cycles)
    print("register file                       reads/cycle writes/cycle  clock mW  leak mW fixed mW")
    for path, (clock, leakage, fixed, read_rate, write_rate) in macro_mw.items():
        print("%-36s %10.3f %11.3f %9.3f %8.3f %8.2f" % (path, read_rate, write_rate, clock, leakage, fixed))
    bank = {b: sum(sum(v[:3]) for p, v in macro_mw.items() if p.startswith(b + ".")) for b in ("u_bank0", "u_bank1", "u_bank2", "u_bank3")}
    tracker_macros = sum(sum(v[:3]) for p, v in macro_mw.items() if p.startswith("u_tracker."))
    level = {
        "dir_bank": LOGIC_MW["dir_bank"] + bank["u_bank0"],
        "dir_tracker": LOGIC_MW["dir_tracker"] + tracker_macros,
    }
    level["dir_slice"] = LOGIC_MW["dir_slice"] + 4 * level["dir_bank"] + level["dir_tracker"]
    print()
    for b, mw in bank.items():
        print("%s register files %.2f mW, with its logic %.2f mW" % (b, mw, mw + LOGIC_MW["dir_bank"]))
    print()
    print("level        release 1.0 mW  estimate mW")
    for name in ("dir_bank", "dir_tracker", "dir_slice"):
        print("%-12s %14.1f %12.1f" % (name, RELEASE_1_0[name], level[name]))
    print("ESTIMATE slice %.1f mW (four copies of u_bank0's figure); with each bank's own activity %.1f mW"
          % (level["dir_slice"], LOGIC_MW["dir_slice"] + level["dir_tracker"] + sum(bank.values()) + 4 * LOGIC_MW["dir_bank"]))


if __name__ == "__main__":
    main()
