#!/usr/bin/env python3
"""Floorplan figures"""

import argparse
import os
import re
import sys

# Limits
# The aspect ratios may be off by 0.05. One 4.32 um grid step of the bank's
# height moves its ratio by about 0.066, so the legal outline nearest the
# target is within 0.033 and passes. The bank's utilization may be off by 1.5
# points, the same tolerance as the floorplan check, because the clock tree and
# the hold buffers add about one point after placement.
ASPECT_TOLERANCE = 0.05
BANK_ASPECT = 1.6
TOP_ASPECT = 1.5
BANK_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.5
CHANNEL_LIMIT = 12.0
HOLD_LIMIT = 8.0
SLVT_LIMIT = 28.0
EPSILON = 0.0005
PHYSICAL = {"CORE WELLTAP", "CORE SPACER", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"}

# Hold buffers: the repair's own (hold<N>) and the top's leg repair (hold_leg<N>)
HOLD_BUFFER = re.compile(r"hold(_leg)?\d+")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0

    @property
    def macro(self):
        return not self.kind.startswith("CORE")

    @property
    def area(self):
        return self.width * self.height


def read_lef(path, masters):
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS":
                master.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = []


def read_def(path):
    layout = Layout()
    section = None
    entry = ""
    component = re.compile(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")
    with open(path) as source:
        for line in source:
            text = line.strip()
            if section == "COMPONENTS":
                if text.startswith("END COMPONENTS"):
                    return layout
                entry += " " + text
                if text.endswith(";"):
                    match = component.search(entry)
                    if match:
                        name, master, x, y, orient = match.groups()
                        place = None if x is None else (int(x) / layout.units, int(y) / layout.units)
                        layout.components.append((name.replace("\\", ""), master, place, orient))
                    entry = ""
                continue
            if text.startswith("UNITS DISTANCE MICRONS"):
                layout.units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) / layout.units for value in re.findall(r"-?\d+", text)]
                xs, ys = numbers[0::2], numbers[1::2]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif text.startswith("ROW "):
                words = text.split()
                x, y = int(words[3]) / layout.units, int(words[4]) / layout.units
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11]) / layout.units
                layout.rows.append((x, y, x + count_x * step_x))
            elif text.startswith("COMPONENTS"):
                section = "COMPONENTS"
    raise SystemExit(f"metrics: no COMPONENTS section in {path}")


class Report:
    def __init__(self):
        self.failures = 0

    def figure(self, label, value, unit, limit_text, passed):
        state = "" if passed is None else ("  ok" if passed else "  FAIL")
        if passed is False:
            self.failures += 1
        value = 0.0 if abs(value) < EPSILON else value
        print(f"  {label:<38} {value:>10.2f} {unit:<4} {limit_text}{state}")


def level_figures(name, path, masters, report, aspect_target, utilization_limit):
    print(f"{name}: {path}")
    layout = read_def(path)
    if layout.die is None or not layout.rows or not layout.components:
        raise SystemExit(f"metrics: {path} has no die, rows or components")

    # Outline
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    heights = sorted({row[1] for row in layout.rows})
    row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.27)
    core = (min(row[0] for row in layout.rows), heights[0], max(row[2] for row in layout.rows), heights[-1] + row_height)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    aspect = die_width / die_height
    print(f"  {'die':<38} {die_width:>10.3f} x {die_height:.3f} um")
    print(f"  {'core':<38} {core_width:>10.3f} x {core_height:.3f} um")
    report.figure("aspect ratio (die)", aspect, "",
                  f"limit {aspect_target:.2f} +- {ASPECT_TOLERANCE:.2f}",
                  abs(aspect - aspect_target) <= ASPECT_TOLERANCE)

    # Areas and counts
    missing = sorted({master for _, master, _, _ in layout.components if master not in masters})
    if missing:
        raise SystemExit(f"metrics: no LEF for {', '.join(missing[:5])}")
    macro_area = cell_area = logic_area = hold_area = 0.0
    logic_cells = slvt_cells = hold_cells = 0
    for inst, master_name, _, _ in layout.components:
        master = masters[master_name]
        if master.macro:
            macro_area += master.area
            continue
        if master.kind == "CORE SPACER":
            continue
        cell_area += master.area
        if master.kind in PHYSICAL:
            continue
        logic_area += master.area
        logic_cells += 1
        if master_name.endswith("_SL"):
            slvt_cells += 1
        if HOLD_BUFFER.fullmatch(inst):
            hold_cells += 1
            hold_area += master.area
    utilization = 100 * (macro_area + cell_area) / (core_width * core_height)
    print(f"  {'macro area':<38} {macro_area:>10.1f} um2")
    print(f"  {'cell area (with taps)':<38} {cell_area:>10.1f} um2, {logic_cells} cells without taps and fill")
    if utilization_limit is None:
        report.figure("utilization", utilization, "%", "no limit", None)
    else:
        report.figure("utilization", utilization, "%",
                      f"aim {utilization_limit:.0f}% within {UTILIZATION_TOLERANCE} points",
                      abs(utilization - utilization_limit) <= UTILIZATION_TOLERANCE)
    counts = {"logic_area": logic_area, "hold_area": hold_area, "hold_cells": hold_cells,
              "logic_cells": logic_cells, "slvt_cells": slvt_cells}
    return layout, counts


def shares(label, counts, report, judge_hold, judge_slvt):
    hold = 100 * counts["hold_area"] / counts["logic_area"]
    slvt = 100 * counts["slvt_cells"] / counts["logic_cells"]
    report.figure(f"hold buffers, {label} ({counts['hold_cells']})", hold, "%",
                  f"of cell area, limit {HOLD_LIMIT:.0f}%" if judge_hold else "of cell area",
                  hold < HOLD_LIMIT if judge_hold else None)
    report.figure(f"SLVT cells, {label} ({counts['slvt_cells']})", slvt, "%",
                  f"of cells, limit {SLVT_LIMIT:.0f}%" if judge_slvt else "of cells",
                  slvt <= SLVT_LIMIT if judge_slvt else None)


# Measure the plain channels around the banks
# Banks side by side leave a channel between them, and every bank edge that
# faces the die with no bank between leaves one to the die edge. The gap
# between a north and a south bank is the spine, which holds the top's logic.
def channels(layout, masters, bank_master, report):
    banks = []
    for inst, master, place, orient in layout.components:
        if master == bank_master and place is not None:
            width, height = masters[master].width, masters[master].height
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            banks.append((inst, place[0], place[1], place[0] + width, place[1] + height))
    if not banks:
        raise SystemExit(f"metrics: no placed {bank_master} in the top")

    def overlap(low_a, high_a, low_b, high_b):
        return min(high_a, high_b) - max(low_a, low_b) > 0

    die = layout.die
    for first in range(len(banks)):
        a = banks[first]
        for second in range(first + 1, len(banks)):
            b = banks[second]
            if overlap(a[2], a[4], b[2], b[4]):
                gap = max(b[1] - a[3], a[1] - b[3])
                report.figure(f"channel {a[0]} to {b[0]}", gap, "um", f"limit {CHANNEL_LIMIT:.0f} um",
                              -EPSILON <= gap <= CHANNEL_LIMIT + EPSILON)
            elif overlap(a[1], a[3], b[1], b[3]):
                gap = max(b[2] - a[4], a[2] - b[4])
                print(f"  {'spine ' + a[0] + ' to ' + b[0]:<38} {gap:>10.2f} um   not a plain channel")
        edges = {
            "west": (a[1] - die[0], lambda b: overlap(a[2], a[4], b[2], b[4]) and b[3] <= a[1]),
            "east": (die[2] - a[3], lambda b: overlap(a[2], a[4], b[2], b[4]) and b[1] >= a[3]),
            "south": (a[2] - die[1], lambda b: overlap(a[1], a[3], b[1], b[3]) and b[4] <= a[2]),
            "north": (die[3] - a[4], lambda b: overlap(a[1], a[3], b[1], b[3]) and b[2] >= a[4]),
        }
        for edge, (gap, between) in edges.items():
            if not any(between(b) for b in banks if b is not a):
                report.figure(f"channel {a[0]} to {edge} edge", gap, "um", f"limit {CHANNEL_LIMIT:.0f} um",
                              -EPSILON <= gap <= CHANNEL_LIMIT + EPSILON)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--bank")
    parser.add_argument("--top")
    parser.add_argument("--bank-master", default="atc_bank")
    args = parser.parse_args()
    if not args.bank and not args.top:
        raise SystemExit("metrics: give --bank or --top")

    for path in args.lef + [path for path in (args.bank, args.top) if path]:
        if not os.path.isfile(path):
            raise SystemExit(f"metrics: FAIL, {path} is missing")

    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    report = Report()
    bank = None
    if args.bank:
        _, bank = level_figures("atc_bank", args.bank, masters, report, BANK_ASPECT, BANK_UTILIZATION)
        shares("bank", bank, report, True, True)
    if args.top:
        layout, top = level_figures("atc_top", args.top, masters, report, TOP_ASPECT, None)
        channels(layout, masters, args.bank_master, report)

        # Judge the shares over every cell of the design, the banks' included
        if bank is None:
            print("  without the bank's DEF the shares count the top's own cells")
            shares("top", top, report, True, True)
        else:
            copies = sum(1 for _, master, _, _ in layout.components if master == args.bank_master)
            design = {key: top[key] + copies * bank[key] for key in top}
            shares("top only", top, report, True, False)
            shares(f"top and {copies} banks", design, report, True, True)
    if report.failures:
        print(f"metrics: FAIL, {report.failures} figures miss their limits")
        sys.exit(1)
    print("metrics: PASS")


if __name__ == "__main__":
    main()
