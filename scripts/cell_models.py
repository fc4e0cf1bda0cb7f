#!/usr/bin/env python3
"""Simulation models of kit cells, from their Liberty functions."""

import argparse
import gzip
import re
import sys


class ModelError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def group_body(text, start):
    # text[start] is the opening brace of a group
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ModelError("unbalanced braces")


def subgroups(body, kind):
    # direct and nested groups of one kind, as (arguments, body)
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", body):
        found.append((match.group(1).replace('"', "").strip(), group_body(body, match.end() - 1)))
    return found


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = group_body(text, match.end() - 1)
    return cells


# Liberty uses !, *, + and parentheses only in this kit; anything else stops
# the generator rather than give a wrong model.
def expression(function, cell):
    if not re.fullmatch(r"[A-Za-z0-9_!*+() ]+", function):
        raise ModelError(f"{cell}: unsupported operator in function {function!r}")
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z0-9_(!]", function):
        raise ModelError(f"{cell}: implicit AND in function {function!r}")
    text = function.replace("!", "~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return " ".join(text.split())


def cell_model(name, body):
    pins = []
    for pin_name, pin_body in subgroups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction not in ("input", "output"):
            raise ModelError(f"{name}: pin {pin_name} has direction {direction}")
        pins.append((pin_name, direction, attribute(pin_body, "function")))
    if not pins:
        raise ModelError(f"{name}: no pins")
    ports = ", ".join(f"{'input' if direction == 'input' else 'output'} wire {pin}"
                      for pin, direction, _ in pins)
    lines = [f"module {name}({ports});"]

    # state of a register
    flops = subgroups(body, "ff")
    if subgroups(body, "latch") or subgroups(body, "statetable") or len(flops) > 1:
        raise ModelError(f"{name}: latches and state tables need a hand-written model")
    for states, flop_body in flops:
        state, inverse = [part.strip() for part in states.split(",")]
        for unsupported in ("clear", "preset"):
            if attribute(flop_body, unsupported):
                raise ModelError(f"{name}: {unsupported} is not modelled")
        clock = attribute(flop_body, "clocked_on")
        next_state = attribute(flop_body, "next_state")
        if not clock or not next_state:
            raise ModelError(f"{name}: register without clocked_on or next_state")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  logic {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always_ff @({edge} {clock.lstrip('!')}) {state} <= {expression(next_state, name)};")

    # outputs
    for pin, direction, function in pins:
        if direction != "output":
            continue
        if not function:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def netlist_cells(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    return set(re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?[^\s(]+\s*\(", text, re.M)) - {"module", "wire", "input", "output", "assign"}


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        names |= set(re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", text, re.M))
        names |= set(re.findall(r"^\s*`UFD_ICG_MODEL\(([A-Za-z0-9_]+)\)", text, re.M))
    return names


def write_models(liberty, netlist, given, output):
    used = netlist_cells(netlist)
    have = defined_modules(given)
    wanted = used - have
    cells = read_cells(liberty, wanted)
    unknown = sorted(name for name in wanted if name not in cells and name != "ufd_tile")
    macros = [name for name in unknown if name.startswith("fakeram")]
    missing = [name for name in unknown if name not in macros and name in used]
    # hierarchy modules of the netlist itself are not cells
    with open(netlist, errors="replace") as handle:
        own = set(re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", handle.read(), re.M))
    missing = [name for name in missing if name not in own]
    if missing:
        raise ModelError(f"no Liberty cell and no model for {', '.join(missing)}")
    with open(output, "w") as handle:
        handle.write("// Kit cell models from Liberty functions, written by scripts/cell_models.py\n")
        for name in sorted(cells):
            handle.write(cell_model(name, cells[name]) + "\n")
    return sorted(cells), sorted(used & have)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, .lib or .lib.gz")
    parser.add_argument("--given", action="append", default=[], help="file of hand-written cell models")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    generated, given = write_models(args.liberty, args.netlist, args.given, args.output)
    print(f"cell_models: {len(generated)} cells from Liberty, {len(given)} from {', '.join(args.given) or 'nothing'}")


if __name__ == "__main__":
    try:
        main()
    except ModelError as error:
        print(f"cell_models: FAIL: {error}", flush=True)
        sys.exit(1)
