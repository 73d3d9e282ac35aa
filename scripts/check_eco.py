#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

LIMIT_PCT = 3.0
REPLACEMENT_PATTERN = r"^eco_(?P<name>.+)_\d+$"
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS",
                    "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES"}
PLAIN_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA",
                    "ROW", "TRACKS", "GCELLGRID"}
SHOWN = 5


class ParseError(Exception):
    pass


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, text, examples=()):
        if condition:
            self.passed += 1
            print(f"ok    {text}")
        else:
            self.failed += 1
            print(f"FAIL  {text}")
            for example in list(examples)[:SHOWN]:
                print(f"        {example}")
        return condition


def note(text):
    print(f"      {text}")


# lef
def read_lef_classes(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise ParseError(f"no LEF files in {lef_dir}")
    classes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    classes.setdefault(macro, None)
                elif words[0] == "SITE" and len(words) > 1 and macro is None:
                    site = words[1]
                elif words[0] == "CLASS" and macro is not None and classes[macro] is None:
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and site is not None and macro is None:
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None
    return classes, sites


# def
def statement_words(handle, first_words, where):
    words = list(first_words)
    lines = 0
    while ";" not in words:
        line = handle.readline()
        lines += 1
        if not line:
            raise ParseError(f"{where}: the file ends inside a statement")
        words.extend(line.replace(";", " ; ").split())
    if words[-1] != ";" or words.count(";") != 1:
        raise ParseError(f"{where}: unparsed statement {' '.join(words[:4])}")
    return words[:-1], lines


def parse_component(words, where):
    if len(words) < 2:
        raise ParseError(f"{where}: unparsed component")
    entry = {"master": words[1], "status": None, "location": None, "orient": None, "halo": None}
    index = 2
    try:
        while index < len(words):
            if words[index] != "+":
                raise ParseError(f"{where}: unparsed component field {words[index]}")
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER", "FIRM"):
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise ParseError(f"{where}: unparsed location of {words[0]}")
                entry.update(status=key, location=(int(words[index + 3]), int(words[index + 4])),
                             orient=words[index + 6])
                index += 7
            elif key == "UNPLACED":
                entry["status"] = key
                index += 2
            elif key == "HALO":
                start = index + 2 + (words[index + 2] == "SOFT")
                entry["halo"] = tuple(int(value) for value in words[start:start + 4])
                index = start + 4
            elif key in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION"):
                index += 3
            else:
                raise ParseError(f"{where}: unparsed component field {key}")
    except (IndexError, ValueError):
        raise ParseError(f"{where}: unparsed component {words[0]}") from None
    if entry["orient"] is not None and entry["orient"] not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
        raise ParseError(f"{where}: unparsed orientation {entry['orient']} of {words[0]}")
    return entry


def parse_pin(words, where):
    entry = {"net": None, "special": False, "direction": None, "use": None, "ports": []}
    port = None
    index = 1
    try:
        while index < len(words):
            if words[index] != "+":
                raise ParseError(f"{where}: unparsed pin field {words[index]}")
            key = words[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                entry[key.lower()] = words[index + 2]
                index += 3
            elif key == "SPECIAL":
                entry["special"] = True
                index += 2
            elif key == "PORT":
                port = {"shapes": [], "placed": None}
                entry["ports"].append(port)
                index += 2
            elif key == "LAYER":
                if port is None:
                    port = {"shapes": [], "placed": None}
                    entry["ports"].append(port)
                layer = words[index + 2]
                index += 3
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" \
                        or words[index + 7] != ")":
                    raise ParseError(f"{where}: unparsed shape of pin {words[0]}")
                box = (int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6]))
                port["shapes"].append((layer, box))
                index += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                if port is None or words[index + 2] != "(" or words[index + 5] != ")":
                    raise ParseError(f"{where}: unparsed location of pin {words[0]}")
                port["placed"] = (key, int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            else:
                raise ParseError(f"{where}: unparsed pin field {key}")
    except (IndexError, ValueError):
        raise ParseError(f"{where}: unparsed pin {words[0]}") from None
    if not entry["ports"] or any(not port["shapes"] or port["placed"] is None for port in entry["ports"]):
        raise ParseError(f"{where}: pin {words[0]} has no placed shape")
    return entry


def read_items(handle, path, section, declared, parse, number):
    items = {}
    while True:
        line = handle.readline()
        number += 1
        if not line:
            raise ParseError(f"{path}: no END {section}")
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "END":
            if words[1:2] != [section]:
                raise ParseError(f"{path}:{number}: END {' '.join(words[1:2])} closes {section}")
            break
        if words[0] != "-" or len(words) < 2:
            raise ParseError(f"{path}:{number}: unparsed line in {section}: {line.strip()[:60]}")
        start = number
        statement, lines = statement_words(handle, words[1:], f"{path}:{start}")
        number += lines
        name = statement[0]
        if name in items:
            raise ParseError(f"{path}:{start}: {section} lists {name} twice")
        items[name] = parse(statement, f"{path}:{start}")
    if len(items) != declared:
        raise ParseError(f"{path}: {section} declares {declared} items and holds {len(items)}")
    return items, number


def read_def(path):
    if not os.path.isfile(path):
        raise ParseError(f"missing DEF {path}")
    design = {"path": path, "units": None, "die": None, "rows": [], "components": None, "pins": None}
    number = 0
    with open(path) as handle:
        while True:
            line = handle.readline()
            number += 1
            if not line:
                raise ParseError(f"{path}: no END DESIGN")
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            where = f"{path}:{number}"
            if keyword == "END" and words[1:2] == ["DESIGN"]:
                break
            if keyword in PLAIN_STATEMENTS:
                words, lines = statement_words(handle, words, where)
                number += lines
                if keyword == "UNITS":
                    design["units"] = int(words[3])
                elif keyword == "DIEAREA":
                    design["die"] = tuple(int(value) for value in words if re.fullmatch(r"-?\d+", value))
                elif keyword == "ROW":
                    if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                        raise ParseError(f"{where}: unparsed row {' '.join(words[:3])}")
                    design["rows"].append((words[1], words[2], int(words[3]), int(words[4]), words[5],
                                           int(words[7]), int(words[9]), int(words[11]), int(words[12])))
            elif keyword in ("COMPONENTS", "PINS"):
                if len(words) != 3 or words[2] != ";":
                    raise ParseError(f"{where}: unparsed statement {line.strip()}")
                parse = parse_component if keyword == "COMPONENTS" else parse_pin
                items, number = read_items(handle, path, keyword, int(words[1]), parse, number)
                design[keyword.lower()] = items
            elif keyword in SKIPPED_SECTIONS:
                closing = f"END {keyword}"
                while True:
                    line = handle.readline()
                    number += 1
                    if not line:
                        raise ParseError(f"{path}: no {closing}")
                    if line.strip() == closing:
                        break
            else:
                raise ParseError(f"{where}: unparsed statement {keyword}")
    for key in ("units", "die", "components", "pins"):
        if design[key] is None:
            raise ParseError(f"{path}: no {key.upper()}")
    if not design["rows"]:
        raise ParseError(f"{path}: no ROW")
    return design


# netlist
def read_netlist_cells(path):
    if not os.path.isfile(path):
        raise ParseError(f"missing netlist {path}")
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    modules = 0
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
        if words[0] == "module":
            modules += 1
            continue
        if words[0] in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            raise ParseError(f"{path}: unparsed statement {' '.join(words[:3])[:60]}")
        cells[match.group(2).lstrip("\\")] = match.group(1)
    if modules != 1:
        raise ParseError(f"{path}: {modules} modules, expected the flat top only")
    return cells


def read_banned(path):
    if not os.path.isfile(path):
        raise ParseError(f"missing banned list {path}")
    names = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                names.add(words[0])
    if not names:
        raise ParseError(f"{path} names no cell")
    return names


# checks
def check_outline(checks, frozen, eco, sites):
    units = frozen["units"]
    checks.expect(frozen["units"] == eco["units"], f"outline: {units} database units a micron in both")

    def microns(values):
        return " ".join(f"{value / units:.3f}" for value in values)

    checks.expect(frozen["die"] == eco["die"],
                  f"outline: die ({microns(frozen['die'])}) um, ECO ({microns(eco['die'])}) um")

    def core(design):
        boxes = []
        for _, site, x, y, orient, count_x, count_y, step_x, step_y in design["rows"]:
            if site not in sites:
                raise ParseError(f"{design['path']}: no LEF site {site}")
            width, height = (round(size * units) for size in sites[site])
            boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    frozen_core = core(frozen)
    eco_core = core(eco)
    checks.expect(frozen_core == eco_core and frozen["rows"] == eco["rows"],
                  f"outline: core ({microns(frozen_core)}) um in {len(frozen['rows'])} rows, "
                  f"ECO ({microns(eco_core)}) um in {len(eco['rows'])} rows",
                  sorted(set(frozen["rows"]) ^ set(eco["rows"])))


def check_pins(checks, frozen, eco):
    missing = sorted(set(frozen["pins"]) - set(eco["pins"]))
    added = sorted(set(eco["pins"]) - set(frozen["pins"]))
    changed = sorted(name for name in set(frozen["pins"]) & set(eco["pins"])
                     if frozen["pins"][name] != eco["pins"][name])
    examples = [f"missing {name}" for name in missing] + [f"added {name}" for name in added] + \
               [f"changed {name}: {describe_pin(frozen['pins'][name])} -> {describe_pin(eco['pins'][name])}"
                for name in changed]
    checks.expect(not examples, f"pins: {len(frozen['pins'])} pins, {len(missing)} missing, {len(added)} added, "
                  f"{len(changed)} changed in net, direction, use, layer, shape or location", examples)


def describe_pin(pin):
    port = pin["ports"][0]
    layer, box = port["shapes"][0]
    status, x, y, orient = port["placed"]
    return f"{layer} {box} {status} ({x} {y}) {orient}, {len(pin['ports'])} ports"


def check_macros(checks, frozen, eco, classes):
    macros = sorted(name for name, entry in frozen["components"].items()
                    if (classes.get(entry["master"]) or "").startswith("BLOCK"))
    eco_macros = sorted(name for name, entry in eco["components"].items()
                        if (classes.get(entry["master"]) or "").startswith("BLOCK"))
    examples = []
    for name in sorted(set(macros) | set(eco_macros)):
        before = frozen["components"].get(name)
        after = eco["components"].get(name)
        if before != after:
            examples.append(f"{name}: {describe_component(before)} -> {describe_component(after)}")
    checks.expect(bool(macros) and not examples,
                  f"macros: {len(macros)} in the frozen DEF, {len(examples)} moved, changed, added or removed",
                  examples)


def describe_component(entry):
    if entry is None:
        return "absent"
    return f"{entry['master']} {entry['status']} {entry['location']} {entry['orient']}"


def check_banned(checks, eco, banned, netlist, classes):
    found = sorted(f"{name} {entry['master']}" for name, entry in eco["components"].items()
                   if entry["master"] in banned)
    checks.expect(not found, f"banned: {len(found)} banned instances in the ECO DEF "
                  f"({len(eco['components'])} components)", found)
    if netlist is None:
        note("no ECO netlist given, so it is not checked")
        return
    found = sorted(f"{name} {master}" for name, master in netlist.items() if master in banned)
    checks.expect(bool(netlist) and not found,
                  f"banned: {len(found)} banned instances in the ECO netlist ({len(netlist)} instances)", found)

    # The netlist may leave out fill and taps, so both sides are compared without them.
    def logical(pairs):
        names = set()
        for name, master in pairs:
            kind = classes.get(master)
            if kind is None:
                raise ParseError(f"no LEF class for {master}")
            if not kind.startswith(("CORE SPACER", "CORE WELLTAP")):
                names.add(re.sub(r"\\(.)", r"\1", name))
        return names

    in_def = logical((name, entry["master"]) for name, entry in eco["components"].items())
    in_netlist = logical(netlist.items())
    examples = [f"only in the DEF: {name}" for name in sorted(in_def - in_netlist)] + \
               [f"only in the netlist: {name}" for name in sorted(in_netlist - in_def)]
    checks.expect(not examples, f"netlist: {len(in_netlist)} instances without fill and taps, "
                  f"the same as in the ECO DEF ({len(in_def)})", examples)


def check_changes(checks, frozen, eco, banned, classes, pattern, limit_pct):
    def counted(design):
        entries = {}
        spacers = 0
        for name, entry in design["components"].items():
            kind = classes.get(entry["master"])
            if kind is None:
                raise ParseError(f"{design['path']}: no LEF class for {entry['master']}")
            if kind.startswith("CORE SPACER"):
                spacers += 1
            else:
                entries[name] = entry
        return entries, spacers

    before, frozen_spacers = counted(frozen)
    after, eco_spacers = counted(eco)
    replaced = {name for name, entry in before.items() if entry["master"] in banned}
    replacements = set()
    for name in set(after) - set(before):
        match = pattern.match(name)
        if match and match.group("name") in replaced:
            replacements.add(name)
    kept = {name for name in replaced if name in after}

    added = sorted(set(after) - set(before) - replacements)
    removed = sorted(set(before) - set(after) - replaced)
    common = sorted(set(before) & set(after) - replaced)
    resized = [name for name in common if before[name]["master"] != after[name]["master"]]
    moved = [name for name in common if before[name]["master"] == after[name]["master"]
             and (before[name]["location"], before[name]["orient"]) != (after[name]["location"], after[name]["orient"])]

    note("fill and decap cells (LEF class CORE SPACER) are left out of every count: "
         f"{frozen_spacers} frozen, {eco_spacers} in the ECO")
    note("tap, tie, logic and macro instances count; a resized instance that also moved counts once, as resized")
    note(f"frozen instances counted: {len(before)}")
    note(f"banned replacements, left out: {len(replaced)} frozen instances on banned cells "
         f"({len(kept)} kept their name, {len(replaced) - len(kept)} removed), "
         f"{len(replacements)} replacement cells added (named after them, pattern {pattern.pattern})")
    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(before) if before else 100.0
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        details = []
        for name in names[:SHOWN]:
            details.append(f"{name} {describe_component(before.get(name))} -> {describe_component(after.get(name))}")
        note(f"{label} {len(names)} ({100.0 * len(names) / max(len(before), 1):.2f}%)"
             + ("" if not details else ", for example:"))
        for line in details:
            note(f"  {line}")
    checks.expect(bool(before) and share <= limit_pct,
                  f"changes: {changed} of {len(before)} frozen instances ({share:.2f}%) added, removed, "
                  f"resized or moved beyond the banned replacements, limit {limit_pct:g}%")


def main():
    parser = argparse.ArgumentParser(description="Hold the ECO layout to its targets against the frozen layout.")
    parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--banned", required=True, help="banned cells of the kit update, one a line")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--netlist", help="Verilog netlist of the ECO layout")
    parser.add_argument("--replacement", default=REPLACEMENT_PATTERN,
                        help="pattern of the new cells that replace a banned instance, with a group 'name'")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    arguments = parser.parse_args()

    checks = Checks()
    try:
        pattern = re.compile(arguments.replacement)
        if "name" not in pattern.groupindex:
            raise ParseError("the replacement pattern has no group 'name'")
        banned = read_banned(arguments.banned)
        classes, sites = read_lef_classes(arguments.lef_dir)
        print(f"eco: frozen {arguments.frozen}, ECO {arguments.eco}, {len(banned)} banned cells")
        frozen = read_def(arguments.frozen)
        eco = read_def(arguments.eco)
        netlist = read_netlist_cells(arguments.netlist) if arguments.netlist else None
        check_banned(checks, eco, banned, netlist, classes)
        check_macros(checks, frozen, eco, classes)
        check_pins(checks, frozen, eco)
        check_outline(checks, frozen, eco, sites)
        check_changes(checks, frozen, eco, banned, classes, pattern, arguments.limit_pct)
    except (ParseError, OSError, ValueError, IndexError, KeyError, re.error) as error:
        checks.expect(False, f"input: {type(error).__name__}: {error}")

    print(f"eco: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
