# ----------------------------------------------------------------------------
# handoff.py  Hand-off views of both levels and their manifest
# ----------------------------------------------------------------------------

# python3 scripts/handoff.py --build BUILD --out BUILD/handoff

import argparse
import datetime
import hashlib
import os
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

LEVELS   = ("mds_group", "mds_top")
CORNERS  = ("slow", "typ", "fast")
MODES    = ("func", "shift")
DATABASE = "6_final.odb"

# Nominal conditions that each corner's timing model must carry
CORNER_PVT = {
    "slow": ("1.08", "125.0"),
    "typ":  ("1.20", "25.0"),
    "fast": ("1.32", "-40.0"),
}

# Capacitance unit of each corner's SPEF, as final_views.tcl scales it
SPEF_SCALE = {"slow": "1.12", "typ": "1.0", "fast": "0.88"}

# Readback figures must agree within half a picosecond
FIGURE_TOLERANCE = 0.0005

HEAD_BYTES = 1 << 16


def results(build, level):
    return os.path.join(build, level, "results", "ihp-sg13g2", level, "base")


def reports(build, level):
    return os.path.join(build, level, "reports", "ihp-sg13g2", level, "base")


def head(path):
    with open(path, "rb") as file:
        return file.read(HEAD_BYTES).decode("latin-1")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# SDC files of a mode, as the level's sign-off configuration lists them
def mode_sources(level, mode):
    with open(os.path.join(ROOT, "signoff", f"{level}.toml"), "rb") as file:
        modes = tomllib.load(file).get("mode", [])
    return [path for entry in modes if entry["name"] == mode for path in entry["sdc"]]


# ============================================================================
# Views of one level
# ============================================================================

# (view, corner or mode, file in the results folder, hand-off name)
def views(level):
    yield "gds", "-", "6_final.gds", f"{level}.gds"
    yield "lef", "-", f"{level}.lef", f"{level}.lef"
    for corner in CORNERS:
        yield "liberty", corner, f"{level}_{corner}.lib", f"{level}_{corner}.lib"
    for corner in CORNERS:
        yield "liberty-shift", corner, f"{level}_shift_{corner}.lib", f"{level}_shift_{corner}.lib"
    yield "netlist", "-", "6_final.v", f"{level}.v"
    for corner in CORNERS:
        yield "spef", corner, f"6_final_{corner}.spef", f"{level}_{corner}.spef"
    for mode in MODES:
        yield "sdc", mode, f"{level}_{mode}.sdc", f"{level}_{mode}.sdc"


# Problems in the first bytes of a view, an empty list when it is sound
def content_faults(level, view, key, text):
    faults = []
    if view == "gds":
        if not text.startswith("\x00\x06\x00\x02"):
            faults.append("no GDSII header record")
    elif view == "lef":
        if f"MACRO {level}\n" not in text:
            faults.append(f"no MACRO {level}")
    elif view in ("liberty", "liberty-shift"):
        voltage, temperature = CORNER_PVT[key]
        if f'cell ("{level}")' not in text:
            faults.append(f"no cell {level}")
        if f"nom_voltage                    : {voltage};" not in text:
            faults.append(f"nominal voltage is not {voltage} V")
        if f"nom_temperature                : {temperature};" not in text:
            faults.append(f"nominal temperature is not {temperature} C")
    elif view == "netlist":
        if f"module {level} (" not in text:
            faults.append(f"no module {level}")
    elif view == "spef":
        if f'*DESIGN "{level}"' not in text:
            faults.append(f"*DESIGN is not {level}")
        if f"*C_UNIT {SPEF_SCALE[key]} PF" not in text:
            faults.append(f"*C_UNIT is not {SPEF_SCALE[key]} PF")
    elif view == "sdc":
        if f"in mode {key}\n" not in text or f"current_design {level}\n" not in text:
            faults.append(f"not the {key} constraints of {level}")
        sources = " ".join(mode_sources(level, key))
        if f"# Sources       {sources}\n" not in text:
            faults.append(f"not written from {sources or 'the sign-off configuration'}")
        if any(line.lstrip().startswith("source ") for line in text.splitlines()):
            faults.append("sources another file")
    return faults


# ============================================================================
# Estimates and notes
# ============================================================================

# Views of the top rest on the partition's own views, which stand in for
# its netlist and parasitics. The partition's views come from its own
# layout, so none of them is an estimate.
def estimate(level, view, key):
    if level == "mds_top" and view in ("liberty", "liberty-shift"):
        return ("timing through each partition is the partition's timing model "
                f"mds_group_{key}.lib, not its netlist and parasitics")
    if level == "mds_top" and view == "spef":
        return ("the partitions enter extraction as their LEF abstract, so the "
                "coupling of top wires to partition wiring is missing")
    return ""


def notes(level, view, key):
    found = []
    if view == "liberty":
        found.append("mode func as the flow reads it (scan_en free), no input driving cell")
    if view == "liberty-shift":
        found.append("mode shift as sign-off reads it (scan_clk only), no input driving cell")
    if view in ("liberty", "liberty-shift") and key == "fast":
        found.append("SRAM fast model at 1.32 V and -55 C, cells at -40 C")
    if view == "spef" and key != "typ":
        found.append(f"nominal extraction rules with capacitance scaled by {SPEF_SCALE[key]}")
    if view == "netlist" and level == "mds_top":
        found.append("instantiates mds_group, whose netlist is mds_group.v")
    if view == "lef":
        found.append("obstructs the whole outline on every layer used")
    if view == "sdc":
        found.append("from " + " and ".join(mode_sources(level, key)))
    return found


# ============================================================================
# Checkout
# ============================================================================

def checkout():
    def git(*words):
        return subprocess.run(("git", "-C", ROOT) + words, check=True,
                              capture_output=True, text=True).stdout
    commit = git("rev-parse", "HEAD").strip()
    tree = "dirty" if git("status", "--porcelain").strip() else "clean"
    return commit, tree


# ============================================================================
# SDC readback
# ============================================================================

def figures(path):
    found = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 2:
                found[words[0]] = float(words[1])
    return found


# Problems between the source session's figures and the readback's
def readback_faults(build, level, mode):
    source = os.path.join(reports(build, level), f"7_handoff_{mode}.txt")
    readback = os.path.join(reports(build, level), f"7_handoff_{mode}_readback.txt")
    for path in (source, readback):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            return [f"missing or empty {path}"], 0
    expected = figures(source)
    seen = figures(readback)
    if not expected or set(expected) != set(seen):
        return [f"{readback} does not hold the figures of {source}"], 0
    faults = [f"{name} {seen[name]:.4f} read back against {expected[name]:.4f}"
              for name in sorted(expected)
              if abs(seen[name] - expected[name]) > FIGURE_TOLERANCE]
    return faults, len(expected)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    out = os.path.abspath(arguments.out)

    faults = []
    databases = {}
    for level in LEVELS:
        database = os.path.join(results(build, level), DATABASE)
        if not os.path.isfile(database) or os.path.getsize(database) == 0:
            faults.append(f"{level}: missing or empty {database}")
            continue
        databases[level] = (os.path.relpath(database, build), sha256(database))

    # Sources present, non-empty and of the right level, corner and mode.
    # The flow writes the database before every view of it, so an older
    # view was written from an earlier database.
    planned = []
    for level in LEVELS:
        for view, key, name, target in views(level):
            source = os.path.join(results(build, level), name)
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                faults.append(f"{level}: missing or empty {source}")
                continue
            database_file = os.path.join(results(build, level), DATABASE)
            if level in databases and os.path.getmtime(source) < os.path.getmtime(database_file):
                faults.append(f"{level}: {name} is older than {DATABASE}")
            faults += [f"{level}: {name}: {text}"
                       for text in content_faults(level, view, key, head(source))]
            planned.append((level, view, key, name, target))

    readbacks = {}
    for level in LEVELS:
        for mode in MODES:
            problems, count = readback_faults(build, level, mode)
            faults += [f"{level} {mode} SDC readback: {text}" for text in problems]
            readbacks[(level, mode)] = count

    if faults:
        for text in faults:
            print(f"handoff: FAIL: {text}")
        sys.exit(1)

    # Copies and their hashes
    commit, tree = checkout()
    rows = []
    summary = []
    for level, view, key, name, target in planned:
        os.makedirs(os.path.join(out, level), exist_ok=True)
        path = os.path.join(out, level, target)
        shutil.copyfile(os.path.join(results(build, level), name), path)
        size = os.path.getsize(path)
        if size == 0:
            print(f"handoff: FAIL: empty copy {path}")
            sys.exit(1)
        reason = estimate(level, view, key)
        remarks = notes(level, view, key)
        database, database_sha = databases[level]
        rows.append({
            "file": f"{level}/{target}",
            "level": level,
            "view": view,
            "corner_or_mode": key,
            "bytes": str(size),
            "sha256": sha256(path),
            "written_from": name,
            "database": database,
            "database_sha256": database_sha,
            "commit": commit,
            "tree": tree,
            "basis": "estimate" if reason else "exact",
            "reason": "; ".join(([reason] if reason else []) + remarks) or "-",
        })
        summary.append((f"{level}/{target}", reason, remarks))

    # Machine-readable manifest
    columns = list(rows[0])
    with open(os.path.join(out, "MANIFEST.tsv"), "w") as file:
        file.write("\t".join(columns) + "\n")
        for row in rows:
            file.write("\t".join(row[column] for column in columns) + "\n")

    # Human-readable manifest
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        "Hand-off views of mds_group and mds_top",
        "",
        f"Checkout   {commit} ({tree})",
        f"Written    {written} by make handoff",
        "",
    ]
    for level in LEVELS:
        database, database_sha = databases[level]
        lines.append(f"{level:<10} {database}")
        lines.append(f"{'':<10} sha256 {database_sha}")
    lines += ["", f"{'File':<30} {'View':<8} {'Key':<6} {'Basis':<9} sha256 (first 16)"]
    for row in rows:
        lines.append(f"{row['file']:<30} {row['view']:<8} {row['corner_or_mode']:<6} "
                     f"{row['basis']:<9} {row['sha256'][:16]}")
    lines += ["", "Estimates"]
    lines += [f"  {file}: {reason}" for file, reason, remarks in summary if reason]
    grouped = {}
    for file, reason, remarks in summary:
        for remark in remarks:
            grouped.setdefault(remark, []).append(os.path.basename(file))
    lines += ["", "Notes"]
    lines += [f"  {remark}: {', '.join(files)}" for remark, files in grouped.items()]
    lines += ["", "Checks"]
    lines.append(f"  All {len(rows)} files are present, non-empty and newer than their database, "
                 "and each header names its level, corner or mode.")
    for (level, mode), count in readbacks.items():
        lines.append(f"  {level}_{mode}.sdc read alone on 6_final.odb reproduced the "
                     f"{count} timing figures of its source session.")
    with open(os.path.join(out, "MANIFEST.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")

    print(f"handoff: {len(rows)} files in {out}, checkout {commit[:12]} ({tree})")


if __name__ == "__main__":
    main()
