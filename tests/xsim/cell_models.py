#!/usr/bin/env python3
"""Standard cell simulation models from the ASAP7 Liberty files"""

import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBERTY_VTS = ("LVT", "SLVT", "RVT")


def liberty_files(lib_dir, vts):
    files = []
    for family in FAMILIES:
        for vt in vts:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*"))
            if not found:
                sys.exit(f"cell_models: no {family} {vt} TT library in {lib_dir}")
            files.append(found[-1])
    return files


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


# Read the function view of every cell. Attributes are kept only directly
# inside a pin, ff, latch or statetable group, so nothing from the timing and
# power groups gets in.
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def parse_liberty(text):
    cells = {}
    stack = []
    cell = None
    target = None
    text = text.replace("\\\n", " ")
    for line in text.splitlines():
        group = GROUP.match(line)
        if group:
            kind, args = group.group(1), group.group(2).strip()
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = {"name": args.strip('"'), "pins": {}, "ff": None, "latch": None, "statetable": None}
                cells[cell["name"]] = cell
                target = None
            elif cell and len(stack) == 3 and kind == "pin":
                target = cell["pins"].setdefault(args.strip('"'), {})
            elif cell and len(stack) == 3 and kind in ("ff", "latch"):
                names = [name.strip().strip('"') for name in args.split(",")]
                target = {"vars": names}
                cell[kind] = target
            elif cell and len(stack) == 3 and kind == "statetable":
                names = [name.strip().strip('"') for name in args.split(",")]
                target = {"inputs": names[0].split(), "outputs": names[1].split()}
                cell["statetable"] = target
                table = re.search(r'table\s*:\s*"([^"]*)"', line)
                if table:
                    target["table"] = table.group(1)
            if line.rstrip().endswith("}") and line.count("{") == line.count("}"):
                stack.pop()
            continue
        if "}" in line:
            for _ in range(line.count("}") - line.count("{")):
                stack.pop()
                if len(stack) < 3:
                    target = None
                if len(stack) < 2:
                    cell = None
            continue
        if target is not None and len(stack) == 3:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                target[attribute.group(1)] = attribute.group(2).strip()
    return cells


# Liberty boolean expressions
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def tokenize(expression):
    tokens = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            raise ValueError(f"cannot read '{expression}' at {position}")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def parse_expression(expression):
    tokens = tokenize(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced '{expression}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("name", token)
        else:
            raise ValueError(f"unexpected '{token}' in '{expression}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in '{expression}'")
    return tree


def to_verilog(node):
    kind = node[0]
    if kind == "name":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{to_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1])} {operator} {to_verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "name":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def names_in(node):
    if node[0] == "name":
        return {node[1]}
    return set().union(*(names_in(child) for child in node[1:] if isinstance(child, tuple)))


# Verilog for one cell
def edge_of(expression, ports):
    tree = parse_expression(expression)
    if tree[0] == "name" and tree[1] in ports:
        return f"posedge {tree[1]}", None
    if tree[0] == "not" and tree[1][0] == "name" and tree[1][1] in ports:
        return f"negedge {tree[1][1]}", None
    return None, to_verilog(tree)


def resolve(tree, values):
    """Value of an expression with 'x' inputs: known only if every resolution agrees"""
    unknown = [name for name, value in values.items() if value == "x"]
    results = set()
    for choice in itertools.product((0, 1), repeat=len(unknown)):
        known = {name: int(value) for name, value in values.items() if value != "x"}
        known.update(zip(unknown, choice))
        results.add(evaluate(tree, known))
    return str(results.pop()) if len(results) == 1 else "x"


# A flop clocked on one pin without clear or preset becomes a sequential UDP,
# which Icarus runs about twice as fast as an always block. The UDP output
# changes at once, not in the nonblocking region, so it gets a 10 ps delay to
# keep a flop behind more clock buffers from taking the new value of its
# neighbour.
CLOCK_TO_OUTPUT = "#(0.01)"

def flop_primitive(cell, state, clock_pin, rising):
    ff = cell["ff"]
    next_state = parse_expression(ff["next_state"])
    data = sorted(names_in(next_state))
    rise, fall = ("(01)", "(0x)", "(x1)"), ("(10)", "(1x)", "(x0)")
    capture, hold = (rise, fall) if rising else (fall, rise)
    name = f"{cell['name']}_state"
    rows = []
    for values in itertools.product("01x", repeat=len(data)):
        value = resolve(next_state, dict(zip(data, values)))
        levels = " ".join(values)
        rows.append(f"    {levels} {capture[0]} : ? : {value};")
        if value != "x":
            for edge in capture[1:]:
                rows.append(f"    {levels} {edge} : {value} : {value};")
    anything = " ".join("?" * len(data))
    for edge in hold:
        rows.append(f"    {anything} {edge} : ? : -;")
    for position in range(len(data)):
        levels = ["?"] * len(data)
        levels[position] = "*"
        rows.append(f"    {' '.join(levels)} ? : ? : -;")
    lines = [f"primitive {name} ({state}, {', '.join(data)}, {clock_pin});",
             f"  output {state};",
             f"  input {', '.join(data)}, {clock_pin};",
             f"  reg {state};",
             "  table"] + rows + ["  endtable", "endprimitive"]
    return name, data, "\n".join(lines)


def model_sequential(cell, inputs, body, primitives):
    ff = cell["ff"]
    state, state_bar = ff["vars"]
    clock_edge, clock_wire = edge_of(ff["clocked_on"], inputs)
    if clock_wire is None and "clear" not in ff and "preset" not in ff:
        clock_pin = clock_edge.split()[1]
        name, data, primitive = flop_primitive(cell, state, clock_pin, clock_edge.startswith("posedge"))
        primitives.append(primitive)
        outputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "output"]
        functions = [cell["pins"][pin].get("function", "") for pin in outputs]

        # Drive a lone output that is the state itself straight from the primitive
        if functions == [state]:
            body.append(f"  {name} {CLOCK_TO_OUTPUT} state_register ({outputs[0]}, {', '.join(data)}, {clock_pin});")
            return True
        body.append(f"  wire {state};")
        body.append(f"  wire {state_bar} = ~{state};")
        body.append(f"  {name} {CLOCK_TO_OUTPUT} state_register ({state}, {', '.join(data)}, {clock_pin});")
        return False
    body.append(f"  reg {state};")
    body.append(f"  wire {state_bar} = ~{state};")
    edges = []
    if clock_wire:
        body.append(f"  wire clocked = {clock_wire};")
        clock_edge = "posedge clocked"
    edges.append(clock_edge)
    branches = []
    for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if kind in ff:
            body.append(f"  wire {kind} = {to_verilog(parse_expression(ff[kind]))};")
            edges.append(f"posedge {kind}")
            branches.append((kind, value))
    next_state = to_verilog(parse_expression(ff["next_state"]))
    body.append(f"  always @({' or '.join(edges)})")
    if len(branches) == 2:
        both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(ff.get("clear_preset_var1", "X"), "1'bx")
        body.append(f"    if (clear && preset) {state} <= {both};")
        body.append(f"    else if (clear) {state} <= 1'b0;")
        body.append(f"    else if (preset) {state} <= 1'b1;")
        body.append(f"    else {state} <= {next_state};")
    elif branches:
        kind, value = branches[0]
        body.append(f"    if ({kind}) {state} <= {value};")
        body.append(f"    else {state} <= {next_state};")
    else:
        body.append(f"    {state} <= {next_state};")
    return False


# An unknown enable keeps the state only where it already equals the data
def model_latch(cell, body):
    latch = cell["latch"]
    state, state_bar = latch["vars"]
    enable = to_verilog(parse_expression(latch["enable"]))
    data = to_verilog(parse_expression(latch["data_in"]))
    for kind in ("clear", "preset"):
        if kind in latch:
            raise ValueError(f"{cell['name']}: latch {kind} is not modelled")
    body.append(f"  reg {state};")
    body.append(f"  wire {state_bar} = ~{state};")
    body.append("  always @*")
    body.append(f"    if (({enable}) === 1'b1) {state} = {data};")
    body.append(f"    else if (({enable}) !== 1'b0 && {state} !== ({data})) {state} = 1'bx;")


# Next value of a statetable for inputs that may be unknown: every way of
# resolving the unknown inputs to 0 or 1 must lead to the same row outcome
def statetable_outcome(cell, rows, values):
    unknown = [index for index, value in enumerate(values) if value == "x"]
    outcomes = set()
    for choice in itertools.product("01", repeat=len(unknown)):
        levels = list(values)
        for index, value in zip(unknown, choice):
            levels[index] = value
        for row_levels, next_value in rows:
            if all(want == "-" or (want == "H") == (level == "1") for want, level in zip(row_levels, levels)):
                outcomes.add(next_value)
                break
        else:
            raise ValueError(f"{cell['name']}: statetable has no row for {''.join(levels)}")
    return outcomes


def model_statetable(cell, body):
    table = cell["statetable"]
    if len(table["outputs"]) != 1:
        raise ValueError(f"{cell['name']}: statetable with several outputs")
    state = table["outputs"][0]
    inputs = table["inputs"]
    rows = []
    for row in (row.strip() for row in table["table"].split(",")):
        if not row:
            continue
        levels, current, next_value = [part.split() for part in row.split(":")]
        if len(levels) != len(inputs) or current != ["-"] or len(next_value) != 1:
            raise ValueError(f"{cell['name']}: statetable row '{row}' is not modelled")
        for level in levels:
            if level not in ("L", "H", "-"):
                raise ValueError(f"{cell['name']}: statetable level '{level}'")
        if next_value[0] not in ("L", "H", "N", "-"):
            raise ValueError(f"{cell['name']}: statetable next state '{next_value[0]}'")
        rows.append((levels, next_value[0]))

    # Read a floating input as X, then list every 0/1/X combination
    width = len(inputs)
    body.append(f"  reg {state};")
    body.append(f"  wire [{width - 1}:0] table_inputs = {{{', '.join(inputs)}}} ^ {width}'b0;")
    body.append("  always @*")
    body.append("    case (table_inputs)")
    for values in itertools.product("01x", repeat=width):
        outcomes = statetable_outcome(cell, rows, values)
        if outcomes == {"N"}:
            continue
        if outcomes == {"L"}:
            action = f"{state} = 1'b0;"
        elif outcomes == {"H"}:
            action = f"{state} = 1'b1;"
        elif outcomes == {"N", "L"}:
            action = f"if ({state} !== 1'b0) {state} = 1'bx;"
        elif outcomes == {"N", "H"}:
            action = f"if ({state} !== 1'b1) {state} = 1'bx;"
        else:
            action = f"{state} = 1'bx;"
        body.append(f"      {width}'b{''.join(values)}: {action}")
    body.append("      default: ;")
    body.append("    endcase")


def model_cell(cell, primitives):
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    ports = outputs + inputs
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    for name in outputs:
        lines.append(f"  output {name};")
    for name in inputs:
        lines.append(f"  input {name};")
    driven = False
    if cell["ff"]:
        driven = model_sequential(cell, inputs, lines, primitives)
    elif cell["latch"]:
        model_latch(cell, lines)
    elif cell["statetable"]:
        model_statetable(cell, lines)
    for name in outputs if not driven else []:
        function = pins[name].get("function") or pins[name].get("state_function")
        if function is None:
            raise ValueError(f"{cell['name']}: output {name} has no function")
        lines.append(f"  assign {name} = {to_verilog(parse_expression(function))};")
    lines.append("endmodule")
    return "\n".join(lines)


# Behaviour that the tests lean on, checked on the parsed functions
def check_scan_flop(cell):
    ff = cell["ff"]
    state = ff["vars"][0]
    next_state = parse_expression(ff["next_state"])
    inverted = parse_expression(cell["pins"]["QN"]["function"]) == ("name", state)
    for d, se, si in itertools.product((0, 1), repeat=3):
        stored = evaluate(next_state, {"D": d, "SE": se, "SI": si})
        qn = stored if inverted else 1 - stored
        if qn != 1 - (si if se else d):
            raise ValueError(f"{cell['name']}: QN is not the inverse of the scan mux at D={d} SE={se} SI={si}")


def check_constants(cell, value):
    functions = [pin.get("function") for pin in cell["pins"].values() if pin.get("direction") == "output"]
    if functions != [str(value)]:
        raise ValueError(f"{cell['name']}: expected a constant {value}, found {functions}")


# Taps, fillers and decaps exist only in the LEF, with supply pins alone
def physical_only_cells(lef_dir, known):
    empty = []
    for path in sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")):
        macro = None
        signals = []
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, signals = words[1], []
            elif words[:1] == ["PIN"] and macro and words[1] not in ("VDD", "VSS"):
                signals.append(words[1])
            elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                if not signals and macro not in known:
                    empty.append(macro)
                macro = None
    return empty


# A model of the project's own must have the Liberty cell's pins
PORT = re.compile(r"\b(input|output)\s+(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)")


def check_own_model(path, cells):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+(\w+)", text)
    if not module or module.group(1) not in cells:
        sys.exit(f"cell_models: {path} models no cell of the libraries")
    name = module.group(1)
    ports = {port: direction for direction, port in PORT.findall(text)}
    pins = {pin: attributes.get("direction") for pin, attributes in cells[name]["pins"].items()
            if attributes.get("direction") in ("input", "output")}
    if ports != pins:
        sys.exit(f"cell_models: {path} has ports {sorted(ports.items())}, {name} has pins {sorted(pins.items())}")
    print(f"cell_models: {path} has the pins of {name}: "
          + ", ".join(f"{pin} {direction}" for pin, direction in sorted(pins.items())))
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--own", nargs="*", default=[], help="the project's own models of some cells")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef"))
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()

    cells = {}
    files = liberty_files(Path(arguments.lib_dir), LIBERTY_VTS)
    for path in files:
        parsed = parse_liberty(read_text(path))
        print(f"cell_models: {len(parsed)} cells in {path.name}")
        cells.update(parsed)

    # Check the cells whose behaviour the scan and reset tests assume
    scan_flops = [cell for name, cell in cells.items() if name.startswith("SDFH")]
    if not scan_flops:
        sys.exit("cell_models: no SDFH cell found")
    for cell in scan_flops:
        check_scan_flop(cell)
    for prefix, value in (("TIEHI", 1), ("TIELO", 0)):
        ties = [cell for name, cell in cells.items() if name.startswith(prefix)]
        if not ties:
            sys.exit(f"cell_models: no {prefix} cell found")
        for cell in ties:
            check_constants(cell, value)
    print(f"cell_models: {len(scan_flops)} SDFH cells give QN = !(SE ? SI : D), TIEHI and TIELO are constant")

    skipped = [check_own_model(path, cells) for path in arguments.own]
    modules = []
    primitives = []
    for name in sorted(cells):
        if name not in skipped:
            modules.append(model_cell(cells[name], primitives))
    physical = physical_only_cells(Path(arguments.lef_dir), cells)
    for name in physical:
        modules.append(f"module {name} ();\nendmodule")
    print(f"cell_models: {len(physical)} cells without signal pins from the LEF files")

    sources = " ".join(path.name for path in files)
    header = [
        "// Generated by tests/xsim/cell_models.py, do not edit.",
        f"// Models from the function, ff, latch and statetable groups of {sources}.",
        f"// Flops have a clock-to-output delay of {CLOCK_TO_OUTPUT[2:-1]} ns, every other cell none.",
        "// Cells that the LEF files give with supply pins alone are empty modules.",
        "// No state is initialised, so every flop and latch starts at X.",
    ]
    if skipped:
        header.append(f"// Left out, modelled in {' '.join(arguments.own)}: {' '.join(skipped)}")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    header.append("`timescale 1ns/1ps")
    Path(arguments.out).write_text("\n".join(header) + "\n\n" + "\n\n".join(primitives + modules) + "\n")
    print(f"cell_models: wrote {len(modules)} models to {arguments.out}")


if __name__ == "__main__":
    main()
