#!/usr/bin/env python3
"""Compare two LEF abstracts of one macro: outline, pins, pin shapes and obstruction layers.

Usage: compare_lef.py FROZEN.lef ECO.lef
"""

import collections
import decimal
import sys

# statements left out of the comparison
MACRO_IGNORED = {"FOREIGN", "EEQ", "SITE", "DENSITY", "PROPERTY", "FIXEDMASK", "SOURCE", "POWER", "LEQ"}
PIN_IGNORED = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
               "PROPERTY", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
               "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
               "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


class Unreadable(Exception):
    pass


def tokens(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            yield number, word


class Reader:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(path)
        self.line = 0

    def next(self):
        for self.line, word in self.stream:
            return word
        return None

    def fail(self, message):
        raise Unreadable(f"{self.path}, line {self.line}: {message}")

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word is None:
                self.fail("file ends inside a statement")
            if word == ";":
                return words
            words.append(word)

    def geometry(self):
        word = self.next()
        if word is None:
            self.fail("file ends inside a PORT or OBS")
        if word == "END":
            return ["END"]
        return [word] + self.statement()

    def skip_block(self, name):
        while True:
            word = self.next()
            if word is None:
                self.fail(f"file ends inside {name}")
            if word == "END":
                closing = self.next()
                if closing == name:
                    return


def number(reader, text):
    try:
        return decimal.Decimal(text)
    except decimal.InvalidOperation:
        reader.fail(f"{text} is not a number")


def shapes(reader, words, layer, into):
    keyword = words[0]
    if keyword == "LAYER":
        if len(words) < 2:
            reader.fail("LAYER without a name")
        return words[1]
    if keyword in ("WIDTH", "CLASS"):
        return layer
    if keyword in ("RECT", "POLYGON"):
        if layer is None:
            reader.fail(f"{keyword} before any LAYER")
        values = words[1:]
        if values and values[0] == "MASK":
            values = values[2:]
        if values and values[0] == "ITERATE":
            reader.fail("ITERATE is not supported")
        coordinates = tuple(number(reader, value) for value in values)
        if len(coordinates) != 4 if keyword == "RECT" else len(coordinates) % 2 or len(coordinates) < 6:
            reader.fail(f"{keyword} with {len(coordinates)} coordinates")
        if keyword == "RECT":
            x1, y1, x2, y2 = coordinates
            coordinates = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        into[(layer, keyword, coordinates)] += 1
        return layer
    if keyword == "VIA":
        values = words[1:]
        if values and values[0] == "MASK":
            values = values[2:]
        if len(values) != 3:
            reader.fail("VIA without a point and a name")
        into[("via " + values[2], "VIA", (number(reader, values[0]), number(reader, values[1])))] += 1
        return layer
    reader.fail(f"unexpected {keyword}")


def read_pin(reader, name):
    pin = {"DIRECTION": None, "USE": "SIGNAL", "shapes": collections.Counter()}
    while True:
        word = reader.next()
        if word is None:
            reader.fail(f"file ends inside PIN {name}")
        if word == "END":
            closing = reader.next()
            if closing != name:
                reader.fail(f"PIN {name} closed by END {closing}")
            return pin
        if word == "PORT":
            layer = None
            while True:
                words = reader.geometry()
                if words == ["END"]:
                    break
                layer = shapes(reader, words, layer, pin["shapes"])
            continue
        words = [word] + reader.statement()
        if word in ("DIRECTION", "USE"):
            pin[word] = " ".join(words[1:])
        elif word not in PIN_IGNORED:
            reader.fail(f"unexpected {word} in PIN {name}")


def read_macro(reader, name):
    macro = {"name": name, "CLASS": None, "ORIGIN": "0 0", "SIZE": None, "SYMMETRY": "", "pins": {},
             "obs": set()}
    while True:
        word = reader.next()
        if word is None:
            reader.fail(f"file ends inside MACRO {name}")
        if word == "END":
            closing = reader.next()
            if closing != name:
                reader.fail(f"MACRO {name} closed by END {closing}")
            return macro
        if word == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                reader.fail(f"PIN {pin_name} appears twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
            continue
        if word == "OBS":
            layer = None
            obstructions = collections.Counter()
            while True:
                words = reader.geometry()
                if words == ["END"]:
                    break
                layer = shapes(reader, words, layer, obstructions)
                if layer is not None:
                    macro["obs"].add(layer)
            continue
        words = [word] + reader.statement()

        # ORIGIN 0 0 is the default, and numbers compare by value
        if word == "ORIGIN":
            macro["ORIGIN"] = " ".join(str(number(reader, value).normalize()) for value in words[1:])
        elif word == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                reader.fail("SIZE is not 'SIZE x BY y'")
            macro["SIZE"] = f"{number(reader, words[1]).normalize()} BY {number(reader, words[3]).normalize()}"
        elif word == "SYMMETRY":
            macro["SYMMETRY"] = " ".join(sorted(words[1:]))
        elif word == "CLASS":
            macro["CLASS"] = " ".join(words[1:])
        elif word not in MACRO_IGNORED:
            reader.fail(f"unexpected {word} in MACRO {name}")


def read_lef(path):
    reader = Reader(path)
    macros = []
    while True:
        word = reader.next()
        if word is None:
            break
        if word == "MACRO":
            name = reader.next()
            macros.append(read_macro(reader, name))
        elif word == "END":
            reader.next()
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            reader.skip_block(word)
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            reader.skip_block(reader.next())
        else:
            reader.statement()
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, not one")
    return macros[0]


def show(shape):
    layer, kind, coordinates = shape
    return f"{layer} {kind} {' '.join(str(value.normalize()) for value in coordinates)}"


def compare(frozen, eco):
    differences = []
    for key in ("name", "CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
        if frozen[key] != eco[key]:
            label = "MACRO" if key == "name" else key
            differences.append(f"{label}: {frozen[key] or '(none)'} in the first, {eco[key] or '(none)'} in the second")

    for name in sorted(set(frozen["pins"]) - set(eco["pins"])):
        differences.append(f"pin {name}: only in the first")
    for name in sorted(set(eco["pins"]) - set(frozen["pins"])):
        differences.append(f"pin {name}: only in the second")

    for name in sorted(set(frozen["pins"]) & set(eco["pins"])):
        first, second = frozen["pins"][name], eco["pins"][name]
        for key in ("DIRECTION", "USE"):
            if first[key] != second[key]:
                differences.append(f"pin {name}: {key} {first[key]} in the first, {second[key]} in the second")
        for shape in sorted((first["shapes"] - second["shapes"]).elements(), key=show):
            differences.append(f"pin {name}: shape {show(shape)} only in the first")
        for shape in sorted((second["shapes"] - first["shapes"]).elements(), key=show):
            differences.append(f"pin {name}: shape {show(shape)} only in the second")

    for layer in sorted(frozen["obs"] - eco["obs"]):
        differences.append(f"OBS layer {layer}: only in the first")
    for layer in sorted(eco["obs"] - frozen["obs"]):
        differences.append(f"OBS layer {layer}: only in the second")
    return differences


def main(arguments):
    if len(arguments) != 2:
        print("compare_lef: FAIL, usage: compare_lef.py FROZEN.lef ECO.lef", file=sys.stderr)
        return 2
    try:
        frozen, eco = read_lef(arguments[0]), read_lef(arguments[1])
    except Unreadable as error:
        print(f"compare_lef: FAIL, {error}", file=sys.stderr)
        return 2

    for macro, path in ((frozen, arguments[0]), (eco, arguments[1])):
        missing = ["SIZE"] if macro["SIZE"] is None else []
        missing += [f"shape of pin {name}" for name, pin in macro["pins"].items() if not pin["shapes"]]
        if missing:
            print(f"compare_lef: FAIL, {path} has no {', '.join(missing[:5])}", file=sys.stderr)
            return 2

    differences = compare(frozen, eco)
    for difference in differences:
        print(difference)
    if differences:
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"compare_lef: FAIL, {count} between {arguments[0]} and {arguments[1]}")
        return 1

    shape_count = sum(sum(pin["shapes"].values()) for pin in frozen["pins"].values())
    print(f"compare_lef: PASS, {frozen['name']} {frozen['SIZE']} um, {len(frozen['pins'])} pins with "
          f"{shape_count} port shapes and {len(frozen['obs'])} OBS layers agree")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
