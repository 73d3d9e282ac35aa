#!/usr/bin/env python3
"""IR drop on the routed block against the alignment of the chip's bump map.

'shifts' writes the alignments of the study for a DEF's die. 'collect' reads
the study's reports, fails on a missing, failed or unparsable run and on a
drop over the limit, writes the table of every alignment, and names the worst
alignments of each rail. 'listed' holds a list of sign-off bump maps to a
layout's table and picks: the list must name the centred map and, for each
pick, the pick itself or an alignment closer than the picks' least distance
that the study reads no more than a set margin below it. 'backlog' writes the
power table of the backlog state, in which both clock pins of each FIFO macro
toggle every cycle. 'breakdown' splits the drop at one alignment into the
parts that accrue on each layer."""

import argparse
import json
import pathlib
import re
import sys

NETS = ("VDD", "VSS")
NET_OFFSET = {"VDD": 0.0, "VSS": 0.5}
HEADER_LINE = re.compile(r"(logic_power_mw|macro_power_mw) \d+(\.\d+)?|scaled_layers .+")
DROP_LINE = re.compile(
    r"ir_drop (\w+) shift (-?\d+\.\d+) (-?\d+\.\d+) bumps (\d+) points (\d+) "
    r"worst_mv (\d+\.\d+) worst_pct (\d+\.\d+) at (\S+)( probe_mv \d+\.\d+)?")
UNFED_LINE = re.compile(r"ir_drop (\w+) shift (-?\d+\.\d+) (-?\d+\.\d+) bumps 0 points 0 unfed")
DIE_LINE = re.compile(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
UNITS_LINE = re.compile(r"UNITS DISTANCE MICRONS (\d+) ;")


def read_die(path):
    units = None
    for line in path.read_text().splitlines():
        match = UNITS_LINE.search(line)
        if match:
            units = int(match.group(1))
        match = DIE_LINE.search(line)
        if match:
            if units is None:
                sys.exit(f"ir_study: {path} gives DIEAREA before UNITS")
            x_min, y_min, x_max, y_max = (int(value) for value in match.groups())
            return (x_max - x_min) / units, (y_max - y_min) / units
    sys.exit(f"ir_study: {path} has no DIEAREA")


def edge_shifts(length, pitch, half_pad):
    """Shifts at which a pad of either rail reaches a die edge, and just past it."""
    shifts = set()
    centre = length / 2
    for offset in NET_OFFSET.values():
        for edge in (-half_pad, length + half_pad):
            shift = (edge - centre - offset * pitch) % pitch
            for step in (-0.05, 0.0, 0.05):
                shifts.add(round((shift + step) % pitch, 2))
    return shifts


def write_shifts(args):
    width, height = read_die(args.def_file)
    lists = []
    for length, step in ((width, args.step_x), (height, args.step_y)):
        count = int(round(args.pitch / step))
        grid = {round(index * step, 2) for index in range(count)}
        lists.append(sorted(grid | edge_shifts(length, args.pitch, args.pad / 2)))
    lines = [f"{x:g} {y:g}" for x in lists[0] for y in lists[1]]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"ir_study: {len(lists[0])} x {len(lists[1])} = {len(lines)} alignments")


class RunError(Exception):
    pass


def read_part(folder):
    status_path = folder / "exit_status"
    report_path = folder / "ir_study.rpt"
    if not status_path.is_file():
        raise RunError("exit_status missing, the run did not finish")
    status = status_path.read_text().strip()
    if status != "0":
        raise RunError(f"run exit {status}")
    if not report_path.is_file():
        raise RunError("ir_study.rpt missing")
    drops = []
    for number, line in enumerate(report_path.read_text().splitlines(), 1):
        if HEADER_LINE.fullmatch(line):
            continue
        if UNFED_LINE.fullmatch(line):
            raise RunError(f"ir_study.rpt:{number}: a rail has no bump: '{line}'")
        match = DROP_LINE.fullmatch(line)
        if not match:
            raise RunError(f"ir_study.rpt:{number}: cannot parse '{line}'")
        net, x, y, bumps, points, worst_mv, worst_pct, where = match.groups()[:8]
        if net not in NETS:
            raise RunError(f"ir_study.rpt:{number}: unexpected net {net}")
        drops.append(dict(net=net, x=float(x), y=float(y), bumps=int(bumps), points=int(points),
                          mv=float(worst_mv), pct=float(worst_pct), at=where))
    return drops


def apart(first, second, distance):
    return abs(first["x"] - second["x"]) >= distance or abs(first["y"] - second["y"]) >= distance


def collect(args):
    expected = []
    for number, line in enumerate(args.shifts.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) != 2:
                raise ValueError
            expected.append(tuple(round(float(field), 3) for field in fields))
        except ValueError:
            sys.exit(f"ir_study: {args.shifts}:{number}: cannot parse '{line}'")
    if not expected:
        sys.exit(f"ir_study: {args.shifts} holds no alignment")

    errors = []
    found = {}
    for folder in args.parts:
        try:
            drops = read_part(folder)
        except (RunError, OSError, UnicodeDecodeError) as error:
            errors.append(f"{folder.name}: {error}")
            continue
        for drop in drops:
            key = (round(drop["x"], 3), round(drop["y"], 3), drop["net"])
            if key in found:
                errors.append(f"{folder.name}: {drop['net']} at {drop['x']:g} {drop['y']:g} given twice")
            found[key] = drop
    for x, y in expected:
        for net in NETS:
            if (x, y, net) not in found:
                errors.append(f"no {net} drop at {x:g} {y:g}")
    extra = {(x, y) for x, y, _ in found} - set(expected)
    for x, y in sorted(extra):
        errors.append(f"a drop at {x:g} {y:g}, which is not an alignment of the study")

    rows = []
    for x, y in expected:
        rails = {net: found.get((x, y, net)) for net in NETS}
        if all(rails.values()):
            rows.append((x, y, rails))
    margin = args.margin or 0.0
    mark_text = "A * marks a drop over the limit."
    if args.margin is not None:
        mark_text = f"A * marks a drop over the limit with {margin:g} points added."
    lines = [
        "# IR drop on the routed block with the bump map moved from the centre of the die.",
        f"# Generated by scripts/ir_study.py from the study's reports. {mark_text}",
        "   shift_x    shift_y  VDD_bumps     VDD_mv    VDD_pct  VSS_bumps     VSS_mv    VSS_pct",
    ]

    def over(drop):
        return round(drop["pct"] + margin, 6) > args.limit

    for x, y, rails in rows:
        fields = [f"{x:>10g}", f"{y:>10g}"]
        for net in NETS:
            rail = rails[net]
            mark = "*" if over(rail) else " "
            fields += [f"{rail['bumps']:>10d}", f"{rail['mv']:>10.2f}", f"{rail['pct']:>9.3f}{mark}"]
        lines.append(" ".join(fields))

    picks = []
    summary = []
    for net in NETS:
        ranked = sorted((rails[net] for _, _, rails in rows), key=lambda drop: -drop["pct"])
        chosen = []
        for drop in ranked:
            if all(apart(drop, other, args.apart) for other in chosen):
                chosen.append(drop)
            if len(chosen) == args.picks:
                break
        for rank, drop in enumerate(chosen, 1):
            picks.append(f"{net.lower()}_{rank} {drop['x']:g} {drop['y']:g} {drop['pct']:.3f} {drop['at']}")
        if args.margin is not None and ranked:
            worst = ranked[0]
            summary.append(f"ir_study: {net} worst {worst['pct']:.3f}% at {worst['x']:g} {worst['y']:g}, "
                           f"{worst['pct'] + margin:.3f}% with the margin, limit {args.limit:g}%")
        for drop in ranked:
            if over(drop):
                if args.margin is None:
                    errors.append(f"{net} {drop['pct']:.3f}% over {args.limit}% at {drop['x']:g} {drop['y']:g}")
                else:
                    errors.append(f"{net} {drop['pct']:.3f}% + {margin:g} over {args.limit:g}% "
                                  f"at {drop['x']:g} {drop['y']:g}")
    lines.append("")
    lines.append(f"# worst alignments of each rail, at least {args.apart:g} um apart: name, shift x, shift y, drop %, instance")
    lines += [f"# {pick}" for pick in picks]
    args.table.write_text("\n".join(lines) + "\n")
    args.picks_out.write_text("\n".join(picks) + "\n")
    for pick in picks:
        print(f"ir_study: {pick}")
    for line in summary:
        print(line)
    for error in errors:
        print(f"FAIL  {error}")
    if errors:
        sys.exit(f"ir_study: {len(errors)} failures")
    if args.margin is None:
        print(f"ir_study: {len(rows)} alignments, every drop within {args.limit}%")
    else:
        print(f"ir_study: {len(rows)} alignments, every drop within {args.limit:g}% with {margin:g} points added")


def read_table(path):
    drops = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.split()[0] == "shift_x":
            continue
        fields = line.replace("*", " ").split()
        try:
            if len(fields) != 8:
                raise ValueError
            x, y = round(float(fields[0]), 3), round(float(fields[1]), 3)
            drops[(x, y)] = {"VDD": float(fields[4]), "VSS": float(fields[7])}
        except ValueError:
            sys.exit(f"ir_study: {path}:{number}: cannot parse '{line}'")
    if not drops:
        sys.exit(f"ir_study: {path} holds no alignment")
    return drops


def listed(args):
    for path in (args.list, args.table, args.picks):
        if not path.is_file():
            sys.exit(f"ir_study: {path} not found")
    table = read_table(args.table)
    maps = {}
    for number, line in enumerate(args.list.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        try:
            if len(fields) != 3:
                raise ValueError
            maps[fields[0]] = (round(float(fields[1]), 3), round(float(fields[2]), 3))
        except ValueError:
            sys.exit(f"ir_study: {args.list}:{number}: cannot parse '{line}'")
    errors = []
    if maps.get("centred") != (0.0, 0.0):
        errors.append("the list has no map 'centred 0 0'")
    for name, (x, y) in maps.items():
        if name != "centred" and (x, y) not in table:
            errors.append(f"{name} at {x:g} {y:g} is not an alignment of the study")
    picks = []
    for number, line in enumerate(args.picks.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) != 5 or fields[0][:4] not in ("vdd_", "vss_"):
                raise ValueError
            picks.append((fields[0][:3].upper(), float(fields[1]), float(fields[2]), float(fields[3])))
        except ValueError:
            sys.exit(f"ir_study: {args.picks}:{number}: cannot parse '{line}'")
    if not picks:
        sys.exit(f"ir_study: {args.picks} names no alignment")
    for net, x, y, pct in picks:
        near = [(name, drops) for name, drops in ((name, table.get(at)) for name, at in maps.items())
                if drops and name != "centred"
                and abs(maps[name][0] - x) < args.apart and abs(maps[name][1] - y) < args.apart]
        if not any(drops[net] >= pct - args.margin for _, drops in near):
            errors.append(f"no listed map within {args.apart:g} um of the {net} pick at {x:g} {y:g} "
                          f"({pct:.3f}%) reads within {args.margin:g} points of it")
        else:
            names = ", ".join(name for name, drops in near if drops[net] >= pct - args.margin)
            print(f"ok    {net} pick at {x:g} {y:g} ({pct:.3f}%): {names}")
    for error in errors:
        print(f"FAIL  {error}")
    if errors:
        sys.exit(f"ir_study: {len(errors)} failures")
    print(f"ir_study: {args.list} covers the {len(picks)} picks of {args.picks}")


def record(args):
    # figures of one power and ir reading, whatever its verdict
    if not args.report.is_file():
        sys.exit(f"ir_study: {args.report} not found")
    try:
        report = json.loads(args.report.read_text())
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
        figures = report["figures"]
    except (ValueError, KeyError, TypeError) as error:
        sys.exit(f"ir_study: {args.report}: no ir check ({type(error).__name__}: {error})")
    line = f"{args.label}: {report.get('verdict', '?')}"
    if "power_mw" in figures:
        line += f", power {figures['power_mw']:.1f} mW (macros {figures.get('macro_power_mw', 0.0):.1f})"
    for net in ("VDD", "VSS"):
        match = re.match(r"([0-9.]+) % .*?([0-9.]+) mV at (\S+)", items.get(f"drop/{net}", ""))
        if not match:
            sys.exit(f"ir_study: {args.report}: cannot parse drop/{net}")
        line += f", {net} {float(match.group(1)):.2f}% ({match.group(2)} mV at {match.group(3)})"
    print(line)


# backlog state
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path):
    """Groups of a Liberty file as (kind, arguments, attributes, groups) tuples."""
    tokens = [token.replace("\\\n", " ") for token in LIBERTY_TOKEN.findall(path.read_text())
              if token.strip() and not token.startswith("/*") and token != "\\\n"]
    position = 0

    def statement():
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            end = tokens.index(";", position)
            value = " ".join(token.strip('"') for token in tokens[position + 1:end])
            position = end + 1
            return "attribute", (name, value)
        if tokens[position] != "(":
            raise ValueError(f"unexpected '{tokens[position]}' after {name}")
        end = tokens.index(")", position)
        arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            attributes, groups = {}, []
            while tokens[position] != "}":
                kind, item = statement()
                if kind == "attribute":
                    attributes.setdefault(item[0], item[1])
                else:
                    groups.append(item)
            position += 1
            return "group", (name, arguments, attributes, groups)
        if position < len(tokens) and tokens[position] == ";":
            position += 1
        return "attribute", (name, " ".join(arguments))

    kind, library = statement()
    if kind != "group" or library[0] != "library":
        raise ValueError("no library group")
    return library


def unit_value(text, units):
    match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*,?\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise ValueError(f"cannot read the unit '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


def clock_energy(path, cell_name):
    """Joules that the cell's clock pins draw in one cycle, rising and falling once, by pin."""
    name, _, attributes, groups = read_liberty(path)
    volts = unit_value(attributes.get("voltage_unit", "1V"), {"v": 1.0, "mv": 1e-3})
    farads = unit_value(attributes.get("capacitive_load_unit", "1 pf"), {"pf": 1e-12, "ff": 1e-15})
    # internal power tables hold energy in units of the voltage unit squared times the load unit
    joules = volts * volts * farads
    cells = [group for group in groups if group[0] == "cell" and group[1] == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"library {name} has no cell {cell_name}")
    energy = {}
    for kind, arguments, pin_attributes, pin_groups in cells[0][3]:
        if kind != "pin" or pin_attributes.get("clock") != "true":
            continue
        edges = {"rise_power": 0.0, "fall_power": 0.0}
        for power in (group for group in pin_groups if group[0] == "internal_power"):
            for table_kind, _, table_attributes, _ in power[3]:
                values = [float(value) for value in re.split(r"[\s,]+", table_attributes.get("values", "")) if value]
                if not values:
                    raise ValueError(f"{cell_name}/{arguments[0]}: {table_kind} has no values")
                for edge in ([table_kind] if table_kind in edges else list(edges) if table_kind == "power" else []):
                    edges[edge] = max(edges[edge], max(values))
        if not all(edges.values()):
            raise ValueError(f"{cell_name}/{arguments[0]} is a clock pin without rise and fall power")
        energy[arguments[0]] = (edges["rise_power"] * joules, edges["fall_power"] * joules)
    if not energy:
        raise ValueError(f"{cell_name} has no clock pin")
    return energy, attributes.get("default_operating_conditions", "?")


def design_period(path, clock):
    try:
        clocks = json.loads(path.read_text())["clocks"]
        return float(next(entry["period_ns"] for entry in clocks if entry["port"] == clock))
    except (OSError, ValueError, KeyError, TypeError, StopIteration):
        sys.exit(f"ir_study: {path} gives no period for the clock {clock}")


def backlog(args):
    if args.period_ns is None:
        if args.design is None:
            sys.exit("ir_study: give --period-ns or --design")
        args.period_ns = design_period(args.design, args.clock)
        source = f"{args.clock} in {args.design.name}"
    else:
        source = "given"
    if not args.period_ns > 0:
        sys.exit(f"ir_study: the period {args.period_ns} is not positive")
    if not args.power.is_file():
        sys.exit(f"ir_study: {args.power} not found")
    lines = args.power.read_text().splitlines()
    columns = lines[0].split("\t") if lines else []
    needed = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
    if any(column not in columns for column in needed):
        sys.exit(f"ir_study: {args.power} lacks one of the columns {', '.join(needed)}")
    index = {column: columns.index(column) for column in needed}
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(columns):
                raise ValueError
            for column in needed[2:]:
                float(fields[index[column]])
        except ValueError:
            sys.exit(f"ir_study: {args.power}:{number}: cannot parse '{line}'")
        rows[fields[index["instance"]]] = number - 1

    macros = [name.replace("/", ".") for name in args.macros]
    if len(set(macros)) != len(macros):
        sys.exit("ir_study: a macro is named twice")
    print(f"ir_study: clock period {args.period_ns:g} ns ({source})")
    energies = {}
    for macro in macros:
        if macro not in rows:
            sys.exit(f"ir_study: {macro} is not in {args.power}")
        fields = lines[rows[macro]].split("\t")
        cell = fields[index["cell"]]
        if cell not in energies:
            liberty = args.liberty_dir / f"{cell}.lib"
            try:
                energy, conditions = clock_energy(liberty, cell)
            except (OSError, ValueError, IndexError) as error:
                sys.exit(f"ir_study: {liberty}: {error}")
            energies[cell] = energy
            pins = ", ".join(f"{pin} {rise * 1e12:.3f} + {fall * 1e12:.3f} pJ" for pin, (rise, fall) in energy.items())
            watts = sum(rise + fall for rise, fall in energy.values()) / (args.period_ns * 1e-9)
            print(f"ir_study: {cell} ({liberty}, {conditions}): {pins} a cycle, "
                  f"{1e3 * watts:.3f} mW with every edge at {args.period_ns:g} ns")
        clock_watts = sum(rise + fall for rise, fall in energies[cell].values()) / (args.period_ns * 1e-9)
        rest = float(fields[index["switching_w"]]) + float(fields[index["leakage_w"]])
        print(f"ir_study: {macro} {1e3 * clock_watts:.3f} mW clocks + {1e3 * rest:.3f} mW leakage and switching, "
              f"{1e3 * float(fields[index['total_w']]):.3f} mW in the table")
        fields[index["internal_w"]] = repr(clock_watts)
        fields[index["total_w"]] = repr(clock_watts + rest)
        lines[rows[macro]] = "\t".join(fields)
    args.out.write_text("\n".join(lines) + "\n")


# drop breakdown
def read_probe(folder, rail):
    status_path = folder / "exit_status"
    if not status_path.is_file():
        raise RunError("exit_status missing, the run did not finish")
    status = status_path.read_text().strip()
    if status != "0":
        raise RunError(f"run exit {status}")
    report_path = folder / "ir_study.rpt"
    if not report_path.is_file():
        raise RunError("ir_study.rpt missing")
    scaled = None
    found = []
    for number, line in enumerate(report_path.read_text().splitlines(), 1):
        if line.startswith("scaled_layers "):
            scaled = line.split()[1:]
        if HEADER_LINE.fullmatch(line):
            continue
        match = DROP_LINE.fullmatch(line)
        if not match or match.group(1) != rail or not match.group(9):
            raise RunError(f"ir_study.rpt:{number}: not a {rail} drop with a probe: '{line}'")
        found.append((float(match.group(7)), float(match.group(9).split()[1])))
    if len(found) != 1:
        raise RunError(f"{len(found)} drops, one expected")
    return scaled, found[0]


def breakdown(args):
    rail = args.rail
    for path in (args.picks, args.table):
        if not path.is_file():
            sys.exit(f"ir_study: {path} not found")
    pick = None
    for line in args.picks.read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == f"{rail.lower()}_1":
            pick = fields
    if pick is None:
        sys.exit(f"ir_study: {args.picks} names no worst {rail} alignment")
    x, y, at = round(float(pick[1]), 3), round(float(pick[2]), 3), pick[4]
    table = read_table(args.table)
    if (x, y) not in table:
        sys.exit(f"ir_study: {x:g} {y:g} is not in {args.table}")

    errors = []
    probes = {}
    runs = [("base", None, 1.0)] + [(f"{layer}_{side}", layer, 1.0 + sign * args.step)
                                     for layer in args.layers for side, sign in (("low", -1), ("high", 1))]
    for name, layer, factor in runs:
        try:
            scaled, (pct, probe_mv) = read_probe(args.runs / name, rail)
        except (RunError, OSError, UnicodeDecodeError) as error:
            errors.append(f"{name}: {error}")
            continue
        expected = ["none"] if layer is None else [layer, f"{factor:g}"]
        if scaled is None or scaled[:1] != expected[:1] or (
                layer is not None and (len(scaled) != 2 or abs(float(scaled[1]) - factor) > 1e-9)):
            errors.append(f"{name}: scaled_layers {' '.join(scaled or ['missing'])}, not {' '.join(expected)}")
            continue
        probes[name] = (pct, probe_mv)
    if "base" in probes and abs(probes["base"][0] - table[(x, y)][rail]) > 0.0015:
        errors.append(f"base: {probes['base'][0]:.3f}% where the table reads {table[(x, y)][rail]:.3f}%")
    if errors:
        for error in errors:
            print(f"FAIL  {error}")
        sys.exit(f"ir_study: {len(errors)} failures")

    drop_mv = probes["base"][1]
    supply_mv = 100 * drop_mv / probes["base"][0] if probes["base"][0] else 0.0
    parts = {layer: (probes[f"{layer}_high"][1] - probes[f"{layer}_low"][1]) / (2 * args.step)
             for layer in args.layers}
    total = sum(parts.values())
    lines = [
        f"# {rail} drop at {at} with the bump map shifted by {x:g} {y:g} um",
        f"# Each part is the change in that drop with one layer's resistance scaled by "
        f"{1 - args.step:g} and {1 + args.step:g}, divided by {2 * args.step:g}.",
        f"{'layer':<8}{'mV':>10}{'pct':>10}{'share':>10}",
    ]
    for layer, part in parts.items():
        share = 100 * part / drop_mv if drop_mv else 0.0
        pct = 100 * part / supply_mv if supply_mv else 0.0
        lines.append(f"{layer:<8}{part:>10.3f}{pct:>10.3f}{share:>9.1f}%")
    lines.append(f"{'sum':<8}{total:>10.3f}{100 * total / supply_mv if supply_mv else 0.0:>10.3f}")
    lines.append(f"{'drop':<8}{drop_mv:>10.3f}{probes['base'][0]:>10.3f}")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if drop_mv <= 0 or abs(total - drop_mv) > args.tolerance * drop_mv:
        sys.exit(f"ir_study: the parts add up to {total:.3f} mV, not the {drop_mv:.3f} mV drop")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    shifts = commands.add_parser("shifts", help="write the alignments of the study")
    shifts.add_argument("def_file", type=pathlib.Path, help="the layout, for its die")
    shifts.add_argument("--out", type=pathlib.Path, required=True)
    shifts.add_argument("--pitch", type=float, default=50.0, help="bump pitch, um")
    shifts.add_argument("--pad", type=float, default=16.0, help="bump pad size, um")
    shifts.add_argument("--step-x", type=float, default=2.5, help="grid step in x, um")
    shifts.add_argument("--step-y", type=float, default=5.0, help="grid step in y, um")
    gather = commands.add_parser("collect", help="collect the study's reports")
    gather.add_argument("parts", nargs="+", type=pathlib.Path, help="run folders of the study")
    gather.add_argument("--shifts", type=pathlib.Path, required=True, help="alignments of the study")
    gather.add_argument("--limit", type=float, default=3.0, help="drop limit, % of the supply")
    gather.add_argument("--margin", type=float, help="points added to each drop before the limit")
    gather.add_argument("--picks", type=int, default=3, help="worst alignments named for each rail")
    gather.add_argument("--apart", type=float, default=2.5, help="least distance between named alignments, um")
    gather.add_argument("--table", type=pathlib.Path, required=True)
    gather.add_argument("--picks-out", type=pathlib.Path, required=True)
    check = commands.add_parser("listed", help="hold a list of bump maps to a layout's picks")
    check.add_argument("--list", type=pathlib.Path, required=True, help="bump maps: name, shift x, shift y")
    check.add_argument("--table", type=pathlib.Path, required=True, help="the layout's table of the study")
    check.add_argument("--picks", type=pathlib.Path, required=True, help="the layout's picks of the study")
    check.add_argument("--apart", type=float, default=2.5, help="least distance between named alignments, um")
    check.add_argument("--margin", type=float, default=0.01, help="points that a listed map may read below a pick")
    state = commands.add_parser("backlog", help="write the power table of the backlog state")
    state.add_argument("--power", type=pathlib.Path, required=True, help="sign-off's instance power table")
    state.add_argument("--macros", nargs="+", required=True, help="FIFO macro instances")
    state.add_argument("--liberty-dir", type=pathlib.Path, required=True, help="folder of the macros' Liberty files")
    state.add_argument("--period-ns", type=float, help="clock period, ns")
    state.add_argument("--design", type=pathlib.Path, help="design description that gives the period")
    state.add_argument("--clock", default="clk", help="clock port of the macros")
    state.add_argument("--out", type=pathlib.Path, required=True)
    parts = commands.add_parser("breakdown", help="split a drop into the parts of each layer")
    parts.add_argument("runs", type=pathlib.Path, help="folder of the scaled runs")
    parts.add_argument("--rail", choices=NETS, required=True)
    parts.add_argument("--picks", type=pathlib.Path, required=True, help="picks of the study")
    parts.add_argument("--table", type=pathlib.Path, required=True, help="table of the study")
    parts.add_argument("--layers", nargs="+", required=True)
    parts.add_argument("--step", type=float, default=0.1, help="change of the resistance either way")
    parts.add_argument("--tolerance", type=float, default=0.01, help="share by which the parts may miss the drop")
    parts.add_argument("--out", type=pathlib.Path, required=True)
    reading = commands.add_parser("record", help="print the figures of a power and ir reading")
    reading.add_argument("--report", type=pathlib.Path, required=True, help="report.json of the run")
    reading.add_argument("--label", required=True)
    args = parser.parse_args()
    if args.command == "record":
        record(args)
    elif args.command == "backlog":
        backlog(args)
    elif args.command == "breakdown":
        breakdown(args)
    elif args.command == "listed":
        listed(args)
    elif args.command == "shifts":
        if not args.def_file.is_file():
            sys.exit(f"ir_study: {args.def_file} not found")
        write_shifts(args)
    else:
        collect(args)


if __name__ == "__main__":
    main()
