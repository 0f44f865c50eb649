#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py  Chain lengths and shift bench wrapper from a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# Scan flops of every drive strength, since repair may resize them
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+")

# Cells that pass the scan path on, with their input and output pins and
# whether they invert. The lockup latch is open in the low phase, so it adds
# no shift cycle. Hold repair puts delay cells on the scan path.
PASS_CELLS = {
    "sg13g2_buf": ("A", "X", False),
    "sg13g2_dlygate4sd3": ("A", "X", False),
    "sg13g2_dlygate4sd2": ("A", "X", False),
    "sg13g2_dlygate4sd1": ("A", "X", False),
    "sg13g2_inv": ("A", "Y", True),
    "sg13g2_dllrq": ("D", "Q", False),
}

PIN = re.compile(r"\.(\\\S+|\w+)\s*\(\s*([^()]*?)\s*\)")
CHAIN_PIN = re.compile(r"(scan_in|scan_out)\[(\d+)\]")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", re.M)


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path, blocks=()):
    text = open(path).read()
    start = text.index("module ")
    name = text[start:].split()[1].split("(")[0]
    body = text[start:text.index("endmodule", start)]

    ports = []
    for match in PORT.finditer(body):
        direction, _, high, low, port = match.groups()
        width = int(high) - int(low) + 1 if high else 0
        ports.append((direction, port, width))

    loads = defaultdict(list)
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement.startswith(("sg13g2_", "RM_") + tuple(blocks)):
            continue
        cell, rest = statement.split(None, 1)
        if rest.startswith("\\"):
            instance, rest = rest.split(" ", 1)
        else:
            instance, rest = rest.split("(", 1)
            rest = "(" + rest
        instance = instance.strip()
        pins = {}
        for pin, net in PIN.findall(rest):
            pin = pin.lstrip("\\")
            net = net.strip()
            if cell in blocks and net.startswith("{"):
                # A bus pin of a partition is written as a concatenation,
                # most significant bit first.
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net
        cells[instance] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((instance, pin))
    return name, ports, cells, loads


def pass_cell(cell):
    for prefix, pins in PASS_CELLS.items():
        if cell.startswith(prefix + "_"):
            return pins
    return None


# ============================================================================
# Chains
# ============================================================================

def next_stage(net, cells, loads, ends, blocks):
    """Scan inputs, partition chain inputs and chain ends reached from a net
    through pass cells."""
    found = []
    seen = set()
    work = [(net, False)]
    while work:
        net, inverted = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ends:
            found.append(("end", net, inverted))
        for instance, pin in loads[net]:
            cell, pins = cells[instance]
            if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                found.append(("flop", instance, inverted))
            chain = CHAIN_PIN.fullmatch(pin)
            if cell in blocks and chain and chain.group(1) == "scan_in":
                found.append(("block", (instance, int(chain.group(2))), inverted))
            passing = pass_cell(cell)
            if passing and pin == passing[0] and passing[1] in pins:
                work.append((pins[passing[1]], inverted ^ passing[2]))
    return found


def trace(chain_in, chain_out, cells, loads, blocks):
    """Flops and inversion from chain_in to chain_out. A partition's chain
    counts with the length that its own netlist gives."""
    net = chain_in
    length = 0
    inverted = False
    visited = set()
    while True:
        found = next_stage(net, cells, loads, {chain_out}, blocks)
        if len(found) != 1:
            names = ", ".join(str(item[1]) for item in found) or "nothing"
            raise SystemExit(f"{chain_in}: after {length} flops the path reaches {names}")
        kind, name, flip = found[0]
        inverted ^= flip
        if kind == "end":
            return length, inverted
        if name in visited:
            raise SystemExit(f"{chain_in}: loop at {name}")
        visited.add(name)
        if kind == "flop":
            length += 1
            net = cells[name][1]["Q"]
        else:
            instance, index = name
            block_length, block_inverted = blocks[cells[instance][0]]["chains"][index]
            length += block_length
            inverted ^= block_inverted
            net = cells[instance][1].get(f"scan_out[{index}]")
            if net is None:
                raise SystemExit(f"{chain_in}: {instance} scan_out[{index}] is unconnected")


def read_chains(path, blocks=None):
    """Chains of one netlist, each scan flop on exactly one of them."""
    blocks = blocks or {}
    name, ports, cells, loads = read_netlist(path, blocks)
    widths = {port: bits for _, port, bits in ports}
    count = widths.get("scan_in", 0)
    if count == 0 or widths.get("scan_out") != count:
        sys.exit(f"{name}: scan_in and scan_out must be buses of one width")

    flops = sum(1 for cell, _ in cells.values() if SCAN_FLOP.fullmatch(cell))
    for cell, _ in cells.values():
        if cell in blocks:
            flops += blocks[cell]["flops"]
    chains = []
    for c in range(count):
        length, inverted = trace(f"scan_in[{c}]", f"scan_out[{c}]", cells, loads, blocks)
        chains.append((length, inverted))
        print(f"{name} chain {c}: {length} flops{', inverted' if inverted else ''}")
    print(f"{name}: {sum(c[0] for c in chains)} of {flops} scan flops on {count} chains")
    if sum(c[0] for c in chains) != flops:
        sys.exit(f"{name}: {flops - sum(c[0] for c in chains)} scan flops are on no chain")
    return name, ports, {"chains": chains, "flops": flops}


# ============================================================================
# Wrapper for the bench
# ============================================================================

def write_wrapper(path, name, ports, chains):
    lines = [
        "// Written by scan_chains.py from the netlist",
        f"localparam int CHAINS = {len(chains)};",
        "",
        "function automatic int chain_length(input int c);",
        "  case (c)",
    ]
    lines += [f"    {c}: return {length};" for c, (length, _) in enumerate(chains)]
    lines += [
        "    default: return 0;",
        "  endcase",
        "endfunction",
        "",
        "function automatic bit chain_inverted(input int c);",
        "  case (c)",
    ]
    lines += [f"    {c}: return 1'b{int(inverted)};" for c, (_, inverted) in enumerate(chains)]
    lines += [
        "    default: return 1'b0;",
        "  endcase",
        "endfunction",
        "",
    ]
    lines += [
        "logic [CHAINS-1:0] scan_in = '0;",
        "logic [CHAINS-1:0] scan_out;",
        "",
    ]
    connections = []
    for direction, port, bits in ports:
        if port in ("scan_clk", "scan_mode", "scan_en", "rst_n", "scan_in", "scan_out"):
            connections.append(f".{port} ({port})")
        elif direction == "input":
            connections.append(f".{port} ({max(bits, 1)}'d0)")
        else:
            connections.append(f".{port} ()")
    lines.append(f"{name} dut (")
    lines.append(",\n".join("  " + item for item in connections))
    lines.append(");")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a partition that the netlist instantiates")
    parser.add_argument("--wrapper", required=True)
    args = parser.parse_args()

    blocks = {}
    for path in args.block:
        name, _, block = read_chains(path)
        blocks[name] = block
    name, ports, top = read_chains(args.netlist, blocks)
    write_wrapper(args.wrapper, name, ports, top["chains"])


if __name__ == "__main__":
    main()
