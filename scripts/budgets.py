#!/usr/bin/env python3
"""Partition budgets of the slice, from the partition SDCs and the flat timing reports."""
import argparse
import fnmatch
import math
import os
import re
import sys
import tkinter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "bist", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))
FLAT_SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
SIGNOFF_SDC_LIBRARY = "/opt/signoff/sdc.tcl"
MEAN_ARRIVAL = "mean_clock_arrival"

# Port groups by function, in the order of normal operation first
PARTITIONS = {
    "dir_bank": dict(
        title="Banks",
        copies=("u_bank0", "u_bank1", "u_bank2", "u_bank3"),
        groups=(
            ("lookups", ("lk_*",)),
            ("results", ("rs_*",)),
            ("victims", ("vic_*",)),
            ("egress", ("cmp_valid", "cmp_flit", "mreq_valid", "mreq_flit")),
            ("configuration", ("cfg_*", "bank_id")),
            ("BIST", ("bist_*",)),
            ("clock", ("clk",)),
            ("reset", ("rst_n", "init_done")),
            ("scan and test", ("scan_*", "test_mode")),
        ),
    ),
    "dir_tracker": dict(
        title="Tracker",
        copies=("u_tracker",),
        groups=(
            ("requests", ("req_*",)),
            ("responses", ("rsp_*",)),
            ("lookups", ("lk_*",)),
            ("results", ("rs_*",)),
            ("victims", ("vic_*",)),
            ("egress", ("snp_valid", "snp_flit", "cmp_valid", "cmp_flit", "mreq_valid", "mreq_flit", "mreq_ttag",
                        "memwr_sent", "memwr_sent_ttag")),
            ("credits", ("entry_credit", "bank_*_credit", "bank_*_used", "snp_credit", "cmp_credit", "mreq_credit")),
            ("configuration", ("cfg_*",)),
            ("BIST", ("bist_*", "idle")),
            ("clock", ("clk",)),
            ("reset", ("rst_n", "bank_init_done")),
            ("scan and test", ("scan_*", "test_mode")),
        ),
    ),
}

FIGURES = (
    ("input_max", "latest input", "at most"),
    ("input_min", "earliest input", "at least"),
    ("output_max", "latest output", "at most"),
)


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def relative(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def picoseconds(value):
    text = f"{value:.1f}"
    return text[:-2] if text.endswith(".0") else text


def fixed(value):
    return f"{value:.1f}"


def after(time):
    return f"{picoseconds(time)} ps after" if time >= 0 else f"{picoseconds(-time)} ps before"


def percent(share):
    text = f"{100 * share:.1f}"
    return (text[:-2] if text.endswith(".0") else text) + "%"


def literal(names):
    return ", ".join(f"``{name}``" for name in names)


def spoken(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


# RTL ports

def read_ports(level):
    path = ROOT / "rtl" / f"{level}.sv"
    if not path.exists():
        fail(f"{relative(path)} does not exist")
    text = path.read_text()
    header = re.search(rf"^module\s+{level}\b(.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"{relative(path)} has no port list for {level}")
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)\s*,?", header.group(1), re.M)
    declared = re.findall(r"^\s*(?:input|output|inout)\b", header.group(1), re.M)
    if not ports or len(ports) != len(declared):
        fail(f"cannot read every port of {level} in {relative(path)}")
    return {name: direction for direction, name in ports}


def port_groups(level, ports):
    groups = []
    taken = {}
    for group, patterns in PARTITIONS[level]["groups"]:
        members = []
        for pattern in patterns:
            found = [name for name in ports if fnmatch.fnmatchcase(name, pattern)]
            if not found:
                fail(f"group {group} of {level} expects {pattern}, which rtl/{level}.sv does not declare")
            for name in found:
                if name in taken and taken[name] != group:
                    fail(f"{name} of {level} falls in both {taken[name]} and {group}")
                taken[name] = group
                if name not in members:
                    members.append(name)
        groups.append((group, members))
    loose = [name for name in ports if name not in taken]
    if loose:
        fail(f"ports of {level} in no group: {', '.join(loose)}")
    return groups


# SDC, evaluated in Tcl with the timer's commands recorded

# The SDCs branch and loop on the mode, so each one is run in Python's own Tcl interpreter (no Tk),
# where the timer's commands only record what they are given.
class Constraints:
    def __init__(self, sdc, mode, ports):
        self.sdc = sdc
        self.mode = mode
        self.ports = ports
        self.clock_ports = []
        self.period = None
        self.uncertainty = {}
        self.delays = {name: {} for name in ports}
        self.drivers = {}
        self.loads = {}
        self.held = {}
        self.held_pins = []
        self.error = None

    def where(self):
        return f"{relative(self.sdc)} in {self.mode}"

    def objects(self, text, kind):
        found = []
        for item in self.tcl.splitlist(text):
            prefix, _, name = item.partition(":")
            if prefix != kind:
                self.error = f"expects {kind}s, got {item}"
                raise tkinter.TclError(self.error)
            found.append(name)
        return found

    def options(self, args, valued, flags):
        values, positional = {}, []
        args = list(args)
        while args:
            word = args.pop(0)
            if word in valued:
                values[word] = args.pop(0)
            elif word in flags:
                values[word] = True
            elif word.startswith("-") and not re.fullmatch(r"-?[\d.]+", word):
                self.error = f"uses the option {word}, which the generator does not read"
                raise tkinter.TclError(self.error)
            else:
                positional.append(word)
        return values, positional

    # Object queries

    def get_ports(self, *args):
        names = []
        for pattern in self.tcl.splitlist(args[-1]):
            base = re.sub(r"\[[^\]]*\]$", "", pattern)
            found = [name for name in self.ports if fnmatch.fnmatchcase(name, base)]
            if not found:
                self.error = f"get_ports {pattern} matches no port"
                raise tkinter.TclError(self.error)
            names += [name for name in found if name not in names]
        return " ".join(f"port:{name}" for name in names)

    def all_inputs(self, *args):
        names = [name for name, direction in self.ports.items() if direction == "input"]
        if "-no_clocks" in args:
            names = [name for name in names if name not in self.clock_ports]
        return " ".join(f"port:{name}" for name in names)

    def all_outputs(self, *args):
        return " ".join(f"port:{name}" for name, direction in self.ports.items() if direction == "output")

    def get_pins(self, *args):
        return " ".join("{pin:" + pattern + "}" for pattern in self.tcl.splitlist(args[-1]))

    def get_clocks(self, *args):
        return " ".join(f"clock:{name}" for name in self.tcl.splitlist(args[-1]))

    def get_lib_cells(self, *args):
        return " ".join("{lib_cell:" + pattern + "}" for pattern in self.tcl.splitlist(args[-1]))

    def get_name(self, item):
        return item.partition(":")[2]

    def at_mean_arrival(self, clock):
        return f"-clock {clock} -reference_pin {MEAN_ARRIVAL}"

    def source(self, path):
        if path != SIGNOFF_SDC_LIBRARY:
            self.error = f"sources {path}, which the generator does not read"
            raise tkinter.TclError(self.error)
        return ""

    # Constraints

    def create_clock(self, *args):
        values, positional = self.options(args, ("-name", "-period", "-waveform"), ("-add",))
        self.period = float(values["-period"])
        self.clock_ports = self.objects(positional[0], "port")
        return ""

    def set_clock_uncertainty(self, *args):
        values, positional = self.options(args, (), ("-setup", "-hold"))
        for side in ("setup", "hold"):
            if values.get(f"-{side}") or not (values.get("-setup") or values.get("-hold")):
                self.uncertainty[side] = float(positional[0])
        return ""

    def port_delay(self, direction, args):
        values, positional = self.options(args, ("-clock", "-reference_pin"), ("-max", "-min"))
        if values.get("-reference_pin") != MEAN_ARRIVAL:
            self.error = f"sets an {direction} delay that is not counted from the mean clock arrival"
            raise tkinter.TclError(self.error)
        sides = [side for side in ("max", "min") if values.get(f"-{side}")] or ["max", "min"]
        for name in self.objects(positional[1], "port"):
            for side in sides:
                self.delays[name][f"{direction}_{side}"] = float(positional[0])
        return ""

    def set_input_delay(self, *args):
        return self.port_delay("input", args)

    def set_output_delay(self, *args):
        return self.port_delay("output", args)

    def set_driving_cell(self, *args):
        values, positional = self.options(args, ("-lib_cell", "-pin"), ())
        for name in self.objects(positional[0], "port"):
            pin = f", pin ``{values['-pin']}``" if "-pin" in values else ""
            self.drivers[name] = f"``{values['-lib_cell']}``{pin}"
        return ""

    def set_load(self, *args):
        values, positional = self.options(args, (), ("-pin_load", "-wire_load"))
        for name in self.objects(positional[1], "port"):
            self.loads[name] = float(positional[0])
        return ""

    def set_case_analysis(self, value, targets):
        for item in self.tcl.splitlist(targets):
            kind, _, name = item.partition(":")
            if kind == "port":
                self.held[name] = value
            else:
                self.held_pins.append((name, value))
        return ""

    def ignored(self, *args):
        return ""

    def guarded(self, method):
        def call(*args):
            try:
                return method(*args)
            except (ValueError, IndexError, KeyError) as error:
                self.error = f"cannot read the arguments of {method.__name__} ({error})"
                raise tkinter.TclError(self.error)
        return call

    def evaluate(self):
        self.tcl = tkinter.Tcl()
        self.tcl.eval(f"set ::env(SIGNOFF_MODE) {self.mode}")
        for command in ("get_ports", "all_inputs", "all_outputs", "get_pins", "get_clocks", "get_lib_cells", "get_name",
                        "at_mean_arrival", "source", "create_clock", "set_clock_uncertainty", "set_input_delay",
                        "set_output_delay", "set_driving_cell", "set_load", "set_case_analysis"):
            self.tcl.createcommand(command, self.guarded(getattr(self, command)))
        for command in ("set_timing_derate", "set_max_transition", "set_false_path", "current_design"):
            self.tcl.createcommand(command, self.ignored)
        try:
            self.tcl.eval(self.sdc.read_text())
        except tkinter.TclError as error:
            trace = self.tcl.eval("set ::errorInfo").splitlines()
            command = next((line.strip().strip('"') for line in trace if line.strip().startswith('"')), "")
            fail(f"{self.where()}: {self.error or error} ({command})")
        self.check()
        return self

    def check(self):
        if self.period is None or not self.clock_ports:
            fail(f"{self.where()} creates no clock")
        for side in ("setup", "hold"):
            if side not in self.uncertainty:
                fail(f"{self.where()} sets no {side} uncertainty")
        for name, direction in self.ports.items():
            if direction == "input" and name not in self.drivers:
                fail(f"{self.where()} sets no driving cell on {name}")
            if direction == "output" and name not in self.loads:
                fail(f"{self.where()} sets no load on {name}")
            if name in self.clock_ports or name in self.held:
                continue
            for side in ("max", "min"):
                if f"{direction}_{side}" not in self.delays[name]:
                    fail(f"{self.where()} sets no {side} {direction} delay on {name}")

    def timed(self, direction):
        return [name for name, way in self.ports.items()
                if way == direction and name not in self.clock_ports and name not in self.held]

    def budget(self, key):
        direction = key.split("_")[0]
        values = {name: round(self.delays[name][key], 3) for name in self.timed(direction)}
        if key != "input_max" and len(set(values.values())) != 1:
            fail(f"{self.where()} gives its ports {len(set(values.values()))} different {key.replace('_', ' ')} "
                 f"delays, and flat timing checks one for each partition")
        # The latest input may differ by port (the bank's lookups and BIST inputs). The partition's
        # own share is the one that most kinds of port get, a kind being the name up to its first '_'.
        kinds = {}
        for name, value in values.items():
            kinds.setdefault(value, set()).add(name.split("_")[0])
        return max(kinds, key=lambda value: (len(kinds[value]), value))

    def input_exceptions(self):
        general = self.budget("input_max")
        return {name: self.input_max(name) for name in self.timed("input") if self.input_max(name) != general}

    def input_max(self, name):
        return round(self.delays[name]["input_max"], 3)


# The flat timing script keeps its own copy of the budgets and reports margins against it, so the
# arrivals worked back from those margins are right only while that copy matches the SDCs.
def flat_budgets(constraints):
    text = FLAT_SCRIPT.read_text() if FLAT_SCRIPT.exists() else ""
    shares = re.search(r'"u_tracker"\s*\?\s*\{([\d.]+)\s+([\d.]+)\}\s*:\s*\{([\d.]+)\s+([\d.]+)\}', text)
    earliest = re.search(r"input_min\s+([\d.]+)", text)
    if not shares or not earliest:
        fail(f"cannot find the budgets that {relative(FLAT_SCRIPT)} checks")
    flat = {"dir_tracker": (float(shares.group(1)), float(shares.group(2))),
            "dir_bank": (float(shares.group(3)), float(shares.group(4)))}
    early = float(earliest.group(1))
    for level, modes in constraints.items():
        for mode, sdc in modes.items():
            own = (sdc.budget("input_max") / sdc.period, 1 - sdc.budget("output_max") / sdc.period)
            if any(abs(a - b) > 1e-6 for a, b in zip(own, flat[level])) or abs(sdc.budget("input_min") - early) > 1e-6:
                fail(f"{relative(FLAT_SCRIPT)} checks {level} at {flat[level][0]:g} of the period outside an input, "
                     f"{flat[level][1]:g} inside an output and {early:g} ps early, "
                     f"but {sdc.where()} gives {own[0]:g}, {own[1]:g} and {sdc.budget('input_min'):g} ps")


# Flat timing reports

# Each input port's latest-arrival budget and latest arrival, as flat timing wrote them:
# {copy: {port: (budget, arrival)}}. Ports with no timed arrival (held by case analysis) read -inf.
def read_port_budgets(path, copies, problems):
    if not path.exists():
        problems.append(f"{path} is missing")
        return None
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0].split() != ["partition", "port", "budget_ps", "arrival_ps"]:
        problems.append(f"{path} does not start with the header that flat timing writes")
        return None
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        try:
            budget, arrival = float(fields[2]), float(fields[3])
        except (ValueError, IndexError):
            problems.append(f"{path} line {number}: cannot read '{line.strip()}'")
            return None
        if len(fields) != 4 or fields[0] not in copies or not math.isfinite(budget):
            problems.append(f"{path} line {number}: cannot read '{line.strip()}'")
            return None
        rows.setdefault(fields[0], {})[fields[1]] = (budget, arrival)
    missing = [copy for copy in copies if copy not in rows]
    if missing:
        problems.append(f"{path} has no row for {', '.join(missing)}")
        return None
    return rows


# Flat timing's budget of every input port must equal the SDC's
def check_port_budgets(path, rows, level, copies, sdc, problems):
    for copy in copies:
        for port, (budget, _) in rows[copy].items():
            name = re.sub(r"\[\d+\]$", "", port)
            if name not in sdc.ports or name in sdc.held or name in sdc.clock_ports:
                continue
            if abs(budget - sdc.input_max(name)) > 0.05:
                problems.append(f"{path}: flat timing holds {copy}/{port} to {picoseconds(budget)} ps, "
                                f"but {sdc.where()} gives {picoseconds(sdc.input_max(name))} ps")
                return False
    return True


def read_budgets(path, copies, problems):
    if not path.exists():
        problems.append(f"{path} is missing")
        return None
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0].split() != ["partition", "mean_ps", "input_max", "input_min", "output_max"]:
        problems.append(f"{path} does not start with the header that flat timing writes")
        return None
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        try:
            values = [float(field) for field in fields[1:]]
        except ValueError:
            values = []
        if len(fields) != 5 or fields[0] not in copies or len(values) != 4 or not all(map(math.isfinite, values)):
            problems.append(f"{path} line {number}: cannot read '{line.strip()}'")
            return None
        if fields[0] in rows:
            problems.append(f"{path} gives {fields[0]} twice")
            return None
        rows[fields[0]] = dict(zip(("mean", "input_max", "input_min", "output_max"), values))
    missing = [copy for copy in copies if copy not in rows]
    if missing:
        problems.append(f"{path} has no row for {', '.join(missing)}")
        return None
    return rows


def read_paths(path, problems):
    if not path.exists():
        problems.append(f"{path} is missing")
        return None
    text = path.read_text()
    paths = []
    for block in re.split(r"^(?=Startpoint:)", text, flags=re.M)[1:]:
        start = re.match(r"Startpoint:\s*(\S+)", block)
        end = re.search(r"^Endpoint:\s*(\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            problems.append(f"{path}: cannot read the path from {start.group(1) if start else 'an unnamed startpoint'}")
            return None
        edges = re.findall(r"^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", block, re.M)
        uncertainty = re.findall(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty", block, re.M)
        paths.append(dict(start=start.group(1), end=end.group(1), slack=float(slack.group(1)),
                          edges=[float(edge) for edge in edges], uncertainty=[float(value) for value in uncertainty]))
    if not paths and "No paths found" not in text:
        problems.append(f"{path} holds no path")
        return None
    return paths


# A report left by another clock or other constraints is refused, such as one of the 900 ps
# bad-input run if it were copied over the func run at SS.
def check_paths(path, paths, sdc, side, problems):
    for timed in paths:
        wrong = [edge for edge in timed["edges"] if edge not in (0.0, sdc.period)]
        if wrong:
            problems.append(f"{path} is timed on a {picoseconds(max(wrong))} ps clock, "
                            f"but {sdc.where()} gives {picoseconds(sdc.period)} ps")
            return False
        expected = -sdc.uncertainty["setup"] if side == "setup" else sdc.uncertainty["hold"]
        if any(abs(value - expected) > 0.05 for value in timed["uncertainty"]):
            problems.append(f"{path} has a clock uncertainty other than the {picoseconds(abs(expected))} ps "
                            f"of {sdc.where()}")
            return False
    return True


def level_of(name):
    match = re.match(r"(u_bank[0-3]|u_tracker)/", name)
    if match:
        return f"``{match.group(1)}``"
    return "the top" if re.search(r"[$./]", name) else f"``{name}`` pin"


def measure(build, constraints, problems):
    measured, timing = {}, {}
    for mode in MODES:
        for corner, name in CORNERS:
            folder = build / "flat" / mode / corner
            reference = constraints["dir_bank"][mode]
            setup = read_paths(folder / "setup.rpt", problems)
            hold = read_paths(folder / "hold.rpt", problems)
            if setup is None or hold is None:
                continue
            if not (check_paths(folder / "setup.rpt", setup, reference, "setup", problems)
                    and check_paths(folder / "hold.rpt", hold, reference, "hold", problems)):
                continue
            worst = {}
            for side, paths in (("setup", setup), ("hold", hold)):
                if paths:
                    path = min(paths, key=lambda timed: timed["slack"])
                    worst[side] = (path["slack"], level_of(path["start"]), level_of(path["end"]))
            timing[mode, name] = worst
            copies = [copy for level in PARTITIONS for copy in PARTITIONS[level]["copies"]]
            rows = read_budgets(folder / "budgets.rpt", copies, problems)
            ports = read_port_budgets(folder / "port_budgets.rpt", copies, problems)
            if rows is None or ports is None:
                continue
            for level, info in PARTITIONS.items():
                sdc = constraints[level][mode]
                if not check_port_budgets(folder / "port_budgets.rpt", ports, level, info["copies"], sdc, problems):
                    continue
                budget = dict(input_max=sdc.budget("input_max"), input_min=sdc.budget("input_min"),
                              output_max=sdc.period - sdc.budget("output_max"))
                for copy in info["copies"]:
                    margins = rows[copy]
                    # The latest input is the port with the least margin against its own budget.
                    timed = {port: value for port, value in ports[copy].items() if math.isfinite(value[1])}
                    if not timed:
                        problems.append(f"{folder / 'port_budgets.rpt'} has no timed input of {copy}")
                        continue
                    port, (port_budget, arrival) = min(timed.items(), key=lambda item: item[1][0] - item[1][1])
                    if abs((port_budget - arrival) - margins["input_max"]) > 0.15:
                        problems.append(f"{folder}: the latest-input margin of {copy} is {fixed(margins['input_max'])} ps "
                                        f"in budgets.rpt and {fixed(port_budget - arrival)} ps in port_budgets.rpt")
                        continue
                    measured[level, mode, name, copy] = dict(
                        mean=margins["mean"],
                        input_max=(port_budget, arrival, margins["input_max"]),
                        input_min=(budget["input_min"], budget["input_min"] + margins["input_min"], margins["input_min"]),
                        output_max=(budget["output_max"], budget["output_max"] - margins["output_max"], margins["output_max"]),
                    )
    return measured, timing


# Document

def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + (row[0] or "-"))
        lines += [f"     - {cell or '-'}" for cell in row[1:]]
    return lines + [""]


# One budget over the modes, as a fixed time, a share of the period, or a time for each mode
def delay_text(values, periods):
    if not values:
        return "held"
    times = {round(value, 3) for value in values.values()}
    shares = {round(value / periods[mode], 6) for mode, value in values.items()}
    modes = list(values)
    scope = "" if len(modes) == len(MODES) else f" in {spoken(modes)}"
    if len(times) == 1:
        return f"{picoseconds(times.pop())} ps{scope}"
    if len(shares) == 1:
        base = [mode for mode in modes if mode != "shift"]
        figures = [f"{picoseconds(values[base[0]])} ps"] if base else []
        if "shift" in values:
            figures.append(f"{picoseconds(values['shift'])} ps in shift")
        return f"{percent(shares.pop())} ({', '.join(figures)}){scope if not base else ''}"
    return ", ".join(f"{picoseconds(value)} ps in {mode}" for mode, value in values.items())


def period_text(periods):
    others = [f"{picoseconds(period)} ps in {mode}" for mode, period in periods.items() if period != periods["func"]]
    return ", ".join([f"{picoseconds(periods['func'])} ps"] + others)


def held_text(holds):
    by_value = {}
    for mode, value in holds.items():
        by_value.setdefault(value, []).append(mode)
    return ", ".join(f"held at {value} in {spoken(modes)}" for value, modes in by_value.items())


# A row for each group and direction, split where the SDC treats ports of one group apart
def group_rows(level, groups, modes):
    periods = {mode: sdc.period for mode, sdc in modes.items()}
    rows = []
    for group, members in groups:
        for direction in ("input", "output"):
            kinds = {}
            for name in members:
                if modes["func"].ports[name] != direction:
                    continue
                clock = all(name in sdc.clock_ports for sdc in modes.values())
                holds = {mode: sdc.held[name] for mode, sdc in modes.items() if name in sdc.held}
                delays = {}
                for side in ("max", "min"):
                    delays[side] = tuple((mode, sdc.delays[name][f"{direction}_{side}"]) for mode, sdc in modes.items()
                                         if name not in sdc.held and not clock)
                electrical = tuple(sdc.drivers.get(name) if direction == "input" else sdc.loads.get(name)
                                   for sdc in modes.values())
                key = (clock, tuple(holds.items()), delays["max"], delays["min"], electrical)
                kinds.setdefault(key, []).append(name)
            for (clock, holds, maximum, minimum, electrical), names in kinds.items():
                notes = []
                if clock:
                    notes.append(f"clock, period {period_text(periods)}")
                if holds:
                    notes.append(held_text(dict(holds)))
                if len(set(electrical)) != 1:
                    fail(f"{level} {names[0]}: the driving cell or load changes with the mode")
                drive = electrical[0] if direction == "input" else f"{picoseconds(electrical[0])} fF"
                rows.append([group, "in" if direction == "input" else "out", literal(names),
                             "-" if clock else delay_text(dict(maximum), periods),
                             "-" if clock else delay_text(dict(minimum), periods), drive, ", ".join(notes)])
    return rows


def budget_text(constraints):
    bank, tracker = constraints["dir_bank"]["func"], constraints["dir_tracker"]["func"]
    period = bank.period

    def shares(sdc):
        inputs, outputs = sdc.budget("input_max"), sdc.budget("output_max")
        return (f"{percent(inputs / period)} of the period outside an input ({picoseconds(inputs)} ps), "
                f"which leaves {picoseconds(period - inputs)} ps inside, and {percent(outputs / period)} outside an "
                f"output ({picoseconds(outputs)} ps), which leaves {picoseconds(period - outputs)} ps inside")

    def exceptions(sdc):
        by_value = {}
        for name, value in sdc.input_exceptions().items():
            by_value.setdefault(value, []).append(name)
        if not by_value:
            return ""
        parts = [f"{literal(names)} {percent(value / period)} ({picoseconds(value)} ps)"
                 for value, names in sorted(by_value.items())]
        return (f" In ``func`` and ``bist`` the inputs that reach the register files' clock gates in the same "
                f"cycle get less: {spoken(parts)} outside (``shift`` keeps the partition's share).")

    lookup = bank.input_max("lk_valid")
    bank_to_tracker = tracker.budget("input_max") - (period - bank.budget("output_max"))
    tracker_to_bank = lookup - (period - tracker.budget("output_max"))
    return [
        f"The slice is closed in two levels. The four bank copies (``u_bank0`` to ``u_bank3``) and the tracker "
        f"(``u_tracker``) are hardened as partitions, each against the port budgets of its own SDC "
        f"(``{relative(bank.sdc)}``, ``{relative(tracker.sdc)}``), and the top is closed with their timing views "
        f"in their place. Flat timing then links every level's netlist and parasitics and holds each copy to its "
        f"partition's budgets.",
        "",
        f"A budget is the delay outside the partition, and the rest of the period is the partition's own. Every "
        f"delay counts from the mean clock arrival at the partition's own registers, not from its clock pin, because "
        f"the top balances each partition's clock pin so that its registers are clocked with the top's. The period is "
        f"{picoseconds(period)} ps in ``func`` and ``bist`` and {picoseconds(constraints['dir_bank']['shift'].period)} ps "
        f"in ``shift``, with {picoseconds(bank.uncertainty['setup'])} ps of setup and "
        f"{picoseconds(bank.uncertainty['hold'])} ps of hold uncertainty, which each partition counts against its "
        f"own share.",
        "",
        f"A bank gets {shares(bank)}.{exceptions(bank)} The tracker gets {shares(tracker)}.{exceptions(tracker)} "
        f"A result or victim from a bank must leave "
        f"the bank by {picoseconds(period - bank.budget('output_max'))} ps after the mean clock arrival and reach the "
        f"tracker by {picoseconds(tracker.budget('input_max'))} ps, so the top's wire and buffers between them have "
        f"{picoseconds(bank_to_tracker)} ps. A lookup from the tracker leaves by "
        f"{picoseconds(period - tracker.budget('output_max'))} ps and must reach the bank by "
        f"{picoseconds(lookup)} ps, which gives the top {picoseconds(tracker_to_bank)} ps. "
        f"The earliest input is budgeted at {picoseconds(bank.budget('input_min'))} ps after the mean clock "
        f"arrival in both partitions: every partition input is launched by a flop in a peer or in the top, whose "
        f"clock may lead the receiver's by the spread of the partition feeds (17 ps from the banks to the tracker "
        f"at FF in run 24), and whose clock-to-output at FF is about as short (22 ps from a bank's clock to the "
        f"tracker's pin in run 24).",
        "",
    ]


def find_misses(measured):
    misses = []
    for (level, mode, corner, copy), figures in measured.items():
        for key, label, sense in FIGURES:
            budget, arrival, margin = figures[key]
            if margin < 0:
                misses.append(f"{level} {copy} {mode} {corner} {label} {after(arrival)} the mean clock arrival, "
                              f"budget {sense} {picoseconds(budget)} ps (margin {picoseconds(margin)} ps)")
    return misses


def measured_rows(level, measured):
    rows = []
    copies = PARTITIONS[level]["copies"]
    for mode in MODES:
        for _, corner in CORNERS:
            for key, label, sense in FIGURES:
                worst = min(copies, key=lambda copy: measured[level, mode, corner, copy][key][2])
                budget, arrival, margin = measured[level, mode, corner, worst][key]
                row = [f"``{mode}``", corner, f"{label}, {sense}", fixed(budget), fixed(arrival),
                       fixed(margin) + (", miss" if margin < 0 else "")]
                if len(copies) > 1:
                    row.append(f"``{worst}``")
                rows.append(row)
    return rows


def document(run, build, constraints, groups, measured, timing, misses):
    lines = [f".. Generated by scripts/budgets.py from the partition SDCs and the flat timing reports of run {run} "
             f"({build}/flat). Edit the script or the SDCs, not this file.", "",
             "Partition budgets", "=================", ""]
    lines += budget_text(constraints)
    lines += ["In the port tables, the delays are outside the partition and count from its mean clock arrival. An "
              "input's max delay is its latest arrival and its min delay its earliest. An output's max delay is the "
              "time that the outside needs before the next clock edge.", ""]
    if misses:
        lines += [f"The flat timing of run {run} misses these budgets in {len(misses)} places, counted by copy, mode, "
                  f"corner and figure. The tables mark each miss, and the budgets are not met.", ""]

    for level in PARTITIONS:
        modes = constraints[level]
        lines += [f"``{level}``", "-" * (len(level) + 4), ""]
        lines += table(["group", "direction", "ports", "max delay", "min delay", "driving cell or load", "note"],
                       group_rows(level, groups[level], modes))
        pins = sorted({f"``{name}`` is held at {value} in ``{mode}``"
                       for mode, sdc in modes.items() for name, value in sdc.held_pins})
        if pins:
            lines += [f"Inside the partition, {spoken(pins)}.", ""]

    lines += ["Flat timing", "-----------", ""]
    lines += ["``make flat-timing`` times the whole slice in every mode at SS and FF and reports, for each copy, the "
              "worst margin of each budget. The tables turn each margin back into the time it was measured at, "
              "counted from the copy's own mean clock arrival. For a latest arrival that is the budget less the margin, "
              "and for the earliest input the budget plus the margin. A latest output is the time at which the output "
              "leaves its driver inside the partition. Each arrival is taken at the worse of the rising and falling "
              "edge, the later one for a latest arrival and the earlier one for the earliest input. Each bank row gives "
              "the worst of the four copies.", ""]
    for level in PARTITIONS:
        header = ["mode", "corner", "figure", "budget (ps)", "measured (ps)", "margin (ps)"]
        if len(PARTITIONS[level]["copies"]) > 1:
            header.append("worst copy")
        title = PARTITIONS[level]["title"]
        lines += [title, "~" * len(title), ""]
        lines += table(header, measured_rows(level, measured))

    lines += ["Mean clock arrivals", "~~~~~~~~~~~~~~~~~~~", "",
              "The budgets count from these means, in ps after the ``clk`` pin of the slice.", ""]
    copies = [copy for level in PARTITIONS for copy in PARTITIONS[level]["copies"]]
    columns = [(mode, corner) for mode in MODES for _, corner in CORNERS]
    lines += table(["copy"] + [f"``{mode}`` {corner}" for mode, corner in columns],
                   [[f"``{copy}``"] + [fixed(measured[level, mode, corner, copy]["mean"])
                                       for mode, corner in columns]
                    for level in PARTITIONS for copy in PARTITIONS[level]["copies"]])

    lines += ["Setup and hold", "~~~~~~~~~~~~~~", "",
              "The worst setup and hold slack of the flat slice, from ``setup.rpt`` and ``hold.rpt`` in the same "
              "folders, with the levels at the two ends of each path.", ""]
    rows = []
    for mode, corner in columns:
        row = [f"``{mode}``", corner]
        for side in ("setup", "hold"):
            if side in timing[mode, corner]:
                slack, start, end = timing[mode, corner][side]
                row += [fixed(slack), f"{start} to {end}"]
            else:
                row += ["no path", ""]
        rows.append(row)
    lines += table(["mode", "corner", "setup slack (ps)", "setup path", "hold slack (ps)", "hold path"], rows)

    lines += [".. include:: budgets_history.rst", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Partition budgets against flat timing, written to OUT/budgets.rst")
    parser.add_argument("--mark-misses", action="store_true",
                        help="write the document with every budget miss marked, and still fail")
    arguments = parser.parse_args()
    build = Path(os.environ.get("BUILD", "build"))
    run = os.environ.get("RUN", "")
    out = Path(os.environ.get("OUT", ROOT / "doc"))
    if not run:
        fail("RUN must name the run that made BUILD")

    groups, constraints = {}, {}
    for level in PARTITIONS:
        ports = read_ports(level)
        groups[level] = port_groups(level, ports)
        sdc = ROOT / "flow" / level / f"{level}.sdc"
        if not sdc.exists():
            fail(f"{relative(sdc)} does not exist")
        constraints[level] = {mode: Constraints(sdc, mode, ports).evaluate() for mode in MODES}
    for mode in MODES:
        bank, tracker = constraints["dir_bank"][mode], constraints["dir_tracker"][mode]
        if (bank.period, bank.uncertainty) != (tracker.period, tracker.uncertainty):
            fail(f"{bank.where()} and {tracker.where()} give the one clock different periods or uncertainties")
    flat_budgets(constraints)

    problems = []
    measured, timing = measure(build, constraints, problems)
    for problem in problems:
        print(f"BUDGETS FAIL: {problem}")
    misses = find_misses(measured)
    for miss in misses:
        print(f"BUDGETS FAIL: {miss}")
    if problems:
        print(f"BUDGETS FAIL: {len(problems)} of the reports could not be used, no document written")
        return 1
    if misses and not arguments.mark_misses:
        print(f"BUDGETS FAIL: {len(misses)} budget misses, no document written")
        return 1

    out.mkdir(parents=True, exist_ok=True)
    text = document(run, build, constraints, groups, measured, timing, misses)
    partial = out / ".budgets.rst.partial"
    partial.write_text(text)
    os.replace(partial, out / "budgets.rst")
    if misses:
        print(f"BUDGETS FAIL: {len(misses)} budget misses, marked in {out / 'budgets.rst'}")
        return 1
    print(f"BUDGETS PASS: {out / 'budgets.rst'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"BUDGETS FAIL: {failure}")
        sys.exit(1)
