# ----------------------------------------------------------------------------
# utilization.py  Utilization and outline of a final database
# ----------------------------------------------------------------------------

# Run inside OpenROAD: openroad -exit -python scripts/utilization.py DB

import argparse
import math
import os
import sys

import odb

TARGETS = {
    "mds_group": (52.0, 2.0),
    "mds_top": (50.0, 2.0),
}

PARTITION = "mds_group"


def fail(text):
    print(f"utilization: FAIL: {text}")
    sys.exit(1)


# ============================================================================
# Cell classes
# ============================================================================

# Standard-cell area leaves out fill and decap only, as the plan defines
# it, so tap, tie and antenna cells are counted with the logic.
def cell_class(master):
    name = master.getName()
    kind = master.getType()
    if master.isBlock():
        return "macro"
    if kind == "CORE_SPACER" and not name.startswith("sg13g2_decap") or name.startswith("sg13g2_fill"):
        return "fill"
    if name.startswith("sg13g2_decap"):
        return "decap"
    if kind == "CORE_WELLTAP":
        return "tap"
    if kind == "CORE_ANTENNACELL":
        return "antenna"
    if kind.startswith("CORE"):
        return "logic"
    return "other"


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


# Width and height whose core, after the same insets, holds the wanted area
def outline(core_needed, aspect, inset_x, inset_y):
    a = aspect
    b = -(a * inset_y + inset_x)
    c = inset_x * inset_y - core_needed
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    return a * height, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("--figures", help="figure file to write")
    args = parser.parse_args()

    if not os.path.isfile(args.db) or os.path.getsize(args.db) == 0:
        fail(f"missing or empty database {args.db}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"no block in {args.db}")
    level = block.getName()
    if level not in TARGETS:
        fail(f"block {level} is neither of {sorted(TARGETS)}")
    goal, band = TARGETS[level]
    dbu = block.getDbUnitsPerMicron()

    # ========================================================================
    # Areas
    # ========================================================================

    areas = {}
    counts = {}
    partitions = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = cell_class(master)
        areas[kind] = areas.get(kind, 0.0) + area_um2(master, dbu)
        counts[kind] = counts.get(kind, 0) + 1
        if master.getName() == PARTITION:
            box = inst.getBBox()
            partitions.append((box.xMin(), box.xMax(), box.getDY()))
    if counts.get("other"):
        fail(f"{counts['other']} instances of no known class")
    if not counts.get("logic"):
        fail(f"no standard cell in {args.db}")

    # Channels between neighbouring partitions, over the lower one's height
    channels = 0.0
    partitions.sort()
    for west, east in zip(partitions, partitions[1:]):
        channels += (east[0] - west[1]) / dbu * min(west[2], east[2]) / dbu
    if level == "mds_top" and len(partitions) != 4:
        fail(f"{len(partitions)} partitions placed in the top, not 4")

    die = block.getDieArea()
    core = block.getCoreArea()
    die_width = die.dx() / dbu
    die_height = die.dy() / dbu
    core_area = core.dx() * core.dy() / dbu / dbu
    macro_area = areas.get("macro", 0.0)
    cell_area = sum(areas.get(kind, 0.0) for kind in ("logic", "tap", "antenna"))
    free_area = core_area - macro_area - channels
    if free_area <= 0:
        fail(f"no core area left beside the macros ({free_area:.0f} um2)")
    utilization = 100.0 * cell_area / free_area

    # ========================================================================
    # Outline at the goal
    # ========================================================================

    inset_x = (die.dx() - core.dx()) / dbu
    inset_y = (die.dy() - core.dy()) / dbu
    core_needed = cell_area / (goal / 100.0) + macro_area + channels
    width, height = outline(core_needed, die_width / die_height, inset_x, inset_y)
    height_at_width = core_needed / (die_width - inset_x) + inset_y

    # ========================================================================
    # Figures
    # ========================================================================

    inside = abs(utilization - goal) <= band
    lines = [
        f"utilization of {level} in {args.db}",
        "",
        f"{'die_width_um':<28} {die_width:12.2f}",
        f"{'die_height_um':<28} {die_height:12.2f}",
        f"{'die_area_um2':<28} {die_width * die_height:12.0f}",
        f"{'core_area_um2':<28} {core_area:12.0f}",
        f"{'macro_area_um2':<28} {macro_area:12.0f}  {counts.get('macro', 0)} macros",
        f"{'channel_area_um2':<28} {channels:12.0f}",
    ]
    for kind in ("logic", "tap", "antenna", "fill", "decap"):
        lines.append(f"{kind + '_area_um2':<28} {areas.get(kind, 0.0):12.0f}  {counts.get(kind, 0)} cells")
    lines += [
        f"{'cell_area_um2':<28} {cell_area:12.0f}  logic, tap and antenna cells",
        f"{'utilization_pct':<28} {utilization:12.2f}  {goal:.0f} +- {band:.0f}  {'pass' if inside else 'FAIL'}",
        f"{'outline_at_goal_um':<28} {width:12.2f} x {height:.2f}  same aspect ratio",
        f"{'height_at_goal_um':<28} {height_at_width:12.2f}  same width",
    ]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.figures:
        with open(args.figures, "w") as file:
            file.write(text)
    if not inside:
        print(f"utilization: FAIL: {utilization:.2f} % is outside {goal:.0f} +- {band:.0f} %")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
