#!/usr/bin/env python3
"""Targets that the sign-off command does not measure: SLVT share of the netlist, banned cells."""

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


def read_banned(path):
    banned = set()
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#") or not line.strip() or line.split()[0] == "cell":
                continue
            name = line.split()[0]
            if not re.fullmatch(r"[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM)", name):
                raise ValueError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            banned.add(name)
    if not banned:
        raise ValueError(f"{path}: names no banned cell")
    return banned


def banned_instances(path, banned):
    found = {}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and match.group(1) in banned:
                found[match.group(1)] = found.get(match.group(1), 0) + 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slvt-max", type=float, default=35.0)
    parser.add_argument("--banned", help="cells that the kit bans, one a line")
    args = parser.parse_args()
    try:
        counts, share = slvt_share(args.netlist)
        banned = read_banned(args.banned) if args.banned else None
        found = banned_instances(args.netlist, banned) if banned else {}
    except (OSError, ValueError) as error:
        print(f"FAIL  targets: {error}")
        return 1
    total = sum(counts.values())
    verdict = "ok  " if share <= args.slvt_max else "FAIL"
    print(f"{verdict}  slvt: {counts['SL']} of {total} logic cells, {share:.1f}% (limit {args.slvt_max:.0f}%)")
    print(f"      vt: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    passed = verdict == "ok  "
    if banned is not None:
        if found:
            passed = False
            listing = ", ".join(f"{name} {count}" for name, count in sorted(found.items()))
            print(f"FAIL  banned: {sum(found.values())} instances of {len(found)} banned cells ({listing})")
        else:
            print(f"ok    banned: none of the {len(banned)} banned cells in the netlist")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
