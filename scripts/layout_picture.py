# Draws the placed top with the placed lane inside each of its four placements, as a PNG.
# Run as: openroad -python -no_splash -exit scripts/layout_picture.py TOP.odb LANE.odb OUT.png
import struct
import sys
import zlib

import odb

top_path, lane_path, png_path = sys.argv[1:4]
scale = 1.7  # pixels per um

colors = {
    "die": (40, 40, 40),
    "lane": (120, 120, 120),
    "bank": (170, 190, 220),
    "flop": (210, 60, 60),
    "gate": (240, 150, 0),
    "buffer": (60, 90, 210),
    "logic": (70, 160, 70),
}


def kind_of(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "bank"
    if not master.isCore() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        return None
    if name.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("BUF", "INV", "HB")):
        return "buffer"
    return "logic"


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


top = load(top_path)
lane = load(lane_path)
units = top.getDbUnitsPerMicron()

# Lane contents in the lane's own coordinates
lane_shapes = []
for inst in lane.getInsts():
    kind = kind_of(inst)
    if kind:
        box = inst.getBBox()
        lane_shapes.append((kind, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))

die = top.getDieArea()
width = int(die.dx() / units * scale) + 1
height = int(die.dy() / units * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(kind, x0, y0, x1, y1, outline=False):
    left = int((x0 - die.xMin()) / units * scale)
    right = max(left + 1, int((x1 - die.xMin()) / units * scale))
    bottom = int((y0 - die.yMin()) / units * scale)
    top_edge = max(bottom + 1, int((y1 - die.yMin()) / units * scale))
    for y in range(max(bottom, 0), min(top_edge, height)):
        for x in range(max(left, 0), min(right, width)):
            if not outline or y in (bottom, top_edge - 1) or x in (left, right - 1):
                pixels[height - 1 - y][x] = colors[kind]


# Spine cells, then each lane placement with the lane's cells moved into place
for inst in top.getInsts():
    master = inst.getMaster()
    if master.getName() == lane.getName():
        transform = inst.getTransform()
        order = ["bank", "logic", "buffer", "gate", "flop"]
        for kind in order:
            for shape_kind, box in lane_shapes:
                if shape_kind == kind:
                    corners = [odb.Point(box[0], box[1]), odb.Point(box[2], box[3])]
                    for corner in corners:
                        transform.apply(corner)
                    xs = sorted(corner.x() for corner in corners)
                    ys = sorted(corner.y() for corner in corners)
                    fill(kind, xs[0], ys[0], xs[1], ys[1])
        box = inst.getBBox()
        fill("lane", box.xMin(), box.yMin(), box.xMax(), box.yMax(), outline=True)
        continue
    kind = kind_of(inst)
    if kind:
        box = inst.getBBox()
        fill(kind, box.xMin(), box.yMin(), box.xMax(), box.yMax())
fill("die", die.xMin(), die.yMin(), die.xMax(), die.yMax(), outline=True)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
