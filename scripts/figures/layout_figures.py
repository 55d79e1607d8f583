# Layout figures of one level

import os
import sys
from collections import defaultdict, deque

import odb

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FILL = ("FILLER", "DECAP")
SCAN_PORTS = ("scan_out", "scan_in")


def emit(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"layout_figures: FAIL {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def utilization(block):
    """Cells, taps and macros over the core, with fill and decap left out."""
    micron = block.getDbUnitsPerMicron()
    used = sum(area(inst.getBBox()) for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(FILL))
    return used / area(block.getCoreArea()), area(block.getCoreArea()) / micron ** 2


def thresholds(block):
    counts = defaultdict(int)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL):
            continue
        counts[master.getName().rsplit("_", 1)[-1]] += 1
    return counts


def channels(block, master_name):
    micron = block.getDbUnitsPerMicron()
    boxes = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                   key=lambda box: box.xMin())
    return [(east.xMin() - west.xMax()) / micron for west, east in zip(boxes, boxes[1:])]


def wire_graph(wire):
    """Segments and vias of a routed wire as a graph {(x, y, level): [(node, dbu)]}, with the total length.

    The router writes each segment as a path of its own, with no junctions and no pins, so the
    graph is joined by geometry and a segment is split wherever another node lies on it.
    """
    segments, vias = [], []
    paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        point = (path.point.x(), path.point.y())
        while paths.getNextShape(shape):
            end = (shape.point.x(), shape.point.y())
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() if box.getTechVia() else box.getVia()
                vias.append((end, via.getBottomLayer().getRoutingLevel(), via.getTopLayer().getRoutingLevel()))
            elif end != point:
                segments.append((box.getTechLayer().getRoutingLevel(), point, end))
            point = end
    on_level = defaultdict(set)
    for level, first, second in segments:
        on_level[level].update((first, second))
    for point, bottom, top in vias:
        on_level[bottom].add(point)
        on_level[top].add(point)
    edges = defaultdict(list)

    def join(first, second, dbu):
        edges[first].append((second, dbu))
        edges[second].append((first, dbu))

    total = 0
    for level, first, second in segments:
        total += abs(second[0] - first[0]) + abs(second[1] - first[1])
        low, high = min(first, second), max(first, second)
        inside = sorted(point for point in on_level[level]
                        if low[0] <= point[0] <= high[0] and low[1] <= point[1] <= high[1])
        for one, other in zip(inside, inside[1:]):
            join((*one, level), (*other, level), abs(other[0] - one[0]) + abs(other[1] - one[1]))
    for point, bottom, top in vias:
        join((*point, bottom), (*point, top), 0)
    return edges, total


def attach(edges, term):
    """The graph node where a pin meets the wire: inside its shape if any, else the nearest."""
    box = term.getBBox()
    centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    inside = [node for node in edges if box.xMin() <= node[0] <= box.xMax() and box.yMin() <= node[1] <= box.yMax()]
    return min(inside or edges, key=lambda node: (node[2], abs(node[0] - centre[0]) + abs(node[1] - centre[1])))


def is_driver(term):
    if isinstance(term, odb.dbBTerm):
        return term.getIoType() == "INPUT"
    return term.getIoType() == "OUTPUT"


def scan_sinks(block):
    """The input pins that serve only the scan chains."""
    sinks = set()
    forwarders = {}
    for inst in block.getInsts():
        master, name = inst.getMaster(), inst.getName()
        if master.getName().startswith("SDFH"):
            sinks.add(inst.findITerm("SI").getId())
        elif name.startswith("scan_lockup_"):
            sinks.add(inst.findITerm("D").getId())
        elif name.startswith("scan_out_gate_"):
            sinks.add(inst.findITerm("A").getId())
        elif master.isBlock():
            sinks.update(iterm.getId() for iterm in inst.getITerms() if iterm.getMTerm().getName().startswith("scan_in"))
        elif master.getName().startswith(("BUF", "INV", "HB")):
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
            if len(inputs) == 1 and len(outputs) == 1:
                forwarders[inputs[0].getId()] = outputs[0].getNet()

    # Take in a buffer whose output reaches scan pins alone, until nothing changes
    def pure(net):
        loads = [iterm for iterm in net.getITerms() if not is_driver(iterm)]
        ports = [bterm for bterm in net.getBTerms() if not is_driver(bterm)]
        if any(not bterm.getName().startswith(SCAN_PORTS) for bterm in ports):
            return False
        return (loads or ports) and all(iterm.getId() in sinks for iterm in loads)

    changed = True
    while changed:
        changed = False
        for pin, net in forwarders.items():
            if pin not in sinks and pure(net):
                sinks.add(pin)
                changed = True
    return sinks


def wires(block):
    """Total routed signal wire and the part that serves only the scan chains, in um."""
    micron = block.getDbUnitsPerMicron()
    sinks = scan_sinks(block)
    total = scan = 0
    nets = scan_nets = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getWire() is None:
            continue
        terms = list(net.getITerms()) + list(net.getBTerms())
        roles = {}
        for term in terms:
            if is_driver(term):
                roles[term] = "root"
            elif isinstance(term, odb.dbBTerm):
                roles[term] = "scan" if term.getName().startswith(SCAN_PORTS) else "load"
            else:
                roles[term] = "scan" if term.getId() in sinks else "load"
        nets += 1
        if "scan" not in roles.values():
            total += wire_length(net.getWire())
            continue
        edges, length = wire_graph(net.getWire())
        total += length
        scan_nets += 1
        if "load" not in roles.values() or not edges:
            scan += length
            continue

        # Keep the wire that joins the driver to its functional loads, and count the rest as scan wire
        marks = defaultdict(set)
        for term, kind in roles.items():
            marks[attach(edges, term)].add(kind)
        root = next((node for node, kinds in marks.items() if "root" in kinds), next(iter(marks)))
        parent, order = {root: (None, 0)}, []
        queue = deque([root])
        while queue:
            node = queue.popleft()
            order.append(node)
            for other, dbu in edges[node]:
                if other not in parent:
                    parent[other] = (node, dbu)
                    queue.append(other)
        functional = {node: "load" in marks.get(node, ()) for node in order}
        for node in reversed(order):
            above = parent[node][0]
            if above is not None and functional[node]:
                functional[above] = True
        reached = sum(parent[node][1] for node in order)
        kept = sum(parent[node][1] for node in order if functional[node])
        scan += min(length, reached) - kept
    return total / micron, scan / micron, nets, scan_nets


def wire_length(wire):
    length = 0
    paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        point = path.point
        while paths.getNextShape(shape):
            length += abs(shape.point.x() - point.x()) + abs(shape.point.y() - point.y())
            point = shape.point
    return length


def main():
    level, path = sys.argv[1], sys.argv[2]
    floorplan = sys.argv[3] if len(sys.argv) > 3 else ""
    print(f"layout_figures: reading {path}", flush=True)
    block = load(path)
    micron = block.getDbUnitsPerMicron()

    # Outline and utilization
    die = block.getDieArea()
    emit(f"{level}_die_width_um", f"{die.dx() / micron:.3f}")
    emit(f"{level}_die_height_um", f"{die.dy() / micron:.3f}")
    emit(f"{level}_aspect", f"{die.dy() / die.dx():.4f}")
    used, core = utilization(block)
    emit(f"{level}_core_area_um2", f"{core:.1f}")
    emit(f"{level}_final_utilization_pct", f"{100 * used:.2f}")

    # Threshold flavours of the standard cells
    counts = thresholds(block)
    cells = sum(counts.values())
    emit(f"{level}_cells", cells)
    for flavour in ("SL", "L", "R"):
        emit(f"{level}_cells_{flavour}", counts.get(flavour, 0))
    emit(f"{level}_slvt_pct", f"{100 * counts.get('SL', 0) / cells:.2f}" if cells else "nan")

    # Channels between the bank copies
    if level == "top":
        widths = channels(block, "filter_bank")
        emit("top_banks", len(widths) + 1 if widths else 0)
        emit("top_channel_max_um", f"{max(widths):.3f}" if widths else "nan")
        emit("top_channels_um", ",".join(f"{width:.3f}" for width in widths) or "none")

    # Routed wire and scan wire
    print("layout_figures: tracing routed wires", flush=True)
    total, scan, nets, scan_nets = wires(block)
    emit(f"{level}_routed_nets", nets)
    emit(f"{level}_wire_um", f"{total:.1f}")
    emit(f"{level}_scan_nets", scan_nets)
    emit(f"{level}_scan_wire_um", f"{scan:.1f}")
    emit(f"{level}_scan_wire_pct", f"{100 * scan / total:.3f}" if total else "nan")

    # Utilization at the floorplan, where the outline is sized
    if floorplan:
        print(f"layout_figures: reading {floorplan}", flush=True)
        used, _ = utilization(load(floorplan))
        emit(f"{level}_floorplan_utilization_pct", f"{100 * used:.2f}")
    print("layout_figures: done", flush=True)


main()
