#!/usr/bin/env python3
# usage: abstract_compare.py BASE.lef REVISION.lef
#        abstract_compare.py --write-pins ABSTRACT.lef > PINS.txt
# BASE may also be such a table of an abstract's outline and pins, which stands for the abstract of a release.
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
SHOWN = 5


class LefError(Exception):
    pass


def number(word):
    try:
        return format(Decimal(word).normalize(), "f")
    except InvalidOperation:
        return word


class Words:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as lef:
            for line_number, line in enumerate(lef, 1):
                line = line.split("#", 1)[0]
                self.words += [(line_number, word) for word in line.replace(";", " ; ").split()]
        self.position = 0

    def where(self):
        line_number = self.words[min(self.position, len(self.words)) - 1][0] if self.words else 0
        return f"{self.path}:{line_number}"

    def next(self, end_allowed=False):
        if self.position == len(self.words):
            if end_allowed:
                return None
            raise LefError(f"{self.path}: ends early")
        self.position += 1
        return self.words[self.position - 1][1]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def fail(self, text):
        raise LefError(f"{self.where()}: {text}")


def read_port(words):
    shapes = []
    layer = None
    while (word := words.next()) != "END":
        fields = words.statement()
        if word == "LAYER":
            layer = fields[0]
        elif word in ("RECT", "POLYGON", "VIA"):
            mask = []
            if fields[:1] == ["MASK"]:
                mask, fields = fields[:2], fields[2:]
            values = [number(field) for field in fields]
            if word == "RECT":
                if len(values) != 4:
                    words.fail("a RECT needs four coordinates")
                x = sorted(values[0::2], key=Decimal)
                y = sorted(values[1::2], key=Decimal)
                values = [x[0], y[0], x[1], y[1]]
            shapes.append(" ".join([layer or "-", word] + mask + values))
        elif word not in ("CLASS", "WIDTH"):
            words.fail(f"unknown port statement {word}")
    return sorted(shapes)


def read_pin(words, name):
    pin = {"DIRECTION": "", "USE": "", "SHAPE": "", "ports": []}
    while (word := words.next()) != "END":
        if word == "PORT":
            pin["ports"].append(read_port(words))
        elif word in ("DIRECTION", "USE", "SHAPE"):
            pin[word] = " ".join(words.statement())
        elif word.startswith("ANTENNA") or word == "PROPERTY":
            words.statement()
        else:
            words.fail(f"unknown statement {word} in pin {name}")
    if words.next() != name:
        words.fail(f"pin {name} ends under another name")
    pin["ports"].sort()
    return pin


def read_macro(words, name):
    macro = {"outline": {}, "pins": {}}
    while (word := words.next()) != "END":
        if word in OUTLINE:
            macro["outline"][word] = " ".join(number(field) for field in words.statement())
        elif word == "PIN":
            pin = words.next()
            macro["pins"][pin] = read_pin(words, pin)
        elif word == "OBS":
            while words.next() != "END":
                words.statement()
        elif word == "PROPERTY":
            words.statement()
        else:
            words.fail(f"unknown statement {word} in macro {name}")
    if words.next() != name:
        words.fail(f"macro {name} ends under another name")
    return macro


def read_abstract(path):
    words = Words(path)
    macros = {}
    while (word := words.next(end_allowed=True)) is not None:
        if word == "MACRO":
            name = words.next()
            macros[name] = read_macro(words, name)
        elif word == "UNITS":
            while words.next() != "END":
                words.statement()
            if words.next() != "UNITS":
                words.fail("UNITS ends under another name")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            words.statement()
        elif word == "END":
            if words.next() != "LIBRARY":
                words.fail("END without LIBRARY")
        else:
            words.fail(f"unknown statement {word}")
    if not macros:
        raise LefError(f"{path}: no macro")
    return macros


def compare_pin(name, base, revision):
    faults = []
    for key in ("DIRECTION", "USE", "SHAPE"):
        if base[key] != revision[key]:
            faults.append(f"pin {name}: {key} {revision[key] or 'none'}, in the base {base[key] or 'none'}")
    if base["ports"] != revision["ports"]:
        base_shapes = Counter(shape for port in base["ports"] for shape in port)
        shapes = Counter(shape for port in revision["ports"] for shape in port)
        gone = sorted((base_shapes - shapes).elements())
        added = sorted((shapes - base_shapes).elements())
        if gone or added:
            faults.append(f"pin {name}: shapes {added[:SHOWN]} in place of {gone[:SHOWN]}")
        else:
            faults.append(f"pin {name}: the same shapes in {len(revision['ports'])} ports, in the base "
                          f"{len(base['ports'])}")
    return faults


def compare(base, revision):
    faults = []
    for name in sorted(set(base) ^ set(revision)):
        faults.append(f"macro {name} is only in the {'base' if name in base else 'revision'}")
    for name in sorted(set(base) & set(revision)):
        for key in OUTLINE:
            was = base[name]["outline"].get(key, "none")
            now = revision[name]["outline"].get(key, "none")
            if was != now:
                faults.append(f"macro {name}: {key} {now}, in the base {was}")
        base_pins = base[name]["pins"]
        pins = revision[name]["pins"]
        if not base_pins:
            faults.append(f"macro {name}: the base has no pins")
        for pin in sorted(set(base_pins) - set(pins)):
            faults.append(f"pin {pin} of the base is missing")
        for pin in sorted(set(pins) - set(base_pins)):
            faults.append(f"pin {pin} is not in the base")
        for pin in sorted(set(base_pins) & set(pins)):
            faults += compare_pin(pin, base_pins[pin], pins[pin])
    return faults


PIN_TABLE = "# abstract outline and pins"


def write_pins(macros):
    lines = [PIN_TABLE]
    for name, macro in sorted(macros.items()):
        for key, value in sorted(macro["outline"].items()):
            lines.append(f"macro {name} {key} {value}")
        for pin_name, pin in sorted(macro["pins"].items()):
            lines.append(f"pin {name} {pin_name} {pin['DIRECTION'] or '-'} | {pin['USE'] or '-'} | {pin['SHAPE'] or '-'}")
            for index, port in enumerate(pin["ports"]):
                for shape in port:
                    lines.append(f"shape {name} {pin_name} {index} {shape}")
    return "\n".join(lines) + "\n"


def read_pins(path):
    """A table of write_pins, read back into the form of read_abstract."""
    macros = {}
    with open(path) as table:
        lines = [line.rstrip("\n") for line in table if not line.startswith("# generated")]
    if not lines or lines[0] != PIN_TABLE:
        raise LefError(f"{path}: not a table of abstract pins")
    for number_, line in enumerate(lines[1:], 2):
        words = line.split(" ")
        if len(words) < 4:
            raise LefError(f"{path}:{number_}: unread line")
        kind, name = words[0], words[1]
        macro = macros.setdefault(name, {"outline": {}, "pins": {}})
        if kind == "macro":
            macro["outline"][words[2]] = " ".join(words[3:])
        elif kind == "pin":
            fields = " ".join(words[3:]).split(" | ")
            if len(fields) != 3:
                raise LefError(f"{path}:{number_}: unread pin line")
            fields = ["" if field == "-" else field for field in fields]
            macro["pins"][words[2]] = {"DIRECTION": fields[0], "USE": fields[1], "SHAPE": fields[2], "ports": []}
        elif kind == "shape":
            ports = macro["pins"][words[2]]["ports"]
            index = int(words[3])
            while len(ports) <= index:
                ports.append([])
            ports[index].append(" ".join(words[4:]))
        else:
            raise LefError(f"{path}:{number_}: unread line")
    for macro in macros.values():
        for pin in macro["pins"].values():
            pin["ports"] = sorted(sorted(port) for port in pin["ports"])
    return macros


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--write-pins":
        try:
            sys.stdout.write(write_pins(read_abstract(sys.argv[2])))
        except (LefError, OSError) as error:
            sys.exit(f"FAIL abstract: {error}")
        return 0
    if len(sys.argv) != 3:
        sys.exit("usage: abstract_compare.py BASE.lef REVISION.lef")
    try:
        with open(sys.argv[1]) as first:
            head = [first.readline() for _ in range(2)]
        is_table = any(line.rstrip("\n") == PIN_TABLE for line in head)
        base = read_pins(sys.argv[1]) if is_table else read_abstract(sys.argv[1])
        revision = read_abstract(sys.argv[2])
    except (LefError, OSError) as error:
        print(f"FAIL abstract: {error}")
        return 1
    faults = compare(base, revision)
    for fault in faults[:20]:
        print(f"FAIL abstract: {fault}")
    if faults:
        print(f"FAIL abstract compare: {len(faults)} differences from {sys.argv[1]}")
        return 1
    pins = sum(len(macro["pins"]) for macro in revision.values())
    shapes = sum(len(port) for macro in revision.values() for pin in macro["pins"].values() for port in pin["ports"])
    print(f"PASS abstract compare: outline and {pins} pins with {shapes} shapes as in {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
