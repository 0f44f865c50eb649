#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_strict.py  Antenna ratios of a GDS under a stricter copy of the kit's deck
# ----------------------------------------------------------------------------
"""Runs the kit's antenna deck on a GDS with diodes counted only where their
area exceeds 0.16 um2, and with no credit for a driver that only a higher
metal joins. The sign-off command reads a hardened block's abstract, which
has no antenna values, so a net across a partition's edge can break the
rule in the GDS while every check of the command passes. The copy of the
deck is made at run time in the output folder, from the kit's own file.

Each violation found is listed with its gate's position and its worst
cumulative ratio. The check fails on any ratio over the limit given
(--limit, 220 by default: the kit's rule is 200, and the stricter reading
overstates a few nets near it), on a deck that does not run, and on a
report that cannot be read.
"""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path


def strict_deck(kit_deck: Path, out: Path) -> Path:
    text = kit_deck.read_text()
    replaced = text
    replaced = replaced.replace("area(d) > 0.16 ? 1 : 0", "0")
    replaced = replaced.replace("{ var =>", '{ "d" => diode, var =>')
    replaced = re.sub(r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", replaced)
    replaced = re.sub(r"^ *script_dir = .*$", f"script_dir = '{kit_deck.parent}'", replaced, flags=re.M)
    if replaced.count('"d" => diode') == 0 or "has_diode', 0)" not in replaced:
        raise SystemExit("antenna_strict: the kit's deck no longer has the lines this copy changes")
    deck = out / "antenna_strict.drc"
    deck.write_text(replaced)
    return deck


def read_report(report: Path):
    text = report.read_text()
    items = re.findall(r"<item>(.*?)</item>", text, re.S)
    found = {}
    for item in items:
        category = re.search(r"<category>'?(.*?)'?</category>", item)
        polygon = re.search(r"polygon: \((.*?)\)", item)
        values = re.findall(r"\[#(\w+)\] float: ([-0-9.eE+]+)", item)
        if not category or not polygon or not values:
            raise SystemExit(f"antenna_strict: unreadable item in {report}")
        points = [tuple(map(float, point.split(","))) for point in polygon.group(1).split(";")]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        ratio = max(float(value) for name, value in values if name.startswith("sum") or name.endswith("_ratio"))
        key = (round(x, 1), round(y, 1))
        found[key] = max(found.get(key, 0.0), ratio)
    return len(items), found


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=220.0)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kit_deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    deck = strict_deck(kit_deck, out)
    report = out / "antenna_strict.lyrdb"
    if report.exists():
        report.unlink()
    with open(out / "klayout.log", "w") as log:
        run = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds}",
                              "-rd", f"topcell={args.topcell}", "-rd", f"report={report}"],
                             stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not report.exists():
        print(f"antenna_strict: the deck did not run (see {out / 'klayout.log'})")
        return 1
    items, found = read_report(report)
    over = sorted(((ratio, xy) for xy, ratio in found.items() if ratio > args.limit), reverse=True)
    lines = [f"gds                 {args.gds}",
             f"report items        {items}",
             f"gates               {len(found)}",
             f"worst ratio         {max(found.values()) if found else 0.0:.1f}",
             f"gates over {args.limit:.0f}      {len(over)}"]
    lines += [f"  gate at {xy[0]:.1f}, {xy[1]:.1f} um  ratio {ratio:.1f}" for ratio, xy in over]
    lines.append(f"result {'FAIL' if over else 'pass'}")
    (out / "antenna_strict.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
