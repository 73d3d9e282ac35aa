#!/usr/bin/env python3
"""Write the late ASAP7 release into a copy of the platform.

The copy keeps the timing model of every cell, because a routed database
that still holds banned instances must be timed before the ECO. Banned cells
are marked dont_use in their Liberty files and listed in banned.txt and
dont_use.tcl, and recipes.tcl gives each one its replacement.
"""

import argparse
import gzip
import itertools
import multiprocessing
import os
import re
import shutil
import sys

CAP_SCALE = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}
# The unrouted estimate stands for an average over the routing layers, so it
# takes the mean of the two factors.
WIRE_SCALE = 1.08
MIN_INPUTS = 5
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL", "SRAM": "SRAM"}
CORNERS = ("SS", "TT", "FF")
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
RC_RULES = "rcx_patterns.rules"
RC_SCRIPT = "setRC.tcl"
LIB_DIR = "lib/NLDM"
LIB_NAME = re.compile(r"^asap7sc7p5t_(\w+?)_(LVT|RVT|SLVT|SRAM)_(SS|TT|FF)_nldm_\w+\.lib(\.gz)?$")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}

RULE_SEQUENTIAL = "slvt_sequential"
RULE_COMPLEX = "aoi_oai"
RULE_SINGLE = "nand_nor"
RULE_DOUBT = "inverting_unate"
RULE_TEXT = {
    RULE_SEQUENTIAL: "SLVT flip-flop, latch or clock gate",
    RULE_COMPLEX: "inverted AND-OR or OR-AND of 5 or more inputs",
    RULE_SINGLE: "inverted AND or OR of 5 or more inputs (one level)",
    RULE_DOUBT: "inverting gate of 5 or more inputs, not a plain AND-OR",
}


class KitError(Exception):
    pass


def fail(message):
    raise KitError(message)


def scale_number(text, factor):
    return "%.6g" % (float(text) * factor)


# liberty reading
def open_text(path, mode="rt"):
    return gzip.open(path, mode) if path.endswith(".gz") else open(path, mode)


def strip_comments(line, in_comment):
    out = []
    position = 0
    while position < len(line):
        if in_comment:
            end = line.find("*/", position)
            if end < 0:
                return "".join(out), True
            position = end + 2
            in_comment = False
        else:
            start = line.find("/*", position)
            if start < 0:
                out.append(line[position:])
                break
            out.append(line[position:start])
            position = start + 2
            in_comment = True
    return "".join(out), in_comment


PIECE = re.compile(r'"[^"]*"|[{};]')


def statements(path):
    """Yield each group opening, group end and attribute of a Liberty file
    with its line number, comments and line continuations removed."""
    with open_text(path) as handle:
        lines = handle.read().split("\n")
    in_comment = False
    pending = ""
    for number, raw in enumerate(lines, 1):
        text, in_comment = strip_comments(raw, in_comment)
        if pending:
            text = pending + " " + text
            pending = ""
        if text.rstrip().endswith("\\"):
            pending = text.rstrip()[:-1]
            continue
        if text.count('"') % 2:
            fail("%s:%d: unterminated string" % (path, number))
        if "{" not in text and "}" not in text:
            if text.strip():
                yield "attribute", text.strip().rstrip(";").strip(), number
            continue
        start = 0
        for match in PIECE.finditer(text):
            token = match.group(0)
            if token.startswith('"'):
                continue
            before = text[start:match.start()].strip()
            start = match.end()
            if token == "{":
                yield "open", before, number
            elif token == "}":
                if before:
                    yield "attribute", before, number
                yield "close", "", number
            elif before:
                yield "attribute", before, number
        rest = text[start:].strip()
        if rest:
            yield "attribute", rest, number
    if in_comment or pending:
        fail("%s: ends inside a comment or a continued line" % path)


def read_liberty(path):
    """Return the cells of a Liberty file with their pins, functions and kind."""
    cells = {}
    stack = []
    cell = None
    pins = []
    for kind, text, number in statements(path):
        if kind == "open":
            header = re.match(r'^(\w+)\s*\((.*)\)$', text)
            if not header:
                fail("%s:%d: cannot read group '%s'" % (path, number, text))
            group, name = header.group(1), header.group(2).split(",")[0].strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                if name in cells:
                    fail("%s:%d: cell %s given twice" % (path, number, name))
                cell = {"name": name, "line": number, "pins": {}, "sequential": False, "area": None}
                cells[name] = cell
            elif cell is not None and group in ("pin", "bus", "bundle") and stack[-2] in ("cell", "bus", "bundle"):
                # A member pin takes its bus or bundle's direction.
                outer = pins[-1] if pins else None
                pin = {"direction": outer["direction"] if outer else None, "function": None,
                       "clock": False, "members": 0}
                if outer:
                    outer["members"] += 1
                cell["pins"][name] = pin
                pins.append(pin)
            elif cell is not None and group in SEQUENTIAL_GROUPS:
                cell["sequential"] = True
        elif kind == "close":
            if not stack:
                fail("%s:%d: closing brace with no open group" % (path, number))
            group = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            elif group in ("pin", "bus", "bundle") and pins and stack and stack[-1] in ("cell", "bus", "bundle"):
                pins.pop()
        else:
            attribute = re.match(r'^(\w+)\s*:\s*(.*)$', text)
            if not attribute:
                if re.match(r"^\w+\s*\(.*\)$", text):
                    continue
                fail("%s:%d: cannot read '%s'" % (path, number, text))
            if cell is None:
                continue
            key, value = attribute.group(1), attribute.group(2).strip().strip('"')
            if pins and stack[-1] in ("pin", "bus", "bundle"):
                pin = pins[-1]
                if key == "direction":
                    pin["direction"] = value
                elif key == "function":
                    pin["function"] = value
                elif key == "clock" and value == "true":
                    pin["clock"] = True
            elif stack[-1] == "cell":
                if key == "clock_gating_integrated_cell":
                    cell["sequential"] = True
                elif key == "area":
                    try:
                        cell["area"] = float(value)
                    except ValueError:
                        fail("%s:%d: area '%s' is no number" % (path, number, value))
    if stack:
        fail("%s: %d groups left open at the end" % (path, len(stack)))
    if not cells:
        fail("%s: no cells" % path)
    for name, cell in cells.items():
        if cell["area"] is None:
            fail("%s: cell %s has no area" % (path, name))
    return cells


# boolean functions
TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<const>[01])(?![\w])|(?P<op>[!'()&*|+^]))")


def parse_function(text, inputs, where):
    """Parse a Liberty function into a truth table over the given inputs.

    A truth table is an integer of 2**n bits, bit k giving the value for the
    input pattern k, where input i is bit i of k.
    """
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            fail("%s: cannot parse function '%s'" % (where, text))
        position = match.end()
        if match.group("name"):
            tokens.append(("name", match.group("name")))
        elif match.group("const"):
            tokens.append(("const", int(match.group("const"))))
        elif match.group("op"):
            tokens.append(("op", match.group("op")))
    size = 1 << len(inputs)
    full = (1 << size) - 1
    columns = {}
    for index, name in enumerate(inputs):
        column = 0
        for pattern in range(size):
            if pattern >> index & 1:
                column |= 1 << pattern
        columns[name] = column
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token is not None and (token[0] in ("name", "const") or token[1] in ("!", "("))

    def operand():
        token = peek()
        if token is None:
            fail("%s: function '%s' ends early" % (where, text))
        take()
        if token == ("op", "!"):
            value = full & ~operand()
        elif token == ("op", "("):
            value = expression()
            if peek() != ("op", ")"):
                fail("%s: unbalanced parentheses in '%s'" % (where, text))
            take()
        elif token[0] == "name":
            if token[1] not in columns:
                fail("%s: function '%s' names %s, which is no input pin" % (where, text, token[1]))
            value = columns[token[1]]
        elif token[0] == "const":
            value = full if token[1] else 0
        else:
            fail("%s: unexpected '%s' in '%s'" % (where, token[1], text))
        while peek() == ("op", "'"):
            take()
            value = full & ~value
        return value

    def product():
        value = operand()
        while True:
            token = peek()
            if token in (("op", "&"), ("op", "*")):
                take()
                value &= operand()
            elif starts_operand(token):
                value &= operand()
            else:
                return value

    def exclusive():
        value = product()
        while peek() == ("op", "^"):
            take()
            value ^= product()
        return value

    def expression():
        value = exclusive()
        while peek() in (("op", "|"), ("op", "+")):
            take()
            value |= exclusive()
        return value

    if not tokens:
        fail("%s: empty function" % where)
    value = expression()
    if position != len(tokens):
        fail("%s: cannot parse function '%s'" % (where, text))
    return value


def cofactors(table, index, count):
    low = high = 0
    bit = 0
    for pattern in range(1 << count):
        if not pattern >> index & 1:
            low |= (table >> pattern & 1) << bit
            high |= (table >> (pattern | 1 << index) & 1) << bit
            bit += 1
    return low, high


def implicants(table, count):
    """Minimal true patterns of a positive function, as sets of inputs."""
    found = []
    for pattern in sorted(range(1 << count), key=lambda value: bin(value).count("1")):
        if table >> pattern & 1 and not any(term & pattern == term for term in found):
            found.append(pattern)
    return [frozenset(index for index in range(count) if term >> index & 1) for term in found]


def transversals(terms, inputs):
    """Minimal sets of inputs that meet every term."""
    found = []
    for size in range(1, len(inputs) + 1):
        for chosen in itertools.combinations(sorted(inputs), size):
            chosen = frozenset(chosen)
            if all(chosen & term for term in terms) and not any(hit <= chosen for hit in found):
                found.append(chosen)
    return found


def groups(terms, inputs):
    parent = {index: index for index in inputs}

    def root(index):
        while parent[index] != index:
            index = parent[index]
        return index

    for term in terms:
        first = min(term)
        for index in term:
            parent[root(index)] = root(first)
    parts = {}
    for index in inputs:
        parts.setdefault(root(index), set()).add(index)
    return [frozenset(part) for part in parts.values()]


def read_once(terms, inputs):
    """Return the AND/OR tree of a positive function given by its implicants,
    or None if some input must appear twice."""
    if len(inputs) == 1:
        return next(iter(inputs))
    parts = groups(terms, inputs)
    if len(parts) > 1:
        children = [read_once([term for term in terms if term <= part], part) for part in parts]
        return None if None in children else ("or", children)
    clauses = transversals(terms, inputs)
    parts = groups(clauses, inputs)
    if len(parts) > 1:
        children = []
        for part in parts:
            inner = [clause for clause in clauses if clause <= part]
            children.append(read_once(transversals(inner, part), part))
        return None if None in children else ("and", children)
    return None


def describe(tree, names):
    if not isinstance(tree, tuple):
        return names[tree]
    joiner = " & " if tree[0] == "and" else " | "
    return "(" + joiner.join(sorted(describe(child, names) for child in tree[1])) + ")"


def tree_depth(tree):
    return 0 if not isinstance(tree, tuple) else 1 + max(tree_depth(child) for child in tree[1])


def shape(tree):
    if not isinstance(tree, tuple):
        return "x"
    return (tree[0], tuple(sorted((shape(child) for child in tree[1]), key=repr)))


def analyse(cell, where):
    """Work out each output's truth table, the polarity of each input and,
    for a unate output, its AND/OR tree."""
    leaves = {name: pin for name, pin in cell["pins"].items() if not pin["members"]}
    inputs = sorted(name for name, pin in leaves.items() if pin["direction"] == "input")
    outputs = sorted(name for name, pin in leaves.items() if pin["direction"] in ("output", "inout"))
    if not outputs:
        fail("%s: cell %s has no output pin" % (where, cell["name"]))
    result = {"inputs": inputs, "outputs": {}}
    if cell["sequential"]:
        return result
    if len(inputs) > 12:
        fail("%s: cell %s has %d inputs" % (where, cell["name"], len(inputs)))
    size = len(inputs)
    full = (1 << (1 << size)) - 1
    for output in outputs:
        function = cell["pins"][output]["function"]
        if function is None:
            fail("%s: combinational cell %s has no function on %s" % (where, cell["name"], output))
        table = parse_function(function, inputs, "%s %s/%s" % (where, cell["name"], output))
        polarity = {}
        for index, name in enumerate(inputs):
            low, high = cofactors(table, index, size)
            if low == high:
                continue
            if low & ~high == 0:
                polarity[name] = "+"
            elif high & ~low == 0:
                polarity[name] = "-"
            else:
                polarity[name] = "x"
        used = frozenset(index for index, name in enumerate(inputs) if name in polarity)
        # An output that falls with every input is the complement of a
        # positive function, whose tree is read from its implicants.
        tree = None
        if used and set(polarity.values()) == {"+"}:
            tree = read_once(implicants(table, size), used)
        elif used and set(polarity.values()) == {"-"}:
            tree = read_once(implicants(full & ~table, size), used)
        result["outputs"][output] = {"function": function, "table": table, "polarity": polarity, "tree": tree}
    return result


def ban_rule(cell, analysis, flavour):
    """Return (rule, detail) for a banned cell, or None."""
    if cell["sequential"] or any(pin["clock"] for pin in cell["pins"].values()):
        if flavour == "SL":
            return RULE_SEQUENTIAL, "sequential"
        return None
    for output, info in sorted(analysis["outputs"].items()):
        polarity = info["polarity"]
        # An input pin that the function ignores still counts.
        inputs = max(len(polarity), len(analysis["inputs"]))
        if inputs < MIN_INPUTS:
            continue
        if not polarity or set(polarity.values()) != {"-"}:
            continue
        tree = info.get("tree")
        names = analysis["inputs"]
        if tree is None:
            return RULE_DOUBT, "%s: %d inputs, %s" % (output, inputs, info["function"])
        text = "%s = !%s, %d inputs" % (output, describe(tree, names), inputs)
        if tree_depth(tree) >= 2:
            return RULE_COMPLEX, text
        return RULE_SINGLE, text
    return None


def scan_file(path):
    cells = read_liberty(path)
    flavour_name = LIB_NAME.match(os.path.basename(path)).group(2)
    summary = {}
    for name, cell in cells.items():
        match = CELL_NAME.match(name)
        if not match:
            fail("%s: cell %s does not follow the kit's naming" % (path, name))
        if match.group(2) != FLAVOURS[flavour_name]:
            fail("%s: cell %s is not of the file's flavour %s" % (path, name, flavour_name))
        analysis = analyse(cell, os.path.basename(path))
        rule = ban_rule(cell, analysis, match.group(2))
        outputs = {}
        for output, info in analysis["outputs"].items():
            outputs[output] = {"table": info["table"], "function": info["function"],
                               "polarity": info["polarity"], "tree": info.get("tree")}
        summary[name] = {"inputs": analysis["inputs"], "outputs": outputs, "rule": rule,
                         "sequential": cell["sequential"], "area": cell["area"],
                         "pins": sorted(cell["pins"]), "line": cell["line"]}
    return path, summary


def scan_kit(lib_dir, jobs):
    files = sorted(name for name in os.listdir(lib_dir) if LIB_NAME.match(name))
    present = {LIB_NAME.match(name).group(1, 2, 3) for name in files}
    for family in FAMILIES:
        for flavour in ("LVT", "RVT", "SLVT"):
            for corner in CORNERS:
                if (family, flavour, corner) not in present:
                    fail("no %s %s %s Liberty in %s" % (family, flavour, corner, lib_dir))
    paths = [os.path.join(lib_dir, name) for name in files]
    with multiprocessing.Pool(jobs) as pool:
        results = pool.map(scan_file, paths)
    return dict(results)


def merge_corners(scanned):
    """One record per cell; every corner must agree on pins and functions."""
    cells = {}
    files = {}
    for path, summary in sorted(scanned.items()):
        for name, info in summary.items():
            files.setdefault(name, []).append(path)
            if name not in cells:
                cells[name] = info
                continue
            known = cells[name]
            same = known["pins"] == info["pins"] and known["sequential"] == info["sequential"] and \
                {pin: out["table"] for pin, out in known["outputs"].items()} == \
                {pin: out["table"] for pin, out in info["outputs"].items()}
            if not same:
                fail("%s differs between %s and %s" % (name, files[name][0], path))
    return cells, files


# replacement recipes
def size_of(name):
    match = re.search(r"x(p?)(\d+)(?:p(\d+))?[A-Za-z]*$", CELL_NAME.match(name).group(1))
    if not match:
        return 1.0
    if match.group(1):
        return float("0." + match.group(2))
    return float(match.group(2) + ("." + match.group(3) if match.group(3) else ""))


def library_shapes(cells, flavour):
    """Allowed single-output cells of a flavour by the shape of their tree."""
    inverting = {}
    plain = {}
    for name, info in cells.items():
        match = CELL_NAME.match(name)
        if match.group(2) != flavour or info["rule"] or info["sequential"] or len(info["outputs"]) != 1:
            continue
        output, out = next(iter(info["outputs"].items()))
        polarity = set(out["polarity"].values())
        tree = out["tree"]
        if tree is None or len(polarity) != 1 or len(out["polarity"]) != len(info["inputs"]):
            continue
        target = inverting if polarity == {"-"} else plain
        target.setdefault(shape(tree), []).append(name)
    return inverting, plain


def pick(names, cells, at_least=None):
    """The smallest cell, or the smallest that is at least the given size."""
    by_area = sorted(names, key=lambda name: (cells[name]["area"], name))
    if at_least is None:
        return by_area[0]
    large = [name for name in by_area if size_of(name) >= at_least]
    return large[0] if large else max(names, key=lambda name: (size_of(name), name))


def bind(tree, cell_tree, cell_inputs, signals):
    """Map the cell's input pins onto the signals at the leaves of tree."""
    if not isinstance(tree, tuple):
        return {cell_inputs[cell_tree]: signals[tree]}
    pins = {}
    mine = sorted(tree[1], key=lambda child: repr(shape(child)))
    theirs = sorted(cell_tree[1], key=lambda child: repr(shape(child)))
    for child, cell_child in zip(mine, theirs):
        pins.update(bind(child, cell_child, cell_inputs, signals))
    return pins


def pieces(tree):
    """Every sub-expression that one cell could take over: a subtree, or a
    node's operator over two or more of its children."""
    if not isinstance(tree, tuple):
        return
    op, children = tree
    for count in range(2, len(children) + 1):
        for chosen in itertools.combinations(range(len(children)), count):
            yield (tree, chosen)
    for child in children:
        yield from pieces(child)


def collapse(tree, target, chosen, leaf):
    if tree is target:
        op, children = tree
        kept = [child for index, child in enumerate(children) if index not in chosen]
        if not kept:
            return leaf
        return (op, kept + [leaf])
    if not isinstance(tree, tuple):
        return tree
    return (tree[0], [collapse(child, target, chosen, leaf) for child in tree[1]])


def input_depths(name, steps, cells):
    """Number of cells between each input of the banned cell and its output."""
    inputs = cells[name]["inputs"]
    chain = {"out": 1}
    depth = {}
    for cell, cell_out, wire, pins in reversed(steps):
        for source in pins.values():
            if source in inputs:
                depth[source] = max(depth.get(source, 0), chain[wire])
            else:
                chain[source] = chain[wire] + 1
    return {pin: depth[pin] for pin in inputs}


def recipes_for(name, cells, shapes, most_cells=3):
    """Every way of making the banned cell's function from at most three
    allowed cells: plain cells for pieces of its tree, one inverting cell on
    top. Of the ways that put each input behind the same number of cells,
    only the fewest cells of least area is kept."""
    info = cells[name]
    output, out = next(iter(info["outputs"].items()))
    inverting, plain = shapes
    goal = size_of(name)
    found = {}
    frontier = [(out["tree"], [], {index: pin for index, pin in enumerate(info["inputs"])})]
    for _ in range(most_cells):
        following = []
        for tree, steps, names in frontier:
            top = inverting.get("x" if not isinstance(tree, tuple) else shape(tree))
            if top:
                cell = pick(top, cells, goal)
                cell_out, cell_info = next(iter(cells[cell]["outputs"].items()))
                if not isinstance(tree, tuple):
                    pins = {cells[cell]["inputs"][0]: names[tree]}
                else:
                    pins = bind(tree, cell_info["tree"], dict(enumerate(cells[cell]["inputs"])), names)
                recipe = steps + [(cell, cell_out, "out", pins)]
                check_recipe(name, output, recipe, cells)
                depths = input_depths(name, recipe, cells)
                cost = (len(recipe), sum(cells[step[0]]["area"] for step in recipe))
                signature = tuple(sorted(depths.items()))
                if signature not in found or cost < found[signature][0]:
                    found[signature] = (cost, depths, recipe)
            for target, chosen in pieces(tree):
                piece = (target[0], [target[1][index] for index in chosen])
                fits = plain.get(shape(piece))
                if not fits:
                    continue
                leaf = max(names) + 1
                cell = pick(fits, cells)
                cell_out, cell_info = next(iter(cells[cell]["outputs"].items()))
                pins = bind(piece, cell_info["tree"], dict(enumerate(cells[cell]["inputs"])), names)
                wire = "t%d" % len(steps)
                grown = dict(names)
                grown[leaf] = wire
                following.append((collapse(tree, target, chosen, leaf), steps + [(cell, cell_out, wire, pins)], grown))
        frontier = following
    if not found:
        fail("no replacement found for %s" % name)
    ordered = sorted(found.values(), key=lambda item: (item[0], sorted(item[1].items())))
    return output, [(depths, recipe) for _, depths, recipe in ordered]


def check_recipe(name, output, steps, cells):
    """Compare the recipe with the banned cell over every input pattern."""
    info = cells[name]
    inputs = info["inputs"]
    size = 1 << len(inputs)
    for pattern in range(size):
        values = {pin: pattern >> index & 1 for index, pin in enumerate(inputs)}
        for cell, cell_out, wire, pins in steps:
            cell_inputs = cells[cell]["inputs"]
            if sorted(pins) != sorted(cell_inputs):
                fail("recipe for %s leaves pins of %s open" % (name, cell))
            index = sum(values[pins[pin]] << position for position, pin in enumerate(cell_inputs))
            values[wire] = cells[cell]["outputs"][cell_out]["table"] >> index & 1
        expected = info["outputs"][output]["table"] >> pattern & 1
        if values["out"] != expected:
            fail("recipe for %s is wrong for input pattern %d" % (name, pattern))


def twin_for(name, cells):
    base = CELL_NAME.match(name).group(1)
    for flavour in ("L", "R"):
        twin = "%s_ASAP7_75t_%s" % (base, flavour)
        if twin in cells and not cells[twin]["rule"] and cells[twin]["pins"] == cells[name]["pins"]:
            return twin
    fail("no LVT or RVT twin for %s" % name)


# liberty copies
def mark_dont_use(path, banned_lines):
    """Insert dont_use after the opening line of each banned cell."""
    with open_text(path) as handle:
        lines = handle.read().split("\n")
    for number in sorted(banned_lines, reverse=True):
        opening = lines[number - 1]
        if not re.match(r"^\s*cell\s*\(", opening):
            fail("%s:%d: expected a cell group" % (path, number))
        indent = re.match(r"^(\s*)", opening).group(1)
        lines.insert(number, indent + "  dont_use : true;")
    temporary = path + ".new"
    if path.endswith(".gz"):
        with gzip.open(temporary, "wt", compresslevel=6) as handle:
            handle.write("\n".join(lines))
    else:
        with open(temporary, "w") as handle:
            handle.write("\n".join(lines))
    os.replace(temporary, path)


# technology lef
def update_tech_lef(path):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    layer = None
    layers = set()
    count = 0
    for index, line in enumerate(lines):
        match = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            layers.add(layer)
        match = re.match(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)([-+0-9.eE]+)(.*)$", line.rstrip("\n"))
        if match and layer and re.fullmatch(r"M[1-7]", layer):
            factor = CAP_SCALE[int(layer[1:])]
            lines[index] = match.group(1) + scale_number(match.group(2), factor) + match.group(3) + "\n"
            count += 1
    missing = ["M%d" % metal for metal in CAP_SCALE if "M%d" % metal not in layers]
    if missing:
        fail("%s has no LAYER %s" % (path, ", ".join(missing)))
    if count:
        with open(path, "w") as handle:
            handle.writelines(lines)
    return count


# extraction rules
def update_rc_rules(path):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    section = None
    expected = None
    seen = 0
    rows = {}
    for index, line in enumerate(lines):
        header = re.match(r"^Metal\s+(\d+)\s+(OVER|UNDER|DIAGUNDER|OVERUNDER|RESOVER)\b", line)
        if header:
            section = (int(header.group(1)), header.group(2))
            continue
        table = re.match(r"^DIST count (\d+) width \S+\s*$", line)
        if table:
            if section is None or expected is not None:
                fail("%s line %d: table outside a Metal section" % (path, index + 1))
            expected = int(table.group(1))
            seen = 0
            continue
        if line.startswith("END DIST"):
            if expected is None or seen != expected:
                fail("%s line %d: table holds %d rows, its header says %s" % (path, index + 1, seen, expected))
            expected = None
            continue
        if expected is None:
            continue
        fields = line.split()
        if len(fields) != 4:
            fail("%s line %d: expected 4 fields in a table row" % (path, index + 1))
        try:
            [float(field) for field in fields]
        except ValueError:
            fail("%s line %d: not a number in '%s'" % (path, index + 1, line.strip()))
        seen += 1
        metal, kind = section
        if kind == "RESOVER" or metal not in CAP_SCALE:
            continue
        factor = CAP_SCALE[metal]
        fields[1] = scale_number(fields[1], factor)
        fields[2] = scale_number(fields[2], factor)
        lines[index] = " ".join(fields) + "\n"
        rows[metal] = rows.get(metal, 0) + 1
    if expected is not None:
        fail("%s ends inside a table" % path)
    missing = [metal for metal in CAP_SCALE if not rows.get(metal)]
    if missing:
        fail("%s: no capacitance rows for Metal %s" % (path, ", ".join(map(str, missing))))
    with open(path, "w") as handle:
        handle.writelines(lines)
    return rows


# set_layer_rc figures
def update_rc_script(path):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    found = {}
    wires = set()
    for index, line in enumerate(lines):
        match = re.match(r"^(set_layer_rc\s+-layer\s+M(\d)\s.*-capacitance\s+)([-+0-9.eE]+)(.*)$", line.rstrip("\n"))
        if match and int(match.group(2)) in CAP_SCALE:
            metal = int(match.group(2))
            if metal in found:
                fail("%s: M%d is given twice" % (path, metal))
            lines[index] = match.group(1) + scale_number(match.group(3), CAP_SCALE[metal]) + match.group(4) + "\n"
            found[metal] = True
            continue
        match = re.match(r"^(set_wire_rc\s+-(signal|clock)\s.*-capacitance\s+)([-+0-9.eE]+)(.*)$", line.rstrip("\n"))
        if match:
            if match.group(2) in wires:
                fail("%s: set_wire_rc -%s is given twice" % (path, match.group(2)))
            lines[index] = match.group(1) + scale_number(match.group(3), WIRE_SCALE) + match.group(4) + "\n"
            wires.add(match.group(2))
    missing = sorted(set(CAP_SCALE) - set(found))
    if missing:
        fail("%s: no set_layer_rc capacitance for %s" % (path, ", ".join("M%d" % metal for metal in missing)))
    if wires != {"signal", "clock"}:
        fail("%s: expected set_wire_rc for signal and clock, found %s" % (path, sorted(wires) or "none"))
    with open(path, "w") as handle:
        handle.writelines(lines)
    return len(found), len(wires)


def write_outputs(out, cells, recipes, twins):
    banned = sorted(name for name, info in cells.items() if info["rule"])
    with open(os.path.join(out, "banned.txt"), "w") as handle:
        handle.write("# generated by eco/kit_update.py: cells banned by the late release, one a line\n")
        handle.write("# cell rule detail\n")
        for name in banned:
            rule, detail = cells[name]["rule"]
            handle.write("%s %s %s\n" % (name, rule, detail))
    with open(os.path.join(out, "dont_use.tcl"), "w") as handle:
        handle.write("# generated by eco/kit_update.py\n")
        handle.write("set kit_dont_use {\n")
        handle.writelines("  %s\n" % name for name in banned)
        handle.write("}\n")
        handle.write("set kit_ban_rules {\n")
        handle.writelines("  %s %s\n" % (name, cells[name]["rule"][0]) for name in banned)
        handle.write("}\n")
    with open(os.path.join(out, "recipes.tcl"), "w") as handle:
        handle.write("# generated by eco/kit_update.py\n")
        handle.write("# banned cell: output pin, then the ways to rebuild it, fewest cells first, each with\n")
        handle.write("# the number of cells behind each input and the cells as master, output pin, output\n")
        handle.write("# net and input pins with their sources; 'out' is the banned cell's output net\n")
        handle.write("set kit_recipes {\n")
        for name in sorted(recipes):
            output, choices = recipes[name]
            handle.write("  %s {%s {\n" % (name, output))
            for depths, steps in choices:
                parts = []
                for cell, cell_out, wire, pins in steps:
                    connections = " ".join("%s %s" % (pin, pins[pin]) for pin in cells[cell]["inputs"])
                    parts.append("{%s %s %s {%s}}" % (cell, cell_out, wire, connections))
                levels = " ".join("%s %d" % (pin, depths[pin]) for pin in sorted(depths))
                handle.write("    {{%s} {%s}}\n" % (levels, " ".join(parts)))
            handle.write("  }}\n")
        handle.write("}\n")
        handle.write("set kit_twins {\n")
        for name in sorted(twins):
            handle.write("  %s %s\n" % (name, twins[name]))
        handle.write("}\n")
    return banned


def update_liberty(lib_dir, jobs):
    scanned = scan_kit(lib_dir, jobs)
    cells, _ = merge_corners(scanned)

    counts = {}
    for name, info in cells.items():
        if info["rule"]:
            counts[info["rule"][0]] = counts.get(info["rule"][0], 0) + 1
    for rule in (RULE_SEQUENTIAL, RULE_COMPLEX):
        if not counts.get(rule):
            fail("the ban finds no %s cell, so the Liberty files are not the kit's" % rule)

    recipes = {}
    twins = {}
    shapes = {}
    for name in sorted(cells):
        if not cells[name]["rule"]:
            continue
        flavour = CELL_NAME.match(name).group(2)
        if cells[name]["rule"][0] == RULE_SEQUENTIAL:
            twins[name] = twin_for(name, cells)
            continue
        if cells[name]["rule"][0] == RULE_DOUBT:
            fail("%s is banned but has no AND-OR form to rebuild it from" % name)
        if flavour not in shapes:
            shapes[flavour] = library_shapes(cells, flavour)
        recipes[name] = recipes_for(name, cells, shapes[flavour])

    marks = [(path, [info["line"] for info in summary.values() if info["rule"]]) for path, summary in scanned.items()]
    with multiprocessing.Pool(jobs) as pool:
        pool.starmap(mark_dont_use, [(path, lines) for path, lines in marks if lines])
    return cells, recipes, twins, counts


def main():
    parser = argparse.ArgumentParser(description="Write the updated ASAP7 platform into a new folder.")
    parser.add_argument("out", help="folder for the updated platform (must not exist)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isdir(args.platform):
        fail("no platform at %s" % args.platform)
    if os.path.exists(args.out):
        fail("%s exists, give a new folder" % args.out)
    for name in (TECH_LEF, RC_RULES, RC_SCRIPT, LIB_DIR):
        if not os.path.exists(os.path.join(args.platform, name)):
            fail("platform has no %s" % name)

    # A half-written kit never takes the final name.
    work = args.out + ".partial"
    if os.path.exists(work):
        shutil.rmtree(work)
    shutil.copytree(args.platform, work, symlinks=False)
    try:
        lef_entries = update_tech_lef(os.path.join(work, TECH_LEF))
        rows = update_rc_rules(os.path.join(work, RC_RULES))
        layers, wires = update_rc_script(os.path.join(work, RC_SCRIPT))
        cells, recipes, twins, counts = update_liberty(os.path.join(work, LIB_DIR), args.jobs)
        banned = write_outputs(work, cells, recipes, twins)
    except BaseException:
        shutil.rmtree(work, ignore_errors=True)
        raise
    os.rename(work, args.out)

    print("banned cells: %d" % len(banned))
    for rule in (RULE_SEQUENTIAL, RULE_COMPLEX, RULE_SINGLE, RULE_DOUBT):
        print("  %-16s %4d  %s" % (rule, counts.get(rule, 0), RULE_TEXT[rule]))
    for name in banned:
        rule, detail = cells[name]["rule"]
        line = "  %-28s %-16s %s" % (name, rule, detail)
        if name in recipes:
            choices = recipes[name][1]
            line += "  ->  " + " + ".join(step[0].split("_ASAP7")[0] for step in choices[0][1])
            if len(choices) > 1:
                line += " (%d other ways)" % (len(choices) - 1)
        elif name in twins:
            line += "  ->  " + twins[name]
        print(line)
    if lef_entries:
        print("%s: %d capacitance entries scaled" % (TECH_LEF, lef_entries))
    else:
        print("%s: holds no CAPACITANCE or EDGECAPACITANCE entry on M1 to M7, copied unchanged" % TECH_LEF)
    print("%s: %d capacitance rows scaled (%s)" % (RC_RULES, sum(rows.values()),
          ", ".join("M%d %d" % (metal, rows[metal]) for metal in sorted(rows))))
    print("%s: %d set_layer_rc and %d set_wire_rc capacitances scaled" % (RC_SCRIPT, layers, wires))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except KitError as error:
        print("kit_update: %s" % error, file=sys.stderr)
        sys.exit(1)
