# ==========================================================================
# slice_image.py -- picture of the placed or routed slice
# ==========================================================================

import re
import struct
import sys
import zlib

import odb

SIZE = 900
WHITE = (255, 255, 255)
ROW = (236, 238, 242)
LOGIC = (150, 160, 175)
FLOP = (40, 120, 110)
MACRO = (50, 80, 170)
HALO = (190, 205, 235)
PIN = (210, 30, 30)
CLOCK = (200, 0, 160)
SPARE = (0, 170, 60)
SPARE_NAME = re.compile(r"^spare_c\d+_r\d+_")

db_path, png_path = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = SIZE / max(die.dx(), die.dy())
pixels = [bytearray(WHITE * SIZE) for _ in range(SIZE)]


def fill(box, colour, grow=0):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale) - grow)
    x1 = min(SIZE, max(x0 + 1, int((box.xMax() - die.xMin()) * scale) + grow))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale) - grow)
    y1 = min(SIZE, max(y0 + 1, int((die.yMax() - box.yMin()) * scale) + grow))
    for y in range(y0, y1):
        pixels[y][3 * x0:3 * x1] = bytes(colour) * (x1 - x0)


for row in block.getRows():
    fill(row.getBBox(), ROW)

# Fill, tap and decap cells are left out, so that the logic stands out in
# the routed slice. Clock buffers and gates are drawn last, over the rest.
macros = []
clock_cells = []
spares = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        macros.append(inst)
    elif re.match(r"^(FILLER|TAPCELL|DECAP)", name):
        continue
    elif SPARE_NAME.match(inst.getName()):
        spares.append(inst)
    elif re.match(r"^S?DFF|^SDF", name):
        fill(inst.getBBox(), FLOP)
    elif name.startswith("ICG") or (name.startswith("BUF") and
                                    any(iterm.getSigType() == "CLOCK" for iterm in inst.getITerms()
                                        if iterm.isOutputSignal())):
        clock_cells.append(inst)
    else:
        fill(inst.getBBox(), LOGIC)
for inst in clock_cells:
    fill(inst.getBBox(), CLOCK, grow=1)
for inst in spares:
    fill(inst.getBBox(), SPARE, grow=1)

for inst in macros:
    halo = inst.getHalo()
    box = inst.getBBox()
    if halo is not None:
        fill(odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                      box.xMax() + halo.xMax(), box.yMax() + halo.yMax()), HALO)
    fill(box, MACRO)
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            fill(iterm.getBBox(), PIN)

for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getBPins():
        fill(bterm.getBBox(), CLOCK if bterm.getName() == "core_clk" else PIN, grow=2)

raw = b"".join(b"\x00" + bytes(line) for line in pixels)
header = struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
