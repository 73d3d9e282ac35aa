#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
LIBERTY_TOLERANCE = 0.01
LIBERTY_FLOOR = 0.5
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


def read_text(path):
    if not os.path.isfile(path):
        raise ParseError(f"missing {path}")
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise ParseError(f"{path} is empty")
    return text


# lef
def read_lef(path):
    text = read_text(path)
    macro = {"header": text.splitlines()[0], "name": None, "size": None, "pins": {}, "obstructions": set()}
    pin = None
    in_obstruction = False
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            if macro["name"] is not None:
                raise ParseError(f"{path}:{number}: a second MACRO {words[1]}")
            macro["name"] = words[1]
        elif key == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "layers": set()}
            macro["pins"][words[1]] = pin
        elif key in ("DIRECTION", "USE") and pin is not None:
            pin[key.lower()] = words[1]
        elif key == "LAYER":
            if in_obstruction:
                macro["obstructions"].add(words[1])
            elif pin is not None:
                pin["layers"].add(words[1])
            else:
                raise ParseError(f"{path}:{number}: LAYER outside a pin or an obstruction")
        elif key == "OBS":
            in_obstruction = True
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif key == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
    if macro["name"] is None or macro["size"] is None:
        raise ParseError(f"{path}: no MACRO with a SIZE")
    return macro


# liberty
def liberty_groups(text, path):
    stack = []
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        match = re.match(r'^([A-Za-z_]+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', stripped)
        if match:
            stack.append((match.group(1), match.group(2)))
            yield "open", stack, number, None
            continue
        if stripped == "}":
            if not stack:
                raise ParseError(f"{path}:{number}: unbalanced brace")
            yield "close", stack, number, None
            stack.pop()
            continue
        match = re.match(r'^([A-Za-z_]+)\s*:\s*"?([^";]*)"?\s*;$', stripped)
        if match:
            yield "attribute", stack, number, (match.group(1), match.group(2))
    if stack:
        raise ParseError(f"{path}: {len(stack)} groups left open")


def read_liberty(path):
    text = read_text(path)
    library = {"header": text.splitlines()[0], "name": None, "cells": [], "pins": {}, "arcs": Counter(),
               "conditions": {}}
    timing = None
    for event, stack, number, value in liberty_groups(text, path):
        kinds = [kind for kind, _ in stack]
        if event == "open":
            kind, name = stack[-1]
            if kind == "library":
                library["name"] = name
            elif kind == "cell":
                library["cells"].append(name)
            elif kind == "pin" and "cell" in kinds:
                library["pins"][name] = {"direction": None, "clock": False}
            elif kind == "timing":
                timing = {"related_pin": None, "timing_type": "combinational"}
        elif event == "close":
            kind, name = stack[-1]
            if kind == "timing":
                pin = next((name for kind, name in reversed(stack) if kind == "pin"), None)
                library["arcs"][(pin, timing["related_pin"], timing["timing_type"])] += 1
                timing = None
        else:
            key, content = value
            if kinds == ["library"] and key in ("nom_process", "nom_temperature", "nom_voltage", "time_unit"):
                library["conditions"][key] = content
            elif kinds and kinds[-1] == "pin" and key == "direction":
                library["pins"][stack[-1][1]]["direction"] = content
            elif kinds and kinds[-1] == "pin" and key == "clock":
                library["pins"][stack[-1][1]]["clock"] = content == "true"
            elif timing is not None and kinds[-1] == "timing" and key in timing:
                timing[key] = content
    if len(library["cells"]) != 1:
        raise ParseError(f"{path}: {len(library['cells'])} cells, expected one")
    return library


# verilog
def read_ports(path):
    text = read_text(path)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ParseError(f"{path}: no module")
    ports = {}
    for direction, high, low, names in re.findall(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                  module.group(3)):
        for name in names.replace(",", " ").split():
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ParseError(f"{path}: no ports")
    return module.group(1), ports


# comparison of two runs
def liberty_tokens(text):
    return re.findall(r'[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?|[A-Za-z_][\w\[\]./]*|\S', text)


def compare_liberty(first, second):
    left = liberty_tokens(read_text(first))
    right = liberty_tokens(read_text(second))
    if len(left) != len(right):
        return [f"{len(left)} tokens against {len(right)}"], 0.0
    differences = []
    largest = 0.0
    for one, other in zip(left, right):
        if one == other:
            continue
        if NUMBER.match(one) and NUMBER.match(other):
            a, b = float(one), float(other)
            gap = abs(a - b)
            scale = max(abs(a), abs(b))
            if scale:
                largest = max(largest, gap / scale)
            if gap <= LIBERTY_FLOOR or gap <= LIBERTY_TOLERANCE * scale:
                continue
        differences.append(f"{one} against {other}")
    return differences, largest


def same_bytes(first, second):
    if not (os.path.isfile(first) and os.path.isfile(second)):
        raise ParseError(f"missing {first if not os.path.isfile(first) else second}")
    with open(first, "rb") as one, open(second, "rb") as other:
        while True:
            left = one.read(1 << 20)
            right = other.read(1 << 20)
            if left != right:
                return False
            if not left:
                return True


# checks
def check_views(checks, directory, name, corners):
    def path(suffix):
        return os.path.join(directory, name + suffix)

    lef = read_lef(path(".lef"))
    module, ports = read_ports(path(".v"))
    libraries = {corner: read_liberty(path(f"_{corner}.lib")) for corner in corners}

    checks.expect(lef["header"].startswith("# Generated by"), f"lef: first line says it is generated: {lef['header'][:70]}")
    checks.expect(lef["name"] == name and module == name, f"lef: macro {lef['name']}, netlist module {module}")
    signal = {pin: entry for pin, entry in lef["pins"].items() if entry["use"] not in ("POWER", "GROUND")}
    supply = sorted(pin for pin, entry in lef["pins"].items() if entry["use"] in ("POWER", "GROUND"))
    directions = Counter(entry["direction"] for entry in signal.values())
    layers = Counter(layer for entry in signal.values() for layer in entry["layers"])
    print(f"      lef: {lef['size'][0]:g} x {lef['size'][1]:g} um, {len(signal)} signal pins "
          f"({', '.join(f'{count} {kind.lower()}' for kind, count in sorted(directions.items()))}), "
          f"on {', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}; "
          f"supply pins {' '.join(supply)} on {' '.join(sorted(set().union(*(lef['pins'][pin]['layers'] for pin in supply))))}")
    print(f"      lef: obstructions on {' '.join(sorted(lef['obstructions']))}")
    checks.expect(supply == ["VDD", "VSS"] and bool(lef["obstructions"]),
                  f"lef: supply pins {' '.join(supply) or 'none'} and {len(lef['obstructions'])} obstructed layers")
    mismatched = sorted(pin for pin in set(signal) | set(ports)
                        if (signal.get(pin) or {}).get("direction", "").lower() != ports.get(pin))
    checks.expect(not mismatched, f"lef: {len(signal)} signal pins match the netlist's {len(ports)} ports "
                  f"in name and direction", mismatched)

    reference = None
    for corner, library in libraries.items():
        label = f"liberty {corner}"
        checks.expect(library["header"].startswith("/* Generated by"),
                      f"{label}: first line says it is generated: {library['header'][:70]}")
        checks.expect(library["cells"] == [name], f"{label}: library {library['name']}, cell {library['cells'][0]}")
        mismatched = sorted(pin for pin in set(library["pins"]) | set(ports)
                            if (library["pins"].get(pin) or {}).get("direction") != ports.get(pin))
        checks.expect(not mismatched, f"{label}: {len(library['pins'])} pins match the netlist's ports", mismatched)
        kinds = Counter()
        for (pin, related, kind), count in library["arcs"].items():
            kinds[kind] += count
        clocks = sorted(pin for pin, entry in library["pins"].items() if entry["clock"])
        constrained = {pin for pin, _, kind in library["arcs"] if kind.startswith(("setup", "hold"))}
        driven = {pin for pin, _, kind in library["arcs"] if kind in ("rising_edge", "falling_edge", "combinational")}
        inputs = [pin for pin in library["pins"] if ports.get(pin) == "input" and pin not in clocks]
        outputs = [pin for pin in library["pins"] if ports.get(pin) == "output"]
        conditions = library["conditions"]
        print(f"      {label}: {conditions.get('nom_voltage')} V, {conditions.get('nom_temperature')} C, "
              f"time unit {conditions.get('time_unit')}; clocks {' '.join(clocks)}")
        print(f"      {label}: {sum(kinds.values())} arcs: "
              + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
        print(f"      {label}: {len(constrained)} of {len(inputs)} data inputs with setup or hold checks, "
              f"{len(driven)} of {len(outputs)} outputs with clock-to-output or combinational arcs")
        checks.expect(bool(clocks) and bool(constrained) and bool(driven),
                      f"{label}: clock pins, input checks and output arcs present")
        arcs = set(library["arcs"])
        if reference is None:
            reference = (corner, arcs)
        else:
            differing = sorted(str(arc) for arc in arcs ^ reference[1])
            checks.expect(not differing, f"{label}: the same {len(arcs)} arcs as {reference[0]}", differing)
    if len(libraries) > 1:
        conditions_seen = [(corner, entry["conditions"].get("nom_voltage"), entry["conditions"].get("nom_temperature"))
                           for corner, entry in libraries.items()]
        distinct = {(voltage, temperature) for _, voltage, temperature in conditions_seen}
        checks.expect(len(distinct) == len(libraries),
                      "liberty: each corner has its own conditions: "
                      + ", ".join(f"{corner} {voltage} V {temperature} C" for corner, voltage, temperature in conditions_seen))


def check_repeat(checks, directory, other, name, corners):
    def path(base, suffix):
        return os.path.join(base, name + suffix)

    checks.expect(same_bytes(path(directory, ".lef"), path(other, ".lef")), "repeat: the abstract is byte-identical")
    for corner in corners:
        first, second = path(directory, f"_{corner}.lib"), path(other, f"_{corner}.lib")
        identical = same_bytes(first, second)
        differences, largest = compare_liberty(first, second)
        checks.expect(not differences, f"repeat: {corner} model {'byte-identical' if identical else 'differs'}, "
                      f"largest relative difference {100 * largest:.3f}%, "
                      f"{len(differences)} figures beyond 1% and 0.5", differences)
    for suffix in [".v", "_pg.v"] + [f"_{corner}.spef" for corner in corners]:
        identical = same_bytes(path(directory, suffix), path(other, suffix))
        print(f"      repeat: {name}{suffix} {'byte-identical' if identical else 'differs'}")
    for written in sorted(glob.glob(path(directory, "_*.sdc"))):
        suffix = written[len(path(directory, "")):]
        identical = same_bytes(written, path(other, suffix))
        print(f"      repeat: {name}{suffix} {'byte-identical' if identical else 'differs'}")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views and sum up what they hold.")
    parser.add_argument("--dir", required=True, help="folder of the hand-off views")
    parser.add_argument("--name", required=True, help="design name, the stem of every view")
    parser.add_argument("--corners", required=True, help="corner names, separated by spaces")
    parser.add_argument("--repeat", help="folder of a second run, to be compared with the first")
    arguments = parser.parse_args()

    checks = Checks()
    corners = arguments.corners.split()
    try:
        if not corners:
            raise ParseError("no corners given")
        check_views(checks, arguments.dir, arguments.name, corners)
        if arguments.repeat:
            check_repeat(checks, arguments.dir, arguments.repeat, arguments.name, corners)
    except (ParseError, OSError, ValueError, IndexError) as error:
        checks.expect(False, f"input: {type(error).__name__}: {error}")

    print(f"views: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
