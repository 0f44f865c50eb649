#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire_capacitance.py  Wire capacitance per layer fitted to extraction
# ----------------------------------------------------------------------------
"""Fit per-layer wire capacitance to sign-off's extraction.

Reads the table of scripts/wire_capacitance.tcl and the routed DEF that it
wrote, and solves extracted = sum(capacitance[layer] * length[layer]) over
the routed nets of 20 um or more by least squares.
"""
import argparse
import re
import sys
from collections import defaultdict

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PLATFORM = {"Metal1": 1e-10, "Metal2": 1.69121e-4, "Metal3": 1.82832e-4,
            "Metal4": 1.66454e-4, "Metal5": 8.57431e-5}
PLATFORM_SIGNAL = 1.73072e-4
PLATFORM_CLOCK = 1.44812e-4


def routed_lengths(path):
    """Routed length in um of each net on each layer."""
    lengths = defaultdict(lambda: defaultdict(float))
    token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")
    units = None
    in_nets = False
    net = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    last = None
                    continue
                for match in token.finditer(text):
                    if match.group(3):
                        layer = match.group(3)
                        last = None
                        continue
                    x = last[0] if match.group(1) == "*" else int(match.group(1))
                    y = last[1] if match.group(2) == "*" else int(match.group(2))
                    if last is not None:
                        lengths[net][layer] += abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
    if units is None or not lengths:
        sys.exit(f"{path}: no units or no routed nets")
    return {net: {layer: value / units for layer, value in layers.items()}
            for net, layers in lengths.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("def_file")
    args = parser.parse_args()

    rows = []
    with open(args.table) as handle:
        header = handle.readline().split()
        if header != ["net", "type", "estimated_pf", "extracted_pf"]:
            sys.exit(f"{args.table}: unexpected header {header}")
        for line in handle:
            name, kind, estimated, extracted = line.split("\t")
            # farads in the table, pF here
            rows.append((name, kind, 1e12 * float(estimated), 1e12 * float(extracted)))
    lengths = routed_lengths(args.def_file)

    matrix = []
    target = []
    for name, kind, _, extracted in rows:
        layers = lengths.get(name)
        if kind != "SIGNAL" or layers is None or extracted <= 0:
            continue
        row = [layers.get(layer, 0.0) for layer in LAYERS]
        if sum(row) < 20:
            continue
        matrix.append(row)
        target.append(extracted)
    if len(target) < 100:
        sys.exit(f"only {len(target)} routed nets to fit")
    matrix = numpy.array(matrix)
    target = numpy.array(target)
    fit = numpy.linalg.lstsq(matrix, target, rcond=None)[0]
    error = numpy.median(numpy.abs(matrix @ fit - target) / target)

    print(f"fitted nets        {len(target)}")
    print(f"median error       {100 * error:.1f} %")
    print("layer     platform_pf_um  fitted_pf_um")
    for layer, value in zip(LAYERS, fit):
        print(f"{layer:<9} {PLATFORM[layer]:14.3E}  {value:12.3E}")

    for kind, platform in (("SIGNAL", PLATFORM_SIGNAL), ("CLOCK", PLATFORM_CLOCK)):
        estimated = sum(row[2] for row in rows if row[1] == kind and row[2] > 0 and row[3] > 0)
        extracted = sum(row[3] for row in rows if row[1] == kind and row[2] > 0 and row[3] > 0)
        if estimated <= 0:
            sys.exit(f"no {kind} nets with an estimate")
        ratio = extracted / estimated
        print(f"{kind.lower():<9} placement estimate low by {ratio:.2f}, "
              f"{platform:.3E} -> {platform * ratio:.3E} pF/um")


if __name__ == "__main__":
    main()
