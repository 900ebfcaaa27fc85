"""Tallies a detailed-route violation report by layer, rule and area, and marks the markers on a
layout picture.

usage: python3 flow/drc_map.py REPORT [PICTURE DIE_WIDTH DIE_HEIGHT OUTPUT]

The tally lists the count by layer and rule and the 20 um bins with the most markers. With a picture,
every marker is drawn on it, red for shorts and orange for the rest. A report entry that does not
parse stops the script, so the tally never leaves markers out.
"""

import collections
import re
import subprocess
import sys

BIN_UM = 20.0
ENTRY = re.compile(
    r"violation type: (?P<rule>[^\n]+)\n"
    r"(?:[ \t]+[^\n]*\n)*?"
    r"[ \t]+bbox = \( *(?P<x0>[-\d.]+), *(?P<y0>[-\d.]+) *\) - \( *(?P<x1>[-\d.]+), *(?P<y1>[-\d.]+) *\)"
    r" on Layer (?P<layer>\S+)"
)


def markers(report):
    text = open(report).read()
    expected = text.count("violation type:")
    found = [
        (m["rule"].strip(), m["layer"], float(m["x0"]), float(m["y0"]), float(m["x1"]), float(m["y1"]))
        for m in ENTRY.finditer(text)
    ]
    if len(found) != expected:
        sys.exit(f"{report}: {expected} entries, {len(found)} parsed")
    return found


def tally(found):
    by_layer = collections.Counter((layer, rule) for rule, layer, *_ in found)
    by_bin = collections.Counter(
        (int((x0 + x1) / 2 // BIN_UM), int((y0 + y1) / 2 // BIN_UM)) for _, _, x0, y0, x1, y1 in found
    )
    print(f"{len(found)} violations")
    print(f"{'layer':6} {'rule':28} {'count':>7}")
    for (layer, rule), count in sorted(by_layer.items(), key=lambda item: -item[1]):
        print(f"{layer:6} {rule:28} {count:7d}")
    print(f"\nbusiest {BIN_UM:.0f} um bins (lower left corner in um)")
    for (bx, by), count in by_bin.most_common(12):
        print(f"  ({bx * BIN_UM:5.0f}, {by * BIN_UM:5.0f}) {count:6d}")


def draw(found, picture, die_width, die_height, output):
    width, height = map(int, subprocess.check_output(["identify", "-format", "%w %h", picture]).split())
    scale = width / float(die_width)
    marks = []
    for rule, _, x0, y0, x1, y1 in found:
        colour = "rgba(255,40,40,0.8)" if rule.startswith("Short") else "rgba(255,150,0,0.8)"
        left = x0 * scale
        top = height - y1 * scale
        marks += ["-fill", colour, "-draw",
                  f"rectangle {left:.0f},{top:.0f} {max(x1 * scale, left + 2):.0f},{max(height - y0 * scale, top + 2):.0f}"]
    subprocess.check_call(["convert", picture, *marks, "-resize", "800x", "-colors", "64", "-strip", output])
    print(f"{len(found)} markers drawn in {output}")


def main(argv):
    if len(argv) not in (1, 5):
        sys.exit(__doc__)
    found = markers(argv[0])
    tally(found)
    if len(argv) == 5:
        draw(found, *argv[1:])


if __name__ == "__main__":
    main(sys.argv[1:])
