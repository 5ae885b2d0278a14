# ==============================================================================
# crowd.py
# Puts another net's wire beside a clock trunk wire
# ==============================================================================

"""Usage: openroad -python -exit tests/clock_trunks/crowd.py DATABASE

A new net gets one wire, on the layer of the clock port net's first wire
segment above Metal1, alongside it at the layer's minimum spacing: legal for
the kit, but inside the trunk rule's double spacing. The database is
written back in place."""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
net = block.findBTerm("clk").getNet()

iterator = odb.dbWirePathItr()
iterator.begin(net.getWire())
path, shape = odb.dbWirePath(), odb.dbWirePathShape()
while iterator.getNextPath(path):
    while iterator.getNextShape(shape):
        box = shape.shape
        if box.isVia() or box.getTechLayer().getRoutingLevel() < 2:
            continue
        layer = box.getTechLayer()
        if max(box.getDX(), box.getDY()) < 4 * layer.getWidth():
            continue
        offset = layer.getSpacing() + layer.getWidth() // 2
        crowd = odb.dbNet_create(block, "crowd_fault")
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(crowd))
        encoder.newPath(layer, "ROUTED")
        if box.getDX() >= box.getDY():
            y = box.yMax() + offset
            encoder.addPoint(box.xMin(), y)
            encoder.addPoint(box.xMax(), y)
        else:
            x = box.xMax() + offset
            encoder.addPoint(x, box.yMin())
            encoder.addPoint(x, box.yMax())
        encoder.end()
        odb.write_db(database, sys.argv[1])
        print(f"crowd: crowd_fault on {layer.getName()} beside {net.getName()} at the minimum spacing")
        sys.exit(0)
print(f"crowd: {net.getName()} has no wire segment above Metal1")
sys.exit(1)
