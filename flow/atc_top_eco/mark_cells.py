#!/usr/bin/env python3
"""Marks of the ECO's new cells"""

import argparse
import re
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--cells", required=True, help="list of new cells, one name a line")
parser.add_argument("--image", required=True, help="picture of the die from edge to edge")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Read the new cells
with open(arguments.cells) as source:
    wanted = {line.strip().replace("\\", "") for line in source if line.strip() and not line.startswith("#")}

# Find their places and the die in the DEF
units = None
die = None
places = {}
with open(arguments.def_file) as source:
    text = source.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
die = [int(value) for value in corners.groups()]
components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
for match in re.finditer(r"- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    name = match.group(1).replace("\\", "")
    if name in wanted:
        places[name] = (int(match.group(2)), int(match.group(3)))
missing = wanted - set(places)
if missing:
    raise SystemExit(f"mark_cells: {len(missing)} new cells are not placed in the DEF, first {sorted(missing)[0]}")

# Map each place to a pixel and draw a ring round it
size = subprocess.run(["identify", "-format", "%w %h", arguments.image], check=True,
                      capture_output=True, text=True).stdout.split()
width, height = int(size[0]), int(size[1])
scale_x = width / (die[2] - die[0])
scale_y = height / (die[3] - die[1])
draws = []
for x, y in places.values():
    column = (x - die[0]) * scale_x
    row = height - (y - die[1]) * scale_y
    draws.append(f"circle {column:.1f},{row:.1f} {column + 5:.1f},{row:.1f}")
subprocess.run(["convert", arguments.image, "-fill", "none", "-stroke", "red", "-strokewidth", "2",
                "-draw", " ".join(draws), arguments.out], check=True)
print(f"mark_cells: {len(places)} new cells marked in {arguments.out}")
