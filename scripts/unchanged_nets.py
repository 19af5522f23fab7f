# Nets that an ECO leaves alone

import argparse
import collections
import os
import sys

import odb

POWER_TYPES = ("POWER", "GROUND")
KNOWN_OPCODES = {
    odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE,
    odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA,
    odb.dbWireDecoder.RECT, odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE,
}


def log(message):
    print(f"unchanged_nets: {message}", flush=True)


class CheckError(Exception):
    pass


def read_block(path):
    if not os.path.isfile(path):
        raise CheckError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        raise CheckError(f"no block in {path}")
    return database, block


def read_list(path):
    if not os.path.isfile(path):
        raise CheckError(f"no changed-net list {path}")
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise CheckError(f"the changed-net list {path} is empty")
    return set(names)


def via_name(via):
    return via.getName() if via is not None else None


def wire_shapes(net, shapes):
    """Add every segment, via and patch of a net's routed wire, as drawn, to a counter."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                name = via_name(shape.getTechVia()) or via_name(shape.getVia())
                if name is None:
                    raise CheckError(f"net {net.getName()}: a via without a definition")
                shapes[("via", name) + box] += 1
            else:
                layer = shape.getTechLayer()
                if layer is None:
                    raise CheckError(f"net {net.getName()}: a segment without a layer")
                shapes[("wire", layer.getName()) + box] += 1

    # Patches, wire types and rules, and a stop on any opcode not read above
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    layer = None
    point = None
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode not in KNOWN_OPCODES:
            raise CheckError(f"net {net.getName()}: unknown wire opcode {opcode}")
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            shapes[("path", str(opcode), layer, str(decoder.getWireType()))] += 1
        elif opcode == odb.dbWireDecoder.POINT:
            point = tuple(decoder.getPoint())[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = tuple(decoder.getPoint_ext())[:2]
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule().getNonDefaultRule()
            shapes[("rule", rule.getName() if rule is not None else "")] += 1
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder's getRect has no Python binding, so the four offsets are read
            # from the wire's data at the patch's index.
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            if point is None or x1 > x2 or y1 > y2:
                raise CheckError(f"net {net.getName()}: patch at index {index} not read")
            shapes[("patch", layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)] += 1
        opcode = decoder.next()


def special_shapes(net, shapes):
    for swire in net.getSWires():
        for box in swire.getWires():
            corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                name = via_name(box.getTechVia()) or via_name(box.getBlockVia())
                shapes[("special via", name) + corners] += 1
            else:
                layer = box.getTechLayer().getName()
                shapes[("special wire", layer, str(box.getWireShapeType())) + corners] += 1


def pins(net):
    names = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    names += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
    return sorted(names)


def net_record(net):
    shapes = collections.Counter()
    wire_shapes(net, shapes)
    special_shapes(net, shapes)
    return pins(net), shapes


def describe(before, after):
    removed = before - after
    added = after - before
    parts = []
    if removed:
        first = sorted(removed)[0]
        parts.append(f"{sum(removed.values())} shapes of the release gone (first {first})")
    if added:
        first = sorted(added)[0]
        parts.append(f"{sum(added.values())} new (first {first})")
    return ", ".join(parts)


def compare(release_path, revision_path, list_path, show):
    changed = read_list(list_path)
    log(f"{len(changed)} nets listed as changed by the ECO in {list_path}")
    _, release = read_block(release_path)
    log(f"read the release {release_path}")
    _, revision = read_block(revision_path)
    log(f"read the revision {revision_path}")

    release_nets = {net.getName(): net for net in release.getNets()}
    revision_nets = {net.getName(): net for net in revision.getNets()}
    unknown = sorted(name for name in changed if name not in release_nets and name not in revision_nets)
    if unknown:
        raise CheckError(f"listed nets in neither database: {', '.join(unknown[:10])}")

    failures = []
    for name in sorted(set(revision_nets) - set(release_nets) - changed):
        failures.append((name, "new in the revision but not listed"))
    compared = 0
    routed = 0
    shapes_total = 0
    kinds = collections.Counter()
    for name in sorted(release_nets):
        if name in changed:
            continue
        net = release_nets[name]
        if name not in revision_nets:
            failures.append((name, "removed in the revision but not listed"))
            continue
        before_pins, before = net_record(net)
        after_pins, after = net_record(revision_nets[name])
        compared += 1
        kinds["power" if net.getSigType() in POWER_TYPES else str(net.getSigType()).lower()] += 1
        if before:
            routed += 1
            shapes_total += sum(before.values())
        if before_pins != after_pins:
            failures.append((name, "its pins differ"))
        elif before != after:
            failures.append((name, describe(before, after)))
    if routed == 0:
        raise CheckError("no routed net outside the list in the release")

    changed_routed = 0
    rerouted = 0
    for name in sorted(changed):
        if name not in revision_nets or revision_nets[name].getWire() is None:
            continue
        changed_routed += 1
        if name not in release_nets:
            rerouted += 1
        elif net_record(release_nets[name])[1] != net_record(revision_nets[name])[1]:
            rerouted += 1
    mix = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    log(f"compared {compared} nets outside the list ({mix}), {routed} of them with {shapes_total} shapes"
        f" in the release")
    log(f"{changed_routed} of the {len(changed)} listed nets have wires in the revision, {rerouted} of them"
        f" other than the release's")
    for name, text in failures[:show]:
        print(f"FAIL net {name}: {text}")
    if failures:
        print(f"FAIL {len(failures)} nets outside the ECO's list differ from the release")
        return 1
    print(f"PASS every net outside the ECO's list has the release's wires, vias and pins")
    return 0


def damage(revision_path, list_path, output):
    """Write a copy of the revision with one unchanged net's wire removed and another's cut and moved."""
    changed = read_list(list_path)
    database, block = read_block(revision_path)
    candidates = sorted((net for net in block.getNets() if net.getName() not in changed
                         and net.getSigType() not in POWER_TYPES and net.getWire() is not None),
                        key=lambda net: net.getName())
    if len(candidates) < 2:
        raise CheckError("fewer than two routed nets outside the list")
    trunk = block.findNet("core_clk_trunk_4")
    removed = trunk if trunk is not None and trunk in candidates else candidates[0]
    odb.dbWire.destroy(removed.getWire())
    log(f"removed the wire of {removed.getName()}")

    # Cut another net's wire to its first segment, moved by one track pitch
    moved = next(net for net in candidates if net.getSigType() == "SIGNAL" and net != removed)
    decoder = odb.dbWireDecoder()
    decoder.begin(moved.getWire())
    opcode = decoder.next()
    layer = None
    points = []
    while opcode != odb.dbWireDecoder.END_DECODE and len(points) < 2:
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
            points = []
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            points.append(tuple(decoder.getPoint())[:2])
        opcode = decoder.next()
    if layer is None or len(points) < 2:
        raise CheckError(f"no segment to move on {moved.getName()}")
    shift = layer.getPitch() if layer.getPitch() > 0 else 480
    encoder = odb.dbWireEncoder()
    encoder.begin(moved.getWire())
    encoder.newPath(layer, "ROUTED")
    for x, y in points:
        encoder.addPoint(x + shift, y + shift)
    encoder.end()
    log(f"cut the wire of {moved.getName()} to its first {layer.getName()} segment, moved by {shift}")
    odb.write_db(database, output)
    log(f"wrote {output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="the release's final database")
    parser.add_argument("revision", help="the revision's database")
    parser.add_argument("changed", help="file of the nets that the ECO changed, one a line")
    parser.add_argument("--show", type=int, default=40, help="differing nets to name")
    parser.add_argument("--damage", metavar="DB", help="write a damaged copy of the revision and stop")
    args = parser.parse_args()
    if args.damage:
        return damage(args.revision, args.changed, args.damage)
    return compare(args.release, args.revision, args.changed, args.show)


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        print(f"FAIL {error}")
        status = 1
    except Exception as error:
        print(f"FAIL the check stopped: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
