# ==============================================================================
# make_case.py
# One gate on a long Metal4 wire, with or without diode
# ==============================================================================

# Usage: $PYTHON_EXE tests/antenna_gds/make_case.py CASE GDS [DEF]
# CASE is one of:
#   no_diode      the gate alone on its wire, over 200 times the gate area
#   diode_metal5  the same with an n+ diode joined to the net only on Metal5
#   diode_metal1  the same diode joined on Metal1 beside the gate
#   ratio_210     no diode, the wire cut to a cumulative ratio of 210
#   ratio_230     no diode, the wire cut to a cumulative ratio of 230
# The layer numbers come from the kit's layer definitions of its DRC decks.
# The top cell antenna_case holds the transistor as instance u_gate of cell
# antenna_gate, which has an outline as the kit's cells do. The DEF, if named,
# places u_gate so that the check can name it.

import os
import re
import sys
from pathlib import Path

import klayout.db as kdb

CASES     = ("no_diode", "diode_metal5", "diode_metal1", "ratio_210", "ratio_230")
TOP_CELL  = "antenna_case"
GATE_CELL = "antenna_gate"
INSTANCE  = "u_gate"

# The deck does not read outlines: the kit's cells draw theirs on 189/4
OUTLINE = (189, 4)

# Shapes in um: x1, y1, x2, y2
GATE_OUTLINE   = (-0.50, -0.50, 1.50, 1.50)
ACTIVE         = (0.00, 0.00, 1.00, 0.50)
GATE_POLY      = (0.435, -0.18, 0.565, 1.00)
POLY_PAD       = (0.30, 0.80, 0.70, 1.20)
GATE_CONTACT   = (0.42, 0.92, 0.58, 1.08)
GATE_PAD       = (0.25, 0.75, 0.75, 1.25)
GATE_VIA       = (0.405, 0.905, 0.595, 1.095)
GATE_WIRE      = (0.25, 0.90, 400.00, 1.10)

DIODE_ACTIVE   = (5.00, 3.00, 6.00, 5.00)
DIODE_CONTACTS = ((5.42, 3.62, 5.58, 3.78), (5.42, 4.22, 5.58, 4.38))
DIODE_PAD      = (4.90, 3.50, 6.10, 4.50)
DIODE_VIA      = (5.405, 3.905, 5.595, 4.095)
JOIN_METAL1    = ((0.50, 0.75, 5.40, 1.25), (4.90, 0.75, 5.40, 3.60))
JOIN_METAL5    = (5.25, 0.75, 5.75, 4.25)
JOIN_VIA4      = (5.405, 0.905, 5.595, 1.095)

VIA_STACK = (("via1_drw", "metal2_drw"), ("via2_drw", "metal3_drw"), ("via3_drw", "metal4_drw"))

if len(sys.argv) not in (3, 4) or sys.argv[1] not in CASES:
    sys.exit(f"usage: make_case.py {{{'|'.join(CASES)}}} GDS [DEF]")
case, gds = sys.argv[1], Path(sys.argv[2])
def_path = Path(sys.argv[3]) if len(sys.argv) == 4 else None

# A cut wire ends where Metal1 to Metal4 sum to the case's ratio: the gate's
# pad on each layer, and the wire beyond the Metal4 pad
gate_area = (GATE_POLY[2] - GATE_POLY[0]) * (ACTIVE[3] - ACTIVE[1])
pad_area = (GATE_PAD[2] - GATE_PAD[0]) * (GATE_PAD[3] - GATE_PAD[1])
wire_width = GATE_WIRE[3] - GATE_WIRE[1]
if case.startswith("ratio_"):
    target = float(case.split("_")[1])
    end = GATE_PAD[2] + (target * gate_area - 4 * pad_area) / wire_width
    GATE_WIRE = (GATE_WIRE[0], GATE_WIRE[1], round(end, 3), GATE_WIRE[3])


# ------------------------------------------------------------------------------
# Kit layers
# ------------------------------------------------------------------------------

if not os.environ.get("PDK_ROOT"):
    sys.exit("make_case: PDK_ROOT is not set")
definitions = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/layers_def.drc"
if not definitions.is_file():
    sys.exit(f"make_case: {definitions} is missing")
numbers = dict((name, (int(layer), int(datatype))) for name, layer, datatype in
               re.findall(r"^(\w+) = (?:get_polygons|polygons)\((\d+), (\d+)\)", definitions.read_text(), re.M))
needed = ["activ_drw", "gatpoly_drw", "cont_drw", "metal1_drw", "via4_drw", "metal5_drw", "recog_diode"]
needed += [name for pair in VIA_STACK for name in pair]
missing = [name for name in needed if name not in numbers]
if missing:
    sys.exit(f"make_case: {definitions} defines no {', '.join(missing)}")

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell(TOP_CELL)
gate_cell = layout.create_cell(GATE_CELL)
top.insert(kdb.CellInstArray(gate_cell.cell_index(), kdb.Trans()))
gate_cell.shapes(layout.layer(*OUTLINE)).insert(kdb.DBox(*GATE_OUTLINE))


def draw(name, box, cell=top):
    index = layout.layer(*numbers[name])
    cell.shapes(index).insert(kdb.DBox(*box))


# ------------------------------------------------------------------------------
# Gate and its wire
# ------------------------------------------------------------------------------

# The transistor's source and drain have no contact, so nothing but the
# diode can discharge the net
draw("activ_drw", ACTIVE, gate_cell)
draw("gatpoly_drw", GATE_POLY, gate_cell)
draw("gatpoly_drw", POLY_PAD, gate_cell)
draw("cont_drw", GATE_CONTACT, gate_cell)
draw("metal1_drw", GATE_PAD, gate_cell)
for via, metal in VIA_STACK:
    draw(via, GATE_VIA)
    draw(metal, GATE_PAD)
draw("metal4_drw", GATE_WIRE)


# ------------------------------------------------------------------------------
# Diode
# ------------------------------------------------------------------------------

# n+ active outside NWell under the diode recognition layer, 2.0 um2 as in
# the kit's antenna cell
if case != "no_diode":
    draw("activ_drw", DIODE_ACTIVE)
    draw("recog_diode", DIODE_ACTIVE)
    for contact in DIODE_CONTACTS:
        draw("cont_drw", contact)
    draw("metal1_drw", DIODE_PAD)

if case == "diode_metal1":
    for box in JOIN_METAL1:
        draw("metal1_drw", box)

# The diode's own stack reaches Metal4, then Metal5 crosses to the wire
if case == "diode_metal5":
    for via, metal in VIA_STACK:
        draw(via, DIODE_VIA)
        draw(metal, DIODE_PAD)
    draw("via4_drw", DIODE_VIA)
    draw("via4_drw", JOIN_VIA4)
    draw("metal5_drw", JOIN_METAL5)

gds.parent.mkdir(parents=True, exist_ok=True)
layout.write(str(gds))


# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

if def_path:
    corner = [round(value * 1000) for value in GATE_OUTLINE[:2]]
    def_path.write_text("\n".join([
        "VERSION 5.8 ;",
        f"DESIGN {TOP_CELL} ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( -1000 -1000 ) ( {round(GATE_WIRE[2] * 1000) + 1000} 6000 ) ;",
        "COMPONENTS 1 ;",
        f"    - {INSTANCE} {GATE_CELL} + PLACED ( {corner[0]} {corner[1]} ) N ;",
        "END COMPONENTS",
        "END DESIGN",
    ]) + "\n")
wire_area = (GATE_WIRE[2] - GATE_WIRE[0]) * (GATE_WIRE[3] - GATE_WIRE[1])
print(f"make_case: {case} in {gds}, gate {gate_area:.4f} um2, Metal4 wire {wire_area:.1f} um2, "
      f"ratio {wire_area / gate_area:.0f}")
