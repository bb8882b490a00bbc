# =============================================================================
# add_straps.py : M5 supply straps added to a routed stop where its drop is highest
# =============================================================================

# Reads the routed database and the static drop of each supply net (the
# voltage files of analyze_power_grid), and adds a pair of M5 straps midway
# between two existing pairs wherever a supply node drops more than the
# threshold. A new pair is a copy of the pair to its left, shifted by half
# the strap pitch: M5 straps, their via stacks to the M2 rails and their vias
# to the M6 straps, over the M6 straps that bracket the hot nodes. Signal
# nets with a shape near a new supply shape lose their wires, to be routed
# again with every other wire held (flow/held_route.py).
#
# Environment:
#   STRAPS_INPUT      routed database
#   STRAPS_VOLTAGES   voltage files, one for each supply net, as NET=FILE
#   STRAPS_SUPPLY     supply voltage in V
#   STRAPS_THRESHOLD  drop that asks for a strap, as a fraction of the supply
#   STRAPS_OUTPUT     database written with the straps and without the wires
#                     of the nets near them
#   STRAPS_DEF        the same database as DEF
#   STRAPS_NETS       file written with the nets to route again, one a line
#   STRAPS_REPORT     file written with the straps added
#
# Exits with an error when a voltage file cannot be read or a strap pair to
# copy is not found.

import csv
import os
import sys

import odb


def env(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"add_straps: {name} is not set")
    return value


def supply_boxes(net, layer_names):
    """Special-wire boxes of a supply net: (layer, box, sbox)."""
    found = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                found.append(("via:" + via.getName(), sbox))
            elif sbox.getTechLayer().getName() in layer_names:
                found.append((sbox.getTechLayer().getName(), sbox))
    return found


def via_boxes(via, x, y):
    """Boxes of a via placed at (x, y) on each of its layers."""
    boxes = []
    for box in via.getBoxes():
        boxes.append((box.getTechLayer().getName(),
                      (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    return boxes


def main():
    db = odb.dbDatabase.create()
    db = odb.read_db(db, env("STRAPS_INPUT"))
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    supply = float(env("STRAPS_SUPPLY"))
    threshold = float(env("STRAPS_THRESHOLD"))

    # Hot nodes of each supply net, in database units
    hot = {}
    for item in env("STRAPS_VOLTAGES").split():
        name, path = item.split("=", 1)
        with open(path) as stream:
            rows = list(csv.reader(stream))
        if len(rows) < 2 or rows[0][-1] != "Voltage":
            sys.exit(f"add_straps: {path} is not a voltage file")
        points = []
        for row in rows[1:]:
            volts = float(row[5])
            drop = supply - volts if name != "VSS" else volts
            if drop > threshold * supply:
                points.append((int(round(float(row[3]) * dbu)), int(round(float(row[4]) * dbu))))
        hot[name] = points

    # The M5 strap pairs and the M6 straps, from the VDD net's shapes; each
    # pair is a VDD strap and the VSS strap to its left.
    straps = {}
    rails6 = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"add_straps: no net {name}")
        straps[name] = sorted({(s.xMin(), s.xMax()) for layer, s in supply_boxes(net, {"M5"})
                               if layer == "M5"})
        rails6[name] = sorted({(s.yMin(), s.yMax()) for layer, s in supply_boxes(net, {"M6"})
                               if layer == "M6"})
    if len(straps["VDD"]) < 2:
        sys.exit("add_straps: fewer than two M5 straps on VDD")
    pitch = straps["VDD"][1][0] - straps["VDD"][0][0]
    half = pitch // 2
    m6_pitch = rails6["VDD"][1][0] - rails6["VDD"][0][0]

    # Intervals: the VDD strap left of each hot node, and the M6 straps of
    # each net one pitch below and above it.
    wanted = {}
    for name, points in hot.items():
        for x, y in points:
            left = [s for s in straps["VDD"] if s[0] <= x]
            if not left:
                continue
            x0 = left[-1][0]
            low = y - m6_pitch - m6_pitch // 2
            high = y + m6_pitch + m6_pitch // 2
            span = wanted.setdefault(x0, [low, high])
            span[0] = min(span[0], low)
            span[1] = max(span[1], high)

    new_shapes = []  # (layer, box) of every new supply shape, for the nets near them
    added = []
    core = block.getCoreArea()
    for x0, (low, high) in sorted(wanted.items()):
        if x0 + half + (straps["VDD"][0][1] - straps["VDD"][0][0]) > core.xMax():
            continue
        for name in ("VDD", "VSS"):
            net = block.findNet(name)
            # The strap of this net that belongs to the pair at x0
            own = [s for s in straps[name] if abs(s[0] - x0) < pitch // 2 and s[0] <= x0 + pitch // 4]
            if not own:
                sys.exit(f"add_straps: no {name} strap near x = {x0 / dbu}")
            sx0, sx1 = own[-1]
            # M6 straps of this net within the span: the new strap runs
            # from the first to the last.
            m6 = [r for r in rails6[name] if r[1] >= low and r[0] <= high]
            if len(m6) < 2:
                continue
            y_low = m6[0][0]
            y_high = m6[-1][1]
            swire = odb.dbSWire_create(net, "ROUTED")
            count = 0
            for layer, sbox in supply_boxes(net, {"M3"}):
                if sbox.xMin() < sx0 - 200 or sbox.xMax() > sx1 + 200:
                    continue
                if sbox.yMax() < y_low or sbox.yMin() > y_high:
                    continue
                if layer.startswith("via:"):
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    x += half
                    odb.dbSBox_create(swire, via, x, y, "STRIPE")
                    new_shapes.extend(via_boxes(via, x, y))
                else:
                    odb.dbSBox_create(swire, tech.findLayer(layer), sbox.xMin() + half, sbox.yMin(),
                                      sbox.xMax() + half, sbox.yMax(), "DRCFILL")
                    new_shapes.append((layer, (sbox.xMin() + half, sbox.yMin(), sbox.xMax() + half, sbox.yMax())))
                count += 1
            m5 = tech.findLayer("M5")
            odb.dbSBox_create(swire, m5, sx0 + half, y_low, sx1 + half, y_high, "STRIPE")
            new_shapes.append(("M5", (sx0 + half, y_low, sx1 + half, y_high)))
            added.append((name, (sx0 + half) / dbu, y_low / dbu, y_high / dbu, count))

    # Signal nets with a shape on a layer of a new supply shape, within the
    # spacing margin, lose their wires.
    margin = int(0.08 * dbu)
    grown = [(layer, (b[0] - margin, b[1] - margin, b[2] + margin, b[3] + margin)) for layer, b in new_shapes]
    bins = {}
    size = 2 * dbu
    for layer, b in grown:
        for bx in range(b[0] // size, b[2] // size + 1):
            for by in range(b[1] // size, b[3] // size + 1):
                bins.setdefault((bx, by), []).append((layer, b))

    def near(layer, b):
        for bx in range(b[0] // size, b[2] // size + 1):
            for by in range(b[1] // size, b[3] // size + 1):
                for other_layer, o in bins.get((bx, by), ()):
                    if other_layer == layer and b[0] < o[2] and o[0] < b[2] and b[1] < o[3] and o[1] < b[3]:
                        return True
        return False

    cleared = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        hit = False
        while not hit and paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    boxes = via_boxes(via, *shape.getViaXY())
                else:
                    boxes = [(shape.getTechLayer().getName(),
                              (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))]
                if any(near(layer, b) for layer, b in boxes):
                    hit = True
                    break
        if hit:
            odb.dbWire_destroy(net.getWire())
            cleared.append(net.getName())

    with open(env("STRAPS_NETS"), "w") as stream:
        stream.write("".join(f"{name}\n" for name in cleared))
    with open(env("STRAPS_REPORT"), "w") as stream:
        stream.write(f"threshold {threshold * 100:.2f}% of {supply} V, "
                     f"hot nodes: {', '.join(f'{n} {len(p)}' for n, p in hot.items())}\n")
        for name, x, y0, y1, count in added:
            stream.write(f"{name} M5 strap at x = {x:.3f} um from y = {y0:.3f} to {y1:.3f} um, "
                         f"{count} vias and pads\n")
        stream.write(f"{len(cleared)} signal nets near the new shapes lose their wires\n")
    odb.write_db(db, env("STRAPS_OUTPUT"))
    odb.write_def(block, env("STRAPS_DEF"))
    print(f"add_straps: {len(added)} straps added, {len(cleared)} nets to route again")


main()
