# ==============================================================================
# trunk_rule.py
# Clock trunk rule over the router's pin tapers
# ==============================================================================

"""Usage: openroad -python -exit flow/trunk_rule.py widen INPUT OUTPUT
       openroad -python -exit flow/trunk_rule.py restore INPUT OUTPUT WIDENED

The detailed router reaches a pin of a net on a non-default rule at the
default width, within three track pitches of the pin's access points, and
lets other nets pass that wire at the default spacing. OpenROAD has no
setting for it. The specification asks for the clock trunk's double width
and spacing end to end.

widen rewrites each clock_trunk net's wire with the rule on every path above
Metal1, the cell pins' layer, and measures the clearance of every trunk shape
to every other shape on its layer. A routed net closer than the rule's
spacing loses its wire, to be routed again. A shape that cannot move (a
supply wire, another cell's pin or obstruction, another trunk net) closer
than that, or a trunk shape inside a block's obstruction outside the pin,
stops the step. For the router's session the trunk nets become special
nets, with their shapes as special wires and obstructions round them out to
the rule's spacing, since the router reads a regular wire at the default
width and rewrites the rule's nets that it finds.

restore takes the routed database back: the trunk nets' special wires must
be as widen wrote them (WIDENED), the nets become regular nets again with the
wires that widen wrote, the obstructions go, and no shape may be closer to a
trunk shape than the rule's spacing."""

import sys
from collections import defaultdict

import odb

RULE = "clock_trunk"
PATHS = ("PATH", "JUNCTION", "SHORT", "VWIRE")

# Grid of the clearance search, in database units
BUCKET = 20000

# Manufacturing grid, in database units
GRID = 5


def stop(message):
    print(f"trunk_rule: {message}")
    sys.exit(1)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def trunk_nets(block):
    return [net for net in block.getNets()
            if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == RULE]


# ------------------------------------------------------------------------------
# Wire records
# ------------------------------------------------------------------------------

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


def transfer(records, block, rule):
    """Records decoded in another database, with each object found by name
    in block. A path's rule becomes the net's own rule on that layer."""
    tech = block.getDataBase().getTech()
    moved = []
    for record in records:
        record = list(record)
        kind = record[0]
        if kind in PATHS:
            place = 1 if kind == "PATH" else 2
            record[place] = tech.findLayer(record[place].getName())
            if record[-1] is not None:
                record[-1] = rule.getLayerRule(record[place])
        elif kind == "TECH_VIA":
            record[2] = tech.findVia(record[2].getName())
        elif kind == "VIA":
            record[2] = block.findVia(record[2].getName())
        elif kind == "ITERM":
            record[1] = block.findInst(record[1].getInst().getName()).findITerm(record[1].getMTerm().getName())
        elif kind == "BTERM":
            record[1] = block.findBTerm(record[1].getName())
        if any(value is None for value in record[1:-1]):
            stop(f"{kind} of a held wire is not found in the routed database")
        moved.append(record)
    return moved


def special_boxes(net):
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            via = box.getTechVia() or box.getBlockVia() if box.isVia() else None
            boxes.append((via.getName() if via else box.getTechLayer().getName(),
                          box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(boxes)


def widen(net):
    """Every path above Metal1 on the rule; the number of paths changed."""
    rule = net.getNonDefaultRule()
    records = decode(net)
    widened = 0
    for record in records:
        if record[0] in PATHS and record[-1] is None:
            layer = record[1] if record[0] == "PATH" else record[2]
            if layer.getRoutingLevel() > 1:
                layer_rule = rule.getLayerRule(layer)
                if layer_rule is None:
                    stop(f"{RULE} has no {layer.getName()} entry")
                record[-1] = layer_rule
                widened += 1
    if widened:
        encode(net, records)
        if names(decode(net)) != names(records):
            stop(f"{net.getName()}: the rewritten wire does not decode as written")
    return widened


# ------------------------------------------------------------------------------
# Shapes and clearances
# ------------------------------------------------------------------------------

def wire_shapes(net):
    """(layer, rect) of each wire and via metal shape, and (via, origin) of each via."""
    rects, vias = [], []
    iterator = odb.dbWirePathItr()
    iterator.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                bounds = via.getBBox()
                dx, dy = box.xMin() - bounds.xMin(), box.yMin() - bounds.yMin()
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer.getType() == "ROUTING":
                        rects.append((layer, (part.xMin() + dx, part.yMin() + dy, part.xMax() + dx, part.yMax() + dy)))
                vias.append((via, (shape.point.x(), shape.point.y())))
            else:
                rects.append((box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    rects.extend(patch_shapes(net))
    return rects, vias


def patch_shapes(net):
    """(layer, rect) of each patch, which the path iterator leaves out: the
    router's patches for minimum area, drawn at the point before them on
    the layer that the path has reached there."""
    shapes = []
    layer = None
    point = None
    for record in decode(net):
        kind = record[0]
        if kind == "PATH":
            layer = record[1]
        elif kind in ("JUNCTION", "SHORT", "VWIRE"):
            layer = record[2]
        elif kind == "POINT":
            point = record[2]
        elif kind in ("TECH_VIA", "VIA"):
            via = record[2]
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        elif kind == "RECT":
            if layer is None or point is None:
                stop(f"{net.getName()}: a patch comes before any point")
            x1, y1, x2, y2 = record[1]
            x, y = point[0], point[1]
            shapes.append((layer, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))))
    return shapes


def transformed(transform, box):
    low = odb.Point(box.xMin(), box.yMin())
    high = odb.Point(box.xMax(), box.yMax())
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))


class Index:
    """Shapes by layer in square buckets; each entry is (owner, rect)."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, owner, rect):
        for x in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for y in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                self.buckets[(layer, x, y)].append((owner, rect))

    def near(self, layer, rect, reach):
        seen = set()
        for x in range((rect[0] - reach) // BUCKET, (rect[2] + reach) // BUCKET + 1):
            for y in range((rect[1] - reach) // BUCKET, (rect[3] + reach) // BUCKET + 1):
                for entry in self.buckets.get((layer, x, y), ()):
                    if id(entry) not in seen:
                        seen.add(id(entry))
                        yield entry


def gap(first, second):
    dx = max(0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0, max(first[1], second[1]) - min(first[3], second[3]))
    return (dx * dx + dy * dy) ** 0.5


def overlap(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]),
            min(first[2], second[2]), min(first[3], second[3]))


def inside(rect, outer):
    return outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3]


def index_block(block, trunks):
    """Every shape above Metal1: routed nets, supply wires, cell pins and
    obstructions. Owners: ("net", name), ("trunk", name), ("supply", name),
    ("pin", instance/pin, net name), ("obstruction", instance)."""
    index = Index()
    trunk_names = {net.getName() for net in trunks}
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and box.getTechLayer().getRoutingLevel() > 1:
                        index.add(box.getTechLayer().getName(), ("supply", net.getName()),
                                  (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            continue
        if net.getWire() is None:
            continue
        kind = "trunk" if net.getName() in trunk_names else "net"
        for layer, rect in wire_shapes(net)[0]:
            if layer.getRoutingLevel() > 1:
                index.add(layer.getName(), (kind, net.getName()), rect)

    # Masters' shapes above Metal1, found once each
    upper = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in upper:
            obstructions = [box for box in master.getObstructions()
                            if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > 1]
            pins = {term.getName(): [box for pin in term.getMPins() for box in pin.getGeometry()
                                     if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > 1]
                    for term in master.getMTerms()}
            upper[master.getName()] = (obstructions, {name: boxes for name, boxes in pins.items() if boxes})
        obstructions, pins = upper[master.getName()]
        if not obstructions and not pins:
            continue
        transform = inst.getTransform()
        for box in obstructions:
            index.add(box.getTechLayer().getName(), ("obstruction", inst.getName()), transformed(transform, box))
        for term_name, boxes in pins.items():
            iterm = inst.findITerm(term_name)
            net_name = iterm.getNet().getName() if iterm is not None and iterm.getNet() is not None else ""
            for box in boxes:
                index.add(box.getTechLayer().getName(), ("pin", f"{inst.getName()}/{term_name}", net_name),
                          transformed(transform, box))
    return index


def clearances(block, trunks, index):
    """Routed nets to route again, faults that routing cannot mend, the
    shapes that enter a block's obstruction beside their pin, with the pin,
    and the shapes within the rule's spacing of their own block's
    obstruction short of the pin, with the obstruction and the spacing."""
    dbu = block.getDbUnitsPerMicron()
    reroute = {}
    faults = []
    entries = []
    approaches = []
    for net in trunks:
        rule = net.getNonDefaultRule()
        own_insts = {iterm.getInst().getName() for iterm in net.getITerms()}
        for layer, rect in wire_shapes(net)[0]:
            if layer.getRoutingLevel() <= 1:
                continue
            spacing = rule.getLayerRule(layer).getSpacing()
            where = f"{layer.getName()} ({rect[0] / dbu:.2f}, {rect[1] / dbu:.2f})"
            for owner, other in index.near(layer.getName(), rect, spacing):
                kind = owner[0]
                if owner[:2] == ("trunk", net.getName()):
                    continue
                if kind == "pin" and owner[2] == net.getName():
                    continue
                distance = gap(rect, other)
                if distance >= spacing:
                    continue
                if kind == "obstruction" and owner[1] in own_insts:
                    # A block's obstruction covers its pins: a shape on the
                    # net's own pin may enter it only within the pin
                    pins = [pin for pin_owner, pin in index.near(layer.getName(), rect, 0)
                            if pin_owner[0] == "pin" and pin_owner[2] == net.getName()
                            and pin_owner[1].split("/")[0] == owner[1] and gap(rect, pin) == 0]
                    if pins:
                        clipped = overlap(rect, other)
                        # Shapes that only touch count as joined
                        if clipped[0] <= clipped[2] and clipped[1] <= clipped[3] \
                                and not any(inside(clipped, pin) for pin in pins):
                            faults.append(f"{net.getName()} enters {owner[1]}'s obstruction beside its pin at {where}")
                            entries.append((net, layer, rect, pins[0]))
                        continue
                    approaches.append((net, layer, rect, other, spacing))
                if kind == "net":
                    reroute.setdefault(owner[1], f"{distance / dbu:.3f} um from {net.getName()} at {where}")
                else:
                    faults.append(f"{net.getName()} {distance / dbu:.3f} um from {kind} {owner[1]} at {where}, "
                                  f"rule spacing {spacing / dbu:g} um")
    return reroute, sorted(set(faults)), entries, approaches


def recenter(net, layer, rect, pin):
    """The router reaches a block's pin at its access point, which need not
    be the pin's centre, so the widened wire can stand out of a pin that is
    as wide as the rule. The wire's points on that segment move onto the
    pin's centre line, if no via stands on them and every path stays
    straight. Returns whether it moved them."""
    rule_width = net.getNonDefaultRule().getLayerRule(layer).getWidth()
    horizontal = rect[2] - rect[0] >= rect[3] - rect[1]
    axis = 1 if horizontal else 0
    if min(pin[2] - pin[0], pin[3] - pin[1]) < rule_width:
        return False
    old = (rect[axis] + rect[axis + 2]) // 2
    new = (pin[axis] + pin[axis + 2]) // 2
    low, high = rect[1 - axis], rect[3 - axis]

    records = decode(net)
    # Points on the layer, and the segments between them, that lie on the
    # old centre line
    by_junction = {}
    on_line = {}
    links = []
    current, last = None, None
    for index, record in enumerate(records):
        if record[0] == "PATH":
            current, last = record[1], None
        elif record[0] in ("JUNCTION", "SHORT", "VWIRE"):
            current, last = record[2], by_junction.get(record[1])
        elif record[0] in ("TECH_VIA", "VIA"):
            current, last = None, None
        elif record[0] == "POINT":
            by_junction[record[1]] = index
            point = record[2]
            if point[axis] == old:
                following = records[index + 1][0] if index + 1 < len(records) else ""
                on_line[index] = (current == layer and following not in ("TECH_VIA", "VIA"))
                if last is not None and last in on_line:
                    links.append((last, index))
            last = index

    # The segment's points, and every point joined to them along the line
    moved = {index for index in on_line if low <= records[index][2][1 - axis] <= high}
    growing = True
    while growing:
        growing = False
        for first, second in links:
            if (first in moved) != (second in moved):
                moved |= {first, second}
                growing = True
    if not all(on_line[index] for index in moved):
        return False
    if not moved:
        return False
    for index in moved:
        point = list(records[index][2])
        point[axis] = new
        records[index][2] = tuple(point)

    if not straight(records):
        return False
    encode(net, records)
    if names(decode(net)) != names(records):
        stop(f"{net.getName()}: the recentred wire does not decode as written")
    return True


def pull_back(net, layer, rect, obstruction, spacing):
    """Where the router jogs onto a block pin's access point short of the
    block, the widened jog and the segment into it can stand within the
    rule's spacing of the block's obstruction beside the pin. The wire's
    points on the segment's centre line nearest the block move away from it
    until the segment clears the obstruction, if no via stands on them and
    every path stays straight. Returns whether it moved them."""
    half = net.getNonDefaultRule().getLayerRule(layer).getWidth() // 2
    if rect[2] <= obstruction[0]:
        axis, line, shift = 0, rect[2] - half, rect[2] - obstruction[0] + spacing
        shift = -shift
    elif rect[0] >= obstruction[2]:
        axis, line, shift = 0, rect[0] + half, obstruction[2] - rect[0] + spacing
    elif rect[3] <= obstruction[1]:
        axis, line, shift = 1, rect[3] - half, rect[3] - obstruction[1] + spacing
        shift = -shift
    elif rect[1] >= obstruction[3]:
        axis, line, shift = 1, rect[1] + half, obstruction[3] - rect[1] + spacing
    else:
        return False
    shift = (1 if shift > 0 else -1) * -(-abs(shift) // GRID) * GRID
    low, high = rect[1 - axis], rect[3 - axis]

    records = decode(net)
    moved = []
    current = None
    for index, record in enumerate(records):
        if record[0] == "PATH":
            current = record[1]
        elif record[0] in ("JUNCTION", "SHORT", "VWIRE"):
            current = record[2]
        elif record[0] in ("TECH_VIA", "VIA"):
            current = None
        elif record[0] == "POINT":
            point = record[2]
            if point[axis] == line and low <= point[1 - axis] <= high:
                following = records[index + 1][0] if index + 1 < len(records) else ""
                if current != layer or following in ("TECH_VIA", "VIA"):
                    return False
                moved.append(index)
    if not moved:
        return False
    for index in moved:
        point = list(records[index][2])
        point[axis] += shift
        records[index][2] = tuple(point)

    if not straight(records):
        return False
    encode(net, records)
    if names(decode(net)) != names(records):
        stop(f"{net.getName()}: the pulled-back wire does not decode as written")
    return True


def straight(records):
    """Whether every path runs along one axis from point to point."""
    places = {record[1]: record[2][:2] for record in records if record[0] == "POINT"}
    last = None
    for record in records:
        if record[0] == "PATH":
            last = None
        elif record[0] in ("JUNCTION", "SHORT", "VWIRE"):
            last = places.get(record[1])
        elif record[0] == "POINT":
            point = record[2][:2]
            if last is not None and point[0] != last[0] and point[1] != last[1]:
                return False
            last = point
    return True


# ------------------------------------------------------------------------------
# Trunk nets held as special nets
# ------------------------------------------------------------------------------

def keepouts(net):
    """The router keeps only the layer's spacing to a special wire, and to an
    obstruction the spacing of a wire of the minimum width. Above Metal1 each
    trunk shape gets an obstruction grown by what the rule's spacing adds to
    the layer's, which holds the rule's spacing for every net routed beside
    it."""
    rule = net.getNonDefaultRule()
    shapes = []
    for layer, rect in wire_shapes(net)[0]:
        if layer.getRoutingLevel() > 1:
            grow = rule.getLayerRule(layer).getSpacing() - layer.getSpacing()
            shapes.append((layer, (rect[0] - grow, rect[1] - grow, rect[2] + grow, rect[3] + grow)))
    return shapes


def hold(net):
    """The net's shapes as special wires, so that the router keeps them, with
    their keep-outs."""
    block = net.getBlock()
    rects, vias = wire_shapes(net)
    swire = odb.dbSWire_create(net, "ROUTED")
    for layer, rect in rects:
        width, height = rect[2] - rect[0], rect[3] - rect[1]
        # The router takes a special wire's width from its even side
        if width % 2 and height % 2:
            stop(f"{net.getName()}: a {layer.getName()} shape has two odd sides")
        if height % 2 == 0 and (width % 2 or height <= width):
            direction = odb.dbSBox.HORIZONTAL
        else:
            direction = odb.dbSBox.VERTICAL
        odb.dbSBox_create(swire, layer, *rect, "NONE", direction)
    for via, origin in vias:
        odb.dbSBox_create(swire, via, *origin, "NONE")
    for layer, rect in keepouts(net):
        odb.dbObstruction_create(block, layer, *rect)
    # The router checks a special net's guides against pins that it no
    # longer routes to (DRT-0218)
    net.clearGuides()
    net.setSpecial()


def release(net, block):
    """The net's special wires and keep-outs removed; the number of
    keep-outs not found."""
    wanted = {(layer.getName(),) + rect for layer, rect in keepouts(net)}
    for obstruction in list(block.getObstructions()):
        box = obstruction.getBBox()
        key = (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if key in wanted:
            wanted.discard(key)
            odb.dbObstruction_destroy(obstruction)
    net.destroySWires()
    net.clearSpecial()
    return len(wanted)


# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

def step_widen(source, output):
    database, block = load(source)
    trunks = trunk_nets(block)
    widened_nets = widened_paths = 0
    for net in trunks:
        if net.getWire() is None:
            stop(f"{net.getName()} is not routed")
        paths = widen(net)
        widened_nets += paths > 0
        widened_paths += paths

    index = index_block(block, trunks)
    reroute, faults, entries, approaches = clearances(block, trunks, index)
    recentred = 0
    for net, layer, rect, pin in entries:
        recentred += recenter(net, layer, rect, pin)
    if recentred:
        index = index_block(block, trunks)
        reroute, faults, entries, approaches = clearances(block, trunks, index)
    pulled = 0
    for net, layer, rect, obstruction, spacing in approaches:
        pulled += pull_back(net, layer, rect, obstruction, spacing)
    if pulled:
        index = index_block(block, trunks)
        reroute, faults, entries, approaches = clearances(block, trunks, index)
    print(f"TRUNK recentred_segments {recentred} pulled_back_segments {pulled}")
    for name, reason in sorted(reroute.items()):
        print(f"TRUNK reroute {name}: {reason}")
    for fault in faults:
        print(f"TRUNK fault {fault}")
    print(f"TRUNK widened_nets {widened_nets} widened_paths {widened_paths} "
          f"reroute_nets {len(reroute)} faults {len(faults)}")
    if faults:
        return

    for name in reroute:
        odb.dbWire_destroy(block.findNet(name).getWire())
    for net in trunks:
        hold(net)
    odb.write_db(database, output)


def step_restore(source, output, widened_source):
    database, block = load(source)
    _, widened_block = load(widened_source)
    trunks = trunk_nets(block)
    changed = []
    for net in trunks:
        reference = widened_block.findNet(net.getName())
        if not net.isSpecial() or special_boxes(net) != special_boxes(reference):
            changed.append(net.getName())
            continue
        # The router drops a special net's regular wire, so the held wire is
        # written again from the database that held it
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        odb.dbWire_create(net)
        records = transfer(decode(reference), block, net.getNonDefaultRule())
        encode(net, records)
        if release(net, block):
            stop(f"{net.getName()}: keep-outs of the held wire are missing")
        if names(decode(net)) != names(decode(reference)):
            stop(f"{net.getName()}: the restored wire does not decode as held")
    if changed:
        stop(f"the router changed the held trunk nets {' '.join(changed)}")

    index = index_block(block, trunks)
    reroute, faults, _, _ = clearances(block, trunks, index)
    for name, reason in sorted(reroute.items()):
        print(f"TRUNK left {name}: {reason}")
    for fault in faults:
        print(f"TRUNK fault {fault}")
    print(f"TRUNK held_nets {len(trunks)} unchanged, nets_within_spacing {len(reroute)} faults {len(faults)}")
    if reroute or faults:
        return
    odb.write_db(database, output)


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "widen":
        step_widen(*arguments[1:])
    elif len(arguments) == 4 and arguments[0] == "restore":
        step_restore(*arguments[1:])
    else:
        stop(__doc__.splitlines()[0])


if __name__ == "__main__":
    main(sys.argv[1:])
