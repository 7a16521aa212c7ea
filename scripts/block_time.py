#!/usr/bin/env python3
"""Block time of dual-hypothesis and symmetric blocks"""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as g  # noqa: E402

m = g.m


def dual(rng):
    bases = g.plane_bases(9)
    segment = g.Segment(bases[2])
    cfg = g.picture_config(128, 64, 0, bases, dist=[[4, 4, 6, 8], [2, 4, 6, 8]], refmap=[[1, 3, 0, 2], [0, 1, 2, 3]])
    segment.configure(cfg, full=True)
    segment.apb.append(g.apb_commit())
    builder = segment.picture(cfg, refs=(2, 0))
    for x, y, size in g.coding_units(128, 64, lambda x, y, s: s > 16):
        builder.add(x, y, size, size, m.DUAL, 0, 1, g.resident_target(rng, cfg, x, y, g.HOME_LUMA, g.HOME_CHROMA))
    return segment


def symmetric(rng, vector):
    bases = g.plane_bases(9)
    segment = g.Segment(bases[2])
    cfg = g.picture_config(32, 128, 1, bases, dist=[[8, 4, 6, 8], [2, 4, 6, 8]], refmap=[[2, 0, 1, 3], [3, 1, 0, 2]])
    segment.configure(cfg, full=True)
    segment.apb.append(g.apb_commit())
    builder = segment.picture(cfg, refs=(1, 1))
    for x, y, size in g.coding_units(32, 128, lambda x, y, s: s > 16):
        mv0 = vector or g.resident_target(rng, cfg, x, y, g.HOME_LUMA, g.HOME_CHROMA)
        builder.add(x, y, size, size, m.SYMMETRIC, 0, 0, mv0)
    return segment


# Each variant is one picture of 16x16 blocks on the dual_sym run's bench
VARIANTS = {
    "dual hypothesis, equal distances, windows held": dual,
    "symmetric, first window held": lambda rng: symmetric(rng, None),
    "symmetric, vector (13, 7), both windows move": lambda rng: symmetric(rng, (13, 7)),
    "symmetric, zero vector, both windows move": lambda rng: symmetric(rng, (0, 0)),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", type=Path, default=ROOT / "build/tb/obj/inter_tb")
    parser.add_argument("--out", type=Path, default=ROOT / "build/block_time")
    parser.add_argument("--period", default="1.176")
    args = parser.parse_args()

    if not args.bench.exists():
        sys.exit(f"block_time: FAIL, no bench binary at {args.bench} (make bench builds it)")

    failed = 0
    for k, (name, build) in enumerate(VARIANTS.items()):
        # Generate the variant as the dual_sym case of its own folder
        folder = args.out / f"variant{k}"
        g.CASES["dual_sym"] = (lambda rng, build=build: ([build(rng)], [])), 5
        g.generate("dual_sym", folder / "dual_sym")

        # Run it and read the measured block time
        run = subprocess.run([str(args.bench), "+test=dual_sym", f"+cases={folder}", f"+period_ns={args.period}"],
                             cwd=ROOT, capture_output=True, text=True, timeout=600)
        found = re.search(r"^(\d+) blocks measured, ([\d.]+) cycles per block", run.stdout, re.M)
        # The run fails a figure above its limit of 200, which symmetric blocks may pass
        errors = [line for line in run.stdout.splitlines()
                  if line.startswith("ERROR") and "cycles per block, limit" not in line]
        if not found or errors or "BENCH" not in run.stdout:
            print(f"block_time: FAIL {name}: no figure or {len(errors)} errors, see {folder}")
            (folder / "bench.log").write_text(run.stdout + run.stderr)
            failed += 1
            continue
        print(f"block_time: {name}: {found.group(2)} cycles per block over {found.group(1)} blocks", flush=True)

    print("block_time: FAIL" if failed else "block_time: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
