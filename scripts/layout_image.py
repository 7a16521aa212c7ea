#!/usr/bin/env python3
"""Layout picture of the placed block"""

import argparse
import shutil
import struct
import subprocess
import sys
import zlib
from pathlib import Path

WHITE = (255, 255, 255)
CORE = (236, 236, 236)
CELL = (150, 150, 150)
TAP = (90, 90, 90)
SRAM = (80, 112, 192)
SRAM_EDGE = (30, 50, 110)
SRAM_PINS = (230, 140, 30)
MESH = (170, 215, 170)
PIN = (210, 40, 40)
DIE = (40, 40, 40)


class Canvas:
    def __init__(self, width, height, scale, margin):
        self.width, self.height = width, height
        self.scale, self.margin = scale, margin
        self.pixels = bytearray(WHITE * (width * height))

    def to_pixels(self, x, y):
        return (int(self.margin + x * self.scale), int(self.height - 1 - self.margin - y * self.scale))

    def rect(self, x0, y0, x1, y1, color, blend=1.0):
        left, bottom = self.to_pixels(x0, y0)
        right, top = self.to_pixels(x1, y1)
        right, bottom = max(right, left), max(bottom, top)
        for row in range(max(top, 0), min(bottom + 1, self.height)):
            for column in range(max(left, 0), min(right + 1, self.width)):
                index = 3 * (row * self.width + column)
                for channel in range(3):
                    old = self.pixels[index + channel]
                    self.pixels[index + channel] = int(old + blend * (color[channel] - old))

    def frame(self, x0, y0, x1, y1, color):
        pixel = 1.0 / self.scale
        self.rect(x0, y0, x1, y0 + pixel, color)
        self.rect(x0, y1 - pixel, x1, y1, color)
        self.rect(x0, y0, x0 + pixel, y1, color)
        self.rect(x1 - pixel, y0, x1, y1, color)

    def write_png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * self.width * row:3 * self.width * (row + 1)])
                        for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                         + chunk(b"IEND", b""))


def draw(odb_path, png, width):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_width, die_height = die.dx() / dbu, die.dy() / dbu
    margin = 6
    scale = (width - 2 * margin) / die_width
    canvas = Canvas(width, int(die_height * scale) + 2 * margin, scale, margin)

    def microns(rect):
        return rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu

    # Core, then the M9 mesh faintly
    canvas.rect(*microns(block.getCoreArea()), CORE)
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        for swire in net.getSWires() if net else []:
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "M9":
                    canvas.rect(*microns(shape), MESH, 0.5)

    # Cells and macros; each macro's pin edge is marked
    for inst in block.getInsts():
        master = inst.getMaster()
        box = microns(inst.getBBox())
        if master.isBlock():
            canvas.rect(*box, SRAM)
            canvas.frame(*box, SRAM_EDGE)
            pin_x = box[2] - 0.6 if inst.getOrient() == "MY" else box[0]
            canvas.rect(pin_x, box[1], pin_x + 0.6, box[3], SRAM_PINS)
        elif master.getName().startswith("TAPCELL"):
            canvas.rect(*box, TAP, 0.6)
        else:
            canvas.rect(*box, CELL, 0.55)

    # Pins and the die edge
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            x0, y0, x1, y1 = microns(pin.getBBox())
            canvas.rect(x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3, PIN)
    canvas.frame(0, 0, die_width, die_height, DIE)
    canvas.write_png(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--width", type=int, default=720)
    args = parser.parse_args()
    if not args.odb.is_file():
        print(f"layout_image: FAIL, no database at {args.odb}")
        return 1
    try:
        import odb  # noqa: F401
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("layout_image: FAIL, openroad is not on PATH")
            return 1
        command = [openroad, "-python", "-exit", "-no_splash", str(Path(__file__).resolve()),
                   str(args.odb), str(args.png), "--width", str(args.width)]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        done = [line for line in result.stdout.splitlines() if line.startswith("layout_image:")]
        print("\n".join(done))
        if result.returncode != 0 or not args.png.is_file() or not any("wrote" in line for line in done):
            print(result.stdout[-3000:])
            print("layout_image: FAIL")
            return 1
        return 0
    print(f"layout_image: drawing {args.odb}", flush=True)
    args.png.parent.mkdir(parents=True, exist_ok=True)
    draw(args.odb, args.png, args.width)
    print(f"layout_image: wrote {args.png} ({args.png.stat().st_size} bytes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
