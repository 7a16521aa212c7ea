#!/usr/bin/env python3
"""Supply feed points under the bumps"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

# SoC bump grid over the block: each rail every 50 um, the two rails interleaved 25 um apart
BUMP_STEP_X = 25.0
BUMP_STEP_Y = 50.0
BUMP_PAD = 16.0
BUMP_MARGIN = 12.0
LAYER = "M9"


def bump_grid(width, height):
    """Bump centres and nets, centred on the die."""
    columns = int((width - 2 * BUMP_MARGIN) // BUMP_STEP_X) + 1
    rows = int((height - 2 * BUMP_MARGIN) // BUMP_STEP_Y) + 1
    x0 = (width - (columns - 1) * BUMP_STEP_X) / 2
    y0 = (height - (rows - 1) * BUMP_STEP_Y) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append((net, round(x0 + column * BUMP_STEP_X, 3), round(y0 + row * BUMP_STEP_Y, 3)))
    return bumps


def straps(block, net_name, dbu):
    """Centre x and y extent of each strap of a net on the top layer."""
    found = []
    net = block.findNet(net_name)
    for swire in net.getSWires() if net else []:
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() == LAYER:
                found.append(((shape.xMin() + shape.xMax()) / 2 / dbu, shape.xMin() / dbu, shape.xMax() / dbu,
                              shape.yMin() / dbu, shape.yMax() / dbu))
    return found


def feed_points(odb_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    bumps = bump_grid(die.dx() / dbu, die.dy() / dbu)
    points = {"VDD": [], "VSS": []}
    for net, x, y in bumps:
        under = [s for s in straps(block, net, dbu)
                 if s[1] >= x - BUMP_PAD / 2 and s[2] <= x + BUMP_PAD / 2 and s[3] <= y <= s[4]]
        if not under:
            sys.exit(f"feed_points: FAIL, no {net} strap on {LAYER} under the bump at ({x}, {y})")
        points[net] += [(round(s[0], 3), y) for s in under]
    print(f"# {len(bumps)} bumps of {BUMP_PAD:g} um, {BUMP_STEP_X:g} um apart in x and {BUMP_STEP_Y:g} in y")
    for net, x, y in bumps:
        print(f"#   {net} bump at ({x:.3f}, {y:.3f})")
    print("[power]")
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[net])
        print(f"sources.{net} = [{entries}]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", type=Path)
    args = parser.parse_args()
    if not args.odb.is_file():
        print(f"feed_points: FAIL, no database at {args.odb}")
        return 1
    try:
        import odb  # noqa: F401
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("feed_points: FAIL, openroad is not on PATH")
            return 1
        command = [openroad, "-python", "-exit", "-no_splash", str(Path(__file__).resolve()), str(args.odb)]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = [line for line in result.stdout.splitlines()
                 if line.startswith(("#", "[power]", "sources.", "feed_points:"))]
        print("\n".join(lines))
        if result.returncode != 0 or not any(line.startswith("sources.VSS") for line in lines):
            print("feed_points: FAIL")
            return 1
        return 0
    feed_points(args.odb)
    return 0


if __name__ == "__main__":
    sys.exit(main())
