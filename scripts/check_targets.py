#!/usr/bin/env python3
"""Targets that the sign-off command does not measure: SLVT share of the netlist."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL))\s+\S+\s*\(")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def slvt_share(path):
    counts = {"L": 0, "R": 0, "SL": 0}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match or match.group(1).startswith(PHYSICAL):
                continue
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        raise ValueError(f"{path}: no standard cell found")
    return counts, 100.0 * counts["SL"] / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slvt-max", type=float, default=35.0)
    args = parser.parse_args()
    try:
        counts, share = slvt_share(args.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL  targets: {error}")
        return 1
    total = sum(counts.values())
    verdict = "ok  " if share <= args.slvt_max else "FAIL"
    print(f"{verdict}  slvt: {counts['SL']} of {total} logic cells, {share:.1f}% (limit {args.slvt_max:.0f}%)")
    print(f"      vt: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    return 0 if verdict == "ok  " else 1


if __name__ == "__main__":
    sys.exit(main())
