#!/usr/bin/env python3
"""Compare the extracted capacitance of the H-tree's two arms.

Usage: arm_check.py BOUND_FF REPORT SPEF [SPEF ...]

Each SPEF is one corner of the routed top. For each, the script finds the
total capacitance of clknet_htree_arm_west and clknet_htree_arm_east (the
*D_NET line, in the file's *C_UNIT), prints both and their difference in fF,
and fails when the difference is larger than BOUND_FF. A missing file, a
missing net, an unknown unit or an unparsed *D_NET line fails too. The table
is written to REPORT as well.
"""

import re
import sys

ARMS = ("clknet_htree_arm_west", "clknet_htree_arm_east")
UNITS_FF = {"PF": 1e3, "FF": 1.0, "NF": 1e6}


def arm_caps(path):
    names = {}
    caps = {}
    unit = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                if len(parts) != 3 or parts[2].upper() not in UNITS_FF:
                    raise ValueError(f"{path}: unparsed unit line: {line.strip()}")
                unit = float(parts[1]) * UNITS_FF[parts[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if match:
                    if match.group(2) in ARMS:
                        names[match.group(1)] = match.group(2)
                elif line.strip() and not line.startswith("*PORTS") and not line.startswith("*POWER") \
                        and not line.startswith("*GROUND") and not line.startswith("*DEFINE"):
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                parts = line.split()
                if len(parts) != 3:
                    raise ValueError(f"{path}: unparsed net line: {line.strip()}")
                net = names.get(parts[1], parts[1])
                if net in ARMS:
                    if unit is None:
                        raise ValueError(f"{path}: *D_NET before *C_UNIT")
                    caps[net] = float(parts[2]) * unit
    missing = [arm for arm in ARMS if arm not in caps]
    if missing:
        raise ValueError(f"{path}: no *D_NET for {', '.join(missing)}")
    return caps


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    bound = float(sys.argv[1])
    report = sys.argv[2]
    lines = [f"{'corner file':48} {'west fF':>9} {'east fF':>9} {'diff fF':>9} {'bound':>7}  result"]
    failed = False
    for path in sys.argv[3:]:
        try:
            caps = arm_caps(path)
        except (OSError, ValueError) as error:
            lines.append(f"{path:48} FAIL: {error}")
            failed = True
            continue
        west, east = caps[ARMS[0]], caps[ARMS[1]]
        diff = east - west
        ok = abs(diff) <= bound
        failed |= not ok
        lines.append(f"{path:48} {west:9.3f} {east:9.3f} {diff:+9.3f} {bound:7.2f}  {'PASS' if ok else 'FAIL'}")
    lines.append(f"arm-check: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines)
    print(text)
    with open(report, "w") as out:
        out.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
