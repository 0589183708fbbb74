# Diagnostic, not run by the flow: openroad -no_init -exit -python runs/17_eco_access_scan.py with DB set to a routed odb (run 17: base/5_route.odb)
#
# Lists every wire point of a routed net that lies on a boundary of the
# detailed router's first-pass worker grid (7 GCells of 570 nm, from the die
# origin) and on a pin of the same net whose access points all lie on one
# side of that boundary. The worker on the other side then takes the pin in
# from the wire and finds no access point in its box (DRT-1231). Only R0 and
# MX cells are judged, on x boundaries for both and on y boundaries for R0;
# a pin on any other cell is listed as unjudged.

import os

import odb

GRID = 7 * 570

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DB"])
block = database.getChip().getBlock()
opcodes = {getattr(odb.dbWireDecoder, name): name for name in dir(odb.dbWireDecoder) if name.isupper()}

# Access points of each master pin, over all its access patterns
access = {}
for point in block.getAccessPoints():
    mpin = point.getMPin()
    if mpin is None:
        continue
    mterm = mpin.getMTerm()
    key = (mterm.getMaster().getName(), mterm.getName(), mpin.getId())
    access.setdefault(key, []).append(tuple(point.getPoint()[:2]))


def pin_boxes(iterm):
    inst = iterm.getInst()
    x0, y0 = inst.getLocation()
    height = inst.getMaster().getHeight()
    boxes = []
    for mpin in iterm.getMTerm().getMPins():
        for shape in mpin.getGeometry():
            layer = shape.getTechLayer()
            if layer is None:
                continue
            if inst.getOrient() == "MX":
                boxes.append((layer.getName(), x0 + shape.xMin(), y0 + height - shape.yMax(),
                              x0 + shape.xMax(), y0 + height - shape.yMin()))
            else:
                boxes.append((layer.getName(), x0 + shape.xMin(), y0 + shape.yMin(),
                              x0 + shape.xMax(), y0 + shape.yMax()))
    return boxes


def boundary_points(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    points = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return points
        name = opcodes.get(opcode)
        if name in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            layer = decoder.getLayer().getName()
        elif name in ("POINT", "POINT_EXT"):
            x, y = decoder.getPoint()[:2]
            if x % GRID == 0 or y % GRID == 0:
                points.add((layer, x, y))
        elif name == "TECH_VIA":
            layer = decoder.getTechVia().getTopLayer().getName()


routed = 0
found = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    routed += 1
    points = boundary_points(net.getWire())
    if not points:
        continue
    for iterm in net.getITerms():
        box = iterm.getBBox()
        near = [p for p in points if box.xMin() <= p[1] <= box.xMax() and box.yMin() <= p[2] <= box.yMax()]
        if not near:
            continue
        boxes = pin_boxes(iterm)
        inst = iterm.getInst()
        mterm = iterm.getMTerm()
        x0, y0 = inst.getLocation()
        aps = [(x0 + x, y0 + y) for mpin in mterm.getMPins()
               for x, y in access.get((mterm.getMaster().getName(), mterm.getName(), mpin.getId()), [])]
        label = f"{net.getName()} {inst.getName()}/{mterm.getName()}"
        for layer, x, y in sorted(near):
            if not any(name == layer and a <= x <= c and b <= y <= d for name, a, b, c, d in boxes):
                continue
            if inst.getOrient() not in ("R0", "MX"):
                found.append(f"{label} {layer} ({x}, {y}): unjudged, orientation {inst.getOrient()}")
                continue
            if not aps:
                found.append(f"{label} {layer} ({x}, {y}): no access points in the database")
                continue
            for axis, coordinate in ((0, x), (1, y)):
                if coordinate % GRID or (axis == 1 and inst.getOrient() != "R0"):
                    continue
                sides = {(p[axis] > coordinate) - (p[axis] < coordinate) for p in aps}
                if sides in ({-1}, {1}):
                    where = "below" if sides == {-1} else "above"
                    found.append(f"{label} {layer} ({x}, {y}): all {len(aps)} access points {where} "
                                 f"{'xy'[axis]} = {coordinate}")

print(f"{routed} routed nets, {len(found)} pins found")
for line in found:
    print(line)
