# Nets whose routed wire meets a pin in the pin's own layer, without a via, at a point that lies on a line of
# the global-routing grid. Run by the ECO stage on the routed database, before the ECO edits:
#   BUILD_DIR=build/pea openroad -no_init -python -exit flow/scripts/boundary_touch.py
# It writes $BUILD_DIR/reports/eco_boundary_nets.txt, one net name per line after a header line. With
# ECO_ROUND=2 it reads the first round's database, 11_eco.odb, and writes eco2_boundary_nets.txt.
#
# Why: the detailed router works in boxes of whole global-routing cells and shifts the boxes from pass to pass.
# A box that holds such a wire end on its edge takes the pin in, and when none of the pin's access points lies
# inside the box the router stops with DRT-1231 ("Pin ... does not have access point"). On the routed database
# of drt-6v, the four flip-flop D pins on which the ECO route stopped (eco-6w, eco-6y) each had a wire ending on
# their M2 shape exactly on a grid line, and 106 pins in the whole block are in that state. The ECO stage takes
# the wires off these nets, so that the router connects them again at access points.
import os
import sys
import bisect
import odb

build = os.environ.get("BUILD_DIR")
if not build:
    sys.exit("boundary_touch.py: BUILD_DIR is not set")
eco_round = os.environ.get("ECO_ROUND", "1")
if eco_round not in ("1", "2"):
    sys.exit(f"boundary_touch.py: ECO_ROUND is {eco_round}, not 1 or 2")
source = os.path.join(build, {"1": "10_drt.odb", "2": "11_eco.odb"}[eco_round])
report = {"1": "eco_boundary_nets.txt", "2": "eco2_boundary_nets.txt"}[eco_round]
if not os.path.exists(source):
    sys.exit(f"boundary_touch.py: {source} is missing")
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
grid = block.getGCellGrid()
if grid is None:
    sys.exit("boundary_touch.py: the database has no global-routing grid")
lines_x = set(grid.getGridX())
lines_y = set(grid.getGridY())
if not lines_x or not lines_y:
    sys.exit("boundary_touch.py: the global-routing grid is empty")

flip = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}
shape_cache = {}


def pin_shapes(mterm):
    """Routing-layer shapes of a master's pin, in the master's coordinates."""
    key = (mterm.getMaster().getName(), mterm.getName())
    if key not in shape_cache:
        shapes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    shapes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shape_cache[key] = shapes
    return shape_cache[key]


D = odb.dbWireDecoder
flagged = {}
wires = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    wires += 1
    decoder = D()
    decoder.begin(wire)
    points = set()
    vias = set()
    layer = None
    last = None
    opcode = decoder.next()
    while opcode != D.END_DECODE:
        if opcode in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = decoder.getLayer().getName()
        elif opcode in (D.POINT, D.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            last = (x, y)
            points.add((x, y, layer))
        elif opcode in (D.VIA, D.TECH_VIA):
            via = decoder.getTechVia() if opcode == D.TECH_VIA else decoder.getVia()
            if last is None:
                sys.exit(f"boundary_touch.py: a via without a point on net {net.getName()}")
            for end in (via.getBottomLayer(), via.getTopLayer()):
                vias.add((last[0], last[1], end.getName()))
            layer = decoder.getLayer().getName()
        opcode = decoder.next()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        ox, oy = inst.getOrigin()
        orient = inst.getOrient()
        if orient not in flip:
            sys.exit(f"boundary_touch.py: {inst.getName()} has orientation {orient}, not handled")
        sx, sy = flip[orient]
        for (name, x0, y0, x1, y1) in pin_shapes(iterm.getMTerm()):
            ax, bx = sorted((ox + sx * x0, ox + sx * x1))
            ay, by = sorted((oy + sy * y0, oy + sy * y1))
            for (x, y, point_layer) in points:
                if point_layer == name and ax <= x <= bx and ay <= y <= by and (x, y, name) not in vias \
                        and (x in lines_x or y in lines_y):
                    flagged.setdefault(net.getName(), []).append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
if wires == 0:
    sys.exit("boundary_touch.py: no routed net in the database")

os.makedirs(os.path.join(build, "reports"), exist_ok=True)
with open(os.path.join(build, "reports", report), "w") as out:
    out.write(f"# {len(flagged)} nets of {wires} routed nets meet a pin without a via on a grid line\n")
    for name in sorted(flagged):
        out.write(name + "\n")
print(f"boundary_touch.py: {len(flagged)} nets of {wires} routed nets, pins {sum(len(v) for v in flagged.values())}")
