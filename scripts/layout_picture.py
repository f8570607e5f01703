"""Draw a placed or routed database as a PNG, cells coloured by unit.

Usage: openroad -python -exit scripts/layout_picture.py DB.odb OUT.png [WIDTH]
"""
import struct
import sys
import zlib

import odb

UNITS = [
    ("g_lane", (60, 120, 220)),
    ("u_crossbar", (230, 60, 60)),
    ("u_merge", (240, 160, 40)),
    ("u_bank", (60, 170, 80)),
    ("u_bitmap", (150, 80, 200)),
    ("u_scanner", (200, 60, 160)),
    ("u_round", (40, 40, 40)),
    ("u_regs", (40, 40, 40)),
    ("u_reg_port", (40, 40, 40)),
    ("_gate", (0, 0, 0)),
]
OTHER = (170, 170, 170)
MACRO = (120, 200, 230)
BACKGROUND = (255, 255, 255)


def unit_colour(name):
    for key, colour in UNITS:
        if key in name:
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


db_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

database = odb.dbDatabase.create()
odb.read_db(database, db_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(BACKGROUND * (width * height))


def fill(box, colour, outline=False):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        for x in range(max(0, x0), min(width, x1)):
            if outline and y not in (y0, y1 - 1) and x not in (x0, x1 - 1):
                continue
            offset = (y * width + x) * 3
            pixels[offset:offset + 3] = bytes(colour)


core = block.getCoreArea()
fill(core, (0, 0, 0), outline=True)
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        continue
    if master.isBlock():
        fill(inst.getBBox(), MACRO)
    elif master.isCore() and not master.isFiller() and "TAPCELL" not in master.getName():
        fill(inst.getBBox(), unit_colour(inst.getName()))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            grown = odb.Rect(box.xMin() - 300, box.yMin() - 300, box.xMax() + 300, box.yMax() + 300)
            fill(grown, (0, 0, 0))

write_png(png_path, width, height, pixels)
print(f"layout picture {png_path}: {width} x {height}")
