#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

# targets of the specification
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
DIE_ASPECT = (1.495, 1.505)
HALO_UM = 2.0
PIN_CHANNEL_UM = 5.0
ROW_WIDTH_UM = 14.0
WINDOW_CHANNEL_UM = 10.0
WINDOW_NORTH_UM = 90.0
CHAIN_LENGTH = 450
CLOCKS = ("clk", "apb_pclk")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
PIN_SIDES = [("in_", "west"), ("rec_", "east"), ("lit_", "east"), ("apb_", "south"),
             ("scan_", "south"), ("clk", "south"), ("rst_n", "south")]
WINDOW_MASTER = "fakeram_256x64"
FIFO_MASTER = "fakeregfile_128x64"
MACRO_CLOCK_PINS = {WINDOW_MASTER: ("clk",), FIFO_MASTER: ("wclk", "rclk")}
MACRO_GATE = re.compile(r"ICGx[5-9]\w*_ASAP7_75t_L$")
LANES = 16
ORIENTATIONS = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}


class ParseError(Exception):
    pass


def tcl_environment():
    environment = dict(os.environ)
    flow_home = environment.get("FLOW_HOME", "/opt/orfs/flow")
    environment.setdefault("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))
    return environment


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, text):
        if condition:
            self.passed += 1
            print(f"ok    {text}")
        else:
            self.failed += 1
            print(f"FAIL  {text}")
        return condition


def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name {floorplan pdn ir place scan} {\n"
        "  if {[array exists $name]} {\n"
        "    foreach key [lsort [array names $name]] {\n"
        "      puts \"${name}($key)\\t[string map {\\n { }} [set ${name}($key)]]\"\n"
        "    }\n"
        "  }\n"
        "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60,
                            env=tcl_environment())
    if result.returncode != 0:
        raise ParseError(f"settings: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"(\w+\(\w+\))\t(.*)", line)
        if not match:
            raise ParseError(f"settings: unparsed line: {line}")
        settings[match.group(1)] = match.group(2).strip()
    return settings


def read_kit(path):
    result = subprocess.run(
        ["tclsh"], capture_output=True, text=True, timeout=60, env=tcl_environment(),
        input=f"source {{{path}}}\nputs [concat $tech_lef $cell_lefs $macro_lefs]\nputs $site\n")
    if result.returncode != 0:
        raise ParseError(f"settings: {result.stderr.strip()}")
    lines = result.stdout.splitlines()
    if len(lines) != 2:
        raise ParseError("settings: the kit files could not be read")
    return lines[0].split(), lines[1].strip()


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ParseError(f"missing LEF {path}")
        macro = pin = site = None
        in_port = False
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = macro
                    pin = None
                elif key == "SITE" and macro is None:
                    site = words[1]
                elif macro is None and site and key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif macro is None and site and key == "END" and words[1:] == [site]:
                    site = None
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                elif pin is not None and key == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and key == "USE":
                    pin["use"] = words[1]
                elif pin is not None and key == "PORT":
                    in_port = True
                elif pin is not None and key == "LAYER" and in_port:
                    pin["layer"] = words[1]
                elif pin is not None and key == "RECT" and in_port:
                    pin["rects"].append((pin.get("layer"), *map(float, words[1:5])))
                elif key == "END" and len(words) == 1 and in_port:
                    in_port = False
                elif key == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                    macro = None
    return masters, sites


def tokens_of(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("#"):
                continue
            for word in line.split():
                if word.endswith(";") and word != ";":
                    yield number, word[:-1]
                    yield number, ";"
                else:
                    yield number, word


def read_def(path):
    if not os.path.isfile(path):
        raise ParseError(f"missing DEF {path}")
    design = {"units": None, "die": None, "rows": [], "tracks": [], "components": {},
              "pins": {}, "nets": {}, "special_layers": defaultdict(set), "blockages": []}
    stream = tokens_of(path)

    def statement(first):
        words = [first]
        for _, word in stream:
            if word == ";":
                return words
            words.append(word)
        raise ParseError(f"{path}: the file ends inside a statement")

    sections = {"COMPONENTS": component, "PINS": port, "NETS": net, "SPECIALNETS": special_net,
                "BLOCKAGES": blockage, "VIAS": None, "NONDEFAULTRULES": None, "REGIONS": None,
                "GROUPS": None, "PROPERTYDEFINITIONS": None}
    plain = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "GCELLGRID"}
    for number, word in stream:
        if word in plain:
            statement(word)
        elif word == "UNITS":
            words = statement(word)
            design["units"] = int(words[3])
        elif word == "DIEAREA":
            words = statement(word)
            numbers = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif word == "ROW":
            words = statement(word)
            design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                   "count": int(words[7]), "step": int(words[11])})
        elif word == "TRACKS":
            words = statement(word)
            design["tracks"].append({"axis": words[1], "start": int(words[2]), "count": int(words[4]),
                                     "step": int(words[6]), "layers": words[8:]})
        elif word in sections:
            statement(word)
            handler = sections[word]
            for line, item in stream:
                if item == "END":
                    _, name = next(stream)
                    if name != word:
                        raise ParseError(f"{path}:{line}: END {name} closes {word}")
                    break
                if word == "PROPERTYDEFINITIONS":
                    statement(item)
                    continue
                if item != "-":
                    raise ParseError(f"{path}:{line}: unparsed item {item} in {word}")
                words = statement(item)[1:]
                if handler:
                    handler(design, words, f"{path}:{line}")
        elif word == "END":
            _, name = next(stream)
            if name == "DESIGN":
                return design
            raise ParseError(f"{path}:{number}: unexpected END {name}")
        else:
            raise ParseError(f"{path}:{number}: unparsed statement {word}")
    raise ParseError(f"{path}: no END DESIGN")


def component(design, words, where):
    entry = {"master": words[1], "status": None, "x": None, "y": None, "orient": None, "halo": None}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"{where}: unparsed component field {words[index]}")
        key = words[index + 1]
        if key in ("PLACED", "FIXED", "COVER", "FIRM"):
            entry.update(status=key, x=int(words[index + 3]), y=int(words[index + 4]), orient=words[index + 6])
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
        elif key == "PROPERTY":
            index += 4
        else:
            raise ParseError(f"{where}: unparsed component field {key}")
    design["components"][words[0]] = entry


def port(design, words, where):
    entry = {"direction": None, "use": "SIGNAL", "layers": [], "placed": None}
    index = 1
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"{where}: unparsed pin field {words[index]}")
        key = words[index + 1]
        if key in ("NET", "DIRECTION", "USE"):
            entry[key.lower()] = words[index + 2]
            index += 3
        elif key in ("SPECIAL", "PORT"):
            index += 2
        elif key == "LAYER":
            entry["layers"].append(words[index + 2])
            index += 3
            if words[index] == "MASK":
                index += 2
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            entry["placed"] = (int(words[index + 3]), int(words[index + 4]))
            index += 7
        else:
            raise ParseError(f"{where}: unparsed pin field {key}")
    design["pins"][words[0]] = entry


def net(design, words, where):
    pins = []
    index = 1
    while index < len(words) and words[index] == "(":
        if words[index + 3] != ")":
            raise ParseError(f"{where}: unparsed connection in net {words[0]}")
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    layers = set()
    for position in range(index, len(words) - 1):
        if words[position] in ("ROUTED", "NEW", "FIXED", "COVER"):
            layers.add(words[position + 1])
    design["nets"][words[0]] = {"pins": pins, "layers": layers}


def special_net(design, words, where):
    for position in range(1, len(words) - 1):
        if words[position] in ("ROUTED", "NEW", "FIXED", "COVER", "RECT", "POLYGON"):
            design["special_layers"][words[0]].add(words[position + 1])


def blockage(design, words, where):
    if words[0] != "PLACEMENT":
        return
    numbers = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
    soft = "SOFT" in words
    for start in range(0, len(numbers) - 3, 4):
        x1, y1, x2, y2 = numbers[start:start + 4]
        design["blockages"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), soft))


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match:
        raise ParseError(f"settings: layer range {text}")
    return [f"M{index}" for index in range(int(match.group(1)), int(match.group(2)) + 1)]


def macro_box(entry, master, units):
    width, height = master["size"]
    x = entry["x"] / units
    y = entry["y"] / units
    return x, y, x + width, y + height


def pin_edge(entry, master):
    flip_x, _ = ORIENTATIONS[entry["orient"]]
    width = master["size"][0]
    centres = [(rect[1] + rect[3]) / 2 for pin in master["pins"].values()
               if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    left = sum(centres) / len(centres) < width / 2
    return "west" if left != flip_x else "east"


def check_settings(checks, settings):
    def value(key):
        if key not in settings:
            raise ParseError(f"settings: {key} is missing")
        return settings[key]

    checks.expect(abs(float(value("floorplan(utilization)")) * 100 - UTILIZATION_PCT) < 1e-6,
                  f"settings: utilization {value('floorplan(utilization)')} is {UTILIZATION_PCT / 100}")
    width, height = (float(size) for size in value("floorplan(core_size)").split())
    checks.expect(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                  f"settings: core size {width:.3f} x {height:.3f} um, aspect {width / height:.4f} is {ASPECT}")
    checks.expect(float(value("floorplan(halo)")) >= HALO_UM,
                  f"settings: halo {value('floorplan(halo)')} um is at least {HALO_UM}")
    checks.expect(float(value("floorplan(pin_channel)")) >= PIN_CHANNEL_UM,
                  f"settings: pin channel {value('floorplan(pin_channel)')} um is at least {PIN_CHANNEL_UM}")
    checks.expect(float(value("floorplan(min_row_width)")) >= ROW_WIDTH_UM,
                  f"settings: least row width {value('floorplan(min_row_width)')} um is at least {ROW_WIDTH_UM}")
    checks.expect(float(value("floorplan(window_channel)")) >= WINDOW_CHANNEL_UM,
                  f"settings: window channel {value('floorplan(window_channel)')} um is at least {WINDOW_CHANNEL_UM}")
    checks.expect(int(value("scan(max_length)")) <= CHAIN_LENGTH,
                  f"settings: chain length {value('scan(max_length)')} is at most {CHAIN_LENGTH}")
    for key in ("place(signal_layers)", "place(clock_layers)"):
        layers = layer_range(value(key))
        checks.expect(set(layers) <= set(SIGNAL_LAYERS), f"settings: {key} {value(key)} lies within M1-M7")
    supply = value("pdn(pin_layers)").split()
    checks.expect(bool(supply) and set(supply) <= set(SUPPLY_LAYERS),
                  f"settings: supply pins on {' '.join(supply)} lie within M8-M9")


def check_floorplan(checks, design, masters, site_size, margin_x, margin_y):
    units = design["units"]
    die = [value / units for value in design["die"]]
    rows = design["rows"]
    if not rows:
        raise ParseError("floorplan DEF has no rows")
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    checks.expect(DIE_ASPECT[0] <= die_width / die_height <= DIE_ASPECT[1],
                  f"floorplan: die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.4f} "
                  f"within {DIE_ASPECT[0]} to {DIE_ASPECT[1]}")
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    row_box = (min(row["x"] for row in rows) / units, min(row["y"] for row in rows) / units,
               max(row["x"] + row["count"] * row["step"] for row in rows) / units,
               max(row["y"] for row in rows) / units + site_size[1])
    checks.expect(row_box[0] >= core[0] - 1e-3 and row_box[1] >= core[1] - 1e-3 and
                  row_box[2] <= core[2] + 1e-3 and row_box[3] <= core[3] + 1e-3 and
                  abs(row_box[0] - core[0]) < 1e-3 and abs(row_box[1] - core[1]) < 1e-3,
                  f"floorplan: rows lie in the core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um from its corner")
    width = core[2] - core[0]
    height = core[3] - core[1]
    checks.expect(abs(width / height - ASPECT) / ASPECT < ASPECT_TOLERANCE,
                  f"floorplan: aspect {width / height:.3f} is {ASPECT}")

    cell_area = 0.0
    macro_area = 0.0
    for name, entry in design["components"].items():
        master = masters.get(entry["master"])
        if master is None:
            raise ParseError(f"floorplan: no LEF for {entry['master']}")
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" not in master["class"]:
            cell_area += area
    utilization = 100 * (cell_area + macro_area) / (width * height)
    checks.expect(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                  f"floorplan: starting utilization {utilization:.2f}% is {UTILIZATION_PCT} +- {UTILIZATION_TOLERANCE}")
    return core


def check_macros(checks, design, masters, site_size, core):
    units = design["units"]
    macros = {name: entry for name, entry in design["components"].items()
              if masters[entry["master"]]["class"].startswith("BLOCK")}
    checks.expect(len(macros) == 10, f"macros: {len(macros)} of 10 placed")
    boxes = {}
    for name, entry in macros.items():
        master = masters[entry["master"]]
        if entry["status"] not in ("PLACED", "FIXED", "FIRM", "COVER") or entry["orient"] not in ORIENTATIONS:
            checks.expect(False, f"macros: {name} is placed in N, FN, FS or S")
            continue
        boxes[name] = macro_box(entry, master, units)
        halo = entry["halo"]
        checks.expect(halo is not None and min(halo) / units >= HALO_UM - 1e-6,
                      f"macros: {name} has a halo of at least {HALO_UM} um")

        m4 = [track for track in design["tracks"] if track["axis"] == "Y" and "M4" in track["layers"]]
        pin = next(rect for pin in master["pins"].values() if pin["use"] == "SIGNAL"
                   for rect in pin["rects"] if rect[0] == "M4")
        _, flip_y = ORIENTATIONS[entry["orient"]]
        centre = (pin[2] + pin[4]) / 2
        y = round((entry["y"] / units + (master["size"][1] - centre if flip_y else centre)) * units)
        checks.expect(bool(m4) and all((y - track["start"]) % track["step"] == 0 for track in m4),
                      f"macros: {name} has its pins on M4 tracks")

    for name, (x1, y1, x2, y2) in boxes.items():
        for row in design["rows"]:
            rx1 = row["x"] / units
            ry1 = row["y"] / units
            rx2 = rx1 + row["count"] * row["step"] / units
            ry2 = ry1 + site_size[1]
            if rx1 < x2 + HALO_UM - 1e-6 and rx2 > x1 - HALO_UM + 1e-6 and ry1 < y2 + HALO_UM - 1e-6 and ry2 > y1 - HALO_UM + 1e-6:
                checks.expect(False, f"macros: row at ({rx1:.3f}, {ry1:.3f}) enters the halo of {name}")
                break
    narrow = [row for row in design["rows"] if row["count"] * row["step"] / units < ROW_WIDTH_UM - 1e-6]
    checks.expect(not narrow, f"rows: none narrower than {ROW_WIDTH_UM} um ({len(narrow)} found)")

    for name, (x1, y1, x2, y2) in boxes.items():
        edge = pin_edge(macros[name], masters[macros[name]["master"]])
        front = (x1 - PIN_CHANNEL_UM, x1) if edge == "west" else (x2, x2 + PIN_CHANNEL_UM)
        covered = any(b[0] / units <= front[0] + 1e-3 and b[2] / units >= front[1] - 1e-3 and
                      b[1] / units <= y1 + 1e-3 and b[3] / units >= y2 - 1e-3 for b in design["blockages"])
        checks.expect(covered, f"keep-outs: {PIN_CHANNEL_UM} um in front of the pins of {name} are blocked")
        clear = min([x1 - core[0] if edge == "west" else core[2] - x2] +
                    [x1 - other[2] if edge == "west" else other[0] - x2
                     for other_name, other in boxes.items() if other_name != name and
                     other[1] < y2 and other[3] > y1 and
                     ((edge == "west" and other[2] <= x1) or (edge == "east" and other[0] >= x2))])
        checks.expect(clear >= PIN_CHANNEL_UM - 1e-3,
                      f"keep-outs: {name} has {clear:.2f} um of pin access to the {edge}")

    windows = sorted((box[0], name) for name, box in boxes.items() if macros[name]["master"] == WINDOW_MASTER)
    fifos = [name for name in boxes if macros[name]["master"] == FIFO_MASTER]
    checks.expect(len(windows) == 4 and len(fifos) == 6, "macros: four window banks and six FIFO macros")
    if len(windows) == 4:
        left = [name for _, name in windows[:2]]
        right = [name for _, name in windows[2:]]
        for name in left:
            checks.expect(macros[name]["orient"] in ("FN", "S") and pin_edge(macros[name], masters[WINDOW_MASTER]) == "east",
                          f"macros: window {name} in the left column is mirrored, pins to the east")
        for name in right:
            checks.expect(pin_edge(macros[name], masters[WINDOW_MASTER]) == "west",
                          f"macros: window {name} in the right column has its pins to the west")
        channel = min(boxes[name][0] for name in right) - max(boxes[name][2] for name in left)
        checks.expect(channel >= WINDOW_CHANNEL_UM, f"macros: window channel {channel:.2f} um is at least {WINDOW_CHANNEL_UM}")
        lowest = min(boxes[name][1] for name in left + right)
        checks.expect(core[3] - lowest <= WINDOW_NORTH_UM + 1.0,
                      f"macros: window banks lie in the northern {WINDOW_NORTH_UM:.0f} um ({core[3] - lowest:.2f})")
    for name in fifos:
        checks.expect(pin_edge(macros[name], masters[FIFO_MASTER]) == "west", f"macros: FIFO {name} has its pins to the west")
    if fifos:
        others = [box for name, box in boxes.items() if name not in fifos]
        strip_west = min(boxes[name][0] for name in fifos)
        checks.expect(all(box[2] <= strip_west for box in others), "macros: the FIFO strip is the east edge")
        literal = [boxes[name] for name in fifos if "lit" in name]
        record = [boxes[name] for name in fifos if "rec" in name]
        checks.expect(len(literal) == 2 and len(record) == 4 and
                      min(box[1] for box in literal) >= max(box[3] for box in record),
                      "macros: literal FIFO north of the record FIFO")
        columns = sorted({round(boxes[name][0], 3) for name in fifos})
        checks.expect(len(columns) == 2, f"macros: FIFO macros stand in two columns ({len(columns)})")

    for name, box in boxes.items():
        print(f"      macro {name} {macros[name]['orient']} at {box[0]:.3f} {box[1]:.3f}")


def check_pins(checks, design):
    units = design["units"]
    die = design["die"]
    sides = {}
    lane_bands = defaultdict(list)
    unplaced = []
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["placed"] is None:
            unplaced.append(name)
            continue
        x, y = pin["placed"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        sides[name] = side
        expected = next((want for prefix, want in PIN_SIDES if name == prefix or name.startswith(prefix)), None)
        if expected is None:
            raise ParseError(f"pins: port {name} has no side in the plan")
        if side != expected:
            wrong.append(f"{name} {side}")
        match = re.fullmatch(r"in_(prop_offset|prop_length|raw)\[(\d+)\]", name)
        if match:
            width = 8 if match.group(1) == "raw" else 16
            lane_bands[int(match.group(2)) // width].append(y / units)
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                wrong.append(f"{name} on {layer}")
    checks.expect(not unplaced, f"pins: every port placed ({len(unplaced)} not)")
    checks.expect(not wrong, f"pins: every port on its side and a signal layer ({', '.join(wrong[:5])})")
    bands = [(min(ys), max(ys), lane) for lane, ys in lane_bands.items()]
    checks.expect(len(bands) == LANES, f"pins: {len(bands)} of {LANES} west lane bands")
    ordered = sorted(bands, reverse=True)
    separate = all(ordered[index][0] > ordered[index + 1][1] for index in range(len(ordered) - 1))
    by_lane = [lane for _, _, lane in ordered] in (list(range(LANES)), list(range(LANES))[::-1])
    checks.expect(separate and by_lane, "pins: lane i's offset, length and raw byte share a band, in lane order")


def check_supply(checks, design):
    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    layers = {layer for pin in supply_pins.values() for layer in pin["layers"]}
    checks.expect(bool(supply_pins) and layers <= set(SUPPLY_LAYERS),
                  f"supply: block pins on {' '.join(sorted(layers))}")
    for net_name in ("VDD", "VSS"):
        used = design["special_layers"].get(net_name, set())
        checks.expect(set(SUPPLY_LAYERS) <= used, f"supply: {net_name} has a mesh on M8 and M9")
    routed = {layer for entry in design["nets"].values() for layer in entry["layers"]}
    checks.expect(routed <= set(SIGNAL_LAYERS), f"routing: signal wires on {' '.join(sorted(routed)) or 'no layer yet'}")


def check_chains(checks, design, masters, async_inputs):
    components = design["components"]
    pin_net = {}
    loads = defaultdict(list)
    drivers = {}
    for net_name, entry in design["nets"].items():
        for owner, pin in entry["pins"]:
            if owner == "PIN":
                port = design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    drivers[net_name] = ("PIN", pin)
                else:
                    loads[net_name].append(("PIN", pin))
                continue
            pin_net[(owner, pin)] = net_name
            master = masters[components[owner]["master"]]
            direction = master["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net_name] = (owner, pin)
            elif direction == "INPUT":
                loads[net_name].append((owner, pin))

    def signal_inputs(owner):
        master = masters[components[owner]["master"]]
        return [pin for pin, info in master["pins"].items()
                if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and (owner, pin) in pin_net]

    def source(net_name):
        for _ in range(64):
            driver = drivers.get(net_name)
            if driver is None:
                return None
            owner, pin = driver
            if owner == "PIN":
                return ("port", pin)
            pins = masters[components[owner]["master"]]["pins"]
            if "GCLK" in pins:
                net_name = pin_net.get((owner, "CLK"))
                continue
            if "CLK" in pins:
                return ("register", owner)
            inputs = signal_inputs(owner)
            if len(inputs) != 1:
                return None
            net_name = pin_net[(owner, inputs[0])]
        return None

    flops = [name for name, entry in components.items() if "SI" in masters[entry["master"]]["pins"]]
    domain = {}
    for flop in flops:
        origin = source(pin_net.get((flop, "CLK")))
        domain[flop] = origin[1] if origin and origin[0] == "port" and origin[1] in CLOCKS else None
    undriven = [flop for flop in flops if domain[flop] is None]
    checks.expect(not undriven, f"scan: every flop clocked from {' or '.join(CLOCKS)} ({len(undriven)} not)")

    def first_stage(flop):
        origin = source(pin_net.get((flop, "D")))
        if origin is None:
            return False
        if origin[0] == "port":
            return origin[1] in async_inputs
        return origin[1] in domain and domain[origin[1]] != domain[flop]

    def output_net(flop):
        return pin_net.get((flop, "QN")) or pin_net.get((flop, "Q"))

    cell_nets = defaultdict(dict)
    for (owner, pin), net_name in pin_net.items():
        cell_nets[owner][pin] = net_name

    def reaches(net_name, port_name):
        front = [net_name]
        seen = set(front)
        for _ in range(4):
            following = []
            for current in front:
                if ("PIN", port_name) in loads.get(current, []):
                    return True
                for owner, _ in loads.get(current, []):
                    if owner == "PIN" or len(signal_inputs(owner)) != 1:
                        continue
                    for pin, net in cell_nets[owner].items():
                        if masters[components[owner]["master"]]["pins"][pin]["direction"] == "OUTPUT" and net not in seen:
                            seen.add(net)
                            following.append(net)
            front = following
        return False

    def shifted_into(net_name):
        front = [net_name]
        seen = set(front)
        found = []
        for _ in range(4):
            following = []
            for current in front:
                for owner, pin in loads.get(current, []):
                    if owner == "PIN":
                        continue
                    if pin == "SI":
                        found.append(owner)
                    elif len(signal_inputs(owner)) == 1 and "SI" not in cell_nets[owner]:
                        for output, net in cell_nets[owner].items():
                            if masters[components[owner]["master"]]["pins"][output]["direction"] == "OUTPUT" and net not in seen:
                                seen.add(net)
                                following.append(net)
            front = following
        return found

    ports = sorted(int(match.group(1)) for name in design["pins"]
                   for match in [re.fullmatch(r"scan_in\[(\d+)\]", name)] if match)
    checks.expect(len(ports) > 0, f"scan: {len(ports)} scan_in ports")
    stitched = set()
    lengths = []
    for index in ports:
        net_name = next((name for name, entry in design["nets"].items() if ("PIN", f"scan_in[{index}]") in entry["pins"]), None)
        chain = []
        while net_name is not None:
            following = shifted_into(net_name)
            if len(following) != 1 or following[0] in stitched:
                break
            chain.append(following[0])
            stitched.add(following[0])
            net_name = output_net(following[0])
        lengths.append(len(chain))
        domains = {domain[flop] for flop in chain}
        faults = []
        if not chain or net_name is None or not reaches(net_name, f"scan_out[{index}]"):
            faults.append(f"does not reach scan_out[{index}]")
        if len(chain) > CHAIN_LENGTH:
            faults.append(f"longer than {CHAIN_LENGTH}")
        if len(domains) != 1:
            faults.append("mixes clocks")
        if chain and first_stage(chain[-1]):
            faults.append(f"ends on the synchronizer first stage {chain[-1]}")
        checks.expect(not faults, f"scan: chain {index} holds {len(chain)} flops of "
                      f"{'/'.join(sorted(str(name) for name in domains))}{': ' if faults else ''}{', '.join(faults)}")
    checks.expect(len(stitched) == len(flops), f"scan: {len(stitched)} of {len(flops)} flops stitched")
    if lengths:
        print(f"      chains {len(lengths)}, lengths {min(lengths)} to {max(lengths)}")


def check_macro_clocks(checks, design, label):
    # every macro clock pin alone on the output of a strong LVT clock gate
    loads = {}
    for name, entry in design["nets"].items():
        for pin in entry["pins"]:
            loads[pin] = name
    gates = defaultdict(list)
    count = 0
    for instance, entry in sorted(design["components"].items()):
        for pin in MACRO_CLOCK_PINS.get(entry["master"], ()):
            count += 1
            where = f"{instance}/{pin}"
            net = loads.get((instance, pin))
            if net is None:
                checks.expect(False, f"{label}: {where} is connected")
                continue
            others = [other for other in design["nets"][net]["pins"] if other != (instance, pin)]
            driver = others[0] if len(others) == 1 else None
            master = design["components"].get(driver[0], {}).get("master", "") if driver else ""
            if not (driver and driver[1] == "GCLK" and MACRO_GATE.match(master)):
                checks.expect(False, f"{label}: {where} alone on the output of a clock gate of "
                                     f"the ICGx5 class ({net}: {' '.join('/'.join(other) for other in others)})")
                continue
            gates[driver[0]].append(where)
    placed = sum(map(len, gates.values()))
    checks.expect(count > 0 and placed == count, f"{label}: {placed} of {count} macro clock pins on a gate of their own")


def main():
    parser = argparse.ArgumentParser(description="Check the placed layout against the floorplan and scan targets.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", default="build/pnr/results/3_pdn.def")
    parser.add_argument("--placed", default="build/pnr/results/4_place.def")
    parser.add_argument("--routed", nargs="*", default=[],
                        help="routed DEFs whose macro clock pins are checked too")
    arguments = parser.parse_args()

    checks = Checks()
    try:
        if not os.path.isfile(arguments.settings):
            raise ParseError(f"missing settings {arguments.settings}")
        settings = read_settings(arguments.settings)
        lefs, site = read_kit(arguments.settings)
        masters, sites = read_lef(lefs)
        if site not in sites:
            raise ParseError(f"LEF: no site {site}")
        check_settings(checks, settings)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        for design in (floorplan, placed):
            missing = {entry["master"] for entry in design["components"].values()} - set(masters)
            if missing:
                raise ParseError(f"no LEF for {' '.join(sorted(missing))}")
        core = check_floorplan(checks, floorplan, masters, sites[site], float(settings["floorplan(core_margin_x)"]),
                               float(settings["floorplan(core_margin_y)"]))
        check_macros(checks, placed, masters, sites[site], core)
        check_pins(checks, placed)
        check_supply(checks, placed)
        check_chains(checks, placed, masters, settings["scan(async_inputs)"].split())
        check_macro_clocks(checks, placed, "macro clocks, placed")
        for path in arguments.routed:
            check_macro_clocks(checks, read_def(path), f"macro clocks, {os.path.basename(path)}")
    except (ParseError, OSError, ValueError, KeyError, IndexError, StopIteration,
            subprocess.SubprocessError) as error:
        checks.expect(False, f"input: {type(error).__name__}: {error}")

    print(f"layout: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
