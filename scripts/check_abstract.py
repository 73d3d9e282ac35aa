#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SHOWN = 20
SHAPES_SHOWN = 3
SUPPLY_USES = ("POWER", "GROUND")
HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")


class ParseError(Exception):
    pass


# tokens
class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.words = []
        for number, line in enumerate(text.splitlines(), 1):
            for word in line.replace(";", " ; ").split():
                if word.startswith("#"):
                    break
                self.words.append((word, number))
        self.position = 0
        self.blocks = []

    def at_end(self):
        return self.position >= len(self.words)

    def line(self):
        return self.words[max(self.position - 1, 0)][1] if self.words else 0

    def take(self):
        if self.at_end():
            inside = f" inside {' '.join(self.blocks)}" if self.blocks else ""
            raise ParseError(f"{self.path}: the file ends{inside}, the block is not terminated")
        word = self.words[self.position][0]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def fail(self, text):
        raise ParseError(f"{self.path}:{self.line()}: {text}")

    def unparsed(self, word):
        where = f" in {' '.join(self.blocks)}" if self.blocks else ""
        self.fail(f"unparsed statement {word}{where}")

    def number(self, word):
        try:
            value = Decimal(word)
        except InvalidOperation:
            self.fail(f"{word} is not a number")
        if not value.is_finite():
            self.fail(f"{word} is not a number")
        return value

    def close(self, name):
        if name is not None and self.take() != name:
            self.fail(f"END {self.words[self.position - 1][0]} closes {self.blocks[-1]}")
        self.blocks.pop()


def text_of(value):
    if isinstance(value, Decimal):
        return format(value.normalize(), "f")
    if isinstance(value, tuple):
        return " ".join(text_of(part) for part in value)
    return "none" if value is None else str(value)


# geometry of a port or of the obstructions
def read_geometry(tokens):
    shapes = []
    layer = None
    while True:
        word = tokens.take()
        if word == "END":
            return shapes
        if word == "LAYER":
            words = tokens.statement()
            if len(words) != 1:
                tokens.fail(f"LAYER {' '.join(words)}: only a layer name is understood")
            layer = words[0]
        elif word in ("RECT", "POLYGON", "VIA"):
            words = tokens.statement()
            mask = None
            if words[:1] == ["MASK"]:
                if len(words) < 2:
                    tokens.fail(f"{word} MASK without a number")
                mask = words[1]
                words = words[2:]
            if word == "VIA":
                if len(words) != 3:
                    tokens.fail(f"VIA {' '.join(words)}: expected a point and a via name")
                shapes.append((layer, word, mask, (tokens.number(words[0]), tokens.number(words[1]), words[2])))
                continue
            if layer is None:
                tokens.fail(f"{word} before any LAYER")
            points = [tokens.number(value) for value in words]
            if word == "RECT":
                if len(points) != 4:
                    tokens.fail(f"RECT with {len(points)} numbers")
                x1, y1, x2, y2 = points
                points = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            elif len(points) < 6 or len(points) % 2:
                tokens.fail(f"POLYGON with {len(points)} numbers")
            shapes.append((layer, word, mask, tuple(points)))
        elif word == "CLASS" and tokens.blocks[-1] == "PORT":
            tokens.statement()
        else:
            tokens.unparsed(word)


def shape_text(shape):
    layer, kind, mask, points = shape
    mask_text = f" MASK {mask}" if mask else ""
    return f"{layer} {kind}{mask_text} {text_of(points)}"


# pin
def read_pin(tokens):
    name = tokens.take()
    tokens.blocks.append(f"PIN {name}")
    pin = {"DIRECTION": None, "USE": "SIGNAL", "SHAPE": None, "shapes": Counter(), "ports": 0}
    while True:
        word = tokens.take()
        if word == "END":
            tokens.close(name)
            break
        if word in ("DIRECTION", "USE", "SHAPE"):
            words = tokens.statement()
            if not words:
                tokens.fail(f"{word} without a value")
            pin[word] = " ".join(words)
        elif word == "PORT":
            tokens.blocks.append("PORT")
            pin["shapes"].update(read_geometry(tokens))
            tokens.close(None)
            pin["ports"] += 1
        else:
            tokens.unparsed(word)
    if not pin["ports"]:
        tokens.fail(f"pin {name} has no PORT")
    return name, pin


# macro
def read_macro(tokens):
    name = tokens.take()
    tokens.blocks.append(f"MACRO {name}")
    macro = {"name": name, "CLASS": None, "FOREIGN": None, "ORIGIN": (Decimal(0), Decimal(0)), "SIZE": None,
             "SYMMETRY": None, "SITE": None, "pins": {}}
    while True:
        word = tokens.take()
        if word == "END":
            tokens.close(name)
            break
        if word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            macro[word] = " ".join(tokens.statement())
        elif word == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                tokens.fail(f"ORIGIN {' '.join(words)}: expected two numbers")
            macro["ORIGIN"] = tuple(tokens.number(value) for value in words)
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail(f"SIZE {' '.join(words)}: expected width BY height")
            macro["SIZE"] = (tokens.number(words[0]), tokens.number(words[2]))
        elif word == "PIN":
            pin_name, pin = read_pin(tokens)
            if pin_name in macro["pins"]:
                tokens.fail(f"a second PIN {pin_name}")
            macro["pins"][pin_name] = pin
        elif word == "OBS":
            tokens.blocks.append("OBS")
            read_geometry(tokens)
            tokens.close(None)
        else:
            tokens.unparsed(word)
    return macro


# file
def read_abstract(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"cannot read {path}: {error}")
    tokens = Tokens(path, text)
    macros = []
    finished = False
    while not tokens.at_end():
        word = tokens.take()
        if word in HEADER_STATEMENTS:
            tokens.statement()
        elif word == "UNITS":
            tokens.blocks.append("UNITS")
            while True:
                word = tokens.take()
                if word == "END":
                    tokens.close("UNITS")
                    break
                tokens.statement()
        elif word == "MACRO":
            macros.append(read_macro(tokens))
        elif word == "END":
            if tokens.take() != "LIBRARY":
                tokens.fail(f"END {tokens.words[tokens.position - 1][0]} outside any block")
            finished = True
            break
        else:
            tokens.unparsed(word)
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} MACRO statements, expected one")
    if not finished:
        raise ParseError(f"{path}: no END LIBRARY, the file may be truncated")
    macro = macros[0]
    if macro["SIZE"] is None:
        raise ParseError(f"{path}: MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise ParseError(f"{path}: MACRO {macro['name']} has no pins")
    if not any(pin["USE"] in SUPPLY_USES for pin in macro["pins"].values()):
        raise ParseError(f"{path}: MACRO {macro['name']} has no supply pin (USE POWER or GROUND)")
    return macro


# comparison
def shapes_text(shapes):
    listed = sorted(shapes.elements(), key=shape_text)
    if not listed:
        return "none"
    text = ", ".join(shape_text(shape) for shape in listed[:SHAPES_SHOWN])
    if len(listed) > SHAPES_SHOWN:
        text += f" and {len(listed) - SHAPES_SHOWN} more"
    return text


def compare(reference, grade):
    differences = []
    for field in ("name", "CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        if reference[field] != grade[field]:
            differences.append(("macro", field, text_of(reference[field]), text_of(grade[field])))

    names = list(reference["pins"]) + [name for name in grade["pins"] if name not in reference["pins"]]
    for name in names:
        ours = reference["pins"].get(name)
        theirs = grade["pins"].get(name)
        if ours is None or theirs is None:
            differences.append((name, "pin", "present" if ours else "missing", "present" if theirs else "missing"))
            continue
        for field in ("DIRECTION", "USE", "SHAPE"):
            if ours[field] != theirs[field]:
                differences.append((name, field, text_of(ours[field]), text_of(theirs[field])))
        if ours["shapes"] != theirs["shapes"]:
            differences.append((name, "shapes", shapes_text(ours["shapes"] - theirs["shapes"]),
                                shapes_text(theirs["shapes"] - ours["shapes"])))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare the abstract of a grade with the reference abstract.")
    parser.add_argument("--reference", required=True, help="abstract LEF of the reference block")
    parser.add_argument("--grade", required=True, help="abstract LEF of the grade")
    arguments = parser.parse_args()

    macros = []
    for path in (arguments.reference, arguments.grade):
        try:
            macros.append(read_abstract(path))
        except ParseError as error:
            print(f"FAIL  input: ParseError: {error}")
    if len(macros) != 2:
        return 1
    reference, grade = macros

    differences = compare(reference, grade)
    if differences:
        for pin, field, ours, theirs in differences[:SHOWN]:
            print(f"      {pin} {field}: reference {ours}; grade {theirs}")
        if len(differences) > SHOWN:
            print(f"      and {len(differences) - SHOWN} more differences")
        count = f"{len(differences)} difference{'s' if len(differences) > 1 else ''}"
        print(f"FAIL  abstract: {count} between {arguments.reference} and {arguments.grade}")
        return 1

    supply = sorted(name for name, pin in reference["pins"].items() if pin["USE"] in SUPPLY_USES)
    shapes = sum(sum(pin["shapes"].values()) for pin in reference["pins"].values())
    width, height = reference["SIZE"]
    print(f"ok    abstract: {len(reference['pins'])} pins and {shapes} port shapes agree, "
          f"supply pins {' '.join(supply)}, size {text_of(width)} x {text_of(height)} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
