# ============================================================================
# abstract_lef.py    antenna figures and pin openings of the spi4rx abstract
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

design_name = "spi4rx"
build       = os.environ.get("BUILD", "build/spi4rx")
written     = os.path.join(build, "6_abstract.lef")
output      = os.path.join(build, "handoff", design_name + ".lef")

tech   = Tech()
design = Design(tech)
design.readDb(os.path.join(os.environ.get("ROUTED", build), "6_final.odb"))
block  = design.getBlock()
layers = block.getDataBase().getTech()
dbu    = block.getDefUnits()
die    = block.getDieArea()
outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())


def fail(message):
    sys.exit("abstract_lef: " + message)


def microns(value):
    return ("%.3f" % (value / dbu)).rstrip("0").rstrip(".")


# ----------------------------------------------------------------------------
# Rectangle sets
# ----------------------------------------------------------------------------

def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(rect, cuts):
    pieces = [rect]
    for cut in cuts:
        kept = []
        for piece in pieces:
            if not overlap(piece, cut):
                kept.append(piece)
                continue
            x0, y0, x1, y1 = piece
            if y0 < cut[1]:
                kept.append((x0, y0, x1, cut[1]))
            if cut[3] < y1:
                kept.append((x0, cut[3], x1, y1))
            low, high = max(y0, cut[1]), min(y1, cut[3])
            if x0 < cut[0]:
                kept.append((x0, low, cut[0], high))
            if cut[2] < x1:
                kept.append((cut[2], low, x1, high))
        pieces = kept
    return pieces


def slabs(area, holes):
    """Area less the holes, in horizontal slabs merged where they line up"""
    edges = sorted({area[1], area[3]} | {y for hole in holes for y in (hole[1], hole[3])
                                         if area[1] < y < area[3]})
    done, open_rects = [], {}
    for y0, y1 in zip(edges, edges[1:]):
        spans = sorted((max(h[0], area[0]), min(h[2], area[2])) for h in holes
                       if h[1] <= y0 and y1 <= h[3] and h[0] < area[2] and area[0] < h[2])
        free, x = [], area[0]
        for left, right in spans:
            if left > x:
                free.append((x, left))
            x = max(x, right)
        if x < area[2]:
            free.append((x, area[2]))
        still_open = {}
        for span in free:
            if span in open_rects:
                still_open[span] = (open_rects.pop(span)[0], y1)
            else:
                still_open[span] = (y0, y1)
        done += [(span[0], y[0], span[1], y[1]) for span, y in open_rects.items()]
        open_rects = still_open
    done += [(span[0], y[0], span[1], y[1]) for span, y in open_rects.items()]
    return done


def free_area(area, holes):
    """The smaller of the horizontal and the vertical decomposition"""
    flip = lambda r: (r[1], r[0], r[3], r[2])
    across = slabs(area, holes)
    down = [flip(r) for r in slabs(flip(area), [flip(h) for h in holes])]
    return sorted(min(across, down, key=len), key=lambda r: (r[1], r[0]))


# ----------------------------------------------------------------------------
# Abstract as written by OpenROAD
# ----------------------------------------------------------------------------

with open(written) as file:
    lines = file.read().split("\n")

pins = {}
obstructions = {}
pin, layer, section = None, None, None
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
        pins[pin] = {"use": None, "direction": None, "shapes": []}
    elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
        pin = None
    elif words[:1] == ["OBS"]:
        section = "obs"
    elif words[:1] == ["END"] and len(words) == 1 and section == "obs":
        section = None
    elif words[:1] == ["LAYER"]:
        layer = words[1]
        if section == "obs":
            obstructions.setdefault(layer, [])
    elif words[:1] == ["RECT"]:
        rect = tuple(round(float(value) * dbu) for value in words[1:5])
        if pin:
            pins[pin]["shapes"].append((layer, rect))
        elif section == "obs":
            obstructions[layer].append(rect)
    elif pin and words[:1] in (["USE"], ["DIRECTION"]):
        pins[pin][words[0].lower()] = words[1]

signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
if set(pins) != set(bterms):
    fail("the abstract's pins differ from the database's ports")

# ----------------------------------------------------------------------------
# Antenna figures
# ----------------------------------------------------------------------------

# Gate area of every cell input on the port's net, and diffusion area of
# its drivers and diodes, in um2 by layer (None for every layer)
antenna = {}
for name in signals:
    gate, diff = {}, {}
    for iterm in bterms[name].getNet().getITerms():
        mterm = iterm.getMTerm()
        for area, on_layer in mterm.getDiffArea():
            key = on_layer.getName() if on_layer else None
            diff[key] = diff.get(key, 0.0) + area
        if mterm.hasDefaultAntennaModel():
            for area, on_layer in mterm.getDefaultAntennaModel().getGateArea():
                key = on_layer.getName() if on_layer else None
                gate[key] = gate.get(key, 0.0) + area
    antenna[name] = (gate, diff)

missing = [name for name, pin in signals.items()
           if (pin["direction"] == "INPUT" and not antenna[name][0])
           or (pin["direction"] == "OUTPUT" and not antenna[name][1])]
if missing:
    fail("no gate area behind an input or no diffusion behind an output: " + " ".join(sorted(missing)[:10]))


def antenna_lines(name):
    lines = []
    for keyword, areas in zip(("ANTENNAGATEAREA", "ANTENNADIFFAREA"), antenna[name]):
        for on_layer, area in sorted(areas.items(), key=lambda item: item[0] or ""):
            suffix = " LAYER %s" % on_layer if on_layer else ""
            lines.append("    %s %.4f%s ;" % (keyword, area, suffix))
    return lines


# ----------------------------------------------------------------------------
# Openings in the obstructions
# ----------------------------------------------------------------------------

# Obstructions count as wide metal, so each opening keeps the spacing of a
# wide wire from the pin
def wide_spacing(name):
    return layers.findLayer(name).getSpacing(10 * dbu)


# A signal pin at the outline is opened along the edge by that spacing, and
# the obstruction stays behind it. A supply strap gets a lane of its width
# plus the spacing either side, across the whole outline, so that the
# parent's strap of the same net can run onto it from the edge.
holes = {}
for name, pin in pins.items():
    for on_layer, (x0, y0, x1, y1) in pin["shapes"]:
        space = wide_spacing(on_layer)
        if name in supplies:
            if x1 - x0 >= y1 - y0:
                hole = (outline[0], y0 - space, outline[2], y1 + space)
            else:
                hole = (x0 - space, outline[1], x1 + space, outline[3])
        elif y1 == outline[3] or y0 == outline[1]:
            hole = (x0 - space, y0, x1 + space, y1)
        elif x0 == outline[0] or x1 == outline[2]:
            hole = (x0, y0 - space, x1, y1 + space)
        else:
            fail("%s has a shape off the outline" % name)
        holes.setdefault(on_layer, []).append(hole)

for on_layer in holes:
    if obstructions.get(on_layer) != [outline]:
        fail("%s is not obstructed whole, as -bloat_occupied_layers writes it" % on_layer)

# Metal of the block in an opening that touches a pin of its own net is
# added to that pin, so that the parent's router sees it as the pin's own.
# Any other metal there (a neighbouring port's via under the pins, for
# instance) is obstructed again. Either way the abstract stays true of the
# layout.
pin_shapes = {}
port_pins = {}
for name, pin in pins.items():
    net = bterms[name].getNet().getName()
    for on_layer, rect in pin["shapes"]:
        pin_shapes.setdefault(on_layer, []).append(rect)
        port_pins.setdefault((net, on_layer), []).append((name, rect))

tile = 20 * dbu


def tiles(rect):
    for x in range(rect[0] // tile, rect[2] // tile + 1):
        for y in range(rect[1] // tile, rect[3] // tile + 1):
            yield x, y


index = {}
for on_layer, rects in holes.items():
    for number, hole in enumerate(rects):
        for key in tiles(hole):
            index.setdefault(on_layer, {}).setdefault(key, set()).add(number)

extra, covered, faults = {}, {}, []


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inspect(owner, on_layer, rect):
    if on_layer not in index:
        return
    near = set()
    for key in tiles(rect):
        near |= index[on_layer].get(key, set())
    own = [name for name, pin in port_pins.get((owner, on_layer), []) if touches(rect, pin)]
    for number in near:
        hole = holes[on_layer][number]
        if not overlap(rect, hole):
            continue
        inside = (max(rect[0], hole[0]), max(rect[1], hole[1]), min(rect[2], hole[2]), min(rect[3], hole[3]))
        if not subtract(inside, [p for p in pin_shapes[on_layer] if overlap(p, inside)]):
            continue
        if own:
            extra.setdefault(own[0], set()).add((on_layer, inside))
        else:
            covered.setdefault(on_layer, set()).add(inside)


def via_shapes(via, rect):
    origin = via.getBBox()
    dx, dy = rect[0] - origin.xMin(), rect[1] - origin.yMin()
    for box in via.getBoxes():
        on_layer = box.getTechLayer()
        if on_layer.getType() == "ROUTING":
            yield on_layer.getName(), (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)


def shapes(box, via):
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if box.isVia():
        return via_shapes(via, rect)
    return [(box.getTechLayer().getName(), rect)]


path, shape = odb.dbWirePath(), odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                via = (box.getTechVia() or box.getVia()) if box.isVia() else None
                for on_layer, rect in shapes(box, via):
                    inspect(net.getName(), on_layer, rect)
    for swire in net.getSWires():
        for box in swire.getWires():
            via = (box.getTechVia() or box.getBlockVia()) if box.isVia() else None
            for on_layer, rect in shapes(box, via):
                inspect(net.getName(), on_layer, rect)

# Cells and macros stand well inside the core, so their outline is enough
master_layers = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in master_layers:
        used = {box.getTechLayer().getName() for box in master.getObstructions() if box.getTechLayer()}
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                used |= {box.getTechLayer().getName() for box in mpin.getGeometry() if box.getTechLayer()}
        master_layers[master.getName()] = used
    box = inst.getBBox()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for on_layer in sorted(master_layers[master.getName()] & set(holes)):
        if any(overlap(rect, hole) for hole in holes[on_layer]):
            faults.append((inst.getName(), on_layer, rect))

if faults:
    for owner, on_layer, rect in faults[:10]:
        print("abstract_lef: %s on %s at %s is in an opening" % (owner, on_layer, " ".join(microns(v) for v in rect)))
    fail("%d cells or macros reach into the openings" % len(faults))

# ----------------------------------------------------------------------------
# Abstract with the antenna figures and openings
# ----------------------------------------------------------------------------

result, pin, counts = [], None, {}
skipping, in_port = False, False
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
        pin = None
    elif pin and words == ["PORT"]:
        in_port = True
    elif in_port and words == ["END"]:
        in_port = False
        for on_layer, rect in sorted(extra.get(pin, ())):
            result.append("      LAYER %s ;" % on_layer)
            result.append("        RECT  %s ;" % " ".join(microns(v) for v in rect))
    if words[:1] == ["OBS"]:
        skipping = True
        result.append(line)
        for on_layer, rects in obstructions.items():
            kept = free_area(outline, holes[on_layer]) + sorted(covered.get(on_layer, ())) \
                if on_layer in holes else rects
            counts[on_layer] = len(kept)
            result.append("    LAYER %s ;" % on_layer)
            result += ["     RECT  %s ;" % " ".join(microns(v) for v in rect) for rect in kept]
        continue
    if skipping:
        if words[:1] == ["END"] and len(words) == 1:
            skipping = False
            result.append(line)
        continue
    result.append(line)
    if pin in signals and words[:1] == ["USE"]:
        result += antenna_lines(pin)

os.makedirs(os.path.dirname(output), exist_ok=True)
with open(output, "w") as file:
    file.write("\n".join(result))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def span(values):
    return "%.4f to %.4f um2" % (min(values), max(values)) if values else "none"


gates = [sum(antenna[name][0].values()) for name in signals if antenna[name][0]]
diffs = [sum(antenna[name][1].values()) for name in signals if antenna[name][1]]
inputs = sum(1 for pin in signals.values() if pin["direction"] == "INPUT")
outputs = sum(1 for pin in signals.values() if pin["direction"] == "OUTPUT")
print("abstract_lef: %s, %d signal pins (%d in, %d out), %d supply pins" %
      (output, len(signals), inputs, outputs, len(supplies)))
print("abstract_lef: ANTENNAGATEAREA on %d pins, %s" % (len(gates), span(gates)))
print("abstract_lef: ANTENNADIFFAREA on %d pins, %s" % (len(diffs), span(diffs)))
print("abstract_lef: obstruction rectangles by layer: %s" %
      ", ".join("%s %d" % item for item in counts.items()))
print("abstract_lef: %d openings on %s, %d shapes added to %d pins, %d shapes of other nets obstructed" %
      (sum(len(h) for h in holes.values()), ", ".join(sorted(holes)),
       sum(len(rects) for rects in extra.values()), len(extra), sum(len(rects) for rects in covered.values())))
