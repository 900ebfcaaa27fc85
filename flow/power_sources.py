"""Supply feed points for the sign-off drop analysis, as [power] sources lines.

The block is fed by flip-chip bumps over the whole die: each rail's bumps stand 50 um apart in
both directions, the two rails offset from each other by half that pitch. The bump map is drawn
with the grid, so each bump sits on the M9 strap of its net nearest its nominal site. A bump's pad
is 16 um square and touches its strap along the pad's whole length, so each bump gives a row of
points 2 um apart along the strap under its pad, rather than one point.
"""

import argparse

import odb

BUMP_PITCH = 50.0
PAD = 16.0
POINT_STEP = 2.0
LAYER = "M9"


def straps(block, net_name):
    scale = block.getDbUnitsPerMicron()
    found = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER:
                found.append(tuple(v / scale for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return found


def nearest_strap(boxes, x, y):
    best = None
    for box in boxes:
        x0, y0, x1, y1 = box
        distance = abs(min(max(x, x0), x1) - x) + abs(min(max(y, y0), y1) - y)
        if best is None or distance < best[0]:
            best = (distance, box)
    return best[1]


def pad_points(box, x, y):
    """Points on the strap's centre line under a pad centred at (x, y)."""
    x0, y0, x1, y1 = box
    points = []
    if x1 - x0 < y1 - y0:
        # upright strap: points along y under the pad
        centre = round((x0 + x1) / 2, 3)
        start = max(y - PAD / 2, y0)
        end = min(y + PAD / 2, y1)
        position = start
        while position <= end + 1e-6:
            points.append((centre, round(position, 3)))
            position += POINT_STEP
    else:
        centre = round((y0 + y1) / 2, 3)
        start = max(x - PAD / 2, x0)
        end = min(x + PAD / 2, x1)
        position = start
        while position <= end + 1e-6:
            points.append((round(position, 3), centre))
            position += POINT_STEP
    return points


def main():
    parser = argparse.ArgumentParser(description="run as: openroad -python -exit flow/power_sources.py DATABASE.odb")
    parser.add_argument("odb")
    arguments = parser.parse_args()
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()
    left, bottom, right, top = (v / scale for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))

    print(f"# feed points: bumps {BUMP_PITCH:.0f} um apart for each rail over the die, {PAD:.0f} um pads on the "
          f"{LAYER} straps, written by flow/power_sources.py")
    for net_name, offset in (("VDD", 0.25), ("VSS", 0.75)):
        boxes = straps(block, net_name)
        if not boxes:
            raise SystemExit(f"no {LAYER} straps on {net_name}")
        points = set()
        bumps = 0
        y = bottom + offset * BUMP_PITCH
        while y < top:
            x = left + offset * BUMP_PITCH
            while x < right:
                box = nearest_strap(boxes, x, y)
                # the bump moves onto its strap, across the strap only
                if box[2] - box[0] < box[3] - box[1]:
                    site = ((box[0] + box[2]) / 2, min(max(y, box[1]), box[3]))
                else:
                    site = (min(max(x, box[0]), box[2]), (box[1] + box[3]) / 2)
                points.update(pad_points(box, *site))
                bumps += 1
                x += BUMP_PITCH
            y += BUMP_PITCH
        entries = ", ".join(f'["{LAYER}", {px:.3f}, {py:.3f}]' for px, py in sorted(points))
        print(f"# {net_name}: {bumps} bumps, {len(points)} points")
        print(f"sources.{net_name} = [{entries}]")


main()
