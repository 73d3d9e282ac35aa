#!/usr/bin/env python3
"""Count the DRC windows that sign-off's deck ran on over several draws, and
the markers that each draw judged."""

import argparse
import json
import math
import pathlib
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0


def fail(message):
    sys.exit(f"drc_windows: {message}")


def window_of(path, columns, lines, width, height):
    """The square of the die's window grid that holds most of the cut's shapes."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    counts = {}
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.dbbox()
            if box.width() > width / columns or box.height() > height / lines:
                continue
            centre = box.center()
            square = (min(int(centre.x / (width / columns)), columns - 1),
                      min(int(centre.y / (height / lines)), lines - 1))
            counts[square] = counts.get(square, 0) + 1
    if not counts:
        fail(f"{path} holds no shape")
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    total = sum(counts.values())
    if ranked[0][1] < 0.5 * total:
        fail(f"{path}: no square holds most of the shapes ({ranked[:3]})")
    return ranked[0][0]


def die_size(path):
    text = path.read_text(errors="replace")[:20000] if path.is_file() else fail(f"{path} not found")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if not units or not area:
        fail(f"{path}: no UNITS or DIEAREA line")
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / int(units.group(1)), (y1 - y0) / int(units.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="output folders of drc runs")
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, help="DEF whose die area is used")
    parser.add_argument("--width", type=float, help="die width in um, without --def")
    parser.add_argument("--height", type=float, help="die height in um, without --def")
    args = parser.parse_args()
    if args.def_path:
        args.width, args.height = die_size(args.def_path)
    if not args.width or not args.height:
        fail("give --def, or --width and --height")

    columns = math.ceil(args.width / WINDOW_UM)
    lines = math.ceil(args.height / WINDOW_UM)
    seen = set()
    markers = 0
    for run in args.runs:
        report_path = run / "report.json"
        if not report_path.is_file():
            fail(f"{report_path} not found")
        try:
            check = json.loads(report_path.read_text())["checks"]["drc"]
            status = check["status"]
            violations = check["figures"]["drc_violations"]["value"]
        except (json.JSONDecodeError, KeyError, TypeError) as error:
            fail(f"{report_path}: no drc result ({error})")
        windows = sorted((run / "drc").glob("window*.gds"))
        if not windows:
            fail(f"{run}/drc holds no window")
        squares = {window_of(path, columns, lines, args.width, args.height) for path in windows}
        if len(squares) != len(windows):
            fail(f"{run}: {len(windows)} windows fell on {len(squares)} squares")
        new = squares - seen
        seen |= squares
        markers += violations
        print(f"{run.name}: drc {status}, {violations} markers, {len(squares)} windows, "
              f"{len(new)} not in an earlier draw, {len(seen)} of {columns * lines} so far")
        if status != "pass":
            fail(f"{run.name}: the drc check did not pass")
    print(f"windows checked: {len(seen)} of {columns * lines}; markers: {markers}")


if __name__ == "__main__":
    main()
