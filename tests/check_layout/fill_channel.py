# ==============================================================================
# fill_channel.py
# Test input: rows over the whole of an engine channel
# ==============================================================================

# Usage: openroad -python -exit tests/check_layout/fill_channel.py DATABASE [FIRST SECOND]
# Adds rows wherever the channel between two engines (u_ve2 and u_ve3
# unless named) has none, on the grid of the existing rows, and rewrites the
# database in place. check_layout must then pass on that channel.

import sys

import odb

database = sys.argv[1]
first, second = sys.argv[2:4] if len(sys.argv) > 3 else ("u_ve2", "u_ve3")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

boxes = []
for name in (first, second):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"fill_channel: no {name} in {database}")
    box = inst.getBBox()
    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
west, east = sorted(boxes)
south, north = sorted(boxes, key=lambda box: box[1])
if east[0] >= west[2]:
    area = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
elif north[1] >= south[3]:
    area = (max(south[0], north[0]), south[3], min(south[2], north[2]), north[1])
else:
    sys.exit(f"fill_channel: {first} and {second} don't face each other")

rows = list(block.getRows())
if not rows:
    sys.exit(f"fill_channel: {database} has no rows")
reference = rows[0]
site = reference.getSite()
width, height = site.getWidth(), site.getHeight()
base_x, base_y = reference.getOrigin()
flipped = {"R0": "MX", "MX": "R0"}[reference.getOrient()]

# Each free stretch of a row slot inside the area gets a row of whole sites
added = 0
slot = -(-(area[1] - base_y) // height)
while base_y + (slot + 1) * height <= area[3]:
    y = base_y + slot * height
    taken = sorted((row.getBBox().xMin(), row.getBBox().xMax()) for row in rows
                   if row.getBBox().yMin() < y + height and y < row.getBBox().yMax())
    reach = area[0]
    for low, high in taken + [(area[2], area[2])]:
        start = base_x + width * -(-(reach - base_x) // width)
        sites = (min(low, area[2]) - start) // width
        if sites > 0:
            orient = reference.getOrient() if slot % 2 == 0 else flipped
            odb.dbRow_create(block, f"FILL_{slot}_{added}", site, start, y, orient, "HORIZONTAL", sites, width)
            added += 1
        reach = max(reach, high)
    slot += 1

odb.write_db(db, database)
print(f"fill_channel: {added} rows added between {first} and {second}, "
      f"x {area[0] / dbu:.2f} to {area[2] / dbu:.2f}, y {area[1] / dbu:.2f} to {area[3] / dbu:.2f} in {database}")
