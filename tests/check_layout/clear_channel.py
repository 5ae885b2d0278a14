# ==============================================================================
# clear_channel.py
# Deliberate test bug: empties half of an engine channel
# ==============================================================================

# Usage: openroad -python -exit tests/check_layout/clear_channel.py DATABASE [FIRST SECOND]
# Removes every row and core cell from the far half of the channel between
# two engines (u_ve2 and u_ve3 unless named) and rewrites the database in
# place. The near half keeps its rows. check_layout must then fail on the
# channel's plain section.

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
        sys.exit(f"clear_channel: no {name} in {database}")
    box = inst.getBBox()
    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
west, east = sorted(boxes)
south, north = sorted(boxes, key=lambda box: box[1])

# Far half of the shared length: the north half between engines side by
# side, the east half between engines above each other
if east[0] >= west[2]:
    low, high = max(west[1], east[1]), min(west[3], east[3])
    area = (west[2], (low + high) // 2, east[0], high)
elif north[1] >= south[3]:
    low, high = max(south[0], north[0]), min(south[2], north[2])
    area = ((low + high) // 2, south[3], high, north[1])
else:
    sys.exit(f"clear_channel: {first} and {second} don't face each other")


def overlaps(box):
    return box.xMin() < area[2] and area[0] < box.xMax() and box.yMin() < area[3] and area[1] < box.yMax()


# Rows are cut at the area's sides, as the floorplan cuts them at a keep-out
cut_rows = 0
for row in [row for row in block.getRows() if overlaps(row.getBBox())]:
    site, orient, (x, y) = row.getSite(), row.getOrient(), row.getOrigin()
    name, right, width = row.getName(), row.getBBox().xMax(), site.getWidth()
    odb.dbRow_destroy(row)
    west_sites = (area[0] - x) // width
    if west_sites > 0:
        odb.dbRow_create(block, f"{name}_west", site, x, y, orient, "HORIZONTAL", west_sites, width)
    east_x = x + width * -(-(area[2] - x) // width)
    if right - east_x >= width:
        odb.dbRow_create(block, f"{name}_east", site, east_x, y, orient, "HORIZONTAL", (right - east_x) // width, width)
    cut_rows += 1

# Spare cells and their tie nets are dont_touch, and odb aborts on
# destroying them
cells = [inst for inst in block.getInsts() if inst.getMaster().isCore() and overlaps(inst.getBBox())]
for inst in cells:
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.isDoNotTouch():
            net.setDoNotTouch(False)
    odb.dbInst_destroy(inst)

odb.write_db(db, database)
print(f"clear_channel: {cut_rows} rows cut and {len(cells)} cells removed between {first} and {second}, "
      f"x {area[0] / dbu:.2f} to {area[2] / dbu:.2f}, y {area[1] / dbu:.2f} to {area[3] / dbu:.2f} in {database}")
