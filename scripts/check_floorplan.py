#!/usr/bin/env python3
"""Floorplan and scan check of the placed block"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets of the floorplan
ASPECT = (1.55, 1.65)
UTILIZATION_MAX = 0.60
SLVT_MAX = 0.25
HALO_X = 2.16
HALO_Y = 1.08
ROW_MIN_WIDTH = 14.0
CLOCK_CORNER = 10.0
SCAN_CHAINS = 16
SIGNAL_LAYERS = [f"M{i}" for i in range(1, 8)]
POWER_LAYERS = ["M8", "M9"]

MACROS = {
    "u_ref_cache.u_luma_bank0": "fakeram_256x64",
    "u_ref_cache.u_luma_bank1": "fakeram_256x64",
    "u_ref_cache.u_luma_bank2": "fakeram_256x64",
    "u_ref_cache.u_luma_bank3": "fakeram_256x64",
    "u_ref_cache.u_chroma_bank0": "fakeram7_128x64",
    "u_ref_cache.u_chroma_bank1": "fakeram7_128x64",
    "u_col_prefetch.u_col_ram": "fakeram7_128x64",
    "u_mv_derive.u_above_even": "fakeram_256x128",
    "u_mv_derive.u_above_odd": "fakeram_256x128",
    "u_luma_filter.u_hpass_ram0": "fakeram_256x64",
    "u_luma_filter.u_hpass_ram1": "fakeram_256x64",
    "u_bipred.u_hyp_luma_ram": "fakeram_256x64",
    "u_bipred.u_hyp_chroma_ram": "fakeram7_128x64",
}

PIN_SIDES = [
    (r"clk|rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]", "west"),
    (r"pu_\w+(\[\d+\])?", "west"),
    (r"apb_\w+(\[\d+\])?", "west"),
    (r"axi_\w+(\[\d+\])?", "north"),
    (r"(pred|mv)_\w+(\[\d+\])?", "east"),
]


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
            print(f"FAIL: {message}")
        return condition

    def note(self, message):
        print(f"check_floorplan: {message}")


def flow_setting(name):
    text = (ROOT / "flow" / "config.mk").read_text()
    match = re.search(rf"^export {name}\s*=\s*(\S+)", text, re.M)
    return match.group(1) if match else None


def microns(value, dbu):
    return value / dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def check_outline(check, block, dbu):
    die = box(block.getDieArea(), dbu)
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    check.note(f"outline {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    check.expect(ASPECT[0] <= aspect <= ASPECT[1], f"aspect {aspect:.3f} is outside {ASPECT}")


def check_utilization(check, block, dbu):
    core = box(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif master.getType() not in ("CORE_SPACER",):
            cells += area
    utilization = (cells + macros) / core_area
    cell_count = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock())
    slvt = sum(1 for inst in block.getInsts() if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
    check.note(f"{slvt} of {cell_count} cells are SLVT ({100 * slvt / max(cell_count, 1):.1f}%)")
    check.expect(slvt <= SLVT_MAX * cell_count, f"SLVT cells are over {100 * SLVT_MAX:.0f}% of all cells")
    check.note(f"core {core_area:.0f} um2, cells {cells:.0f} um2, macros {macros:.0f} um2, "
               f"utilization {100 * utilization:.1f}%")
    check.expect(utilization <= UTILIZATION_MAX,
                 f"utilization {100 * utilization:.1f}% is over {100 * UTILIZATION_MAX:.0f}%")


def check_macros(check, block, dbu):
    core = box(block.getCoreArea(), dbu)
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        path = next((p for p in MACROS if name.startswith(p + ".") and name.endswith("u_macro")), None)
        if not check.expect(path is not None, f"macro {name} is not in the floorplan"):
            continue
        check.expect(path not in found, f"{path} has two macros")
        found[path] = inst
        check.expect(inst.getMaster().getName() == MACROS[path],
                     f"{name} is a {inst.getMaster().getName()}, not a {MACROS[path]}")
        check.expect(inst.getOrient() in ("R0", "MY"), f"{name} is {inst.getOrient()}, not R0 or MY")
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{name} is {inst.getPlacementStatus()}, not fixed")
        bounds = box(inst.getBBox(), dbu)
        check.expect(core[0] <= bounds[0] and core[1] <= bounds[1] and bounds[2] <= core[2] and bounds[3] <= core[3],
                     f"{name} lies outside the core")
    for path in MACROS:
        check.expect(path in found, f"no macro found for {path}")
    check.note(f"{len(found)} macros found by instance path")

    # Keep-outs: no cell inside a macro's halo
    keep_outs = []
    for inst in found.values():
        x0, y0, x1, y1 = box(inst.getBBox(), dbu)
        keep_outs.append((inst.getName(), (x0 - HALO_X, y0 - HALO_Y, x1 + HALO_X, y1 + HALO_Y)))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        cell = box(inst.getBBox(), dbu)
        for name, area in keep_outs:
            if overlaps(cell, area):
                intruders += 1
                if intruders <= 5:
                    check.expect(False, f"{inst.getName()} lies in the halo of {name}")
                break
    check.expect(intruders == 0, f"{intruders} cells lie in macro halos")

    # Rows: none narrower than the tap rule allows
    short = [row.getName() for row in block.getRows() if row.getBBox().dx() / dbu < ROW_MIN_WIDTH]
    check.expect(not short, f"{len(short)} rows are narrower than {ROW_MIN_WIDTH} um, e.g. {short[:3]}")
    check.note(f"{len(block.getRows())} rows, none under {ROW_MIN_WIDTH} um" if not short else "short rows found")


def pin_side(rect, die):
    x0, y0, x1, y1 = rect
    sides = {"west": abs(x0 - die[0]), "east": abs(die[2] - x1), "south": abs(y0 - die[1]), "north": abs(die[3] - y1)}
    return min(sides, key=sides.get)


def check_pins(check, block, dbu):
    die = box(block.getDieArea(), dbu)
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not check.expect(len(pins) > 0 and bterm.getFirstPinPlacementStatus() != "NONE", f"pin {name} is not placed"):
            continue
        rect = box(pins[0].getBBox(), dbu)
        side = pin_side(rect, die)
        wanted = next((s for pattern, s in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if not check.expect(wanted is not None, f"pin {name} has no side in the pin plan"):
            continue
        check.expect(side == wanted, f"pin {name} is on the {side} edge, not the {wanted}")
        layers = {b.getTechLayer().getName() for p in pins for b in p.getBoxes()}
        check.expect(layers <= set(SIGNAL_LAYERS), f"pin {name} is on {sorted(layers)}")
        counts[side] = counts.get(side, 0) + 1
        if name == "clk":
            check.expect(rect[1] - die[1] <= CLOCK_CORNER,
                         f"clk is {rect[1] - die[1]:.1f} um from the south edge, not at the southwest corner")
    check.note("pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))


def check_layers(check, block):
    top = flow_setting("MAX_ROUTING_LAYER")
    check.expect(top in SIGNAL_LAYERS, f"the flow routes signals up to {top}, past M7")
    check.expect(flow_setting("MIN_ROUTING_LAYER") in SIGNAL_LAYERS, "no lowest signal layer set")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if not check.expect(net is not None, f"no {name} net"):
            continue
        strap_layers = set()
        long_m67 = 0
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                strap_layers.add(layer)
                if layer in ("M6", "M7") and max(shape.getDX(), shape.getDY()) > 2 * block.getDbUnitsPerMicron():
                    long_m67 += 1
        check.expect(set(POWER_LAYERS) <= strap_layers, f"{name} has no mesh on {POWER_LAYERS}")
        check.expect(long_m67 == 0, f"{name} has {long_m67} straps on M6 or M7, which are kept for signals")
        check.note(f"{name} wiring on {', '.join(sorted(strap_layers))}")


def reach(net):
    """Scan inputs and output ports that a net reaches through buffers and inverters."""
    flops, ports, stack, visited = [], [], [net], set()
    while stack:
        current = stack.pop()
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        ports += [b.getName() for b in current.getBTerms() if b.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                flops.append(inst)
            elif re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                outputs = [o for o in inst.getITerms() if o.isOutputSignal() and o.getNet() is not None]
                stack += [o.getNet() for o in outputs]
    return flops, ports


def follow_chain(block, index):
    """Flops from scan_in[index] to scan_out[index], following SI and QN."""
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        return None, f"chain {index} has no scan_in port"
    net = start.getNet()
    flops, seen = [], set()
    while True:
        loads, ports = reach(net)
        loads = [inst for inst in loads if inst.getName() not in seen]
        if not loads and f"scan_out[{index}]" in ports and flops:
            return flops, None
        if len(loads) != 1:
            return flops, f"chain {index} breaks after {len(flops)} flops at net {net.getName()}"
        inst = loads[0]
        seen.add(inst.getName())
        flops.append(inst)
        net = inst.findITerm("QN").getNet()
        if net is None:
            return flops, f"chain {index} ends at {inst.getName()} with no QN net"


def check_scan(check, block):
    scan = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    plain = [i for i in block.getInsts() if i.getMaster().getName().startswith("DFF")]
    check.note(f"{len(scan)} scan flops, {len(plain)} plain flops")
    check.expect(len(scan) > 0, "no scan flops")
    for inst in plain:
        check.expect(inst.getMaster().getName().startswith("DFFASR"),
                     f"{inst.getName()} is a plain {inst.getMaster().getName()} without an asynchronous reset")
    gates = [i for i in block.getInsts() if i.getMaster().getName().startswith("ICG")]
    enable = block.findBTerm("scan_en")
    for inst in scan + gates:
        net = inst.findITerm("SE").getNet()
        check.expect(net is not None, f"{inst.getName()}/SE is not connected")
    chained = set()
    for index in range(SCAN_CHAINS):
        flops, problem = follow_chain(block, index)
        if not check.expect(problem is None, problem or ""):
            continue
        chained.update(inst.getName() for inst in flops)
        check.expect(not re.search(r"sync.*stage1", flops[-1].getName()),
                     f"chain {index} ends on synchronizer stage {flops[-1].getName()}")
        check.note(f"chain {index}: {len(flops)} flops")
    missing = len(scan) - len(chained)
    check.expect(missing == 0, f"{missing} scan flops are on no chain")
    check.expect(enable is not None, "no scan_en port")


def run_checks(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    check = Check()
    check.note(f"reading {path}")
    check_outline(check, block, dbu)
    check_utilization(check, block, dbu)
    check_macros(check, block, dbu)
    check_pins(check, block, dbu)
    check_layers(check, block)
    check_scan(check, block)
    if check.failures:
        print(f"check_floorplan: FAIL, {check.failures} failures")
        return 1
    print("check_floorplan: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", type=Path)
    args = parser.parse_args()
    if not args.odb.is_file():
        print(f"check_floorplan: FAIL, no database at {args.odb}")
        return 1
    try:
        import odb  # noqa: F401
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("check_floorplan: FAIL, openroad is not on PATH")
            return 1
        # Run again inside openroad, and believe only its closing verdict
        command = [openroad, "-python", "-exit", "-no_splash", str(Path(__file__).resolve()), str(args.odb)]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        print(result.stdout, end="")
        verdicts = [line for line in result.stdout.splitlines() if line.startswith("check_floorplan: PASS")
                    or line.startswith("check_floorplan: FAIL")]
        if result.returncode != 0 or not verdicts or verdicts[-1] != "check_floorplan: PASS":
            if not verdicts:
                print("check_floorplan: FAIL, the check did not finish")
            return 1
        return 0
    return run_checks(args.odb)


if __name__ == "__main__":
    sys.exit(main())
