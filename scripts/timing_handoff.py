#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_handoff.py  Reset and clock-stop timing hand-off document
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys
import textwrap

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LEVELS = ("group", "top", "flat")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
GROUPS = range(4)


class Missing(Exception):
    pass


def need(condition, text):
    if not condition:
        raise Missing(text)


def read(path):
    need(os.path.isfile(path) and os.path.getsize(path) > 0, f"missing or empty input {path}")
    with open(path) as file:
        return file.read()


def search(pattern, text, where, flags=re.M):
    match = re.search(pattern, text, flags)
    need(match, f"{where} has nothing matching {pattern!r}")
    return match


def inside(path, folder):
    return os.path.realpath(path).startswith(os.path.realpath(folder) + os.sep)


def run_name(folder):
    return os.path.basename(os.path.normpath(folder))


def lit(text):
    return f"``{text}``"


# Paths inside the checkout are given from its root
def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def slack(value):
    return "-" if value in (None, "-") else f"{float(value):+.3f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


# ============================================================================
# Specification, interface, RTL and testbench
# ============================================================================

# Number of the section that holds a position of an .rst file
def section_of(text, position):
    heads = list(re.finditer(r"^(\d+(?:\.\d+)*)\.? (.+)\n[=-]{3,}$", text[:position], re.M))
    need(heads, "no numbered section before a figure of the specification")
    return f"section {heads[-1].group(1)}"


def design_facts():
    spec_path = os.path.join(ROOT, "doc", "specification.rst")
    spec = read(spec_path)
    interface = read(os.path.join(ROOT, "doc", "interface.rst"))
    facts = {}

    periods = {}
    for clock, pattern in (("grp_clk", r"^grp_clk0\.\.3\s+([\d.]+) ns min\s+func"),
                           ("core_clk", r"^core_clk\s+([\d.]+) ns\s+func"),
                           ("ring_clk", r"^ring_clk\s+([\d.]+) ns\s+func")):
        periods[clock] = float(search(pattern, spec, spec_path).group(1))
    facts["periods"] = periods
    facts["clock_section"] = section_of(spec, search(r"^ring_clk\s+[\d.]+ ns", spec, spec_path).start())

    match = search(r"``rst_n`` must be held low for at least (\d+) ns, two periods of the slowest\s+"
                   r"clock \(``(\w+)``\)", spec, spec_path)
    facts["reset_ns"] = float(match.group(1))
    facts["slowest"] = match.group(2)
    facts["reset_section"] = section_of(spec, match.start())
    need(facts["slowest"] == max(periods, key=periods.get),
         f"the specification names {facts['slowest']} as the slowest clock")
    need(facts["reset_ns"] == 2 * periods[facts["slowest"]],
         f"the specification's {facts['reset_ns']:g} ns are not two periods of {facts['slowest']}")
    port = float(search(r"^rst_n\s+in\s+1\s+.*?(\d+) ns minimum", interface, "doc/interface.rst").group(1))
    need(port == facts["reset_ns"], f"doc/interface.rst gives rst_n {port:g} ns, the specification "
                                    f"{facts['reset_ns']:g} ns")

    match = search(r"holds the datapath regional resets for (\d+) more gated cycles", spec, spec_path, re.S)
    facts["soft_cycles"] = int(match.group(1))
    facts["soft_section"] = section_of(spec, match.start())

    totals = re.findall(r"\*\*Total\*\*\s+(\d+) T\\ :sub:`c` \+ (\d+) T\\ :sub:`g`", spec)
    need(len(totals) == 2, f"{spec_path} does not give the stop and restart totals")
    facts["stop_budget"], facts["restart_budget"] = [(int(core), int(group)) for core, group in totals]
    facts["stop_bound"] = int(search(r"The bound of (\d+) ``core_clk`` cycles", spec, spec_path).group(1))
    match = search(r"The bound of (\d+) ``grp_clk`` cycles", spec, spec_path)
    facts["restart_bound"] = int(match.group(1))
    facts["budget_section"] = section_of(spec, match.start())
    facts["lowest_mhz"] = int(search(r"lowest ``grp_clk`` at which both bounds hold is\s+therefore (\d+) MHz",
                                     spec, spec_path, re.S).group(1))

    def stages(name):
        path = os.path.join(ROOT, "rtl", name)
        found = set(re.findall(r"^\s*(stage\d+_q)\s*<=", read(path), re.M))
        need(found, f"{path} has no synchronizer stage")
        return len(found)

    facts["reset_stages"] = stages("mds_reset_sync.sv")
    facts["request_stages"] = stages("mds_sync.sv")

    def localparam(name, file):
        path = os.path.join(ROOT, "rtl", file)
        return int(search(rf"localparam logic \[\d+:0\] {name}\s*=\s*\d+'d(\d+);", read(path), path).group(1))

    facts["hold_count"] = localparam("HOLD_COUNT", "mds_group_clocking.sv")
    facts["ready_count"] = localparam("READY_COUNT", "mds_group_clocking.sv")
    facts["dwell_done"] = localparam("DWELL_DONE", "mds_clock_reset.sv")
    need(facts["hold_count"] + 1 == facts["soft_cycles"],
         f"the RTL holds the soft reset {facts['hold_count']} + 1 cycles, the specification "
         f"{facts['soft_cycles']}")

    bench_path = os.path.join(ROOT, "tb", "mds_top_tb.sv")
    bench = read(bench_path)
    facts["bench_reset_ns"] = float(search(r"RESET_MIN_NS\s*=\s*([\d.]+);", bench, bench_path).group(1))
    need(facts["bench_reset_ns"] == facts["reset_ns"],
         f"the testbench pulses rst_n for {facts['bench_reset_ns']:g} ns, not {facts['reset_ns']:g}")
    periods_ps = search(r"grp_period_ps \[GROUPS\] = '\{([\d, ]+)\}", bench, bench_path).group(1)
    facts["bench_group_ps"] = [int(value) for value in periods_ps.split(",")]
    return facts


# ============================================================================
# Sign-off runs
# ============================================================================

def verdict(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return "no verdict, the run holds no report.json"
    try:
        with open(path) as file:
            data = json.load(file)
    except ValueError:
        raise Missing(f"{path} is not JSON")
    need("verdict" in data, f"{path} holds no verdict")
    return f"SIGNOFF {data['verdict']}"


# Each level's table and the sections of its slow and fast corners
def reset_level(folders, level, runs):
    paths = [os.path.join(folder, f"{level}.txt") for folder in folders]
    found = [path for path in paths if os.path.isfile(path)]
    need(found, f"no reset table {level}.txt in {' '.join(folders)}")
    path = found[0]
    lines = read(path).splitlines()
    need(lines[0].startswith(f"reset trees of level {level}"), f"{path} is no reset table of level {level}")
    results = [line for line in lines if line.startswith("result ")]
    need(results, f"{path} has no result line")
    need(results[-1] == "result pass" or re.match(r"result FAIL: \d+ misses", results[-1]),
         f"{path}: {results[-1]}")

    inputs = {}
    for line in lines[1:]:
        if not line.strip():
            break
        name, value = line.split(None, 1)
        inputs[name] = value

    trees = {}
    mode = None
    columns = None
    for line in lines:
        heading = re.match(r"## (\S+)", line)
        if heading:
            mode = heading.group(1) if heading.group(1) in MODES else None
            columns = None
        elif mode and line.startswith("driver "):
            columns = line.split()
            need({"rec_slow", "rem_fast", "status"} <= set(columns), f"{path} has no rec_slow and rem_fast columns")
        elif mode and columns and line and not line.startswith(("ports held", "clears:")):
            fields = line.split()
            need(len(fields) == len(columns), f"{path}: unparsed row {line!r}")
            trees.setdefault(mode, []).append(dict(zip(columns, fields)))
    for mode in MODES:
        need(trees.get(mode), f"{path} has no {mode} table")

    # The sections name the netlists that were timed
    folder = os.path.dirname(path)
    for mode in MODES:
        for corner in CORNERS:
            section = os.path.join(folder, f"{level}-{mode}-{corner}.txt")
            text = read(section).splitlines()
            need("end" in text, f"{section} ends early")
            for line in text:
                fields = line.split()
                if len(fields) == 3 and fields[0] == "input":
                    side = fields[1].split("_")[0]
                    if side in runs and fields[1] in (f"{side}_netlist", f"{side}_spef"):
                        need(inside(fields[2], runs[side]),
                             f"{section} timed {fields[2]}, which is not in the {side} run {runs[side]}")
    return {"path": path, "inputs": inputs, "trees": trees, "result": results[-1]}


def stop_figures(folder, corner, runs):
    path = os.path.join(folder, f"stop-{corner}.txt")
    lines = read(path).splitlines()
    need("end" in lines, f"{path} ends early: {lines[-1]}")
    figures = {"input": [], "stage": [], "cell": [], "start": [], "registers": [], "port": []}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) < 2:
            continue
        pairs = dict(field.split("=", 1) for field in fields[1:])
        if fields[0] in figures:
            figures[fields[0]].append(pairs)
        else:
            figures[fields[0]] = pairs
    for key in ("corner", "tool", "constant", "inferred"):
        need(key in figures, f"{path} has no {key} line")
    need(figures["corner"]["name"] == corner, f"{path} was timed at {figures['corner']['name']}")
    for entry in figures["input"]:
        side = entry["name"].split("_")[0]
        need(inside(entry["path"], runs[side]), f"{path} timed {entry['path']}, which is not in the {side} run")
    need(len(figures["input"]) == 4, f"{path} names {len(figures['input'])} inputs, not 4")
    need(figures["stage"] and figures["cell"] and figures["start"], f"{path} holds no stop path")
    figures["result"] = lines[-1]
    return figures


LATENCY = re.compile(r"^(?P<run>.*?)(?: at (?P<mhz>\d+) MHz)?(?:, clean samples)?: group (?P<group>\d) "
                     r"(?P<kind>stop|restart) latency (?P<cycles>\d+) (?:core_clk|grp_clk) cycles$")


def bench_latencies(folder, test, default_mhz):
    path = os.path.join(folder, "bench", f"run.test={test}.log")
    text = read(path)
    status = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    need(status, f"{path} has no BENCH line")
    latencies = {}
    for line in text.splitlines():
        match = LATENCY.match(line)
        if match:
            mhz = int(match.group("mhz") or default_mhz)
            entry = latencies.setdefault(mhz, {"stop": {}, "restart": {}})
            group = int(match.group("group"))
            kind = entry[match.group("kind")]
            kind[group] = max(kind.get(group, 0), int(match.group("cycles")))
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    return {"path": path, "status": status[-1], "latencies": latencies, "figures": figures}


# ============================================================================
# Clock phase check
# ============================================================================

# The merged log gives each net's source period and result. The shortest
# phases are taken from the runs' own logs, because a run with no low (or
# high) phase on a net prints -0.001 there, and the merge keeps it as the
# minimum.
def clock_phase(folder):
    path = os.path.join(folder, "clockphase.log")
    lines = read(path).splitlines()
    need(lines[-1] in ("CLOCKPHASE PASS", "CLOCKPHASE FAIL"), f"{path} has no CLOCKPHASE line at its end")
    merged = {}
    silent = 0
    for line in lines[1:]:
        match = re.match(r"^(\S+)\s+(\d+)\s+(-?[\d.]+|-)\s+(-?[\d.]+|-)\s+([\d.]+|-)(.*)$", line)
        if not match:
            continue
        if match.group(5) == "-":
            silent += 1
            continue
        merged[match.group(1)] = (round(2 * float(match.group(5)), 1), int(match.group(2)), "short" in match.group(6))
    need(merged, f"{path} lists no net")
    offsets = re.findall(r"^clockphase offsets: \S*?(u_group\d)\S* stops in (\d+), restarts in (\d+) of (\d+) bins$",
                         "\n".join(lines), re.M)
    need(len(offsets) == len(GROUPS), f"{path} has no request offsets of every group")
    total = search(r"^clockphase: (\d+) nets, (\d+) phases over all runs$", "\n".join(lines), path)

    runs = []
    shortest = {}
    for log in sorted(glob.glob(os.path.join(folder, "*.log"))):
        if os.path.basename(log) in ("clockphase.log", "verilator.log"):
            continue
        text = read(log)
        head = search(r"^run (\S+), seed \d+, core_clk (\d+) ps$", text, log)
        bench = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
        phase = re.findall(r"^CLOCKPHASE (PASS|FAIL)", text, re.M)
        runs.append((head.group(1), int(head.group(2)), bench[-1] if bench else "none",
                     phase[-1] if phase else "none"))
        for name, high, low in re.findall(r"^clockphase net (\S+) phases \d+ high_min_ns (\S+) low_min_ns (\S+) ",
                                          text, re.M):
            entry = shortest.setdefault(name, {})
            for key, value in (("high", float(high)), ("low", float(low))):
                if value >= 0:
                    entry[key] = min(entry.get(key, value), value)
    need(runs, f"{folder} holds no run log")

    classes = {}
    for name, (period, phases, short) in merged.items():
        need(name in shortest, f"{name} of {path} is in no run log of {folder}")
        entry = classes.setdefault(period, {"nets": 0, "phases": 0, "high": None, "low": None, "short": 0})
        entry["nets"] += 1
        entry["phases"] += phases
        entry["short"] += short
        for key in ("high", "low"):
            value = shortest[name].get(key)
            if value is not None:
                entry[key] = value if entry[key] is None else min(entry[key], value)
    return {"path": path, "classes": classes, "silent": silent, "offsets": offsets, "runs": runs,
            "nets": int(total.group(1)), "phases": int(total.group(2)), "result": lines[-1].split()[-1]}


# ============================================================================
# Document
# ============================================================================

HEADER = """\
.. ----------------------------------------------------------------------------
.. reset_timing.rst  Reset and clock-stop timing of both levels
.. ----------------------------------------------------------------------------

.. Generated by make timing-handoff (scripts/timing_handoff.py, with
.. scripts/clock_stop_timing.tcl). Edit the generator, not this file.

======================================
Chiloe-MDS Reset and Clock-Stop Timing
======================================
"""

LEVEL_TITLES = {"group": "Partition alone", "top": "Top alone", "flat": "Flat"}


def reset_section(resets, runs, misses):
    out = ["2. Reset trees", "==============", ""]
    out.append(
        "A reset tree is the set of asynchronous clears that one driver reaches: the ``rst_n`` port, a "
        "reset synchronizer or a regional reset register. Recovery is judged at the slow corner and "
        "removal at the fast corner, on every clear of the tree. In ``shift`` every clear follows "
        "``rst_n``, which the tester holds high, so the trees are held and have no check. The removal "
        "of the ``rst_n`` port is cut by the SDC, because every domain releases the port through its "
        "own synchronizer.")
    out.append("")
    out.append("The worst figure of each level is given in the following table.")
    out.append("")
    rows = []
    for level in LEVELS:
        reset = resets[level]
        summary = search(r"^summary \w+: (\d+) reset drivers, (\d+) flops cleared, func rec_slow (\S+) "
                         r"rem_fast (\S+), (.*), (\d+) misses$", read(reset["path"]), reset["path"])
        rows.append([LEVEL_TITLES[level], level_source(level, runs), summary.group(1), summary.group(2),
                     summary.group(3), summary.group(4), summary.group(5).replace("shift ", ""),
                     "met" if summary.group(6) == "0" else f"{summary.group(6)} misses"])
    out.append(table(["Level", "Runs", "Drivers", "Flops", "Recovery slow", "Removal fast", "Shift",
                      "State"], rows))
    out.append("")

    for number, level in enumerate(LEVELS, 1):
        reset = resets[level]
        title = f"2.{number} {LEVEL_TITLES[level]}"
        out += [title, "-" * len(title), ""]
        source = level_source(level, runs)
        if level == "top":
            view = shown(reset["inputs"].get("group_view", "-"))
            out.append(f"The top alone is timed from sign-off run {source}, with each partition as its Liberty "
                       f"view ({lit(view)}, where % is the corner). Its trees are given in the following table.")
        elif level == "group":
            out.append(f"The partition alone is timed from sign-off run {source}. Its trees are given in the "
                       f"following table.")
        else:
            out.append(f"The flat design joins the top of sign-off run {runs['top_name']} with the four "
                       f"partitions of run {runs['group_name']}. Its trees are given in the following table.")
        out.append("")
        shift = {row["driver"]: row for row in reset["trees"]["shift"]}
        rows = []
        for row in reset["trees"]["func"]:
            other = shift.get(row["driver"])
            if other is None:
                state = "constant"
            elif other["rec_slow"] == other["rem_fast"] == "held":
                state = "held"
            else:
                state = f"{other['rec_slow']} / {other['rem_fast']}"
            rows.append([lit(row["driver"]), row["class"], row["clock"], row["flops"], row["rec_slow"],
                         row["rem_fast"], state])
        out.append(table(["Driver", "Class", "Clock", "Flops", "Recovery slow", "Removal fast", "Shift"], rows))
        out.append("")
        out.append(f"Read from {lit(shown(reset['path']))}.")
        out.append("")
        for mode in MODES:
            for row in reset["trees"][mode]:
                if row["status"] == "MISS":
                    misses.append(f"{LEVEL_TITLES[level]} reset tree {lit(row['driver'])} in ``{mode}``, marked "
                                  f"MISS in {lit(shown(reset['path']))}")
    return out


def level_source(level, runs):
    if level == "group":
        return runs["group_name"]
    if level == "top":
        return runs["top_name"]
    return f"{runs['top_name']} with {runs['group_name']}"


def length_section(facts, runs, reset_bench):
    periods = facts["periods"]
    slowest = facts["slowest"]
    fastest = min(periods.values())
    length = facts["reset_ns"]
    stages = facts["reset_stages"]
    out = ["3. Reset lengths", "================", ""]
    out += ["3.1 ``rst_n``", "-------------", ""]
    out.append(
        f"``rst_n`` must be held low for at least {length:g} ns, two periods of the slowest clock "
        f"(specification, {facts['reset_section']}). Every flop is cleared asynchronously when ``rst_n`` "
        "falls, and each handshake between clocks (the ring write strobe, the log write count, the group "
        "read toggles and the event FIFO pointers) is cleared on both of its sides at that moment. No "
        "handshake therefore needs a clock edge to clear, and the length follows from the slowest clock "
        "alone: every running clock has edges at its synchronizer while the reset is low, and every domain "
        "then releases through its own stages. The figures behind the length are given in the following "
        "table.")
    out.append("")
    edges_fast = int(length // fastest)
    rows = [
        ["Slowest clock", f"{lit(slowest)}, {periods[slowest]:.1f} ns", f"specification, {facts['clock_section']}"],
        [f"Rising {lit(slowest)} edges while ``rst_n`` is low", f"{length / periods[slowest]:g}",
         f"{length:g} / {periods[slowest]:g} ns"],
        [f"Rising edges of a {fastest:.1f} ns clock while ``rst_n`` is low", f"{edges_fast} or {edges_fast + 1}",
         f"{length:g} / {fastest:g} ns"],
        ["Reset synchronizer", f"{stages} stages, asynchronous assert", lit("mds_reset_sync")],
        ["Regional reset register", "1 stage", lit("mds_group_clocking") + ", " + lit("mds_clock_reset")],
        ["Last domain out of reset after the release",
         f"{stages + 1} {lit(slowest)} edges, {(stages + 1) * periods[slowest]:g} ns",
         f"({stages} + 1) x {periods[slowest]:g} ns"],
        ["Minimum length", f"{length:g} ns", "specification, interface description, testbench"],
    ]
    out.append(table(["Figure", "Value", "Basis"], rows))
    out.append("")
    out.append(
        f"The testbench run ``reset_min`` pulses ``rst_n`` for exactly {facts['bench_reset_ns']:g} ns, from a "
        "random state and in each cycle of a ring write, an event crossing, a group read, a stop and a "
        f"restart. In sign-off run {runs['top_name']} it ended with BENCH {reset_bench['status']} "
        f"({lit(shown(reset_bench['path']))}).")
    out.append("")

    core = periods["core_clk"]
    slow_group = 1000.0 / facts["lowest_mhz"]
    dwell = facts["dwell_done"] + 1
    out += ["3.2 Group soft reset", "--------------------", ""]
    out.append(
        "The soft reset of a group clears its datapath (sample taking, detectors, run detector and "
        "summarizer) and nothing else. The event FIFO, the read port and the stop controller take "
        "``rst_n`` only, so the soft reset clears no handshake, and its length is set by the request that "
        f"carries it and by the restart. The specification gives the length as {facts['soft_cycles']} gated "
        f"cycles ({facts['soft_section']}) without a derivation, so the figures below are taken from the RTL.")
    out.append("")
    out.append(
        f"``grp_reset_req`` crosses from ``core_clk`` into the group's {facts['request_stages']}-stage request "
        f"synchronizer. The sequencer keeps it high for {dwell} ``core_clk`` cycles before a start may lower "
        f"it, more than one period of the slowest ``grp_clk``, so the group samples it at least once. After "
        f"the start the controller holds the datapath clears for {facts['hold_count']} gated cycles, and the "
        f"regional reset registers add one, so the datapath sees {facts['hold_count'] + 1} gated edges in reset "
        "and then one clean edge before ``group_ready`` rises. The regional registers release the clears on "
        "the ungated clock, and their recovery and removal are in section 2. The derivation is given in the "
        "following table.")
    out.append("")
    rows = [
        ["``grp_reset_req`` high before a start", f"{dwell} x {core:.1f} ns = {dwell * core:.1f} ns",
         f"{lit('DWELL_DONE')} + 1, {lit('mds_clock_reset')}"],
        ["Slowest ``grp_clk`` period", f"{slow_group:.2f} ns ({facts['lowest_mhz']} MHz)",
         f"specification, {facts['budget_section']}"],
        ["Request held beyond one ``grp_clk`` period", f"{dwell * core - slow_group:.2f} ns",
         f"{dwell * core:.1f} - {slow_group:.2f} ns"],
        ["Request synchronizer", f"{facts['request_stages']} ``grp_clk`` stages", lit("mds_sync")],
        ["Datapath clears held by the restart count", f"{facts['hold_count']} gated cycles",
         f"{lit('HOLD_COUNT')}, {lit('mds_group_clocking')}"],
        ["Regional reset register", "1 gated cycle", lit("mds_group_clocking")],
        ["Soft reset seen by the datapath", f"{facts['hold_count'] + 1} gated cycles",
         f"specification, {facts['soft_section']}"],
        ["Clean edges before ``group_ready``", f"{facts['ready_count'] - facts['hold_count']}",
         f"{lit('READY_COUNT')} - {lit('HOLD_COUNT')}"],
    ]
    out.append(table(["Step", "Length", "Basis"], rows))
    out.append("")
    return out


STAGE_KINDS = {"data": "D pins", "gate": "gate enable"}


def stage_order(stage):
    launch, capture, kind = stage
    group = re.search(r"(\d)$", launch) or re.search(r"(\d)$", capture)
    index = int(group.group(1)) + 1 if group else 0
    steps = [("ring_clk", "core_clk", "data"), ("core_clk", "core_clk", "gate"), ("core_clk", "core_clk", "data"),
             ("core_clk", "grp", "data"), ("grp", "grp", "data"), ("grp", "grp", "gate"), ("grp", "core_clk", "data")]
    generic = (re.sub(r"\d$", "", launch), re.sub(r"\d$", "", capture), kind)
    return (index, steps.index(generic) if generic in steps else len(steps), stage)


def stop_section(facts, runs, stops, benches, phase, misses):
    slow, fast = stops["slow"], stops["fast"]
    out = ["4. Group stop and restart", "=========================", ""]
    out += ["4.1 Path", "--------", ""]
    out.append(
        "A stop or start command takes effect at the ``ring_clk`` edge that registers byte 5 of its frame, "
        "in the command registers and the write strobe of the ring node. The strobe crosses to ``core_clk`` "
        "through a two-stage synchronizer and opens the copy gate, which loads the command into its "
        "``core_clk`` copy. The sequencer then raises or drops ``stop_req`` and ``grp_reset_req``, which cross "
        "into the group through its request synchronizer, and the group controller sets the enable of the "
        "stop gate. ``stop_ack`` and ``group_ready`` cross back into the sequencer, which waits on them.")
    out.append("")
    starts = sorted(entry["name"] for entry in slow["start"])
    out.append(
        f"The path was found in the flat design of run {runs['top_name']} with run {runs['group_name']} by "
        "walking back from the enable of each stop gate, through the D pin of every register met and the "
        "enable of every gate that clocks one, to the ``ring_clk`` registers where it starts: "
        + ", ".join(lit(name) for name in starts) + ". The registers on the path are given in the following "
        "table by clock.")
    ports = sorted(entry["name"] for entry in slow["port"])
    if ports:
        out.append("")
        out.append("The path also starts at the ports " + ", ".join(lit(name) for name in ports) + ".")
    out.append("")
    rows = [[lit(entry["clock"]), entry["count"]] for entry in slow["registers"]]
    out.append(table(["Clock", "Registers"], rows))
    out.append("")

    out += ["4.2 Path timing", "---------------", ""]
    out.append(
        "Each stage of the path is given in the following table, with its worst slack over its endpoints. "
        "Setup is judged at the slow corner and hold at both. A crossing between clocks is bounded by one "
        "7.0 ns period without the clock trees (``set_max_delay -ignore_clock_latency``) and has no hold "
        f"check (cut). {slow['constant']['count']} regional reset registers on the path have their D pin "
        "tied high and end no stage.")
    out.append("")
    fast_stages = {(entry["launch"], entry["capture"], entry["kind"]): entry for entry in fast["stage"]}
    rows = []
    for entry in sorted(slow["stage"], key=lambda item: stage_order((item["launch"], item["capture"], item["kind"]))):
        key = (entry["launch"], entry["capture"], entry["kind"])
        other = fast_stages.get(key, {})
        need(other, f"the fast corner has no stage {' '.join(key)}")

        def hold(figures):
            if figures["hold"] == "-":
                return "cut"
            return slack(figures["hold"])

        rows.append([lit(entry["launch"]), lit(entry["capture"]), STAGE_KINDS[entry["kind"]], entry["endpoints"],
                     slack(entry["setup"]), slack(other["setup"]), hold(entry), hold(other),
                     lit(entry["setup_end"])])
        if float(entry["setup"]) < 0:
            misses.append(f"setup of {lit(entry['setup_end'])} at slow, {slack(entry['setup'])} ns")
        for corner, figures in (("slow", entry), ("fast", other)):
            if figures["hold"] != "-" and float(figures["hold"]) < 0:
                misses.append(f"hold of {lit(figures['hold_end'])} at {corner}, {slack(figures['hold'])} ns")
    out.append(table(["Launch", "Capture", "Ends", "Endpoints", "Setup slow", "Setup fast", "Hold slow",
                      "Hold fast", "Worst setup end (slow)"], rows))
    out.append("")

    out += ["4.3 Clock gates and muxes", "-------------------------", ""]
    version = slow["tool"]["version"]
    out.append(
        f"Every clock gate and clock mux on the path, and on the clocks of its registers, is given in the "
        f"following table. OpenSTA {version} times the enable of ``sg13g2_slgcp_1``, a "
        "``clock_gating_integrated_cell``, through the cell's own ``setup_rising`` and ``hold_rising`` arcs, "
        "and reports it as a clock gating check end point in the clock's path group. The checks that it "
        "infers on combinational cells that a clock passes, such as the clock muxes, fall in the path group "
        f"``gated clock`` (``report_check_types -clock_gating_setup -clock_gating_hold``). It found "
        f"{slow['inferred']['count']} at the slow corner and {fast['inferred']['count']} at the fast corner, "
        "because every mux select is held by ``scan_mode`` in ``func``.")
    out.append("")
    fast_cells = {entry["name"]: entry for entry in fast["cell"]}
    rows = []
    for entry in sorted(slow["cell"], key=lambda item: (item["kind"] != "gate", item["role"] != "clock",
                                                        item["name"])):
        other = fast_cells.get(entry["name"])
        need(other, f"the fast corner has no cell {entry['name']}")
        if entry["kind"] == "mux":
            kind = f"clock mux, select {entry['select']}"
            figures = ["no check" if value == "-" else slack(value)
                       for value in (entry["setup"], other["setup"], entry["hold"], other["hold"])]
        else:
            kind = "stop gate" if entry["role"] == "stop" else "clock gate"
            figures = [slack(entry["setup"]), slack(other["setup"]), slack(entry["hold"]), slack(other["hold"])]
        rows.append([lit(entry["name"]), kind, lit(entry["clock"])] + figures)

        # A gate's misses are listed with its stage above
        if entry["kind"] != "mux":
            continue
        for label, value in zip(("setup at slow", "hold at slow", "hold at fast"),
                                (entry["setup"], entry["hold"], other["hold"])):
            if value != "-" and float(value) < 0:
                misses.append(f"clock gating {label} of {lit(entry['name'])}, {slack(value)} ns")
    out.append(table(["Cell", "Kind", "Clock", "Setup slow", "Setup fast", "Hold slow", "Hold fast"], rows))
    out.append("")
    out.append(f"Read from {lit(shown(os.path.dirname(stops['path'])))} (``stop-slow.txt``, ``stop-fast.txt``).")
    out.append("")

    out += latency_section(facts, runs, benches, misses)
    out += phase_section(phase, misses)
    return out


def latency_section(facts, runs, benches, misses):
    periods = facts["periods"]
    core = periods["core_clk"]
    nominal = round(1000.0 / periods["grp_clk"])
    out = ["4.4 Stop and restart latency", "----------------------------", ""]
    bench_ns = [value / 1000.0 for value in facts["bench_group_ps"]]
    out.append(
        "The top testbench measures each latency from the ``ring_clk`` edge that registers the last byte of "
        "its command, by the group's processed-sample counter read over the ring. The run ``workload`` "
        f"drives the group clocks at {min(bench_ns):.3f} to {max(bench_ns):.3f} ns ({nominal} MHz), and "
        f"``slow_clock`` at 50 MHz and at {facts['lowest_mhz']} MHz, the lowest ``grp_clk`` that the "
        f"specification allows ({facts['budget_section']}). Both ran in sign-off run {runs['top_name']} on "
        "the RTL. The budget is the specification's worst case at that clock.")
    out.append("")

    workload = benches["workload"]
    slow_clock = benches["slow_clock"]
    need(nominal in workload["latencies"], f"{workload['path']} gives no latency")
    need(facts["lowest_mhz"] in slow_clock["latencies"],
         f"{slow_clock['path']} has no run at {facts['lowest_mhz']} MHz, the specification's lowest grp_clk")
    rows_by_kind = {"stop": [], "restart": []}
    for bench in (workload, slow_clock):
        test = os.path.basename(bench["path"])[len("run.test="):-len(".log")]
        for mhz in sorted(bench["latencies"], reverse=True):
            group_period = periods["grp_clk"] if mhz == nominal else 1000.0 / mhz
            for kind in ("stop", "restart"):
                values = bench["latencies"][mhz][kind]
                if mhz in (nominal, facts["lowest_mhz"]):
                    need(set(values) == set(GROUPS), f"{bench['path']} has no {kind} latency of every group "
                                                      f"at {mhz} MHz")
                if not values:
                    continue
                core_cycles, group_cycles = facts[f"{kind}_budget"]
                if kind == "stop":
                    budget = core_cycles + group_cycles * group_period / core
                else:
                    budget = core_cycles * core / group_period + group_cycles
                bound = facts[f"{kind}_bound"]
                worst = max(values.values())
                rows_by_kind[kind].append([lit(test), f"{mhz} MHz"]
                                          + [str(values.get(group, "-")) for group in GROUPS]
                                          + [str(worst), f"{budget:.1f}", str(bound)])
                if worst > bound:
                    misses.append(f"{kind} latency {worst} at {mhz} MHz in {lit(test)}, bound {bound}")
        if bench["status"] != "PASS":
            misses.append(f"testbench run {lit(test)} ended with BENCH {bench['status']}")

    # The runs' own FIGURE lines must agree with the per-group lines
    checks = ((workload, "stop_cycles", "stop", [nominal]), (workload, "restart_cycles", "restart", [nominal]),
              (slow_clock, "slow_stop_cycles", "stop", list(slow_clock["latencies"])),
              (slow_clock, "slow_restart_cycles", "restart", list(slow_clock["latencies"])))
    for bench, figure, kind, frequencies in checks:
        need(figure in bench["figures"], f"{bench['path']} has no FIGURE {figure}")
        worst = max(max(bench["latencies"][mhz][kind].values(), default=0) for mhz in frequencies)
        need(int(bench["figures"][figure]) == worst,
             f"{bench['path']}: FIGURE {figure} {bench['figures'][figure]} but its group lines give {worst}")

    headers = ["Run", "``grp_clk``"] + [f"Group {group}" for group in GROUPS] + ["Worst", "Budget", "Bound"]
    out.append("The stop latency in ``core_clk`` cycles, to one ``grp_clk`` period after the last sample taken, "
               "is given in the following table.")
    out.append("")
    out.append(table(headers, rows_by_kind["stop"]))
    out.append("")
    out.append("The restart latency in ``grp_clk`` cycles, to the first sample taken, is given in the following "
               "table.")
    out.append("")
    out.append(table(headers, rows_by_kind["restart"]))
    out.append("")
    out.append(f"Read from {lit(shown(workload['path']))} and {lit(shown(slow_clock['path']))}.")
    out.append("")
    return out


def phase_section(phase, misses):
    out = ["4.5 Clock phase check", "---------------------", ""]
    out.append(
        "``make -C tests/clockphase`` runs the top testbench in Verilator on the RTL of ``mds_top``, with the "
        "kit's cell models behind the clock gate, clock mux and delay cell wrappers, and measures every high "
        "and low phase at the output of each of them and at the clock ports. A phase fails when it is shorter "
        "than half the period of the clock it comes from. The simulation has zero delay, so it finds enables "
        "that reach a gate output while the clock is high, and it does not find pulses narrowed by unequal "
        "rise and fall delays, by slew or by wire delay. The runs are given in the following table.")
    out.append("")
    rows = [[lit(test), f"{period / 1000.0:.3f} ns", bench, result] for test, period, bench, result in phase["runs"]]
    out.append(table(["Run", "``core_clk``", "Testbench", "Phase check"], rows))
    out.append("")
    out.append(f"The merged result of the {len(phase['runs'])} runs, {phase['nets']} nets and {phase['phases']:,} "
               "phases, is given in the following table by source period.")
    out.append("")
    rows = []
    for period in sorted(phase["classes"]):
        entry = phase["classes"][period]
        rows.append([f"{period:.1f} ns", entry["nets"], f"{entry['phases']:,}"]
                    + ["-" if entry[key] is None else f"{entry[key]:.3f} ns" for key in ("high", "low")]
                    + ["pass" if entry["short"] == 0 else f"{entry['short']} short"])
    if phase["silent"]:
        rows.append(["none", phase["silent"], "0", "-", "-", "no phase in any run"])
    out.append(table(["Source period", "Nets", "Phases", "Shortest high", "Shortest low", "Result"], rows))
    out.append("")
    out.append("Each group's stop and restart requests fell in the bins of the group clock period given in the "
               "following table.")
    out.append("")
    rows = [[lit(group), stops, restarts, bins] for group, stops, restarts, bins in sorted(phase["offsets"])]
    out.append(table(["Group", "Stop bins", "Restart bins", "Bins"], rows))
    out.append("")
    out.append(f"The check ended with CLOCKPHASE {phase['result']} ({lit(shown(phase['path']))}).")
    out.append("")
    if phase["result"] != "PASS":
        misses.append(f"clock phase check: CLOCKPHASE {phase['result']}")
    for test, period, bench, result in phase["runs"]:
        if bench != "PASS" or result != "PASS":
            misses.append(f"clock phase run {lit(test)} at {period} ps: BENCH {bench}, CLOCKPHASE {result}")
    return out


# Paragraphs and list items are filled to 78 columns, tables and headings
# are left as they are.
def wrap(block):
    if "\n" in block or len(block) <= 78 or block.startswith(("=", "-", "..")):
        return block
    indent = "  " if block.startswith("* ") else ""
    return textwrap.fill(block, 78, subsequent_indent=indent, break_long_words=False, break_on_hyphens=False)


def write_document(args, facts, runs, resets, stops, benches, phase):
    misses = []
    out = [HEADER]
    out += ["1. Design", "=========", ""]
    out.append(
        "Every clock domain of the block takes ``rst_n`` through its own two-stage reset synchronizer with "
        "asynchronous assert. Each synchronizer clears regional reset registers, one per unit and track, "
        "and each of these clears the flops of its unit. Each group also has a soft reset of its datapath, "
        "which enters the regional registers through their D input, and a stop gate (``sg13g2_slgcp_1``) on "
        "its clock, which the ring stops and restarts by command. This document gives the timing of these "
        "paths at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), with the SDC's 5 % "
        "derates and the sign-off extraction. Slack is in ns.")
    out.append("")
    out.append("The figures come from the sign-off runs in the following table.")
    out.append("")
    rows = [["Partition", runs["group_name"], lit(shown(runs["group"])), verdict(runs["group"])],
            ["Top", runs["top_name"], lit(shown(runs["top"])), verdict(runs["top"])]]
    out.append(table(["Level", "Run", "Folder", "Verdict"], rows))
    out.append("")
    open_runs = [row[1] for row in rows if row[3] != "SIGNOFF PASS"]
    if open_runs:
        out.append(f"{'Runs' if len(open_runs) > 1 else 'Run'} {' and '.join(open_runs)} did not give SIGNOFF "
                   "PASS, so the figures below are not signed off.")
        out.append("")

    out += reset_section(resets, runs, misses)
    out += length_section(facts, runs, benches["reset_min"])
    out += stop_section(facts, runs, stops, benches, phase, misses)

    out += ["5. Misses", "=========", ""]
    if misses:
        out.append("The figures that miss their bound are listed below.")
        out.append("")
        out += [f"* {miss}" for miss in misses]
    else:
        out.append("No figure of this document misses its bound.")
    out.append("")
    out.append(
        "The typical corner is timed by ``make reset-timing`` but is not given here. The path timing of "
        "section 4 covers ``func`` only, because ``scan_en`` holds every gate open in ``shift``. The latencies "
        "and the clock phase check come from simulations of the RTL, not of the netlists.")

    text = "\n".join(wrap(block) for block in out).rstrip() + "\n"
    with open(args.out + ".new", "w") as file:
        file.write(text)
    os.replace(args.out + ".new", args.out)
    return misses


def main():
    parser = argparse.ArgumentParser(description="reset and clock-stop timing hand-off document")
    parser.add_argument("--group-run", required=True, help="sign-off run folder of mds_group")
    parser.add_argument("--top-run", required=True, help="sign-off run folder of mds_top")
    parser.add_argument("--reset", required=True, nargs="+", help="make reset-timing output folders")
    parser.add_argument("--stop", required=True, help="folder of clock_stop_timing.tcl's figures")
    parser.add_argument("--clockphase", required=True, help="build folder of tests/clockphase")
    parser.add_argument("--out", required=True, help="document to write")
    args = parser.parse_args()

    try:
        runs = {"group": args.group_run, "top": args.top_run,
                "group_name": run_name(args.group_run), "top_name": run_name(args.top_run)}
        for side in ("group", "top"):
            need(os.path.isdir(runs[side]), f"no sign-off run folder {runs[side]}")
        facts = design_facts()
        resets = {level: reset_level(args.reset, level, runs) for level in LEVELS}
        stops = {corner: stop_figures(args.stop, corner, runs) for corner in CORNERS}
        stops["path"] = os.path.join(args.stop, "stop-slow.txt")
        nominal = round(1000.0 / facts["periods"]["grp_clk"])
        benches = {test: bench_latencies(args.top_run, test, nominal)
                   for test in ("workload", "slow_clock", "reset_min")}
        phase = clock_phase(args.clockphase)
        misses = write_document(args, facts, runs, resets, stops, benches, phase)
    except Missing as error:
        print(f"timing_handoff: FAIL: {error}", file=sys.stderr)
        return 1

    print(f"timing_handoff: {args.out} written, {len(misses)} misses")
    for miss in misses:
        print(f"timing_handoff: miss: {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
