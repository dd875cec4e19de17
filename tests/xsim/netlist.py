"""Flat gate-level netlist reader"""

import re
import sys
from pathlib import Path

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
MODULE = re.compile(r"\bmodule\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;(.*?)\bendmodule\b", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|supply0|supply1|tri)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", re.S)


def clean_name(name):
    """One spelling for a name whatever its escaping: no backslashes, no spaces"""
    return name.replace("\\", "").strip()


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for character in body:
        # An escaped identifier runs to white space and may contain ';'
        if character == "\\":
            escaped = True
        elif escaped and character.isspace():
            escaped = False
        if character == ";" and not escaped:
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        statements.append("".join(current))
    return statements


def expand_bits(expression, widths):
    """Bit names of a net expression, most significant first"""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits.extend(expand_bits(part, widths))
        return bits
    constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        if constant.group(2) == "h":
            value = bin(int(digits, 16))[2:] if digits.isalnum() and "x" not in digits.lower() else "x" * width
        else:
            value = digits
        value = value.zfill(width)[-width:]
        return [f"1'b{bit}" for bit in value]
    ranged = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$", expression)
    if ranged:
        name, high, low = clean_name(ranged.group(1)), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    indexed = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+)\]$", expression)
    if indexed:
        return [f"{clean_name(indexed.group(1))}[{indexed.group(2)}]"]
    name = clean_name(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_concatenation(text):
    parts = []
    depth = 0
    current = []
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            sys.exit(f"netlist: {path} does not exist")
        text = COMMENT.sub(" ", self.path.read_text())
        modules = MODULE.findall(text)
        if not modules:
            sys.exit(f"netlist: no module in {path}")
        self.modules = {clean_name(name): body for name, _, body in modules}
        self.top = clean_name(modules[-1][0])
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        for statement in split_statements(self.modules[self.top]):
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    if not name:
                        continue
                    name = clean_name(name)
                    if high is not None:
                        self.widths[name] = (int(high), int(low))
                    if kind in ("input", "output", "inout"):
                        self.ports[name] = kind
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.assigns.append((assign.group(1), assign.group(2)))
                continue
            instance = INSTANCE.match(statement)
            if instance:
                cell, name, pins = instance.groups()
                connections = {pin: value for pin, value in PIN.findall(pins)}
                self.instances.append((clean_name(cell), clean_name(name), connections))
                continue
            if statement.strip():
                sys.exit(f"netlist: cannot read the statement '{statement.strip()[:120]}' in {path}")

    def cell_types(self):
        types = {}
        for cell, _, _ in self.instances:
            types[cell] = types.get(cell, 0) + 1
        return types

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind == direction:
                bits.extend(expand_bits(name, self.widths))
        return bits


def defined_modules(paths):
    names = set()
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text())
        names.update(clean_name(name) for name in re.findall(r"\bmodule\s+(\\\S+|\w+)", text))
    return names


def model_outputs(paths):
    """Output pins of every module in the model files"""
    outputs = {}
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text())
        for name, ports, body in MODULE.findall(text):
            found = re.findall(r"\boutput\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)", ports + ";" + body)
            outputs[clean_name(name)] = set(found)
    return outputs


def check_models(netlist, model_paths, label):
    """Every cell of the netlist must have a model; print the count of each"""
    for path in model_paths:
        if not Path(path).is_file():
            sys.exit(f"{label}: model file {path} does not exist")
    models = defined_modules(model_paths)
    types = netlist.cell_types()
    missing = sorted(cell for cell in types if cell not in models and cell not in netlist.modules)
    print(f"{label}: {len(netlist.instances)} instances of {len(types)} cell types in {netlist.path}")
    if missing:
        for cell in missing:
            print(f"{label}: FAIL no model for {cell} ({types[cell]} instances)")
        sys.exit(1)
    print(f"{label}: every cell type has a model")


# Text edits of one instance, for the bad-input copies
HEADER = re.compile(r"(?m)^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def instance_span(text, name):
    """Start and end of the instance statement whose cleaned name is name"""
    found = []
    for match in HEADER.finditer(text):
        if match.group(1) in KEYWORDS or clean_name(match.group(2)) != name:
            continue
        end = text.find(";", match.end())
        found.append((match.start(), end + 1))
    if len(found) != 1:
        sys.exit(f"netlist: {len(found)} instances named {name}")
    return found[0]


def reconnect(text, name, pin, net):
    """Text with one pin of one instance moved to net; an empty net leaves it open"""
    start, end = instance_span(text, name)
    statement = text[start:end]
    pattern = re.compile(r"(\." + pin + r"\s*\()(.*?)(\))", re.S)
    if len(pattern.findall(statement)) != 1:
        sys.exit(f"netlist: instance {name} has no single pin {pin}")
    replacement = f"{net} " if net else ""
    statement = pattern.sub(lambda match: match.group(1) + replacement + match.group(3), statement)
    return text[:start] + statement + text[end:]
