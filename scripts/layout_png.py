# ----------------------------------------------------------------------------
# layout_png.py  Placement picture of a database for the run records
# ----------------------------------------------------------------------------
# openroad -python -exit scripts/layout_png.py DATABASE PICTURE [WIDTH]

import struct
import sys
import zlib

import odb

COLOURS = {
    "region":   (255, 230, 160),
    "blockage": (60, 60, 60),
    "macro":    (110, 110, 200),
    "cell":     (40, 150, 40),
    "region_cell": (210, 60, 60),
    "clamp":    (230, 140, 0),
    "pin":      (0, 0, 0),
}

database_path, picture_path = sys.argv[1], sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 700

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width_px / max(die.dx(), die.dy())
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
image = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]


def fill(kind, box, outline=False):
    colour = bytes(COLOURS[kind])
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(int((box.xMax() - die.xMin()) * scale), x0 + 1)
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(int((box.yMax() - die.yMin()) * scale), y0 + 1)
    for y in range(max(0, y0), min(height, y1)):
        row = image[height - 1 - y]
        for x in range(max(0, x0), min(width, x1)):
            if outline and y not in (y0, y1 - 1) and x not in (x0, x1 - 1):
                continue
            row[3 * x:3 * x + 3] = colour


# regions, then placement blockages, then instances by kind
for region in block.getRegions():
    for box in region.getBoundaries():
        fill("region", box)
for blockage in block.getBlockages():
    fill("blockage", blockage.getBBox())
region_insts = set()
for region in block.getRegions():
    for inst in region.getRegionInsts():
        region_insts.add(inst.getName())
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        continue
    box = inst.getBBox()
    if master.isBlock():
        fill("macro", box, outline=True)
    elif "u_evt_iso" in inst.getName():
        fill("clamp", box)
    elif inst.getName() in region_insts or inst.getName().startswith("u_evt/"):
        fill("region_cell", box)
    else:
        fill("cell", box)
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            fill("pin", shape)

raw = b"".join(b"\x00" + bytes(row) for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"wrote {picture_path}: {width} x {height} pixels")
