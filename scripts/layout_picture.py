"""Draw a placed or routed database as a PNG, cells coloured by unit.

Usage: openroad -python -exit scripts/layout_picture.py DB.odb OUT.png [WIDTH] [--spares] [--mark FILE]
       [--used] [--nets FILE]
  --spares   marks the spare cells (spare_*) in black
  --mark     marks the instances listed in FILE, one name a line, in red
  --used     a listed spare is marked red, not black
  --nets     draws the wires of the nets listed in FILE in blue
Other cells are drawn paler when anything is marked.
"""
import argparse
import struct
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
SPARE_MARK = (0, 0, 0)
LIST_MARK = (230, 0, 0)
NET_MARK = (0, 90, 255)
MARK_PIXELS = 3
PALE = 0.6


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


def pale(colour):
    return tuple(int(value + (255 - value) * PALE) for value in colour)


def plain_name(name):
    return name.replace("\\", "")


parser = argparse.ArgumentParser(prog="layout_picture.py")
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("width", nargs="?", type=int, default=600)
parser.add_argument("--spares", action="store_true")
parser.add_argument("--mark", metavar="FILE")
parser.add_argument("--used", action="store_true")
parser.add_argument("--nets", metavar="FILE")
args = parser.parse_args()
db_path, png_path, width = args.database, args.picture, args.width

listed = set()
if args.mark:
    with open(args.mark) as names:
        listed = {plain_name(line.strip()) for line in names if line.strip() and not line.startswith("#")}
marking = args.spares or bool(args.mark)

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


def mark(box, colour):
    grow = int(MARK_PIXELS / scale / 2)
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    fill(odb.Rect(min(box.xMin(), x - grow), min(box.yMin(), y - grow),
                  max(box.xMax(), x + grow), max(box.yMax(), y + grow)), colour)


core = block.getCoreArea()
fill(core, (0, 0, 0), outline=True)
marks = []
found = set()
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        continue
    if master.isBlock():
        fill(inst.getBBox(), MACRO)
    elif master.isCore() and not master.isFiller() and "TAPCELL" not in master.getName():
        name = plain_name(inst.getName())
        if args.spares and name.startswith("spare_") and not (args.used and name in listed):
            marks.append((inst.getBBox(), SPARE_MARK))
        elif name in listed:
            marks.append((inst.getBBox(), LIST_MARK))
            found.add(name)
        colour = unit_colour(inst.getName())
        fill(inst.getBBox(), pale(colour) if marking else colour)
# Wires of the listed nets, segment by segment from the wire's points
drawn_nets = 0
if args.nets:
    with open(args.nets) as names:
        for line in names:
            net = block.findNet(line.strip()) if line.strip() else None
            if net is None or net.getWire() is None:
                continue
            drawn_nets += 1
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            last = None
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                    point = decoder.getPoint()
                    if last is not None:
                        fill(odb.Rect(min(last[0], point[0]), min(last[1], point[1]),
                                      max(last[0], point[0]), max(last[1], point[1])), NET_MARK)
                    last = point
                elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                    last = None
# Marks go on top, at least a few pixels wide, so that single cells show.
for box, colour in marks:
    mark(box, colour)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            grown = odb.Rect(box.xMin() - 300, box.yMin() - 300, box.xMax() + 300, box.yMax() + 300)
            fill(grown, (0, 0, 0))

write_png(png_path, width, height, pixels)
print(f"layout picture {png_path}: {width} x {height}")
if marking:
    spares = sum(1 for _, colour in marks if colour == SPARE_MARK)
    print(f"layout picture: {spares} spare cells, {len(found)} of {len(listed)} listed cells marked"
          + (f", wires of {drawn_nets} nets drawn" if args.nets else ""))
    for name in sorted(listed - found)[:10]:
        print(f"layout picture: {name} is not in the database")
