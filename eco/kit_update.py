#!/usr/bin/env python3
"""Apply the late ASAP7 kit release to a copy of the platform.

The copy keeps every cell in its Liberty files and lists the banned cells in
dont_use.txt and dont_use.tcl instead. A routed database still holds banned
instances, and timing it before the ECO needs their models.
"""

import argparse
import gzip
import os
import re
import shutil
import sys

CAP_SCALE = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}
LIB_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
RC_RULES = "rcx_patterns.rules"
RC_SCRIPT = "setRC.tcl"
SEQUENTIAL_GROUPS = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell")


class KitError(Exception):
    pass


def fail(message):
    raise KitError(message)


def scale_number(text, factor):
    return "%.6g" % (float(text) * factor)


# liberty scan
def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        lines = handle.read().splitlines()
    cells = {}
    name = None
    depth = 0
    cell_depth = None
    pin_direction_pending = False
    for line in lines:
        match = re.match(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match and cell_depth is None:
            name = match.group(1)
            cells[name] = {"inputs": 0, "sequential": False}
            cell_depth = depth
        elif name is not None:
            if re.match(r"^\s*pin\s*\(", line) and depth == cell_depth + 1:
                pin_direction_pending = True
            if pin_direction_pending and re.match(r"^\s*direction\s*:\s*input\s*;", line):
                cells[name]["inputs"] += 1
                pin_direction_pending = False
            elif pin_direction_pending and re.match(r"^\s*direction\s*:", line):
                pin_direction_pending = False
            if SEQUENTIAL_GROUPS.search(line):
                cells[name]["sequential"] = True
        depth += line.count("{") - line.count("}")
        if cell_depth is not None and depth <= cell_depth:
            name = None
            cell_depth = None
    return cells


def banned_cells(lib_dir):
    pattern = re.compile(r"^asap7sc7p5t_(%s)_(LVT|RVT|SLVT)_(SS|FF|TT)_nldm_\d+\.lib(\.gz)?$" % "|".join(LIB_FAMILIES))
    files = sorted(name for name in os.listdir(lib_dir) if pattern.match(name))
    present = {pattern.match(name).group(1, 2, 3) for name in files}
    for family in LIB_FAMILIES:
        for flavour in ("LVT", "RVT", "SLVT"):
            for corner in ("SS", "FF", "TT"):
                if (family, flavour, corner) not in present:
                    fail("no %s %s %s Liberty in %s" % (family, flavour, corner, lib_dir))
    banned = {}
    for file_name in files:
        flavour = pattern.match(file_name).group(2)
        cells = liberty_cells(os.path.join(lib_dir, file_name))
        if not cells:
            fail("no cells read from %s" % file_name)
        for cell, info in cells.items():
            if flavour == "SLVT" and info["sequential"]:
                banned[cell] = "SLVT sequential"
            elif re.match(r"^(AOI|OAI)\d", cell) and info["inputs"] >= 5:
                banned[cell] = "AOI/OAI with %d inputs" % info["inputs"]
    kinds = {}
    for reason in banned.values():
        kinds[reason.split(" with")[0]] = kinds.get(reason.split(" with")[0], 0) + 1
    if not kinds.get("SLVT sequential") or not kinds.get("AOI/OAI"):
        fail("ban list is missing a class of cells: %s" % kinds)
    return banned


# technology lef
def update_tech_lef(path):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    layer = None
    count = 0
    for index, line in enumerate(lines):
        match = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
        match = re.match(r"^(\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)([-+0-9.eE]+)(.*)$", line.rstrip("\n"))
        if match and layer and re.fullmatch(r"M[1-7]", layer):
            factor = CAP_SCALE[int(layer[1:])]
            lines[index] = match.group(1) + scale_number(match.group(3), factor) + match.group(4) + "\n"
            count += 1
    with open(path, "w") as handle:
        handle.writelines(lines)
    return count


# extraction rules
def update_rc_rules(path):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    section = None
    in_table = False
    rows = {}
    for index, line in enumerate(lines):
        match = re.match(r"^Metal\s+(\d+)\s+(OVER|UNDER|DIAGUNDER|OVERUNDER|RESOVER)\b", line)
        if match:
            section = (int(match.group(1)), match.group(2))
            continue
        if line.startswith("DIST count"):
            in_table = True
            continue
        if line.startswith("END DIST"):
            in_table = False
            continue
        if not in_table or section is None:
            continue
        metal, kind = section
        if kind == "RESOVER" or metal not in CAP_SCALE:
            continue
        fields = line.split()
        if len(fields) != 4:
            fail("%s line %d: expected 4 fields in a capacitance row" % (path, index + 1))
        factor = CAP_SCALE[metal]
        fields[1] = scale_number(fields[1], factor)
        fields[2] = scale_number(fields[2], factor)
        lines[index] = " ".join(fields) + "\n"
        rows[metal] = rows.get(metal, 0) + 1
    missing = [metal for metal in CAP_SCALE if not rows.get(metal)]
    if missing:
        fail("%s: no capacitance rows for Metal %s" % (path, missing))
    with open(path, "w") as handle:
        handle.writelines(lines)
    return rows


# set_layer_rc figures
def update_rc_script(path):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    found = set()
    for index, line in enumerate(lines):
        match = re.match(r"^(set_layer_rc\s+-layer\s+M(\d)\s.*-capacitance\s+)([-+0-9.eE]+)(.*)$", line.rstrip("\n"))
        if match and int(match.group(2)) in CAP_SCALE:
            metal = int(match.group(2))
            lines[index] = match.group(1) + scale_number(match.group(3), CAP_SCALE[metal]) + match.group(4) + "\n"
            found.add(metal)
    missing = sorted(set(CAP_SCALE) - found)
    if missing:
        fail("%s: no set_layer_rc capacitance for %s" % (path, ", ".join("M%d" % metal for metal in missing)))

    # The estimate for unrouted wires is an average over the layers, so it
    # takes the mean of the two factors.
    wires = 0
    for index, line in enumerate(lines):
        match = re.match(r"^(set_wire_rc\s+-(signal|clock)\s.*-capacitance\s+)([-+0-9.eE]+)(.*)$", line.rstrip("\n"))
        if match:
            lines[index] = match.group(1) + scale_number(match.group(3), 1.08) + match.group(4) + "\n"
            wires += 1
    if wires != 2:
        fail("%s: expected set_wire_rc for signal and clock, found %d" % (path, wires))
    with open(path, "w") as handle:
        handle.writelines(lines)
    return len(found), wires


def main():
    parser = argparse.ArgumentParser(description="Write the updated ASAP7 platform into a folder.")
    parser.add_argument("out", help="folder for the updated platform (created, must not exist)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    if not os.path.isdir(args.platform):
        fail("no platform at %s" % args.platform)
    if os.path.exists(args.out):
        fail("%s exists, give a new folder" % args.out)
    for name in (TECH_LEF, RC_RULES, RC_SCRIPT, "lib/NLDM"):
        if not os.path.exists(os.path.join(args.platform, name)):
            fail("platform has no %s" % name)
    shutil.copytree(args.platform, args.out)

    banned = banned_cells(os.path.join(args.out, "lib", "NLDM"))
    names = sorted(banned)
    with open(os.path.join(args.out, "dont_use.txt"), "w") as handle:
        handle.writelines("%s %s\n" % (name, banned[name]) for name in names)
    with open(os.path.join(args.out, "dont_use.tcl"), "w") as handle:
        handle.write("set kit_dont_use {\n")
        handle.writelines("  %s\n" % name for name in names)
        handle.write("}\nset_dont_use $kit_dont_use\n")
    sequential = sum(1 for reason in banned.values() if reason.startswith("SLVT"))
    print("dont_use.txt: %d banned cells (%d SLVT sequential, %d AOI/OAI with 5 or more inputs)"
          % (len(names), sequential, len(names) - sequential))

    lef_entries = update_tech_lef(os.path.join(args.out, TECH_LEF))
    if lef_entries:
        print("%s: %d capacitance entries scaled" % (TECH_LEF, lef_entries))
    else:
        print("%s: no CAPACITANCE, CPERSQDIST or EDGECAPACITANCE entries on M1-M7, copied unchanged" % TECH_LEF)

    rows = update_rc_rules(os.path.join(args.out, RC_RULES))
    print("%s: %d capacitance rows scaled (%s)" % (RC_RULES, sum(rows.values()),
          ", ".join("M%d %d" % (metal, rows[metal]) for metal in sorted(rows))))

    layers, wires = update_rc_script(os.path.join(args.out, RC_SCRIPT))
    print("%s: %d set_layer_rc and %d set_wire_rc capacitances scaled" % (RC_SCRIPT, layers, wires))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except KitError as error:
        print("kit_update: %s" % error, file=sys.stderr)
        sys.exit(1)
