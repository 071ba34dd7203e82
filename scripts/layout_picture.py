# Layout picture

import os
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["VD_ODB"])
block = database.getChip().getBlock()
picture = os.environ["VD_PNG"]
width = int(os.environ.get("VD_WIDTH", "1000"))

# Scale the die onto the picture
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
coverage = [[0.0] * width for _ in range(height)]
macro = [[False] * width for _ in range(height)]

# Add each cell's area to the pixels under it
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    x0 = (box.xMin() - die.xMin()) * scale
    x1 = (box.xMax() - die.xMin()) * scale
    y0 = (die.yMax() - box.yMax()) * scale
    y1 = (die.yMax() - box.yMin()) * scale
    if master.isBlock():
        for row in range(int(y0), min(height, int(y1) + 1)):
            for column in range(int(x0), min(width, int(x1) + 1)):
                macro[row][column] = True
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or "__fill" in master.getName():
        continue
    cells += 1
    area = (x1 - x0) * (y1 - y0)
    row = min(height - 1, int((y0 + y1) / 2))
    column = min(width - 1, int((x0 + x1) / 2))
    coverage[row][column] += area

# Shade logic by its local density, macros in grey
rows = []
for row in range(height):
    line = bytearray([0])
    for column in range(width):
        if macro[row][column]:
            line += bytes((170, 170, 170))
            continue
        total = 0.0
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                r = min(height - 1, max(0, row + dy))
                c = min(width - 1, max(0, column + dx))
                total += coverage[r][c]
        density = min(1.0, total / 9.0)
        line += bytes((int(255 - 215 * density), int(255 - 175 * density), int(255 - 95 * density)))
    rows.append(line)


def paint(x_min, y_min, x_max, y_max, colour):
    """Fill a box given in database units, at least one pixel wide."""
    x0 = int((x_min - die.xMin()) * scale)
    x1 = max(x0, int((x_max - die.xMin()) * scale))
    y0 = int((die.yMax() - y_max) * scale)
    y1 = max(y0, int((die.yMax() - y_min) * scale))
    for row in range(max(0, y0), min(height, y1 + 1)):
        for column in range(max(0, x0), min(width, x1 + 1)):
            rows[row][1 + 3 * column:4 + 3 * column] = bytes(colour)


# Draw the wires of the listed nets in black
marked = 0
if os.environ.get("VD_MARK_NETS"):
    with open(os.environ["VD_MARK_NETS"]) as handle:
        names = [line.strip() for line in handle if line.strip()]
    for name in names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit(f"layout_picture: {name} has no wires to draw")
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                paint(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), (0, 0, 0))
        marked += 1
# Draw the routing obstructions (the closed south strip) in purple, under the marked nets' wires
obstructions = 0
if os.environ.get("VD_OBSTRUCTIONS"):
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        paint(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (120, 0, 160))
        obstructions += 1
    if marked:
        for name in names:
            paths = odb.dbWirePathItr()
            paths.begin(block.findNet(name).getWire())
            path = odb.dbWirePath()
            piece = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(piece):
                    shape = piece.shape
                    paint(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), (0, 0, 0))
# Mark the spare cells, free in orange and used in red
used = set()
if os.environ.get("VD_SPARES_USED"):
    with open(os.environ["VD_SPARES_USED"]) as handle:
        used = {line.split()[0] for line in handle if line.strip()}
spares = 0
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        box = inst.getBBox()
        paint(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (200, 0, 0) if inst.getName() in used else (255, 150, 0))
        spares += 1

rows = [bytes(line) for line in rows]

# Write the PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(picture, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    file.write(chunk(b"IEND", b""))
print(f"layout_picture: {cells} logic cells, {spares} spares, {marked} marked nets, {obstructions} obstructions, "
      f"{width} x {height} pixels, "
      f"written to {picture}")
