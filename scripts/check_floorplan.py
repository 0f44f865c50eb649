# ----------------------------------------------------------------------------
# check_floorplan.py  Placed database against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# ============================================================================
# Targets of each level
# ============================================================================

TARGETS = {
    "mds_group": {
        "utilization": (52.0, 2.0),
        "top_layer": "Metal5",
        "supply_layer": "TopMetal1",
        "chains": [0, 1, 2, 3],
    },
    "mds_top": {
        "utilization": (50.0, 2.0),
        "top_layer": "Metal5",
        "supply_layer": "TopMetal2",
        "chains": [16, 17, 18, 19],
    },
}

BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
LOCKUP = "sg13g2_dllrq_1"
SCAN_FLOP = "sg13g2_sdfrbpq_"


class Findings:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fault(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)


def read_settings(paths):
    """Plain assignments of the flow's make files, later files winning."""
    settings = {}
    pattern = re.compile(r"^(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$")
    for path in paths:
        with open(path) as file:
            for line in file:
                match = pattern.match(line)
                if match and "$" not in match.group(2):
                    settings[match.group(1)] = match.group(2)
    return settings


def um(value, dbu):
    return value / dbu


# ============================================================================
# Settings
# ============================================================================

def check_settings(settings, target, found):
    top_layer = settings.get("MAX_ROUTING_LAYER")
    if top_layer != target["top_layer"]:
        found.fault(f"MAX_ROUTING_LAYER is {top_layer}, the plan has {target['top_layer']}")
    supply = settings.get("SUPPLY_PIN_LAYER")
    if supply != target["supply_layer"]:
        found.fault(f"SUPPLY_PIN_LAYER is {supply}, the plan has {target['supply_layer']}")
    chains = [int(port) for port in settings.get("SCAN_CHAINS", "").split()]
    if chains != target["chains"]:
        found.fault(f"SCAN_CHAINS is {chains}, the plan has {target['chains']}")


# ============================================================================
# Layers
# ============================================================================

def check_layers(block, tech, target, found):
    top_level = tech.findLayer(target["top_layer"]).getRoutingLevel()
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if supply and layer.getName() != target["supply_layer"]:
                    found.fault(f"supply pin {bterm.getName()} on {layer.getName()}")
                if not supply and layer.getRoutingLevel() > top_level:
                    found.fault(f"signal pin {bterm.getName()} on {layer.getName()}")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None:
                    supply_layers.add(box.getTechLayer().getName())
    if target["supply_layer"] not in supply_layers:
        found.fault(f"no supply straps on {target['supply_layer']}")
    found.note(f"supply layers {sorted(supply_layers)}")


# ============================================================================
# Utilization
# ============================================================================

def utilization(block):
    dbu = block.getDbUnitsPerMicron()
    cell_area = 0.0
    macro_area = 0.0
    partitions = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
            if master.getName() == "mds_group":
                box = inst.getBBox()
                partitions.append((box.xMin(), box.xMax(), box.getDY()))
            continue
        name = master.getName()
        if name.startswith(("sg13g2_fill", "sg13g2_decap")) or master.getType() != "CORE":
            continue
        cell_area += area
    channels = 0.0
    partitions.sort()
    for west, east in zip(partitions, partitions[1:]):
        channels += (east[0] - west[1]) / dbu * west[2] / dbu
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    return 100.0 * cell_area / (core_area - macro_area - channels)


# ============================================================================
# Macros, keep-outs and orientation
# ============================================================================

def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_keepouts(block, keepout, legalized, found):
    dbu = block.getDbUnitsPerMicron()
    margin = int(keepout * dbu)
    zones = []
    for inst in macros(block):
        box = inst.getBBox()
        zones.append((inst.getName(), box.xMin() - margin, box.yMin() - margin,
                      box.xMax() + margin, box.yMax() + margin))
    # Global placement leaves cells off the rows, so only the rows are held
    # to the keep-outs until the cells are legalized.
    intruders = 0
    for inst in block.getInsts() if legalized else []:
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders += 1
                if intruders <= 5:
                    found.fault(f"{inst.getName()} inside the keep-out of {name}")
                break
    if intruders > 5:
        found.fault(f"{intruders} cells inside macro keep-outs in all")
    # A row may enter a keep-out by less than a site, where the row's end is
    # snapped to its sites, or under a hard blockage (the top's channel
    # rows, which carry the grid's rails between the partitions)
    hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    for row in block.getRows():
        box = row.getBBox()
        site = row.getSite().getWidth()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                left, right = max(box.xMin(), x0), min(box.xMax(), x1)
                bottom, top = max(box.yMin(), y0), min(box.yMax(), y1)
                if right - left < site:
                    continue
                if any(b.xMin() <= left and b.xMax() >= right and b.yMin() <= bottom and b.yMax() >= top
                       for b in hard):
                    continue
                found.fault(f"row {row.getName()} runs into the keep-out of {name}")
                break


def check_group_macros(block, settings, found):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    srams = sorted(macros(block), key=lambda inst: -inst.getBBox().yMin())
    if len(srams) != 2:
        found.fault(f"{len(srams)} macros, the plan has the SRAM pair")
        return
    upper, lower = srams
    if upper.getOrient() != "R0" or lower.getOrient() != "MX":
        found.fault(f"SRAM pair is {upper.getOrient()} over {lower.getOrient()}, the plan has R0 over MX")
    tolerance = 1.0
    if um(upper.getBBox().xMin() - core.xMin(), dbu) > tolerance or \
       um(core.yMax() - upper.getBBox().yMax(), dbu) > tolerance:
        found.fault("upper SRAM is not against the north-west corner of the core")
    if abs(upper.getBBox().xMin() - lower.getBBox().xMin()) > tolerance * dbu:
        found.fault("SRAM pair is not aligned on its west edge")
    channel = um(upper.getBBox().yMin() - lower.getBBox().yMax(), dbu)
    if abs(channel - float(settings["SRAM_CHANNEL"])) > tolerance:
        found.fault(f"SRAM channel is {channel:.2f} um, the plan has {settings['SRAM_CHANNEL']}")
    found.note(f"SRAM channel {channel:.2f} um")


def check_top_macros(block, settings, found):
    tolerance = 1.0
    dbu = block.getDbUnitsPerMicron()
    xs = [float(x) for x in settings["PARTITION_X"].split()]
    y = float(settings["PARTITION_Y"])
    partitions = []
    for group, x in enumerate(xs):
        inst = block.findInst(f"u_group{group}")
        if inst is None:
            found.fault(f"no partition u_group{group}")
            continue
        partitions.append(inst)
        origin = inst.getBBox()
        if inst.getOrient() != "R0":
            found.fault(f"u_group{group} is {inst.getOrient()}, the plan has R0")
        if abs(um(origin.xMin(), dbu) - x) > 0.5 or abs(um(origin.yMin(), dbu) - y) > 0.5:
            found.fault(f"u_group{group} at ({um(origin.xMin(), dbu)}, {um(origin.yMin(), dbu)}), "
                        f"the plan has ({x}, {y})")
    for west, east in zip(partitions, partitions[1:]):
        channel = um(east.getBBox().xMin() - west.getBBox().xMax(), dbu)
        if channel > 40.0:
            found.fault(f"channel of {channel:.2f} um between {west.getName()} and {east.getName()}")

    # The region SRAMs stand over partition 1's west edge and partition 2's
    # east edge, the log SRAMs TOP_SRAM_SPACING outside them, every one R0
    # against the north edge of the core
    if len(partitions) != 4:
        return
    spacing = float(settings["TOP_SRAM_SPACING"])
    top = um(block.getCoreArea().yMax(), dbu)
    srams = {}
    for inst in macros(block):
        for part in ("u_region_a", "u_region_b", "u_log_low", "u_log_high"):
            if f"/{part}/" in inst.getName():
                srams[part] = inst
    if len(srams) != 4:
        found.fault(f"top SRAMs found: {sorted(srams)}, the plan has four")
        return
    box = {part: inst.getBBox() for part, inst in srams.items()}
    expected = {
        "u_region_a": (um(box["u_region_a"].xMin(), dbu), um(partitions[1].getBBox().xMin(), dbu)),
        "u_region_b": (um(box["u_region_b"].xMax(), dbu), um(partitions[2].getBBox().xMax(), dbu)),
        "u_log_low": (um(box["u_log_low"].xMax(), dbu), um(box["u_region_a"].xMin(), dbu) - spacing),
        "u_log_high": (um(box["u_log_high"].xMin(), dbu), um(box["u_region_b"].xMax(), dbu) + spacing),
    }
    for part, (edge, planned) in expected.items():
        inst = srams[part]
        if abs(edge - planned) > tolerance:
            found.fault(f"{inst.getName()} has its edge at {edge:.2f} um, the plan has {planned:.2f}")
        if inst.getOrient() != "R0":
            found.fault(f"{inst.getName()} is {inst.getOrient()}, the plan has R0")
        if abs(um(box[part].yMax(), dbu) - top) > tolerance:
            found.fault(f"{inst.getName()} top at {um(box[part].yMax(), dbu):.2f} um, the core's at {top:.2f}")


# ============================================================================
# Pin sides
# ============================================================================

def pin_side(bterm, die):
    box = bterm.getBBox()
    sides = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(sides, key=sides.get), box


def check_group_pins(block, found):
    die = block.getDieArea()
    sram_east = max(inst.getBBox().xMax() for inst in macros(block)) if macros(block) else 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, box = pin_side(bterm, die)
        south = name.startswith(("samp_", "grp_clk"))
        if south and side != "south":
            found.fault(f"{name} on the {side} edge, the plan has south")
        if not south and (side != "north" or box.xMin() < sram_east):
            found.fault(f"{name} on the {side} edge, the plan has north, east of the SRAM pair")


def check_top_pins(block, found):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    centre_span = 500 * block.getDbUnitsPerMicron()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, box = pin_side(bterm, die)
        group = re.match(r"(?:samp|grp_clk)(\d)", name)
        if group:
            partition = block.findInst(f"u_group{group.group(1)}")
            pbox = partition.getBBox() if partition else None
            if side != "south" or pbox is None or not pbox.xMin() <= box.xMin() <= pbox.xMax():
                found.fault(f"{name} is not on the south edge under its partition")
        elif name.startswith(("ring_in", "ring_clk")):
            if side != "west":
                found.fault(f"{name} on the {side} edge, the plan has west")
        elif name.startswith("ring_out"):
            if side != "east":
                found.fault(f"{name} on the {side} edge, the plan has east")
        elif side != "north" or abs(box.xMin() - middle) > centre_span:
            found.fault(f"{name} is not at the north centre")


# ============================================================================
# Scan chains
# ============================================================================

def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def tree_root(net):
    """Port or clock mux at the root of a clock pin's tree."""
    while net is not None:
        source = driver(net)
        if source is None:
            return "undriven"
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_slgcp"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(BUFFERS):
            net = inst.findITerm("A").getNet()
        else:
            return inst.getName()
    return "unclocked"


def trace_back(net):
    """Scan source of a net through buffers and lockup latches."""
    lockups = 0
    while net is not None:
        source = driver(net)
        if source is None:
            return None, lockups
        if isinstance(source, odb.dbBTerm):
            return source, lockups
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith(BUFFERS):
            net = inst.findITerm("A").getNet()
        elif master == LOCKUP:
            lockups += 1
            net = inst.findITerm("D").getNet()
        else:
            return inst, lockups
    return None, lockups


def check_chains(block, target, found):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_")
             and "df" in inst.getMaster().getName()]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith(SCAN_FLOP)]
    if plain:
        found.fault(f"{len(plain)} flops without scan, first {plain[:3]}")
    seen = set()
    lengths = []
    for port in target["chains"]:
        scan_out = block.findBTerm(f"scan_out[{port}]")
        if scan_out is None or scan_out.getNet() is None:
            found.fault(f"scan_out[{port}] is not connected")
            continue
        inst, lockups = trace_back(scan_out.getNet())
        if not isinstance(inst, odb.dbInst) or not inst.getMaster().getName().startswith(SCAN_FLOP):
            found.fault(f"scan_out[{port}] is not driven by a scan flop")
            continue
        if "stage1_q" in inst.getName():
            found.fault(f"chain {port} ends on the synchronizer stage {inst.getName()}")
        length = 0
        while isinstance(inst, odb.dbInst):
            if inst.getName() in seen:
                found.fault(f"chain {port} meets {inst.getName()} twice")
                break
            seen.add(inst.getName())
            length += 1
            enable, _ = trace_back(inst.findITerm("SCE").getNet())
            if not isinstance(enable, odb.dbBTerm) or enable.getName() != "scan_en":
                found.fault(f"{inst.getName()} shifts without scan_en")
            source, lockups = trace_back(inst.findITerm("SCD").getNet())
            if isinstance(source, odb.dbInst):
                if not source.getMaster().getName().startswith(SCAN_FLOP):
                    found.fault(f"{inst.getName()} shifts from {source.getName()}")
                    break
                change = tree_root(source.findITerm("CLK").getNet()) != \
                    tree_root(inst.findITerm("CLK").getNet())
                if change and lockups != 1:
                    found.fault(f"chain {port} changes tree at {inst.getName()} without a lockup latch")
                if not change and lockups:
                    found.fault(f"chain {port} has a lockup latch inside one tree at {inst.getName()}")
            elif isinstance(source, odb.dbBTerm):
                if source.getName() != f"scan_in[{port}]":
                    found.fault(f"chain {port} starts at {source.getName()}")
            else:
                found.fault(f"chain {port} is broken at {inst.getName()}")
            inst = source
        lengths.append(length)
    unchained = [inst.getName() for inst in flops if inst.getName() not in seen]
    if unchained:
        found.fault(f"{len(unchained)} scan flops on no chain, first {unchained[:3]}")
    if lengths and max(lengths) - min(lengths) > max(2, max(lengths) // 100):
        found.fault(f"chain lengths {lengths} are not balanced")
    found.note(f"chains {target['chains']} of {lengths} flops")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level")
    parser.add_argument("--level", default=os.environ.get("DESIGN_NAME"))
    parser.add_argument("--db", default=None)
    parser.add_argument("--settings", action="append", default=[])
    args, _ = parser.parse_known_args()

    level = args.level
    target = TARGETS[level]
    db_path = args.db or os.path.join(os.environ.get("RESULTS_DIR", ""), os.environ.get("CHECK_DB", "3_place.odb"))
    settings = read_settings([os.path.join(ROOT, "flow", "common.mk"),
                              os.path.join(ROOT, "flow", level, "config.mk")] + args.settings)

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    found = Findings()

    check_settings(settings, target, found)
    check_layers(block, db.getTech(), target, found)
    legalized = os.environ.get("CHECK_LEGALIZED", "1") == "1"
    check_keepouts(block, float(settings["MACRO_KEEPOUT"]), legalized, found)
    if level == "mds_group":
        check_group_macros(block, settings, found)
        check_group_pins(block, found)
    else:
        check_top_macros(block, settings, found)
        check_top_pins(block, found)
    check_chains(block, target, found)

    # The outline is fixed at RTL freeze, so the figure is reported only
    value = utilization(block)
    goal, band = target["utilization"]
    verdict = "within" if abs(value - goal) <= band else "outside"
    found.note(f"utilization {value:.1f} % ({verdict} {goal:.0f} +- {band:.0f})")

    for note in found.notes:
        print(f"note: {note}")
    for fault in found.faults:
        print(f"FAIL: {fault}")
    print(f"{level}: {len(found.faults)} faults in {db_path}")
    return 1 if found.faults else 0


if __name__ == "__main__":
    sys.exit(main())
