#!/usr/bin/env python3
"""Split sign-off's instance power table into the block's groups: the window
banks, the literal FIFO, the record FIFO, the clock tree and the rest of the
logic. Each macro gets the allowance of the limits on top of its Liberty
power, as sign-off's figure does. Every row of the table must parse, and every
group must hold an instance, or the script fails."""

import argparse
import csv
import pathlib
import re
import sys
import tomllib

GROUPS = [
    ("window banks", "macro", re.compile(r"u_literal\.u_bank\d+\.u_macro")),
    ("literal FIFO", "macro", re.compile(r"u_outfifo\.u_lit_(lo|hi)\.u_macro")),
    ("record FIFO", "macro", re.compile(r"u_outfifo\.u_rec\d+\.u_macro")),
]
# Buffers and inverters of the tree builder, and the clock gates.
CLOCK_INSTANCE = re.compile(r"(clkbuf|clkload|clkinv)_")
CLOCK_CELL = re.compile(r"ICGx")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def group_of(instance, cell, macros):
    for name, kind, pattern in GROUPS:
        if pattern.fullmatch(instance):
            if cell not in macros:
                sys.exit(f"power_groups: {instance} is a {cell}, which has no allowance given")
            return name
    if cell in macros:
        sys.exit(f"power_groups: macro {instance} ({cell}) falls in no macro group")
    if CLOCK_INSTANCE.match(instance) or CLOCK_CELL.match(cell):
        return "clock tree"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=pathlib.Path, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--limits", type=pathlib.Path, required=True,
                        help="the configuration's limits, whose [power] macro_mw gives each macro's allowance")
    parser.add_argument("--total-mw", type=float, help="sign-off's figure, which the groups must add up to")
    args = parser.parse_args()

    try:
        with args.limits.open("rb") as handle:
            macros = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"power_groups: cannot read {args.limits}: {error}")
    if not macros or not all(isinstance(value, (int, float)) for value in macros.values()):
        sys.exit(f"power_groups: {args.limits} gives no macro allowance under [power] macro_mw")
    if not args.table.is_file():
        sys.exit(f"power_groups: {args.table} not found")

    names = [name for name, _, _ in GROUPS] + ["clock tree", "logic"]
    power = dict.fromkeys(names, 0.0)
    count = dict.fromkeys(names, 0)
    with args.table.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            sys.exit(f"power_groups: {args.table} does not start with the columns {' '.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                sys.exit(f"power_groups: {args.table}:{number}: {len(row)} fields, not {len(COLUMNS)}")
            instance, cell = row[0], row[1]
            try:
                total = float(row[5])
            except ValueError:
                sys.exit(f"power_groups: {args.table}:{number}: cannot parse the power '{row[5]}'")
            group = group_of(instance, cell, macros)
            power[group] += total * 1e3 + macros.get(cell, 0.0)
            count[group] += 1
    empty = [name for name in names if count[name] == 0]
    if empty:
        sys.exit(f"power_groups: no instance in {', '.join(empty)}")

    total = sum(power.values())
    print(f"{'group':<14} {'instances':>9} {'mW':>8} {'share':>6}")
    for name in names:
        print(f"{name:<14} {count[name]:>9} {power[name]:>8.2f} {100 * power[name] / total:>5.1f}%")
    print(f"{'total':<14} {sum(count.values()):>9} {total:>8.2f}")
    if args.total_mw is not None and abs(total - args.total_mw) > 0.01:
        sys.exit(f"power_groups: the groups add up to {total:.3f} mW, not sign-off's {args.total_mw:.3f} mW")


if __name__ == "__main__":
    main()
