# =============================================================================
# splice_wires.py : copy the wires of listed nets from one database into another
# =============================================================================

# Takes the wiring that held_route.py gave the listed nets and writes it into
# the edited block, whose other wires are those of the routed block as read.
# The wires are decoded and encoded again, path by path, with layers and vias
# found by name and pins by instance and terminal name.
#
# Environment:
#   SPLICE_TARGET  edited database, the listed nets without wires
#   SPLICE_SOURCE  database written by held_route.py
#   SPLICE_NETS    file with one net name a line
#   SPLICE_OUTPUT  database written
#
# Exits with an error when a listed net has no wire in the source, when a
# layer, via or pin has no counterpart, or when a signal net of the result
# has no wire.

import os
import sys

import odb


def env(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"splice_wires: {name} is not set")
    return value


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"splice_wires: cannot read {path}")
    return db


class Splicer:
    def __init__(self, target_db):
        self.tech = target_db.getTech()
        self.block = target_db.getChip().getBlock()
        self.created_vias = 0

    def layer(self, layer):
        found = self.tech.findLayer(layer.getName())
        if found is None:
            sys.exit(f"splice_wires: layer {layer.getName()} missing in the target")
        return found

    def tech_via(self, via):
        found = self.tech.findVia(via.getName())
        if found is None:
            sys.exit(f"splice_wires: technology via {via.getName()} missing in the target")
        return found

    def block_via(self, via):
        found = self.block.findVia(via.getName())
        if found is None:
            sys.exit(f"splice_wires: via {via.getName()} missing in the target")
        return found

    def rule(self, rule):
        if rule is None:
            return None
        ndr = rule.getNonDefaultRule()
        target = self.block.findNonDefaultRule(ndr.getName()) if ndr else None
        if target is None:
            target = self.tech.findNonDefaultRule(ndr.getName()) if ndr else None
        if target is None:
            sys.exit("splice_wires: non-default rule missing in the target")
        found = target.getLayerRule(self.layer(rule.getLayer()))
        if found is None:
            sys.exit("splice_wires: non-default layer rule missing in the target")
        return found

    def iterm(self, iterm):
        inst = self.block.findInst(iterm.getInst().getName())
        found = inst.findITerm(iterm.getMTerm().getName()) if inst else None
        if found is None:
            sys.exit(f"splice_wires: pin {iterm.getInst().getName()}/"
                     f"{iterm.getMTerm().getName()} missing in the target")
        return found

    def bterm(self, bterm):
        found = self.block.findBTerm(bterm.getName())
        if found is None:
            sys.exit(f"splice_wires: port {bterm.getName()} missing in the target")
        return found

    def copy(self, source_net, target_net):
        source_wire = source_net.getWire()
        decoder = odb.dbWireDecoder()
        decoder.begin(source_wire)
        rects = 0
        wire = odb.dbWire_create(target_net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        junctions = {}
        D = odb.dbWireDecoder
        pending = None  # a path opener waiting for a possible RULE

        def open_path(rule=None):
            kind, layer, wire_type, junction = pending
            args = [] if rule is None else [rule]
            if kind == D.PATH:
                encoder.newPath(layer, wire_type, *args)
            elif kind == D.JUNCTION:
                encoder.newPath(junctions[junction], wire_type, *args)
            elif kind == D.SHORT:
                encoder.newPathShort(junctions[junction], layer, wire_type, *args)
            else:
                encoder.newPathVirtualWire(junctions[junction], layer, wire_type, *args)

        while True:
            op = decoder.next()
            if pending is not None:
                if op == D.RULE:
                    open_path(self.rule(decoder.getRule()))
                    pending = None
                    continue
                open_path()
                pending = None
            if op == D.END_DECODE:
                break
            if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
                junction = decoder.getJunctionValue() if op != D.PATH else None
                pending = (op, self.layer(decoder.getLayer()), decoder.getWireType(), junction)
            elif op == D.POINT:
                x, y = decoder.getPoint()
                junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
            elif op == D.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
                junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
            elif op == D.TECH_VIA:
                junctions[decoder.getJunctionId()] = encoder.addTechVia(
                    self.tech_via(decoder.getTechVia()))
            elif op == D.VIA:
                junctions[decoder.getJunctionId()] = encoder.addVia(
                    self.block_via(decoder.getVia()))
            elif op == D.RECT:
                # The decoder's getRect has no Python form: its four offsets
                # from the last point are the wire's data at the opcode.
                index = decoder.getJunctionId()
                encoder.addRect(*[source_wire.getData(index + k) for k in range(4)])
                rects += 1
            elif op == D.ITERM:
                encoder.addITerm(self.iterm(decoder.getITerm()))
            elif op == D.BTERM:
                encoder.addBTerm(self.bterm(decoder.getBTerm()))
            elif op == D.RULE:
                sys.exit(f"splice_wires: a rule outside a path opener on {source_net.getName()}")
            else:
                sys.exit(f"splice_wires: opcode {op} not handled on {source_net.getName()}")
        encoder.end()
        return rects


def main():
    target_db = load(env("SPLICE_TARGET"))
    source_db = load(env("SPLICE_SOURCE"))
    target = target_db.getChip().getBlock()
    source = source_db.getChip().getBlock()
    with open(env("SPLICE_NETS")) as stream:
        listed = [line.strip() for line in stream if line.strip()]

    splicer = Splicer(target_db)
    replaced = 0
    rects = 0
    for name in listed:
        source_net = source.findNet(name)
        target_net = target.findNet(name)
        if source_net is None or target_net is None:
            sys.exit(f"splice_wires: net {name} missing in the source or the target")
        if source_net.getWire() is None:
            sys.exit(f"splice_wires: net {name} has no wire in the source")
        # held_route.py also routes the nets whose kept wires covered a new
        # cell's pins; their old wires give way.
        if target_net.getWire() is not None:
            odb.dbWire_destroy(target_net.getWire())
            replaced += 1
        rects += splicer.copy(source_net, target_net)

    # Every signal net of two pins or more must now have a wire.
    open_nets = []
    for net in target.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        terms = len(net.getITerms()) + len(net.getBTerms())
        if terms >= 2 and net.getWire() is None:
            open_nets.append(net.getName())
    if open_nets:
        sys.exit(f"splice_wires: {len(open_nets)} nets without a wire, first {open_nets[0]}")

    odb.write_db(target_db, env("SPLICE_OUTPUT"))
    print(f"splice_wires: wires of {len(listed)} nets spliced, {replaced} of them in place of "
          f"kept wires, {rects} patches, no net without a wire")


main()
