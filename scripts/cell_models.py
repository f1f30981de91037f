#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!*+^()&|]))")


class ModelError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ModelError("unbalanced braces")


def groups(text, kind):
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*{{", text):
        end = block_end(text, match.end() - 1)
        yield match.group(1).strip().strip('"'), text[match.end():end]


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"([^\"]*)\"", body)
    return match.group(1) if match else None


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for name, body in groups(text, "cell"):
            if name not in wanted:
                continue
            pins = {}
            for pin, pin_body in groups(body, "pin"):
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else None, attribute(pin_body, "function"))
            flops = [(names, attribute(flop_body, "clocked_on"), attribute(flop_body, "next_state"), flop_body)
                     for names, flop_body in groups(body, "ff")]
            others = [kind for kind in ("latch", "statetable", "ff_bank", "latch_bank") if re.search(rf"\b{kind}\s*\(", body)]
            cells[name] = {"pins": pins, "flops": flops, "others": others}
    return cells


def expression(text, names):
    # Liberty's !, * and + become ~, & and |; anything else is refused.
    out, position = [], 0
    while position < len(text.rstrip()):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"cannot read function '{text}'")
        word, constant, operator = match.groups()
        if word:
            if word not in names:
                raise ModelError(f"function '{text}' names {word}, which is no pin or state")
            out.append(word)
        elif constant:
            out.append(f"1'b{constant}")
        else:
            out.append({"!": "~", "*": "&", "+": "|"}.get(operator, operator))
        position = match.end()
    if not out:
        raise ModelError("empty function")
    return " ".join(out)


# The kit's own models cover the RVT cells alone and are built on UDP tables,
# which not every simulator reads, so each cell is written anew from its
# Liberty function.
def model(name, cell):
    if cell["others"]:
        raise ModelError(f"{name} has {', '.join(cell['others'])}, which this generator does not model")
    pins = cell["pins"]
    inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
    outputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "output")
    if not outputs and (inputs or cell["flops"]):
        raise ModelError(f"{name} has inputs and no output pin")
    states = set()
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    for names, clocked_on, next_state, flop_body in cell["flops"]:
        if re.search(r"\b(clear|preset)\s*:", flop_body):
            raise ModelError(f"{name} has a flop with clear or preset, which this generator does not model")
        state, inverse = [part.strip() for part in names.split(",")]
        states |= {state, inverse}
        clock = clocked_on.strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge} {clock.lstrip('!').strip()}) {state} <= {expression(next_state, set(inputs))};")
    for pin in outputs:
        function = pins[pin][1]
        if function is None:
            raise ModelError(f"{name}/{pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, set(inputs) | states)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells that have a model of their own")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.netlist):
            raise ModelError(f"{args.netlist}: no such file")
        with open(args.netlist) as netlist:
            used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read(), re.M)) - set(args.skip)
        if not used:
            raise ModelError(f"{args.netlist}: no standard cell instance")
        for path in args.liberty:
            if not os.path.isfile(path):
                raise ModelError(f"{path}: no such file")
        cells = read_cells(args.liberty, used)

        # Fill and tap cells of a final netlist have no Liberty view and no pins.
        for name in used - set(cells):
            if PHYSICAL.match(name):
                cells[name] = {"pins": {}, "flops": [], "others": []}
        missing = sorted(used - set(cells))
        if missing:
            raise ModelError(f"no Liberty cell for {', '.join(missing)}")
        text = "\n\n".join(model(name, cells[name]) for name in sorted(used))
    except ModelError as error:
        print(f"cell_models: {error}")
        return 2
    with open(args.out, "w") as out:
        out.write(text + "\n")
    print(f"cell_models: {len(used)} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
