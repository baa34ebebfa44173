#!/usr/bin/env python3
"""Power by group and instance class"""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Sign-off sums the same figures, so its report matches them to float rounding
# and a single lost cell shows. In mW.
TOLERANCE_MW = 1e-6

CLASSES = ["registers", "clock gates", "clock tree", "hold buffers", "other combinational", "macros", "physical"]

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER_CELL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
CLOCK_OUTPUTS = ("Y", "GCLK")

# Recognize the cells that the flow adds
# The tree builder's buffers start with clkbuf_, the H-tree's with htree_, and
# the delay buffers that balance the top's gated trees with delay_, and the
# bank's delay buffers at the chain heads' clock pins with head_delay_. Hold
# repair names its buffers hold<N> and the top's leg repair hold_leg<N>.
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|htree_|delay_|head_delay_)")
HOLD_NAME = re.compile(r"^hold")
FLAT_GROUPS = [
    ("(clock tree)", CLOCK_TREE_NAME),
    ("(hold buffers)", HOLD_NAME),
    ("(timing repair)", re.compile(r"^(rebuffer|remap|load_slew|wire|split)\d+$")),
    ("(ports and scan)", re.compile(r"^(port_buffer|scan_enable_buffer|scan_lockup|scan_head)")),
    ("(physical)", re.compile(r"^(FILLER|TAP_|PHY_EDGE|DECAP)")),
    ("(unnamed logic)", re.compile(r"^_\d+_$")),
]


class Failure(Exception):
    pass


class Row:
    def __init__(self, name, cell, parts):
        self.name = name
        self.cell = cell
        self.internal, self.switching, self.leakage, self.total = parts
        self.added = 0.0
        self.kind = classify(name, cell)
        self.group = group_of(name, self.kind)


def classify(name, cell):
    if PHYSICAL_CELL.match(cell):
        return "physical"
    if not STANDARD_CELL.search(cell):
        return "macros"
    if REGISTER_CELL.match(cell):
        return "registers"
    if CLOCK_GATE_CELL.match(cell):
        return "clock gates"
    if "." not in name and CLOCK_TREE_NAME.match(name):
        return "clock tree"
    if "." not in name and HOLD_NAME.match(name):
        return "hold buffers"
    return "other combinational"


def group_of(name, kind):
    if kind == "macros":
        return name
    if "." in name:
        return name.split(".", 1)[0]
    for label, pattern in FLAT_GROUPS:
        if pattern.match(name):
            return label
    return "(other, no module)"


def read_instances(path):
    rows = []
    seen = set()
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path}: the first line is not the header {' '.join(HEADER)}")

    # Parse and check each row
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            raise Failure(f"{path}:{number}: unparsed line: {line[:120]!r}")
        try:
            parts = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed number in: {line[:120]!r}")
        if not all(math.isfinite(part) for part in parts):
            raise Failure(f"{path}:{number}: a power that is not a number: {line[:120]!r}")
        if not math.isclose(sum(parts[:3]), parts[3], rel_tol=1e-6, abs_tol=1e-12):
            raise Failure(f"{path}:{number}: total {parts[3]:.6g} W is not internal + switching + leakage "
                          f"({sum(parts[:3]):.6g} W)")
        if fields[0] in seen:
            raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
        seen.add(fields[0])
        rows.append(Row(fields[0], fields[1], parts))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_json(path):
    try:
        return json.loads(path.read_text())
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: unparsed report: {error}")


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Failure(f"{path}: no figure {name}")
    return float(value)


def macro_milliwatts(config_path):
    """The [power] macro_mw table of a sign-off configuration and its includes."""
    found = {}
    pending = [Path(config_path)]
    while pending:
        path = pending.pop()
        try:
            config = tomllib.loads(path.read_text())
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{path}: unparsed configuration: {error}")
        found.update(config.get("power", {}).get("macro_mw", {}))
        include = config.get("include", [])
        pending.extend(Path(name) for name in ([include] if isinstance(include, str) else include))
    return found


def add_macro_power(rows, config_path, signoff_dir):
    """Add what sign-off counts on top of each macro's Liberty power.

    A macro named in power.macro_mw gets that figure. A hardened block without
    Liberty power gets the power_mw of its own sign-off run, read from the
    block's folder beside this level's.
    """
    given = macro_milliwatts(config_path)
    sources = {}
    by_cell = defaultdict(list)
    for row in rows:
        if row.kind == "macros":
            by_cell[row.cell].append(row)
    for cell, copies in sorted(by_cell.items()):
        if cell in given:
            milliwatts = float(given[cell])
            sources[cell] = f"power.macro_mw, {milliwatts:.2f} mW each"
        elif all(row.total == 0.0 for row in copies) and (signoff_dir / cell / "report.json").is_file():
            block_report = signoff_dir / cell / "report.json"
            milliwatts = figure(read_json(block_report), block_report, "power_mw")
            sources[cell] = f"its own run's power_mw, {milliwatts:.2f} mW each"
        else:
            continue
        for row in copies:
            row.added = milliwatts / 1e3
    return sources


def summarize(rows, key):
    table = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        entry = table[key(row)]
        entry[0] += 1
        entry[1] += row.internal
        entry[2] += row.switching
        entry[3] += row.leakage
        entry[4] += row.added
        entry[5] += row.total + row.added
    return table


def print_table(title, label, entries, level_total):
    print()
    print(title)
    width = max([len(label)] + [len(name) for name, _ in entries]) + 2
    print(f"{label:<{width}}{'cells':>8}{'internal':>10}{'switching':>10}{'leakage':>9}{'added':>8}"
          f"{'total':>9}{'share':>8}")
    for name, (count, internal, switching, leakage, added, total) in entries:
        print(f"{name:<{width}}{count:>8}{internal * 1e3:>10.2f}{switching * 1e3:>10.2f}{leakage * 1e3:>9.2f}"
              f"{added * 1e3:>8.2f}{total * 1e3:>9.2f}{100 * total / level_total:>7.1f}%")


def read_netlist(path):
    """Each instance's cell and {pin: net} from a flat structural Verilog netlist."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    start = text.find(");")
    if not text.lstrip().startswith("module") or start < 0:
        raise Failure(f"{path}: no module header")
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(),{}\s]+)?\s*\)")
    instances = {}
    for match in statement.finditer(text, start + 2):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = (cell, {pin: net.strip().lstrip("\\") for pin, net in connection.findall(pins) if net})
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def clock_share(rows, netlist, focus):
    """The focus cells, the clock cells that drive them, and the tree's part apportioned by sinks."""
    by_name = {row.name: row for row in rows}
    pattern = re.compile(focus)
    targets = {name for name in netlist if pattern.search(name)}
    if not targets:
        raise Failure(f"no instance of the netlist matches {focus}")
    missing = sorted(name for name in targets if name not in by_name)
    if missing:
        raise Failure(f"{len(missing)} matched instances are not in the power table, {missing[0]} first")

    # Map the clock nets
    clock_cells = {name for name in netlist if name in by_name and by_name[name].kind in ("clock tree", "clock gates")}
    loads = defaultdict(list)
    for name, (_, pins) in netlist.items():
        for pin, net in pins.items():
            if not (name in clock_cells and pin in CLOCK_OUTPUTS):
                loads[net].append(name)

    # Count the sinks under each clock cell
    # A sink is a pin on a clock net that belongs to no clock cell. Gated
    # trees count under their clock gate.
    below = {}

    def count(cell):
        if cell in below:
            return below[cell]
        below[cell] = (0, 0)
        total = matched = 0
        pins = netlist[cell][1]
        for net in [pins[pin] for pin in CLOCK_OUTPUTS if pin in pins]:
            for load in loads[net]:
                if load in clock_cells:
                    sub_total, sub_matched = count(load)
                    total += sub_total
                    matched += sub_matched
                else:
                    total += 1
                    matched += load in targets
        below[cell] = (total, matched)
        return below[cell]

    direct = set()
    for cell in clock_cells:
        pins = netlist[cell][1]
        for net in [pins[pin] for pin in CLOCK_OUTPUTS if pin in pins]:
            if any(load in targets for load in loads[net]):
                direct.add(cell)
    apportioned = 0.0
    for cell in clock_cells:
        total, matched = count(cell)
        if total:
            apportioned += by_name[cell].total * matched / total
    only = {cell for cell in direct if count(cell)[0] == count(cell)[1]}
    return targets, direct, only, apportioned


def print_focus(rows, netlist, focus, level_total):
    by_name = {row.name: row for row in rows}
    targets, direct, only, apportioned = clock_share(rows, netlist, focus)
    cells = [by_name[name] for name in targets]
    entries = [("cells matching", summarize(cells, lambda row: 0)[0]),
               (f"clock cells driving them ({len(only)} drive nothing else)",
                summarize([by_name[name] for name in direct], lambda row: 0)[0])]
    print_table(f"Clock share of {focus} (mW)", "part", entries, level_total)
    own = sum(row.total + row.added for row in cells)
    print(f"clock tree and gates, apportioned by the sinks below each cell: {apportioned * 1e3:.2f} mW "
          f"({100 * apportioned / level_total:.1f}%)")
    print(f"cells matching and their apportioned clock: {(own + apportioned) * 1e3:.2f} mW "
          f"({100 * (own + apportioned) / level_total:.1f}%)")


def check(name, measured_mw, reported_mw):
    if abs(measured_mw - reported_mw) > TOLERANCE_MW:
        raise Failure(f"{name}: {measured_mw:.6f} mW from the table, {reported_mw:.6f} mW in sign-off's report")
    print(f"power-breakdown: {name} {measured_mw:.2f} mW, sign-off {reported_mw:.2f} mW, match")


def main():
    parser = argparse.ArgumentParser(description="Power of one level by group and instance class.")
    parser.add_argument("instances", type=Path, help="instances.tsv of the sign-off power run")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for power.macro_mw")
    parser.add_argument("--report", type=Path, help="sign-off's report.json (default: beside the power folder)")
    parser.add_argument("--netlist", type=Path, help="the routed netlist, for --focus")
    parser.add_argument("--focus", action="append", default=[], help="regular expression of instances whose clock share is wanted")
    args = parser.parse_args()
    if args.focus and not args.netlist:
        parser.error("--focus needs --netlist")

    try:
        # Read the power run and the report
        level_dir = args.instances.resolve().parent.parent
        report_path = args.report or level_dir / "report.json"
        print(f"power-breakdown: reading {args.instances}")
        rows = read_instances(args.instances)
        report = read_json(report_path)
        level = report.get("name", level_dir.name)
        print(f"power-breakdown: {len(rows)} instances of {level}, report {report_path}")

        # Add sign-off's macro figures
        sources = add_macro_power(rows, args.config, level_dir.parent)
        for cell, source in sources.items():
            print(f"power-breakdown: {cell} adds {source}")

        # Check the physical cells
        for row in rows:
            if row.kind == "physical" and row.total != 0.0:
                raise Failure(f"physical cell {row.name} ({row.cell}) has {row.total:.3g} W")

        file_total = sum(row.total for row in rows)
        added = sum(row.added for row in rows)
        level_total = file_total + added
        classes = summarize(rows, lambda row: row.kind)
        groups = summarize(rows, lambda row: row.group)

        # Print the tables
        print_table(f"Power of {level} by instance class (mW)", "class",
                    [(name, classes[name]) for name in CLASSES if name in classes], level_total)
        print_table(f"Power of {level} by group (mW)", "group",
                    sorted(groups.items(), key=lambda item: (-item[1][5], item[0])), level_total)
        if args.focus:
            netlist = read_netlist(args.netlist)
            print(f"\npower-breakdown: {len(netlist)} instances in {args.netlist}")
            for focus in args.focus:
                print_focus(rows, netlist, focus, level_total)

        # Compare the sums with the report
        print()
        class_sum = sum(entry[5] for entry in classes.values()) * 1e3
        group_sum = sum(entry[5] for entry in groups.values()) * 1e3
        print(f"power-breakdown: file total {file_total * 1e3:.2f} mW, macro additions {added * 1e3:.2f} mW")
        if abs(class_sum - group_sum) > TOLERANCE_MW:
            raise Failure(f"classes sum to {class_sum:.6f} mW and groups to {group_sum:.6f} mW")
        check("power_mw", class_sum, figure(report, report_path, "power_mw"))
        for part in ("internal", "switching", "leakage"):
            check(f"{part}_power_mw", sum(getattr(row, part) for row in rows) * 1e3,
                  figure(report, report_path, f"{part}_power_mw"))
        check("macro_power_mw", classes["macros"][5] * 1e3 if "macros" in classes else 0.0,
              figure(report, report_path, "macro_power_mw"))
        check("clock_power_mw", sum(classes[name][5] for name in ("clock tree", "clock gates") if name in classes) * 1e3,
              figure(report, report_path, "clock_power_mw"))
        check("sequential_power_mw", classes["registers"][5] * 1e3 if "registers" in classes else 0.0,
              figure(report, report_path, "sequential_power_mw"))
        check("combinational_power_mw",
              sum(classes[name][5] for name in ("hold buffers", "other combinational", "physical") if name in classes) * 1e3,
              figure(report, report_path, "combinational_power_mw"))
    except Failure as failure:
        print(f"power-breakdown: FAIL, {failure}")
        return 1
    print(f"power-breakdown: PASS {level}, {level_total * 1e3:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
