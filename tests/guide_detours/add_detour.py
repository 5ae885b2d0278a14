# ==============================================================================
# add_detour.py
# Deliberate test bug: sends one net's guides round the die
# ==============================================================================

# Usage: openroad -python -exit tests/guide_detours/add_detour.py DATABASE
# Rewrites the database in place. The first signal net with guides gets a
# further guide along the die's full width, so guide_detours must fail on it.

import sys

import odb

database = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()

for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    guides = list(net.getGuides())
    if not guides:
        continue
    first = guides[0].getBox()
    layer = guides[0].getLayer()
    odb.dbGuide.create(net, layer, layer,
                       odb.Rect(die.xMin(), first.yMin(), die.xMax(), first.yMin() + first.dy()), False)
    print(f"add_detour: {net.getName()} has a guide across the die in {database}")
    break

odb.write_db(db, database)
