# ----------------------------------------------------------------------------
# cut_lines.py  Band net crossings against free routing tracks
# ----------------------------------------------------------------------------

# Run inside OpenROAD:
#   openroad -python -exit -threads 1 scripts/cut_lines.py --db DB --out FILE
#   openroad -python -exit -threads 1 scripts/cut_lines.py --db DB --table units --out FILE

import argparse
import collections
import os
import re
import sys

import odb

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

PARTITION = "mds_group"
UNITS = ("u_correlator", "u_region_merger", "u_defect_log", "u_ring_node",
         "u_record_output", "u_clock_reset")
SHORT = {
    "u_correlator": "correl",
    "u_region_merger": "merger",
    "u_defect_log": "log",
    "u_ring_node": "ring",
    "u_record_output": "record",
    "u_clock_reset": "clkrst",
    "top": "top",
    "port": "port",
    "partition": "group",
}

# Names that the flow gives the cells it inserts, by the step that adds them
INSERTED = re.compile(r"^(place|rebuffer|split|wire|max_length|fanout|input|output|hold|"
                      r"clkbuf|delaybuf|clkload|load_slew)(?=[0-9_])")
HIERARCHY = re.compile(r"(?<!\\)/")
SCAN_PINS = {"SCD", "SCE"}
SCAN_PORTS = re.compile(r"^scan_(in|en)\b")
FLOP = re.compile(r"^sg13g2_(s?df|dl[hl])")

# Pins within this distance of a partition edge belong to that side
EDGE = 2.0


def fail(text):
    print(f"cut_lines: FAIL: {text}")
    sys.exit(1)


# ============================================================================
# Settings
# ============================================================================

def read_settings(paths):
    """Plain make assignments, where ?= keeps a value set before it"""
    settings = {}
    pattern = re.compile(r"^(?:export\s+)?([A-Z_0-9]+)\s*([:?]?=)\s*(.*?)\s*$")
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no settings file {path}")
        with open(path) as file:
            for line in file:
                match = pattern.match(line)
                if not match or "$" in match.group(3):
                    continue
                name, operator, value = match.groups()
                if operator == "?=" and name in settings:
                    continue
                settings[name] = value
    return settings


def layer_adjustments(settings):
    """Adjustment of each layer as fastroute.tcl pairs them"""
    path = os.path.join(ROOT, "flow", "scripts", "fastroute.tcl")
    if not os.path.isfile(path):
        fail(f"no global route script {path}")
    with open(path) as file:
        text = file.read()
    match = re.search(r"foreach\s+layer\s+\{([^}]*)\}\s+adjustment\s+\$::env\(ROUTING_ADJUSTMENTS\)", text)
    if match is None:
        fail(f"{path} no longer pairs layers with ROUTING_ADJUSTMENTS")
    layers = match.group(1).split()
    values = [float(value) for value in settings.get("ROUTING_ADJUSTMENTS", "").split()]
    if len(values) != len(layers):
        fail(f"ROUTING_ADJUSTMENTS has {len(values)} values for {len(layers)} layers")
    return dict(zip(layers, values))


# ============================================================================
# Database
# ============================================================================

def load(path):
    if not path or not os.path.isfile(path):
        fail(f"no database {path}")

    # read_db aborts the whole tool on a foreign file, so its magic is read first
    with open(path, "rb") as file:
        if file.read(8) != b"EHTABDAN":
            fail(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    block = chip.getBlock()
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    if not cells or unplaced:
        fail(f"{path} is not placed ({len(unplaced)} of {len(cells)} cells unplaced)")
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION),
                        key=lambda inst: inst.getBBox().xMin())
    if not partitions:
        fail(f"{path} has no {PARTITION} instances")
    return db, block, partitions


def unit_of(inst):
    if inst.getMaster().getName() == PARTITION:
        return inst.getName()
    base = HIERARCHY.split(inst.getName(), 1)[0].split(".", 1)[0]
    return base if base in UNITS else "top"


def leaf(name):
    return HIERARCHY.split(name)[-1]


def repeater(inst):
    """Input and output of a buffer or inverter that the flow inserted"""
    if not INSERTED.match(leaf(inst.getName())):
        return None
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    return inputs[0], outputs[0]


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_clock(net):
    if net.getSigType() == "CLOCK":
        return True
    return any(iterm.isInputSignal() and iterm.getMTerm().getSigType() == "CLOCK"
               for iterm in net.getITerms())


def centre(box, dbu):
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


class Design:
    def __init__(self, block, partitions):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.partitions = partitions
        self.names = [inst.getName() for inst in partitions]
        boxes = [inst.getBBox() for inst in partitions]
        self.south = min(box.yMin() for box in boxes) / self.dbu
        self.north = max(box.yMax() for box in boxes) / self.dbu
        die = block.getDieArea()
        self.die = tuple(value / self.dbu for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
        self.repeaters = {}
        self.sources = {}
        for inst in block.getInsts():
            ends = repeater(inst)
            if ends:
                self.repeaters[inst.getName()] = ends

    def terminals(self, net):
        """(x, y, kind) of every pin, kind naming a partition pin"""
        points = []
        for bterm in net.getBTerms():
            x, y = centre(bterm.getBBox(), self.dbu)
            points.append((x, y, "port"))
        for iterm in net.getITerms():
            x, y = centre(iterm.getBBox(), self.dbu)
            partition = iterm.getInst().getMaster().getName() == PARTITION
            points.append((x, y, "partition" if partition else "cell"))
        return points

    def source(self, net):
        """Unit of the logic that drives a net, through inserted repeaters"""
        key = net.getId()
        if key in self.sources:
            return self.sources[key]
        chain = []
        unit = "none"
        while net is not None and len(chain) < 500:
            if net.getId() in self.sources:
                unit = self.sources[net.getId()]
                break
            chain.append(net.getId())
            start = driver(net)
            if start is None:
                break
            if isinstance(start, odb.dbBTerm):
                unit = "port"
                break
            inst = start.getInst()
            ends = self.repeaters.get(inst.getName())
            if ends is None:
                unit = unit_of(inst)
                break
            net = ends[0].getNet()
        for item in chain:
            self.sources[item] = unit
        return unit

    def sinks(self, net):
        """Units that a net reaches through inserted repeaters, scan pins apart"""
        found = set()
        scan = False
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current is None or current.getId() in visited:
                continue
            visited.add(current.getId())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    found.add("port")
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                ends = self.repeaters.get(inst.getName())
                if ends is not None:
                    pending.append(ends[1].getNet())
                    continue
                pin = iterm.getMTerm().getName()
                if pin in SCAN_PINS or (inst.getMaster().getName() == PARTITION and SCAN_PORTS.match(pin)):
                    scan = True
                    continue
                found.add(unit_of(inst))
        return found, scan


def wired_nets(block):
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getITermCount() + net.getBTermCount() < 2:
            continue
        yield net


# ============================================================================
# Tracks
# ============================================================================

def track_positions(block, layer, low, high, dbu):
    grid = block.findTrackGrid(layer)
    if grid is None:
        fail(f"no track grid on {layer.getName()}")
    horizontal = layer.getDirection() == "HORIZONTAL"
    count = grid.getNumGridPatternsY() if horizontal else grid.getNumGridPatternsX()
    positions = []
    for index in range(count):
        origin, number, step = grid.getGridPatternY(index) if horizontal else grid.getGridPatternX(index)
        first = max(0, -(-(int(low * dbu) - origin) // step))
        for track in range(first, number):
            position = origin + track * step
            if position > high * dbu:
                break
            positions.append(position / dbu)
    return sorted(set(positions))


def obstructions(block, layer):
    """Macro obstructions and supply wires on a layer, as (kind, x0, y0, x1, y1) in dbu"""
    shapes = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        transform = inst.getTransform()
        for box in inst.getMaster().getObstructions():
            if box.getTechLayer() is None or box.getTechLayer().getName() != layer.getName():
                continue
            corners = []
            for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax())):
                point = odb.Point(x, y)
                transform.apply(point)
                corners.append((point.getX(), point.getY()))
            (xa, ya), (xb, yb) = corners
            shapes.append(("macro", min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)))
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() is None:
                    continue
                if box.getTechLayer().getName() == layer.getName():
                    shapes.append(("supply", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def free_tracks(positions, shapes, along, horizontal, clearance, dbu):
    """Tracks across the line at 'along': all, and those a macro or supply shape blocks"""
    blocked = {}
    for kind, x0, y0, x1, y1 in shapes:
        low, high, start, end = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
        if not start <= along * dbu <= end:
            continue
        for position in positions:
            if low - clearance < position * dbu < high + clearance:
                if blocked.get(position) != "macro":
                    blocked[position] = kind
    macro = sum(1 for kind in blocked.values() if kind == "macro")
    supply = len(blocked) - macro
    return len(positions), macro, supply


class Capacity:
    def __init__(self, db, block, settings):
        tech = db.getTech()
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        adjustments = layer_adjustments(settings)
        bottom = tech.findLayer(settings.get("MIN_ROUTING_LAYER", ""))
        top = tech.findLayer(settings.get("MAX_ROUTING_LAYER", ""))
        if bottom is None or top is None:
            fail("MIN_ROUTING_LAYER or MAX_ROUTING_LAYER names no layer of the kit")
        self.layers = {"HORIZONTAL": [], "VERTICAL": []}
        self.adjustment = {}
        self.shapes = {}
        self.clearance = {}
        for layer in tech.getLayers():
            if layer.getType() != "ROUTING":
                continue
            if not bottom.getRoutingLevel() <= layer.getRoutingLevel() <= top.getRoutingLevel():
                continue
            self.layers[layer.getDirection()].append(layer)
            self.adjustment[layer.getName()] = adjustments.get(layer.getName(), 0.0)
            self.shapes[layer.getName()] = obstructions(block, layer)
            self.clearance[layer.getName()] = layer.getSpacing() + layer.getWidth() // 2
        self.first = bottom.getName()
        self.last = top.getName()

    def across(self, direction, along, low, high):
        """Per layer: tracks, macro, supply, free after adjustment"""
        rows = []
        for layer in self.layers[direction]:
            name = layer.getName()
            positions = track_positions(self.block, layer, low, high, self.dbu)
            tracks, macro, supply = free_tracks(positions, self.shapes[name], along,
                                                direction == "HORIZONTAL", self.clearance[name], self.dbu)
            free = (tracks - macro - supply) * (1.0 - self.adjustment[name])
            rows.append((name, tracks, macro, supply, self.adjustment[name], free))
        return rows


# ============================================================================
# Tables
# ============================================================================

def table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()
    return [rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule]


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]


# ============================================================================
# Cut lines across the band
# ============================================================================

def cut_report(design, capacity, step):
    lines = []
    low, high = design.north, design.die[3]
    cuts = []
    x = step
    while x < design.die[2]:
        cuts.append(x)
        x += step
    columns = list(UNITS) + ["top", "port", "partition"]
    counts = {cut: collections.Counter() for cut in cuts}

    for net in wired_nets(design.block):
        points = design.terminals(net)
        if not any(y >= low - EDGE for _, y, _ in points):
            continue
        xs = [x for x, _, _ in points]
        crossed = [cut for cut in cuts if min(xs) < cut < max(xs)]
        if not crossed:
            continue
        clock = is_clock(net)
        unit = design.source(net)
        unit = "partition" if unit in design.names else unit
        touches = any(kind == "partition" for _, _, kind in points)
        for cut in crossed:
            if clock:
                counts[cut]["clock"] += 1
                continue
            counts[cut][unit] += 1
            counts[cut]["nets"] += 1
            counts[cut]["touch"] += touches

    horizontal = [layer.getName() for layer in capacity.layers["HORIZONTAL"]]
    headers = ["x um"] + [SHORT[column] for column in columns] + \
              ["nets", "grp pin", "clock"] + horizontal + ["free", "ratio"]
    rows = []
    details = []
    worst = None
    for cut in cuts:
        tally = counts[cut]
        layers = capacity.across("HORIZONTAL", cut, low, high)
        free = sum(row[5] for row in layers)
        ratio = tally["nets"] / free if free else float("inf")
        if worst is None or ratio > worst[1]:
            worst = (cut, ratio)
        rows.append([f"{cut:.0f}"] + [tally[column] for column in columns] +
                    [tally["nets"], tally["touch"], tally["clock"]] +
                    [f"{row[5]:.0f}" for row in layers] + [f"{free:.0f}", f"{ratio:.2f}"])
        for name, tracks, macro, supply, adjustment, layer_free in layers:
            details.append([f"{cut:.0f}", name, tracks, macro, supply,
                            f"{adjustment:.2f}", f"{layer_free:.0f}"])

    lines.append(f"Band y {low:.2f} to {high:.2f} um, cut every {step:.0f} um, "
                 f"routing {capacity.first} to {capacity.last}, horizontal {' '.join(horizontal)}.")
    lines.append("Signal nets whose pin box spans the cut and has a pin in the band, by the unit")
    lines.append("that drives them through inserted repeaters (group: a partition output). grp pin:")
    lines.append("nets with a partition pin. clock: clock nets, not counted. Free: band tracks")
    lines.append("clear of macro obstructions and supply wires (with spacing), less the global-route")
    lines.append("adjustment. ratio: nets / free.")
    lines.append("")
    lines += table(headers, rows)
    lines.append(f"Highest ratio {worst[1]:.2f} at x = {worst[0]:.0f} um.")
    lines.append("")
    lines.append("Horizontal tracks of the band at each cut:")
    lines.append("")
    lines += table(["x um", "layer", "tracks", "macro", "supply", "adjust", "free"], details)
    lines.append("")
    lines += strip_report(design, capacity, cuts)
    return lines


# ============================================================================
# Strip and channels under the band
# ============================================================================

def passages(design):
    """Gaps between partition obstructions where a wire can pass north"""
    edges = []
    for inst in design.partitions:
        transform = inst.getTransform()
        spans = []
        for box in inst.getMaster().getObstructions():
            for x in (box.xMin(), box.xMax()):
                point = odb.Point(x, box.yMin())
                transform.apply(point)
                spans.append(point.getX() / design.dbu)
        edges.append((min(spans), max(spans)))
    gaps = [("west edge", design.die[0], edges[0][0])]
    for index, (west, east) in enumerate(zip(edges, edges[1:])):
        gaps.append((f"{design.names[index]}-{design.names[index + 1][-1]}", west[1], east[0]))
    gaps.append(("east edge", edges[-1][1], design.die[2]))
    return gaps


def strip_report(design, capacity, cuts):
    lines = []
    gaps = passages(design)
    south = design.south + EDGE
    north = design.north - EDGE
    strip_only = []
    through = collections.Counter()
    clocks = collections.Counter()
    segments = []
    for net in wired_nets(design.block):
        points = design.terminals(net)
        below = [x for x, y, _ in points if y <= south]
        if not below:
            continue
        above = [x for x, y, _ in points if y >= north]
        if not above:
            strip_only.append((min(below), max(below)))
            segments.append((min(below), max(below)))
            clocks["strip"] += is_clock(net)
            continue
        # Nearest passage by the detour from the south pins to the band pins
        low_x = sum(below) / len(below)
        high_x = sum(above) / len(above)
        name, west, east = min(gaps, key=lambda gap: abs(low_x - (gap[1] + gap[2]) / 2) +
                               abs(high_x - (gap[1] + gap[2]) / 2))
        middle = (west + east) / 2
        through[name] += 1
        clocks[name] += is_clock(net)
        segments.append((min(below + [middle]), max(below + [middle])))

    lines.append(f"Strip y {design.die[1]:.2f} to {design.south:.2f} um and passages between the "
                 "partition obstructions, from pin positions.")
    lines.append(f"{len(strip_only)} nets have every pin under the partitions ({clocks['strip']} clock). "
                 "Nets with pins both under and")
    lines.append("above the partitions are given to the passage of the shortest detour, and each")
    lines.append("vertical layer's tracks are counted at the passage's middle height.")
    lines.append("")
    rows = []
    middle_y = (design.south + design.north) / 2
    for name, west, east in gaps:
        layers = capacity.across("VERTICAL", middle_y, west, east)
        free = sum(row[5] for row in layers)
        rows.append([name, f"{west:.2f}", f"{east:.2f}", through[name], clocks[name],
                     " ".join(f"{row[0]} {row[1]}" for row in layers), f"{free:.0f}",
                     f"{through[name] / free:.2f}" if free else "-"])
    lines += table(["passage", "x0 um", "x1 um", "nets", "clock", "tracks", "free", "ratio"], rows)
    lines.append("")
    rows = []
    for cut in cuts:
        demand = sum(1 for west, east in segments if west < cut < east)
        layers = capacity.across("HORIZONTAL", cut, design.die[1], design.south)
        free = sum(row[5] for row in layers)
        rows.append([f"{cut:.0f}", demand, " ".join(f"{row[0]} {row[1]}" for row in layers),
                     f"{free:.0f}", f"{demand / free:.2f}" if free else "-"])
    lines.append("Nets running along the strip at each cut:")
    lines.append("")
    lines += table(["x um", "nets", "tracks", "free", "ratio"], rows)
    return lines


# ============================================================================
# Units and their connections
# ============================================================================

def unit_report(design):
    lines = []
    dbu = design.dbu
    groups = collections.defaultdict(list)
    for inst in design.block.getInsts():
        if inst.getMaster().getName() == PARTITION:
            continue
        unit = unit_of(inst)
        groups[unit].append(inst)
        intake = re.match(r"u_correlator/(intake\\\[\d+\\\])", inst.getName())
        if intake:
            groups["u_correlator/" + intake.group(1).replace("\\", "")].append(inst)
    kinds = sorted({INSERTED.match(leaf(inst.getName())).group(1)
                    for insts in groups.values() for inst in insts if INSERTED.match(leaf(inst.getName()))})
    order = [unit for unit in list(UNITS) + ["top"] if unit in groups] + \
            sorted(unit for unit in groups if unit.startswith("u_correlator/"))
    rows = []
    for unit in order:
        insts = groups[unit]
        cells = [inst for inst in insts if not inst.getMaster().isBlock()]
        macros = len(insts) - len(cells)
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu / dbu
        points = [centre(inst.getBBox(), dbu) for inst in cells]
        xs = [x for x, _ in points]
        flops = sum(1 for inst in cells if FLOP.match(inst.getMaster().getName()))
        inserted = collections.Counter(INSERTED.match(leaf(inst.getName())).group(1)
                                       for inst in cells if INSERTED.match(leaf(inst.getName())))
        rows.append([unit, len(cells), flops, macros, f"{area:.0f}",
                     f"{percentile(xs, 0.1):.0f}", f"{percentile(xs, 0.9):.0f}",
                     f"{sum(xs) / len(xs):.0f}", f"{sum(y for _, y in points) / len(points):.0f}"] +
                    [inserted[kind] for kind in kinds])
    lines.append("Cells of each unit by instance name (macros apart). x10 and x90 are the 10th and")
    lines.append("90th percentiles of cell x, cx and cy the centroid, in um. The remaining columns")
    lines.append("count the buffers and inverters that the flow inserted, by name prefix. Rows")
    lines.append("u_correlator/intake[n] count only the cells whose names keep that register path.")
    lines.append("")
    lines += table(["unit", "cells", "flops", "macros", "area um2", "x10", "x90", "cx", "cy"] + kinds, rows)
    lines.append("")

    nodes = list(UNITS) + ["top"] + design.names + ["port"]
    matrix = collections.defaultdict(collections.Counter)
    scan_only = 0
    clocks = 0
    for net in wired_nets(design.block):
        start = driver(net)
        if start is None:
            continue
        if isinstance(start, odb.dbITerm) and start.getInst().getName() in design.repeaters:
            continue
        if is_clock(net):
            clocks += 1
            continue
        source = "port" if isinstance(start, odb.dbBTerm) else unit_of(start.getInst())
        found, scan = design.sinks(net)
        if not found and scan:
            scan_only += 1
        for sink in found:
            matrix[source][sink] += 1
    headers = ["from \\ to"] + [SHORT.get(node, node.replace("u_group", "g")) for node in nodes]
    rows = [[node] + [matrix[node][sink] or "." for sink in nodes] for node in nodes]
    lines.append("Logical nets from each driver unit (rows) to each unit, partition or port that")
    lines.append("they reach through inserted repeaters (columns). Scan-chain and scan-enable pins")
    lines.append(f"are left out ({scan_only} nets reach scan pins only) and so are {clocks} clock nets.")
    lines.append("")
    lines += table(headers, rows)
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Net crossings and free tracks in the top band")
    parser.add_argument("--db", default=None)
    parser.add_argument("--level", default=os.environ.get("DESIGN_NAME", "mds_top"))
    parser.add_argument("--table", choices=("cuts", "units"), default="cuts")
    parser.add_argument("--step", type=float, default=250.0)
    parser.add_argument("--out", default=None)
    args, _ = parser.parse_known_args()

    # Under the stock flow's run target the database and report follow its folders
    db_path = args.db
    if db_path is None and "RESULTS_DIR" in os.environ:
        db_path = os.path.join(os.environ["RESULTS_DIR"], os.environ.get("CUT_DB", "3_place.odb"))
    out_path = args.out
    if out_path is None and "REPORTS_DIR" in os.environ:
        out_path = os.path.join(os.environ["REPORTS_DIR"], f"cut_lines_{args.table}.txt")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    settings = read_settings([os.path.join(ROOT, "flow", "common.mk"),
                              os.path.join(ROOT, "flow", args.level, "config.mk"),
                              os.path.join(flow_home, "platforms", "ihp-sg13g2", "config.mk")])

    db, block, partitions = load(db_path)
    design = Design(block, partitions)
    lines = [f"{args.level} {args.table} of {db_path}", ""]
    if args.table == "cuts":
        lines += cut_report(design, Capacity(db, block, settings), args.step)
    else:
        lines += unit_report(design)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out_path:
        os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
        with open(out_path, "w") as file:
            file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
