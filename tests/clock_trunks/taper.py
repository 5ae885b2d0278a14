# ==============================================================================
# taper.py
# Takes the rule off one wire path of a clock trunk net
# ==============================================================================

"""Usage: openroad -python -exit tests/clock_trunks/taper.py DATABASE

The first path above Metal1 of the clock port's net that carries the
clock_trunk rule and has a segment loses its rule, as a router's taper at a
pin would. The database is written back in place."""

import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
import trunk_rule  # noqa: E402

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
net = block.findBTerm("clk").getNet()
records = trunk_rule.decode(net)
for index, record in enumerate(records):
    if record[0] != "PATH" or record[-1] is None or record[1].getRoutingLevel() < 2:
        continue
    points = [other for other in records[index + 1:index + 3] if other[0] == "POINT"]
    if len(points) == 2:
        record[-1] = None
        trunk_rule.encode(net, records)
        odb.write_db(database, sys.argv[1])
        print(f"taper: {net.getName()} path {index} on {record[1].getName()} at the default width")
        sys.exit(0)
print(f"taper: {net.getName()} has no path with a rule and a segment")
sys.exit(1)
