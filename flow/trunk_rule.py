# ==============================================================================
# trunk_rule.py
# Clock trunk rule over the router's pin tapers
# ==============================================================================

"""Usage: openroad -python -exit flow/trunk_rule.py INPUT OUTPUT BOXES

The detailed router reaches a pin of a net on a non-default rule at the
default width, within three track pitches of the pin's access points, and
OpenROAD has no setting for it. The specification asks for the clock trunk's
double rule end to end. This step rewrites each clock_trunk net's wire with
the rule on every path above Metal1, the cell pins' layer, and writes the
rewritten database to OUTPUT. BOXES lists, in database units, an area round
each widened path for the DRC comparison that follows (flow/trunk_drc.tcl).
The wire's records are copied in order, patches (RECT) from the wire's raw
data, and every rewritten wire is decoded again and compared."""

import sys

import odb

RULE = "clock_trunk"
MARGIN_UM = 3.0

PATHS = ("PATH", "JUNCTION", "SHORT", "VWIRE")


def stop(message):
    print(f"trunk_rule: {message}")
    sys.exit(1)


def raw_rects(wire):
    """Each patch's four deltas in wire order: opcode 14 (RECT) and three operands."""
    return [[wire.getData(index + offset) for offset in range(4)]
            for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]


def decode(net):
    records = []
    rects = raw_rects(net.getWire())
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        junction = decoder.getJunctionId()
        if step == odb.dbWireDecoder.PATH:
            records.append(["PATH", decoder.getLayer(), decoder.getWireType(), None])
        elif step in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            kind = {odb.dbWireDecoder.JUNCTION: "JUNCTION", odb.dbWireDecoder.SHORT: "SHORT",
                    odb.dbWireDecoder.VWIRE: "VWIRE"}[step]
            records.append([kind, decoder.getJunctionValue(), decoder.getLayer(), decoder.getWireType(), None])
        elif step == odb.dbWireDecoder.RULE:
            records[-1][-1] = decoder.getRule()
        elif step == odb.dbWireDecoder.POINT:
            records.append(["POINT", junction, tuple(decoder.getPoint())])
        elif step == odb.dbWireDecoder.POINT_EXT:
            records.append(["POINT", junction, tuple(decoder.getPoint_ext())])
        elif step == odb.dbWireDecoder.TECH_VIA:
            records.append(["TECH_VIA", junction, decoder.getTechVia()])
        elif step == odb.dbWireDecoder.VIA:
            records.append(["VIA", junction, decoder.getVia()])
        elif step == odb.dbWireDecoder.ITERM:
            records.append(["ITERM", decoder.getITerm()])
        elif step == odb.dbWireDecoder.BTERM:
            records.append(["BTERM", decoder.getBTerm()])
        elif step == odb.dbWireDecoder.RECT:
            if not rects:
                stop(f"{net.getName()}: more patches decoded than found in the raw wire")
            records.append(["RECT", rects.pop(0)])
        else:
            stop(f"{net.getName()}: wire record {step} is not handled")
    if rects:
        stop(f"{net.getName()}: {len(rects)} patches of the raw wire were not decoded")
    return records


def encode(net, records):
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    junctions = {}
    for record in records:
        kind = record[0]
        # A path's rule is a last argument only where it has one
        rule = [record[-1]] if kind in PATHS and record[-1] else []
        if kind == "PATH":
            encoder.newPath(record[1], record[2], *rule)
        elif kind == "JUNCTION":
            encoder.newPath(junctions[record[1]], record[3], *rule)
        elif kind in ("SHORT", "VWIRE"):
            start = encoder.newPathShort if kind == "SHORT" else encoder.newPathVirtualWire
            start(junctions[record[1]], record[2], record[3], *rule)
        elif kind == "POINT":
            junctions[record[1]] = encoder.addPoint(*record[2])
        elif kind == "TECH_VIA":
            junctions[record[1]] = encoder.addTechVia(record[2])
        elif kind == "VIA":
            junctions[record[1]] = encoder.addVia(record[2])
        elif kind == "ITERM":
            encoder.addITerm(record[1])
        elif kind == "BTERM":
            encoder.addBTerm(record[1])
        elif kind == "RECT":
            encoder.addRect(*record[1])
    encoder.end()


def names(records):
    """Records with objects named and junction ids numbered in order, for
    comparison: a junction id is the record's place in the raw wire, which
    the added rules shift."""
    order = {}
    for record in records:
        if record[0] in ("POINT", "TECH_VIA", "VIA"):
            order[record[1]] = len(order)
    named = []
    for record in records:
        record = list(record)
        if record[0] in ("POINT", "TECH_VIA", "VIA", "JUNCTION", "SHORT", "VWIRE"):
            record[1] = order.get(record[1], -1)
        named.append([value.getName() if hasattr(value, "getName") else
                      (value.getId() if hasattr(value, "getId") else value) for value in record])
    return named


def merged(boxes):
    """Boxes that overlap become their union, until none overlaps."""
    boxes = list(boxes)
    changed = True
    while changed:
        changed = False
        result = []
        for box in boxes:
            for index, other in enumerate(result):
                if box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]:
                    result[index] = (min(box[0], other[0]), min(box[1], other[1]),
                                     max(box[2], other[2]), max(box[3], other[3]))
                    changed = True
                    break
            else:
                result.append(box)
        boxes = result
    return boxes


def main(arguments):
    if len(arguments) != 3:
        stop(__doc__.splitlines()[0])
    source, output, boxes_file = arguments
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    margin = int(MARGIN_UM * dbu)

    boxes = []
    widened_nets = widened_paths = 0
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None or rule.getName() != RULE or net.getWire() is None:
            continue
        records = decode(net)
        expected = []
        widened = []
        current = None
        for record in records:
            record = list(record)
            if record[0] in PATHS:
                layer = record[1] if record[0] == "PATH" else record[2]
                current = None
                if record[-1] is None and layer.getRoutingLevel() > 1:
                    layer_rule = rule.getLayerRule(layer)
                    if layer_rule is None:
                        stop(f"{RULE} has no {layer.getName()} entry")
                    record[-1] = layer_rule
                    current = []
                    widened.append(current)
            elif record[0] == "POINT" and current is not None:
                current.append(record[2][:2])
            expected.append(record)
        if not widened:
            continue
        encode(net, expected)
        if names(decode(net)) != names(expected):
            stop(f"{net.getName()}: the rewritten wire does not decode as written")
        widened_nets += 1
        widened_paths += len(widened)
        for points in widened:
            if points:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                boxes.append((min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))

    boxes = merged(boxes)
    odb.write_db(database, output)
    with open(boxes_file, "w") as handle:
        for box in boxes:
            handle.write(" ".join(str(value) for value in box) + "\n")
    print(f"TRUNK widened_nets {widened_nets} widened_paths {widened_paths} drc_boxes {len(boxes)}")


if __name__ == "__main__":
    main(sys.argv[1:])
