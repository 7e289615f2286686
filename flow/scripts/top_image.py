# ==========================================================================
# top_image.py -- picture of the placed or routed top
# ==========================================================================

import re
import struct
import sys
import zlib

import odb

WIDTH = 900
WHITE = (255, 255, 255)
ROW = (236, 238, 242)
LOGIC = (150, 160, 175)
FLOP = (40, 120, 110)
SLICE = (50, 80, 170)
REGION = (230, 140, 20)
PIN = (210, 30, 30)
CLOCK = (200, 0, 160)
SPARE = (0, 170, 60)
SPARE_NAME = re.compile(r"^spare_c\d+_r\d+_")

db_path, png_path = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = [bytearray(WHITE * WIDTH) for _ in range(height)]


def fill(box, colour, grow=0):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale) - grow)
    x1 = min(WIDTH, max(x0 + 1, int((box.xMax() - die.xMin()) * scale) + grow))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale) - grow)
    y1 = min(height, max(y0 + 1, int((die.yMax() - box.yMin()) * scale) + grow))
    for y in range(y0, y1):
        pixels[y][3 * x0:3 * x1] = bytes(colour) * (x1 - x0)


def outline(box, colour):
    for edge in (odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMin()),
                 odb.Rect(box.xMin(), box.yMax(), box.xMax(), box.yMax()),
                 odb.Rect(box.xMin(), box.yMin(), box.xMin(), box.yMax()),
                 odb.Rect(box.xMax(), box.yMin(), box.xMax(), box.yMax())):
        fill(edge, colour, grow=1)


for row in block.getRows():
    fill(row.getBBox(), ROW)

# Standard cells, then the slices with their signal pins. Fill, tap and
# decap cells are left out, so that the logic stands out in the routed top.
slices = []
clock_buffers = []
spares = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        slices.append(inst)
    elif re.match(r"^(FILLER|TAPCELL|DECAP)", name):
        continue
    elif SPARE_NAME.match(inst.getName()):
        spares.append(inst)
    elif re.match(r"^S?DFF|^SDF", name):
        fill(inst.getBBox(), FLOP)
    elif name.startswith("ICG") or (name.startswith("BUF") and
                                    any(iterm.getSigType() == "CLOCK" for iterm in inst.getITerms()
                                        if iterm.isOutputSignal())):
        clock_buffers.append(inst)
    else:
        fill(inst.getBBox(), LOGIC)
for inst in clock_buffers:
    fill(inst.getBBox(), CLOCK, grow=1)
for inst in spares:
    fill(inst.getBBox(), SPARE, grow=1)

for inst in slices:
    fill(inst.getBBox(), SLICE)
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            fill(iterm.getBBox(), PIN)

# Placement regions and top ports
for region in block.getRegions():
    for box in region.getBoundaries():
        outline(box, REGION)

# Routed wires of the clock trunk and H-tree
for net in block.getNets():
    if not re.match(r"^(core_clk|clk_trunk|clk_root|clk_h1_|clk_h2_)", net.getName()) or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            fill(shape.shape.getBox(), CLOCK, grow=1)

for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getBPins():
        fill(bterm.getBBox(), CLOCK if bterm.getName() == "core_clk" else PIN, grow=2)

raw = b"".join(b"\x00" + bytes(line) for line in pixels)
header = struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
