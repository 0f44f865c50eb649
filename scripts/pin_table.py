# ----------------------------------------------------------------------------
# pin_table.py  Pin tables of a block from its LEF or DEF
# ----------------------------------------------------------------------------

# python3 scripts/pin_table.py --level mds_group --lef LEF --run r16 --doc doc/integration.rst
# python3 scripts/pin_table.py --level mds_top --def DEF --run t6 --placed mds_group --doc doc/integration.rst

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

EDGES = ("north", "south", "west", "east")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
BUS = re.compile(r"^(.*)\[(\d+)\]$")

# Pin shapes within this distance of the outline lie on that edge (um)
EDGE_TOLERANCE = 0.01


def fail(text):
    print(f"pin_table: FAIL: {text}")
    sys.exit(1)


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


# ============================================================================
# LEF abstract
# ============================================================================

def read_lef(path, level):
    """Outline and pins of one macro, in um from its origin"""
    with open(path) as file:
        tokens = file.read().replace(";", " ; ").split()

    size = None
    pins = []
    position = 0
    while position < len(tokens) and not (tokens[position] == "MACRO" and tokens[position + 1] == level):
        position += 1
    if position == len(tokens):
        fail(f"{path} holds no MACRO {level}")

    pin = None
    layer = None
    while position < len(tokens):
        word = tokens[position]
        if word == "SIZE":
            size = (float(tokens[position + 1]), float(tokens[position + 3]))
            position += 4
        elif word == "ORIGIN":
            if float(tokens[position + 1]) != 0.0 or float(tokens[position + 2]) != 0.0:
                fail(f"{level} has an ORIGIN other than 0 0")
            position += 3
        elif word == "PIN":
            pin = Pin(tokens[position + 1])
            pins.append(pin)
            position += 2
        elif word == "DIRECTION" and pin is not None:
            pin.direction = tokens[position + 1]
            position += 2
        elif word == "USE" and pin is not None:
            pin.use = tokens[position + 1]
            position += 2
        elif word == "LAYER" and pin is not None:
            layer = tokens[position + 1]
            position += 2
        elif word == "RECT" and pin is not None:
            corners = tokens[position + 1:position + 5]
            if corners[0] == "MASK":
                corners = tokens[position + 3:position + 7]
                position += 2
            xl, yl, xh, yh = (float(value) for value in corners)
            pin.shapes.append((layer, min(xl, xh), min(yl, yh), max(xl, xh), max(yl, yh)))
            position += 5
        elif word == "POLYGON" and pin is not None:
            fail(f"pin {pin.name} has a polygon, which this table does not read")
        elif word == "END" and pin is not None and tokens[position + 1] == pin.name:
            pin = None
            position += 2
        elif word == "OBS":
            pin = None
            position += 1
        elif word == "END" and tokens[position + 1] == level:
            break
        else:
            position += 1

    if size is None:
        fail(f"{level} in {path} has no SIZE")
    return size, pins


# ============================================================================
# DEF of a placed block
# ============================================================================

def def_statements(file, section):
    """Statements of one DEF section, each as a list of tokens"""
    for line in file:
        if line.startswith(section + " "):
            break
    else:
        fail(f"no {section} section")
    words = []
    for line in file:
        if line.startswith("END " + section):
            return
        for word in line.replace(";", " ; ").split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)


def place(shape, origin, orientation):
    layer, xl, yl, xh, yh = shape
    if orientation != "N":
        fail(f"pin orientation {orientation} is not read by this table")
    return (layer, xl + origin[0], yl + origin[1], xh + origin[0], yh + origin[1])


def read_def(path, placed_macro):
    """Outline, pins and the origins of one macro's instances, in um"""
    units = None
    outline = None
    pins = []
    instances = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(words[3])
            elif line.startswith("DIEAREA"):
                if units is None:
                    fail("DIEAREA comes before UNITS")
                numbers = [float(word) / units for word in words if re.match(r"^-?\d+$", word)]
                if len(numbers) != 4 or numbers[0] != 0.0 or numbers[1] != 0.0:
                    fail("the die area is not one rectangle from 0 0")
                outline = (numbers[2], numbers[3])
                break
        if outline is None:
            fail(f"{path} has no DIEAREA")

        if placed_macro:
            for words in def_statements(file, "COMPONENTS"):
                if len(words) < 3 or words[0] != "-" or words[2] != placed_macro:
                    continue
                if "FIXED" in words:
                    at = words.index("FIXED")
                elif "PLACED" in words:
                    at = words.index("PLACED")
                else:
                    fail(f"{words[1]} is not placed")
                instances.append((words[1], float(words[at + 2]) / units,
                                  float(words[at + 3]) / units, words[at + 5]))

        for words in def_statements(file, "PINS"):
            if not words or words[0] != "-":
                continue
            pin = Pin(words[1])
            pins.append(pin)
            port = []
            position = 2
            while position < len(words):
                word = words[position]
                if word == "DIRECTION":
                    pin.direction = words[position + 1]
                elif word == "USE":
                    pin.use = words[position + 1]
                elif word == "PORT" and port:
                    fail(f"pin {pin.name} has a port without a placement")
                elif word == "LAYER":
                    layer = words[position + 1]
                    scan = words.index("(", position)
                    numbers = [float(words[scan + offset]) / units for offset in (1, 2, 5, 6)]
                    scan += 8
                    xl, yl, xh, yh = numbers
                    port.append((layer, min(xl, xh), min(yl, yh), max(xl, xh), max(yl, yh)))
                    position = scan
                    continue
                elif word == "POLYGON":
                    fail(f"pin {pin.name} has a polygon, which this table does not read")
                elif word in ("FIXED", "PLACED", "COVER"):
                    origin = (float(words[position + 2]) / units, float(words[position + 3]) / units)
                    orientation = words[position + 5]
                    pin.shapes.extend(place(shape, origin, orientation) for shape in port)
                    port = []
                    position += 6
                    continue
                position += 1
            if port:
                fail(f"pin {pin.name} has shapes without a placement")

    if units is None:
        fail(f"{path} has no UNITS")
    return outline, pins, instances


# ============================================================================
# Tables
# ============================================================================

def number(value):
    return f"{value:,.2f}"


def table(header, rows):
    """reStructuredText simple table, columns padded to their widest entry"""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def edge_of(shape, outline):
    _, xl, yl, xh, yh = shape
    width, height = outline
    if yh >= height - EDGE_TOLERANCE:
        return "north", (xl + xh) / 2
    if yl <= EDGE_TOLERANCE:
        return "south", (xl + xh) / 2
    if xl <= EDGE_TOLERANCE:
        return "west", (yl + yh) / 2
    if xh >= width - EDGE_TOLERANCE:
        return "east", (yl + yh) / 2
    return None, None


def signal_rows(pins, outline):
    groups = {}
    for pin in pins:
        if pin.use in ("POWER", "GROUND"):
            continue
        if not pin.shapes:
            fail(f"pin {pin.name} has no shape")
        if pin.direction not in DIRECTIONS:
            fail(f"pin {pin.name} has no direction")
        edge, position = edge_of(pin.shapes[0], outline)
        if edge is None:
            fail(f"pin {pin.name} lies on no edge of the outline")
        match = BUS.match(pin.name)
        bus, index = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        key = (bus, DIRECTIONS[pin.direction], edge, pin.shapes[0][0])
        groups.setdefault(key, []).append((index, position))

    rows = []
    for (bus, direction, edge, layer), members in groups.items():
        indices = [index for index, _ in members if index is not None]
        name = f"{bus}[{max(indices)}:{min(indices)}]" if indices else bus
        if indices and len(indices) == 1:
            name = f"{bus}[{indices[0]}]"
        positions = [position for _, position in members]
        rows.append((EDGES.index(edge), min(positions), name, direction, edge, layer,
                     len(members), number(min(positions)), number(max(positions))))
    rows.sort()
    return [row[2:] for row in rows]


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin.use not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in pin.shapes}):
            shapes = [shape for shape in pin.shapes if shape[0] == layer]
            vertical = all(yh - yl > xh - xl for _, xl, yl, xh, yh in shapes)
            horizontal = all(xh - xl > yh - yl for _, xl, yl, xh, yh in shapes)
            if not (vertical or horizontal):
                fail(f"{pin.name} on {layer} mixes vertical and horizontal shapes")
            if vertical:
                centres = sorted((xl + xh) / 2 for _, xl, _, xh, _ in shapes)
                widths = {round(xh - xl, 3) for _, xl, _, xh, _ in shapes}
                span = (min(shape[2] for shape in shapes), max(shape[4] for shape in shapes))
            else:
                centres = sorted((yl + yh) / 2 for _, _, yl, _, yh in shapes)
                widths = {round(yh - yl, 3) for _, _, yl, _, yh in shapes}
                span = (min(shape[1] for shape in shapes), max(shape[3] for shape in shapes))
            pitches = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
            if not pitches:
                pitch = "-"
            elif len(pitches) == 1:
                pitch = number(pitches[0])
            else:
                pitch = f"{number(pitches[0])} to {number(pitches[-1])}"
            rows.append((pin.name, pin.use.lower(), layer, len(shapes),
                         "vertical" if vertical else "horizontal",
                         "/".join(number(width) for width in sorted(widths)), pitch,
                         f"{number(centres[0])} to {number(centres[-1])}",
                         f"{number(span[0])} to {number(span[1])}"))
    rows.sort(key=lambda row: (row[1] != "power", row[0], row[2]))
    return rows


# ============================================================================
# Document blocks
# ============================================================================

def source_name(path):
    """Build-relative path where the file lies in this checkout's build"""
    absolute = os.path.abspath(path)
    build = os.path.join(ROOT, "build") + os.sep
    if absolute.startswith(build):
        return os.path.relpath(absolute, ROOT)
    return os.path.basename(absolute)


def block(kind, source, run, lines):
    note = [f".. Generated by scripts/pin_table.py from the {kind} of run {run}",
            f".. ({source}). Edit the generator, not this table.", ""]
    return note + lines


def update(doc, blocks):
    with open(doc) as file:
        text = file.read().split("\n")
    for name, lines in blocks.items():
        begin = f".. pin_table {name} begin"
        end = f".. pin_table {name} end"
        if begin not in text or end not in text:
            fail(f"{doc} has no {begin} / {end} markers")
        first = text.index(begin)
        last = text.index(end)
        if last < first:
            fail(f"{doc} has the markers of {name} out of order")
        text = text[:first + 1] + [""] + lines + [""] + text[last:]
    with open(doc, "w") as file:
        file.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="pin tables of a block")
    parser.add_argument("--level", required=True, help="macro or design name")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--lef", help="abstract LEF holding the macro")
    source.add_argument("--def", dest="def_file", help="routed DEF of the design")
    parser.add_argument("--run", required=True, help="run that wrote the LEF or DEF")
    parser.add_argument("--placed", help="macro whose instances in the DEF are listed")
    parser.add_argument("--doc", help="document whose marked blocks are replaced")
    arguments = parser.parse_args()

    path = arguments.lef or arguments.def_file
    if not os.path.isfile(path):
        fail(f"no file {path}")

    if arguments.lef:
        outline, pins = read_lef(path, arguments.level)
        instances = []
        kind = "LEF abstract"
        if arguments.placed:
            fail("--placed needs a DEF")
    else:
        outline, pins, instances = read_def(path, arguments.placed)
        kind = "routed DEF"
        if arguments.placed and not instances:
            fail(f"the DEF places no {arguments.placed}")

    if not any(pin.use not in ("POWER", "GROUND") for pin in pins):
        fail(f"{arguments.level} has no signal pin")
    if not any(pin.use in ("POWER", "GROUND") for pin in pins):
        fail(f"{arguments.level} has no supply pin")

    name = source_name(path)
    blocks = {}
    header = ("Pins", "Dir", "Edge", "Layer", "Count", "From (um)", "To (um)")
    blocks[f"{arguments.level} signals"] = block(kind, name, arguments.run,
                                                 table(header, signal_rows(pins, outline)))
    header = ("Pin", "Use", "Layer", "Shapes", "Run", "Width (um)", "Pitch (um)",
              "Centres (um)", "Extent (um)")
    blocks[f"{arguments.level} supplies"] = block(kind, name, arguments.run,
                                                  table(header, supply_rows(pins)))
    if instances:
        header = ("Instance", "Origin x (um)", "Origin y (um)", "Orientation")
        rows = [(instance, number(x), number(y), orientation)
                for instance, x, y, orientation in sorted(instances)]
        blocks[f"{arguments.placed} instances"] = block(kind, name, arguments.run, table(header, rows))

    if arguments.doc:
        update(arguments.doc, blocks)
    else:
        for lines in blocks.values():
            print("\n".join(lines))
            print()


if __name__ == "__main__":
    main()
