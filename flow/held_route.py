# =============================================================================
# held_route.py : route listed nets of a routed block with every other wire held
# =============================================================================

# A detailed route started on a routed block routes every net again: run 33
# met over a million violations in the stop's first iteration, and a second
# route in one session took the whole of a small block again (run 37). Here
# every routed signal net outside the list becomes a special net whose wires
# are special wires, which the global and detailed routers keep as they are.
# The listed nets, whose wires the caller removed, are then routed around
# them. The session reads the block's DEF.
#
# Environment:
#   HELD_LEFS    technology and cell LEFs, separated by spaces
#   HELD_DEF     the block with the listed nets unrouted
#   HELD_NETS    file with one net name a line
#   HELD_CELLS   file with the new and moved cells, one a line
#   HELD_MARGIN  margin around those cells in database units (80)
#   HELD_ROUTED  file written with every net routed here, one a line
#   HELD_MARKERS optional router violation report of an earlier route: its
#                nets and every net with a shape within HELD_MARKER_MARGIN
#                (database units, 500) of a marker are routed again
#   HELD_OUTPUT  database written with the listed nets routed
#   HELD_DRC     router violation report
#   HELD_LAYERS  signal routing layers, as in "M2-M6"
#   HELD_CLOCK_LAYERS  clock routing layers
#   HELD_ADJUST  global-route layer adjustments, as in "M2 0.4 M3 0.25"
#   THREADS      router threads
#
# Prints the number of held nets, routed nets and router markers, and exits
# with an error when a listed net is left without a wire.

import os
import sys

import odb
from openroad import Design, Tech


def env(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"held_route: {name} is not set")
    return value


def wire_shapes(wire):
    """The shapes of a wire, as (via or None, layer name, box, via origin)."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                layer = via.getBottomLayer().getName()
                shapes.append((via, layer, box, tuple(shape.getViaXY())))
            else:
                shapes.append((None, shape.getTechLayer().getName(), box, None))
    return shapes + wire_patches(wire)


def wire_patches(wire):
    """The router's patches (RECT) of a wire, which the path iterator skips."""
    D = odb.dbWireDecoder
    decoder = D()
    decoder.begin(wire)
    points = {}
    last = None
    patches = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op == D.POINT:
            last = tuple(decoder.getPoint())
            points[decoder.getJunctionId()] = last
        elif op == D.POINT_EXT:
            last = tuple(decoder.getPoint_ext()[:2])
            points[decoder.getJunctionId()] = last
        elif op in (D.VIA, D.TECH_VIA):
            points[decoder.getJunctionId()] = last
        elif op in (D.JUNCTION, D.SHORT, D.VWIRE):
            last = points.get(decoder.getJunctionValue(), last)
        elif op == D.RECT:
            # The decoder's getRect has no Python form: its four offsets from
            # the last point are the wire's data at the opcode.
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = [wire.getData(index + k) for k in range(4)]
            box = (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
            patches.append((None, decoder.getLayer().getName(), box, None))
    return patches


def hold_net(net, shapes):
    """Turn a routed signal net into a special net with its shapes as special wires."""
    swire = odb.dbSWire_create(net, "ROUTED")
    for via, layer, box, origin in shapes:
        if via is not None:
            odb.dbSBox_create(swire, via, origin[0], origin[1], "NONE")
        else:
            odb.dbSBox_create(swire, net.getBlock().getTech().findLayer(layer),
                              *box, "NONE")
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_markers(path):
    """Nets and boxes (in microns) of a detailed router violation report."""
    nets = set()
    boxes = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("srcs:"):
                nets.update(src[4:] for src in line.split()[1:] if src.startswith("net:"))
            elif line.startswith("bbox ="):
                numbers = [float(v) for v in
                           line.replace("(", " ").replace(")", " ").replace(",", " ")
                           .split()[2:] if _is_number(v)]
                if len(numbers) < 4:
                    sys.exit(f"held_route: cannot read marker line '{line}'")
                boxes.append(tuple(numbers[:4]))
    return nets, boxes


def _is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


class CellBoxes:
    """Outlines of the new and moved cells, widened by a margin, on a grid of bins."""

    def __init__(self, block, names, margin):
        self.bin = 2000
        self.bins = {}
        for name in names:
            inst = block.findInst(name)
            if inst is None:
                sys.exit(f"held_route: listed cell {name} is not in the block")
            box = inst.getBBox()
            grown = (box.xMin() - margin, box.yMin() - margin,
                     box.xMax() + margin, box.yMax() + margin)
            for bx in range(grown[0] // self.bin, grown[2] // self.bin + 1):
                for by in range(grown[1] // self.bin, grown[3] // self.bin + 1):
                    self.bins.setdefault((bx, by), []).append(grown)

    def hits(self, box):
        for bx in range(box[0] // self.bin, box[2] // self.bin + 1):
            for by in range(box[1] // self.bin, box[3] // self.bin + 1):
                for cell in self.bins.get((bx, by), ()):
                    if box[0] < cell[2] and cell[0] < box[2] and box[1] < cell[3] and cell[1] < box[3]:
                        return True
        return False


def main():
    threads = int(os.environ.get("THREADS", "4"))
    tech = Tech()
    for lef in env("HELD_LEFS").split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(env("HELD_DEF"))
    block = design.getBlock()

    with open(env("HELD_NETS")) as stream:
        listed = {line.strip() for line in stream if line.strip()}
    for name in listed:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"held_route: listed net {name} is not in the block")
        if net.getWire() is not None:
            sys.exit(f"held_route: listed net {name} still has a wire")

    # A pass on the markers of an earlier route: the nets that a marker names
    # lose their wires, and so does every net with a shape near a marker.
    areas = []
    markers = os.environ.get("HELD_MARKERS", "")
    if markers:
        dbu = block.getDbUnitsPerMicron()
        margin = int(os.environ.get("HELD_MARKER_MARGIN", "500"))
        marker_nets, boxes = read_markers(markers)
        if not boxes:
            sys.exit(f"held_route: no marker in {markers}")
        for name in marker_nets:
            net = block.findNet(name)
            if net is None:
                sys.exit(f"held_route: marker net {name} is not in the block")
            if net.isSpecial():
                continue
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            listed.add(name)
        for x1, y1, x2, y2 in boxes:
            areas.append((int(x1 * dbu) - margin, int(y1 * dbu) - margin,
                          int(x2 * dbu) + margin, int(y2 * dbu) + margin))
        print(f"held_route: {len(boxes)} markers of {markers}, {len(marker_nets)} nets named")

    # A kept wire on M1 or M2 over a new or moved cell can cover the access to
    # its pins, which the router then shorts (a test on the platform's small
    # example: 2 shorts on M2 after 30 iterations). Such nets are routed
    # again too.
    with open(env("HELD_CELLS")) as stream:
        cells = [line.strip() for line in stream if line.strip()]
    boxes = CellBoxes(block, cells, int(os.environ.get("HELD_MARGIN", "80")))
    access_layers = {"M1", "M2"}
    held = 0
    shapes = 0
    cleared = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in listed or net.getWire() is None:
            continue
        net_shapes = wire_shapes(net.getWire())
        if any(layer in access_layers and boxes.hits(box) for _, layer, box, _ in net_shapes) \
                or any(overlaps(box, area) for _, _, box, _ in net_shapes for area in areas):
            odb.dbWire_destroy(net.getWire())
            cleared.append(net.getName())
            continue
        hold_net(net, net_shapes)
        shapes += len(net_shapes)
        held += 1
    listed.update(cleared)
    print(f"held_route: {held} nets held with {shapes} shapes, {len(listed)} nets to route, "
          f"{len(cleared)} of them for their wires over {len(cells)} new or moved cells "
          f"or near {len(areas)} markers")
    with open(env("HELD_ROUTED"), "w") as stream:
        stream.write("".join(f"{name}\n" for name in sorted(listed)))

    tcl = design.evalTclString
    tcl(f"set_thread_count {threads}")
    tcl(f"set_routing_layers -signal {env('HELD_LAYERS')} -clock {env('HELD_CLOCK_LAYERS')}")
    adjust = env("HELD_ADJUST").split()
    for layer, value in zip(adjust[0::2], adjust[1::2]):
        tcl(f"set_global_routing_layer_adjustment {layer} {value}")
    tcl("global_route -allow_congestion -verbose")
    drc = env("HELD_DRC")
    tcl(f"detailed_route -output_drc {drc} -droute_end_iter 30 -verbose 1")

    markers = 0
    if os.path.exists(drc):
        with open(drc) as stream:
            markers = sum(1 for line in stream if line.strip().startswith("violation type:"))
    unrouted = [name for name in listed if block.findNet(name).getWire() is None]
    print(f"held_route: {len(listed) - len(unrouted)} of {len(listed)} nets routed, "
          f"{markers} router markers")
    tcl(f"write_db {env('HELD_OUTPUT')}")
    if unrouted:
        sys.exit(f"held_route: {len(unrouted)} listed nets have no wire, first {unrouted[0]}")


main()
