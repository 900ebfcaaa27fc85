import argparse

import odb

# bumps of each rail 50 um apart, the two rails offset by half a pitch in both directions, each bump
# landing on the nearest M9 strap of its net
BUMP_PITCH = 50.0
LAYER = "M9"


def straps(block, net_name):
    scale = block.getDbUnitsPerMicron()
    found = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER:
                found.append(tuple(v / scale for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return found


def nearest_point(boxes, x, y):
    best = None
    for x0, y0, x1, y1 in boxes:
        px = min(max(x, x0), x1)
        py = min(max(y, y0), y1)
        distance = abs(px - x) + abs(py - y)
        if best is None or distance < best[0]:
            best = (distance, px, py)
    return best[1], best[2]


def main():
    parser = argparse.ArgumentParser(description="run as: openroad -python -exit flow/power_sources.py FLOORPLAN.odb")
    parser.add_argument("odb")
    arguments = parser.parse_args()
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron()
    left, bottom, right, top = (v / scale for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))

    print(f"# feed points: bumps {BUMP_PITCH:.0f} um apart for each rail, written by flow/power_sources.py")
    for net_name, offset in (("VDD", 0.25), ("VSS", 0.75)):
        boxes = straps(block, net_name)
        if not boxes:
            raise SystemExit(f"no {LAYER} straps on {net_name}")
        points = set()
        y = bottom + offset * BUMP_PITCH
        while y < top:
            x = left + offset * BUMP_PITCH
            while x < right:
                px, py = nearest_point(boxes, x, y)
                points.add((round(px, 3), round(py, 3)))
                x += BUMP_PITCH
            y += BUMP_PITCH
        entries = ", ".join(f'["{LAYER}", {px:.3f}, {py:.3f}]' for px, py in sorted(points))
        print(f"sources.{net_name} = [{entries}]")


main()
