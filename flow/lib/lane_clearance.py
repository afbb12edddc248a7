# Check that the top's own wires keep out of the lanes' view
#
# Run by openroad -python. Reads the top's database (CLEARANCE_ODB) and the
# lane's view (CLEARANCE_LEF), and fails where a wire, via or special wire
# of the top lies inside the view's obstruction on the same layer, placed at
# a lane, or nearer to it than the layer's minimum spacing, unless it
# touches one of the view's pins of the same layer (a wire that ends on the
# pin). The top's database can then be bound
# to this view (flow/lib/rebind_lane_view.tcl) though it was routed on an
# earlier one.
import os
import sys

import odb


def fail(text):
    print(f"clearance: FAIL {text}")
    sys.exit(1)


top_path = os.environ.get("CLEARANCE_ODB")
lef_path = os.environ.get("CLEARANCE_LEF")
if not top_path or not lef_path:
    fail("CLEARANCE_ODB and CLEARANCE_LEF must name the top's database and the lane's view")
database = odb.dbDatabase.create()
odb.read_db(database, top_path)
block = database.getChip().getBlock()
tech = database.getTech()

# Read the view's obstructions and pins from the LEF, in microns
obstructions = {}
pins = {}
section = None
layer = None
pin = None
with open(lef_path) as handle:
    for raw in handle:
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            section, pin = "pin", words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section in ("obs", "pin"):
            box = tuple(float(value) for value in words[1:5])
            target = obstructions if section == "obs" else pins
            target.setdefault(layer, []).append(box)
if not obstructions:
    fail(f"{lef_path} holds no obstruction")
dbu = block.getDbUnitsPerMicron()

lanes = [inst for inst in block.getInsts() if inst.getMaster().getName() == "rfd_lane"]
if not lanes:
    fail("the top holds no rfd_lane")


def placed(inst, box):
    # Lanes are placed R0 in this floorplan
    if inst.getOrient() != "R0":
        fail(f"{inst.getName()} is placed {inst.getOrient()}, and only R0 is handled")
    x, y = inst.getLocation()
    return (x + round(box[0] * dbu), y + round(box[1] * dbu), x + round(box[2] * dbu), y + round(box[3] * dbu))


regions = []
for inst in lanes:
    for name, boxes in obstructions.items():
        for box in boxes:
            regions.append((inst, name, placed(inst, box), [placed(inst, p) for p in pins.get(name, [])]))


def inside(box, other):
    return box[0] >= other[0] and box[1] >= other[1] and box[2] <= other[2] and box[3] <= other[3]


def overlaps(box, other):
    return not (box[2] <= other[0] or box[0] >= other[2] or box[3] <= other[1] or box[1] >= other[3])


# Each layer's minimum spacing, kept between a top shape and an obstruction
spacing = {}
for layer in tech.getLayers():
    spacing[layer.getName()] = layer.getSpacing() if layer.getType() == "ROUTING" else 0


def check(layer_name, box, net, counts):
    gap = spacing.get(layer_name, 0)
    for inst, name, region, pin_boxes in regions:
        if name != layer_name:
            continue
        grown = (region[0] - gap, region[1] - gap, region[2] + gap, region[3] + gap)
        if not overlaps(box, grown):
            continue
        # A shape on a pin of the same layer connects to it
        if any(overlaps(box, pin_box) for pin_box in pin_boxes):
            counts["on pins"] += 1
            continue
        counts["inside"] += 1
        if counts["inside"] <= 10:
            print(f"clearance: {net} on {layer_name} at {box} lies within {gap} of the view of {inst.getName()}")


counts = {"shapes": 0, "special": 0, "on pins": 0, "inside": 0}
walker = odb.dbWirePathItr()
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        walker.begin(wire)
        path = odb.dbWirePath()
        while walker.getNextPath(path):
            item = odb.dbWirePathShape()
            while walker.getNextShape(item):
                shape = item.shape
                counts["shapes"] += 1
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    for via_layer in (via.getBottomLayer(), via.getTopLayer()):
                        check(via_layer.getName(), box, net.getName(), counts)
                else:
                    check(shape.getTechLayer().getName(), box, net.getName(), counts)
    for special in net.getSWires():
        for shape in special.getWires():
            counts["special"] += 1
            if shape.isVia() or shape.getTechLayer() is None:
                continue
            check(shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), net.getName(), counts)

print(f"clearance: {len(lanes)} lanes, {len(regions)} obstruction boxes of {lef_path}")
print(f"clearance: {counts['shapes']} wire and via shapes, {counts['special']} special boxes read; "
      f"{counts['on pins']} end on a lane's pin, {counts['inside']} lie inside a lane's view or within spacing of it")
if counts["shapes"] == 0:
    fail("no wire was read")
if counts["inside"] > 0:
    fail(f"{counts['inside']} shapes of the top lie inside a lane's view or within spacing of it")
print("clearance: PASS")
