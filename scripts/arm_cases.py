#!/usr/bin/env python3
"""Broken inputs for the arm check, which must fail on each.

Usage: arm_cases.py SPEF FOLDER BOUND_FF

Writes two copies of the SPEF into FOLDER: one whose east arm carries
2.5 fF more than the bound allows over the west arm's, and one without the
east arm's *D_NET line. The arm check (scripts/arm_check.py) runs on each
and must exit 1; the case run fails if it passes either, or if the check
fails on the SPEF as given.
"""

import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("arm_check.py")


def check(bound, report, spef):
    return subprocess.run([sys.executable, str(CHECK), str(bound), str(report), str(spef)]).returncode


def main():
    spef, folder, bound = Path(sys.argv[1]), Path(sys.argv[2]), float(sys.argv[3])
    folder.mkdir(parents=True, exist_ok=True)
    text = spef.read_text()
    key = re.search(r"^(\*\d+) clknet_htree_arm_east$", text, re.M)
    if not key:
        print(f"arm-check-cases: FAIL, {spef} names no clknet_htree_arm_east")
        return 1
    west_key = re.search(r"^(\*\d+) clknet_htree_arm_west$", text, re.M).group(1)
    line = re.compile(r"^\*D_NET (" + re.escape(key.group(1)) + r") (\S+)$", re.M)
    west = float(re.search(r"^\*D_NET " + re.escape(west_key) + r" (\S+)$", text, re.M).group(1))
    match = line.search(text)
    if not match:
        print(f"arm-check-cases: FAIL, {spef} has no *D_NET for the east arm")
        return 1
    unit = re.search(r"^\*C_UNIT 1 PF$", text, re.M)
    if not unit:
        print(f"arm-check-cases: FAIL, {spef} is not in pF")
        return 1
    # East arm set to the west arm's capacitance plus the bound plus 2.5 fF
    heavy = line.sub(f"*D_NET {key.group(1)} {west + (bound + 2.5) * 1e-3:.6g}", text, count=1)
    (folder / "east_heavy.spef").write_text(heavy)
    (folder / "east_missing.spef").write_text(line.sub("", text, count=1))
    results = {
        "as routed": check(bound, folder / "as_routed.txt", spef) == 0,
        "east arm heavy": check(bound, folder / "east_heavy.txt", folder / "east_heavy.spef") == 1,
        "east arm missing": check(bound, folder / "east_missing.txt", folder / "east_missing.spef") == 1,
    }
    for name, ok in results.items():
        print(f"arm-check-cases: {name}: {'as expected' if ok else 'NOT as expected'}")
    passed = all(results.values())
    print(f"arm-check-cases: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
