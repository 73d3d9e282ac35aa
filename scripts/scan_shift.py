#!/usr/bin/env python3
import argparse
import re
import sys

CLOCKS = ("clk", "apb_pclk")
INVERT = str.maketrans("01", "10")


class ParseError(Exception):
    pass


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ParseError(f"chain report: {error}")
    chains = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+) (\S+) (\d+) (\S+) (\S+)", line.strip())
        if not match:
            raise ParseError(f"chain report line {number}: unparsed: {line}")
        index = int(match.group(1))
        if index in chains:
            raise ParseError(f"chain report line {number}: chain {index} given twice")
        chains[index] = {"clock": match.group(2), "length": int(match.group(3)),
                         "first": match.group(4), "last": match.group(5)}
    if not chains:
        raise ParseError("chain report: no chains")
    return chains


def count_flops(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ParseError(f"netlist: {error}")
    return len(re.findall(r"^\s*(?:SDF|DFF)\w*_ASAP7_75t_\w+\s", text, re.MULTILINE))


def read_log(path):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        raise ParseError(f"simulation log: {error}")
    chains = {}
    settings = {}
    for line in lines:
        if not line.startswith("scan_shift "):
            continue
        match = re.fullmatch(r"scan_shift chain (\d+) (clock|in|out) (\S+)", line)
        if match:
            chains.setdefault(int(match.group(1)), {})[match.group(2)] = match.group(3)
            continue
        match = re.fullmatch(r"scan_shift (cycles|window) (\d+)", line)
        if match:
            settings[match.group(1)] = int(match.group(2))
            continue
        raise ParseError(f"simulation log: unparsed: {line}")
    for name in ("cycles", "window"):
        if name not in settings:
            raise ParseError(f"simulation log: no '{name}' line, the run did not finish")
    for index, chain in chains.items():
        for key in ("clock", "in", "out"):
            if key not in chain:
                raise ParseError(f"simulation log: chain {index} has no '{key}' line")
        for key in ("in", "out"):
            # the testbench prints the last cycle first
            chain[key] = chain[key][::-1].lower()
            if len(chain[key]) != settings["cycles"]:
                raise ParseError(f"simulation log: chain {index} {key} has {len(chain[key])} bits")
        if not re.fullmatch(r"[01]+", chain["in"]):
            raise ParseError(f"simulation log: chain {index} was driven with unknown bits")
    return chains, settings


# The shifted data leaves a chain of n stages after n falling edges, inverted
# when n is odd. Every later sample must be known and match.
def match_length(driven, seen, window):
    cycles = len(driven)
    inverted = driven.translate(INVERT)
    exact = []
    wrong_polarity = []
    best = None
    for length in range(1, window + 1):
        tail = seen[length:]
        expected = inverted if length % 2 else driven
        other = driven if length % 2 else inverted
        if tail == expected[:cycles - length]:
            exact.append(length)
        elif tail == other[:cycles - length]:
            wrong_polarity.append(length)
        else:
            misses = sum(1 for got, want in zip(tail, expected) if got != want)
            if best is None or misses < best[1]:
                best = (length, misses)
    return exact, wrong_polarity, best


def options(arguments):
    chains = read_report(arguments.report)
    mask = 0
    for index, chain in chains.items():
        if chain["clock"] == "apb_pclk":
            mask |= 1 << index
    with open(arguments.out, "w") as out:
        out.write(f"+apb_chains={mask:x}\n")
    print(f"scan_shift: {len(chains)} chains in the report, apb_pclk chains {mask:#x}")
    return 0


def check(arguments):
    failed = 0
    passed = 0

    def expect(condition, text):
        nonlocal failed, passed
        if condition:
            passed += 1
            print(f"ok    {text}")
        else:
            failed += 1
            print(f"FAIL  {text}")

    report = read_report(arguments.report)
    chains, settings = read_log(arguments.log)
    window = settings["window"]

    expect(len(report) == arguments.chains, f"{len(report)} chains in the report, {arguments.chains} expected")
    expect(sorted(report) == list(range(len(report))),
           f"chain ports numbered 0 to {len(report) - 1}")
    longest = max(chain["length"] for chain in report.values())
    expect(longest <= arguments.max_length, f"longest chain {longest}, at most {arguments.max_length}")
    expect(arguments.max_length < window, f"shifted window {window} longer than {arguments.max_length}")
    flops = count_flops(arguments.netlist)
    stitched = sum(chain["length"] for chain in report.values())
    expect(stitched == flops, f"{stitched} flops on chains, {flops} in the netlist")
    extra = sorted(set(chains) - set(report))
    expect(not extra, f"no simulated chain outside the report{': ' + str(extra) if extra else ''}")

    print()
    print(f"{'chain':>5}  {'clock':<8}  {'report':>6}  {'measured':>8}  {'output':<8}  result")
    rows = []
    for index in sorted(report):
        entry = report[index]
        problems = []
        measured = "-"
        polarity = "-"
        if entry["clock"] not in CLOCKS:
            problems.append(f"clock {entry['clock']} is not one of {', '.join(CLOCKS)}")
        chain = chains.get(index)
        if chain is None:
            problems.append("not in the simulation log")
        else:
            if chain["clock"] != entry["clock"]:
                problems.append(f"shifted on {chain['clock']}, report says {entry['clock']}")
            exact, wrong_polarity, best = match_length(chain["in"], chain["out"], window)
            if len(exact) == 1:
                measured = str(exact[0])
                polarity = "inverted" if exact[0] % 2 else "true"
                if exact[0] != entry["length"]:
                    problems.append(f"measured {exact[0]} stages, report says {entry['length']}")
                if exact[0] > arguments.max_length:
                    problems.append(f"longer than {arguments.max_length}")
            elif len(exact) > 1:
                problems.append(f"lengths {exact[:4]} all match, the pattern does not decide")
            elif wrong_polarity:
                measured = str(wrong_polarity[0])
                polarity = "wrong"
                problems.append(f"data arrives after {wrong_polarity[0]} stages with the wrong polarity")
            else:
                known = re.search(r"[01]", chain["out"])
                unknown = chain["out"][window:].count("x") + chain["out"][window:].count("z")
                problems.append(f"no length up to {window} matches (closest {best[0]} with {best[1]} misses, "
                                f"first known output at cycle {known.start() if known else 'never'}, "
                                f"{unknown} unknown samples after cycle {window})")
        print(f"{index:>5}  {entry['clock']:<8}  {entry['length']:>6}  {measured:>8}  {polarity:<8}  "
              f"{'ok' if not problems else 'FAIL'}")
        rows.append((index, problems))

    print()
    for index, problems in rows:
        expect(not problems, f"chain {index}: {'; '.join(problems) if problems else 'shifts through'}")

    print(f"scan_shift: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift run of the placed netlist: options and check.")
    commands = parser.add_subparsers(dest="command", required=True)
    plusargs = commands.add_parser("options", help="write the testbench options for the chain report")
    plusargs.add_argument("--report", required=True)
    plusargs.add_argument("--out", required=True)
    result = commands.add_parser("check", help="check the shift run against the chain report")
    result.add_argument("--report", required=True)
    result.add_argument("--log", required=True)
    result.add_argument("--netlist", required=True)
    result.add_argument("--chains", type=int, required=True)
    result.add_argument("--max-length", type=int, required=True)
    arguments = parser.parse_args()
    try:
        return options(arguments) if arguments.command == "options" else check(arguments)
    except ParseError as error:
        print(f"FAIL  {error}")
        print("scan_shift: 0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
