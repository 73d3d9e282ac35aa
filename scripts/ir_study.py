#!/usr/bin/env python3
"""IR drop on the routed block against the alignment of the chip's bump map.

'shifts' writes the alignments of the study for a DEF's die. 'collect' reads
the study's reports, fails on a missing, failed or unparsable run and on a
drop over the limit, writes the table of every alignment, and names the worst
alignments of each rail. 'listed' holds a list of sign-off bump maps to a
layout's table and picks: the list must name the centred map and, for each
pick, the pick itself or an alignment closer than the picks' least distance
that the study reads no more than a set margin below it."""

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
    lines = [
        "# IR drop on the routed block with the bump map moved from the centre of the die.",
        "# Generated by scripts/ir_study.py from the study's reports. A * marks a drop over the limit.",
        "   shift_x    shift_y  VDD_bumps     VDD_mv    VDD_pct  VSS_bumps     VSS_mv    VSS_pct",
    ]
    for x, y, rails in rows:
        fields = [f"{x:>10g}", f"{y:>10g}"]
        for net in NETS:
            rail = rails[net]
            mark = "*" if rail["pct"] > args.limit else " "
            fields += [f"{rail['bumps']:>10d}", f"{rail['mv']:>10.2f}", f"{rail['pct']:>9.3f}{mark}"]
        lines.append(" ".join(fields))

    picks = []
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
        for drop in ranked:
            if drop["pct"] > args.limit:
                errors.append(f"{net} {drop['pct']:.3f}% over {args.limit}% at {drop['x']:g} {drop['y']:g}")
    lines.append("")
    lines.append(f"# worst alignments of each rail, at least {args.apart:g} um apart: name, shift x, shift y, drop %, instance")
    lines += [f"# {pick}" for pick in picks]
    args.table.write_text("\n".join(lines) + "\n")
    args.picks_out.write_text("\n".join(picks) + "\n")
    for pick in picks:
        print(f"ir_study: {pick}")
    for error in errors:
        print(f"FAIL  {error}")
    if errors:
        sys.exit(f"ir_study: {len(errors)} failures")
    print(f"ir_study: {len(rows)} alignments, every drop within {args.limit}%")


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
    reading = commands.add_parser("record", help="print the figures of a power and ir reading")
    reading.add_argument("--report", type=pathlib.Path, required=True, help="report.json of the run")
    reading.add_argument("--label", required=True)
    args = parser.parse_args()
    if args.command == "record":
        record(args)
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
