#!/usr/bin/env python3
"""Comparison of two abstracts of one block."""

import argparse
import decimal
import re
import sys

MAX_PRINTED = 20
SHAPES_PER_LINE = 3
TOKEN = re.compile(r'"[^"\n]*"|#.*|;|[^\s;"]+|(\S)')
# Blocks outside a MACRO that end with END and their name
TOP_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "SITE", "LAYER", "VIA",
              "VIARULE", "NONDEFAULTRULE", "BEGINEXT"}
NAMED_TOP_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
# Words that open or close a block or start a shape or a compared statement; one
# inside a statement of the MACRO means a missing ';'
STRUCTURE = {"END", "PORT", "PIN", "MACRO", "OBS", "RECT", "POLYGON", "DIRECTION", "USE", "CLASS", "ORIGIN",
             "SIZE", "FOREIGN"}
DIRECTIONS = {"INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}
CLASSES = {"COVER", "RING", "BLOCK", "PAD", "CORE", "ENDCAP"}


class LefError(Exception):
    pass


def say(text):
    print(f"compare_lef: {text}", flush=True)


def tokenize(path):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LefError(f"{path}: cannot read: {error.strerror}")
    tokens = []
    for number, line in enumerate(lines, 1):
        for match in TOKEN.finditer(line):
            if match.group(1) is not None:
                raise LefError(f"{path} line {number}: unterminated string or stray {match.group(1)!r}")
            word = match.group(0)
            if word.startswith("#"):
                break
            tokens.append((word, number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def fail(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError(f"{self.path} line {line}: {message}")

    def at_end(self):
        return self.index >= len(self.tokens)

    def next(self, what):
        if self.at_end():
            self.fail(f"file ends inside {what}")
        word, line = self.tokens[self.index]
        self.index += 1
        return word, line

    def statement(self, what, strict=True):
        """The words up to the next ';' (the ';' is consumed)."""
        words = []
        start = self.tokens[self.index][1] if not self.at_end() else None
        while True:
            if self.at_end():
                self.fail(f"file ends inside {what} statement starting at line {start} (no ';')")
            word, _ = self.tokens[self.index]
            self.index += 1
            if word == ";":
                return words
            if strict and word.upper() in STRUCTURE:
                self.fail(f"{what} statement starting at line {start} runs into {word} (missing ';'?)")
            words.append(word)

    def skip_to_end(self, name, what):
        """Skip a block up to 'END name' (or a bare END when name is None)."""
        while True:
            word, _ = self.next(what)
            if word.upper() == "END":
                if name is None:
                    return
                if not self.at_end() and self.tokens[self.index][0] == name:
                    self.index += 1
                    return


def number(reader, text, line, what):
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        reader.fail(f"{what}: {text!r} is not a number", line)
    if not value.is_finite():
        reader.fail(f"{what}: {text!r} is not a finite number", line)
    return value


def nm(value):
    return int(value.scaleb(3).quantize(decimal.Decimal(1), rounding=decimal.ROUND_HALF_EVEN))


def read_geometry(reader, what):
    """LAYER and RECT statements up to END; a list of (layer, x1, y1, x2, y2) in nm."""
    shapes = []
    layer = None
    while True:
        word, line = reader.next(what)
        key = word.upper()
        if key == "END":
            return shapes
        if key == ";":
            reader.fail(f"empty statement in {what}", line)
        words = reader.statement(f"{what} {word}")
        if key == "LAYER":
            if len(words) != 1:
                reader.fail(f"LAYER in {what} has options or no name ({' '.join(words) or 'none'}); "
                            f"only 'LAYER name ;' is supported", line)
            layer = words[0]
        elif key == "RECT":
            if layer is None:
                reader.fail(f"RECT in {what} before any LAYER", line)
            if len(words) != 4:
                reader.fail(f"RECT in {what} does not parse ({' '.join(words) or 'no values'}); "
                            f"expected four numbers", line)
            x1, y1, x2, y2 = (nm(number(reader, text, line, f"RECT in {what}")) for text in words)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif key == "POLYGON":
            reader.fail(f"POLYGON in {what} is not supported by this check (only RECT shapes are compared)", line)
        else:
            reader.fail(f"unknown statement {word} in {what}", line)


def read_end(reader, kind, name, line):
    closing, at = reader.next(f"{kind} {name}")
    if closing != name:
        reader.fail(f"END {closing} closes {kind} {name} (opened at line {line})", at)


def read_pin(reader, name, line):
    pin = {"direction": None, "use": None, "ports": [], "line": line}
    what = f"PIN {name}"
    while True:
        word, at = reader.next(what)
        key = word.upper()
        if key == "END":
            read_end(reader, "PIN", name, line)
            break
        if key == "PORT":
            shapes = read_geometry(reader, f"PORT of PIN {name}")
            if not shapes:
                reader.fail(f"PORT of PIN {name} has no RECT", at)
            pin["ports"].append(shapes)
            continue
        words = reader.statement(f"{what} {word}")
        if key in ("DIRECTION", "USE"):
            field = key.lower()
            if pin[field] is not None:
                reader.fail(f"PIN {name} has a second {key}", at)
            if not words:
                reader.fail(f"{key} of PIN {name} has no value", at)
            pin[field] = " ".join(words).upper()
            if pin[field] not in (DIRECTIONS if key == "DIRECTION" else USES):
                reader.fail(f"{key} of PIN {name} is {' '.join(words)}, not a LEF {key.lower()}", at)
        # Other pin statements (SHAPE, ANTENNA..., PROPERTY, ...) are not compared.
    if not pin["ports"]:
        reader.fail(f"PIN {name} has no PORT", line)
    return pin


def read_macro(reader, name, line):
    macro = {"name": name, "line": line, "class": None, "origin": None, "size": None,
             "pins": {}, "obs": []}
    what = f"MACRO {name}"
    while True:
        word, at = reader.next(what)
        key = word.upper()
        if key == "END":
            read_end(reader, "MACRO", name, line)
            break
        if key == "PIN":
            pin_name, _ = reader.next(what)
            if pin_name in macro["pins"]:
                reader.fail(f"PIN {pin_name} appears twice", at)
            macro["pins"][pin_name] = read_pin(reader, pin_name, at)
            continue
        if key == "OBS":
            macro["obs"].extend(read_geometry(reader, "OBS"))
            continue
        if key == "DENSITY":
            reader.skip_to_end(None, "DENSITY")
            continue
        words = reader.statement(f"{what} {word}")
        if key in ("CLASS", "ORIGIN", "SIZE") and macro[key.lower()] is not None:
            reader.fail(f"MACRO {name} has a second {key}", at)
        if key == "CLASS":
            if not words:
                reader.fail(f"CLASS of MACRO {name} has no value", at)
            macro["class"] = " ".join(words).upper()
            if words[0].upper() not in CLASSES:
                reader.fail(f"CLASS of MACRO {name} is {' '.join(words)}, not a LEF macro class", at)
        elif key == "ORIGIN":
            if len(words) != 2:
                reader.fail(f"ORIGIN does not parse ({' '.join(words)}); expected two numbers", at)
            macro["origin"] = tuple(number(reader, text, at, "ORIGIN") for text in words)
        elif key == "SIZE":
            if len(words) != 3 or words[1].upper() != "BY":
                reader.fail(f"SIZE does not parse ({' '.join(words)}); expected 'SIZE w BY h'", at)
            macro["size"] = (number(reader, words[0], at, "SIZE"), number(reader, words[2], at, "SIZE"))
        # Other macro statements (FOREIGN, SYMMETRY, SITE, ...) are not compared.
    if macro["size"] is None:
        reader.fail(f"MACRO {name} has no SIZE", line)
    if macro["origin"] is None:
        macro["origin"] = (decimal.Decimal(0), decimal.Decimal(0))
    return macro


def read_lef(path):
    reader = Reader(path)
    macros = []
    while not reader.at_end():
        word, line = reader.next("the file")
        key = word.upper()
        if key == "MACRO":
            name, _ = reader.next("MACRO")
            macros.append(read_macro(reader, name, line))
        elif key == "END":
            closing, _ = reader.next("END")
            if closing.upper() != "LIBRARY":
                reader.fail(f"END {closing} outside any block", line)
            break
        elif key in TOP_BLOCKS:
            name = reader.next(key)[0] if key in NAMED_TOP_BLOCKS else key
            reader.skip_to_end(name, f"{key} block")
        else:
            # e.g. VERSION, BUSBITCHARS, USEMINSPACING OBS OFF
            reader.statement(word, strict=False)
    if len(macros) != 1:
        listed = ", ".join(f"{m['name']} (line {m['line']})" for m in macros[:5])
        raise LefError(f"{path}: holds {len(macros)} MACROs, expected exactly one" + (f": {listed}" if listed else ""))
    return macros[0]


def layer_counts(shapes):
    counts = {}
    for shape in shapes:
        counts[shape[0]] = counts.get(shape[0], 0) + 1
    return counts


def describe(path, role, macro):
    pins = macro["pins"]
    shapes = sum(len(port) for pin in pins.values() for port in pin["ports"])
    ports = sum(len(pin["ports"]) for pin in pins.values())
    say(f"{role} {path}: MACRO {macro['name']}, {len(pins)} pins, {ports} ports, {shapes} pin shapes")
    counts = layer_counts(shape for pin in pins.values() for port in pin["ports"] for shape in port)
    say(f"{role} pin shapes per layer: " + (", ".join(f"{k} {v}" for k, v in sorted(counts.items())) or "none"))
    counts = layer_counts(macro["obs"])
    say(f"{role} OBS shapes per layer (not compared): "
        + (", ".join(f"{k} {v}" for k, v in sorted(counts.items())) or "none"))


def show_field(value):
    if value is None:
        return "none"
    return value if isinstance(value, str) else " ".join(str(v) for v in value)


def show(shape):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({x1 / 1000:.3f} {y1 / 1000:.3f} {x2 / 1000:.3f} {y2 / 1000:.3f})"


def show_shapes(shapes):
    text = ", ".join(show(shape) for shape in shapes[:SHAPES_PER_LINE])
    if len(shapes) > SHAPES_PER_LINE:
        text += f" and {len(shapes) - SHAPES_PER_LINE} more"
    return text


def multiset_difference(left, right):
    remaining = {}
    for shape in right:
        remaining[shape] = remaining.get(shape, 0) + 1
    only = []
    for shape in left:
        if remaining.get(shape, 0) > 0:
            remaining[shape] -= 1
        else:
            only.append(shape)
    return sorted(only)


def compare(reference, candidate):
    differences = []
    if reference["name"] != candidate["name"]:
        say(f"note: MACRO names differ ({reference['name']} and {candidate['name']}); not compared")
    for field, label in (("class", "CLASS"), ("origin", "ORIGIN"), ("size", "SIZE")):
        ref, cand = reference[field], candidate[field]
        if ref != cand:
            differences.append(f"{label} differs: reference {show_field(ref)}, candidate {show_field(cand)}")
    ref_pins, cand_pins = reference["pins"], candidate["pins"]
    for name in sorted(set(ref_pins) - set(cand_pins)):
        differences.append(f"pin {name} is only in the reference")
    for name in sorted(set(cand_pins) - set(ref_pins)):
        differences.append(f"pin {name} is only in the candidate")
    for name in sorted(set(ref_pins) & set(cand_pins)):
        ref, cand = ref_pins[name], cand_pins[name]
        for field in ("direction", "use"):
            if ref[field] != cand[field]:
                differences.append(f"pin {name}: {field.upper()} differs: reference {ref[field] or 'none'}, "
                                   f"candidate {cand[field] or 'none'}")
        ref_shapes = sorted(shape for port in ref["ports"] for shape in port)
        cand_shapes = sorted(shape for port in cand["ports"] for shape in port)
        if ref_shapes != cand_shapes:
            only_ref = multiset_difference(ref_shapes, cand_shapes)
            only_cand = multiset_difference(cand_shapes, ref_shapes)
            differences.append(f"pin {name}: shapes differ: only in the reference: {show_shapes(only_ref) or 'none'}; "
                               f"only in the candidate: {show_shapes(only_cand) or 'none'}")
        elif len(ref["ports"]) != len(cand["ports"]):
            say(f"note: pin {name} has {len(ref['ports'])} PORTs in the reference and {len(cand['ports'])} "
                f"in the candidate, with the same shapes; not compared")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="LEF abstract taken as right")
    parser.add_argument("--candidate", required=True, help="LEF abstract to check against it")
    options = parser.parse_args()
    try:
        macros = {}
        for role, path in (("reference", options.reference), ("candidate", options.candidate)):
            macros[role] = read_lef(path)
            describe(path, role, macros[role])
    except LefError as error:
        say(f"FAIL, {error}")
        return 1
    differences = compare(macros["reference"], macros["candidate"])
    for text in differences[:MAX_PRINTED]:
        say(text)
    if len(differences) > MAX_PRINTED:
        say(f"... and {len(differences) - MAX_PRINTED} more differences not printed")
    if differences:
        say(f"FAIL, {len(differences)} differences")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
