#!/usr/bin/env python3
"""fulmar_rzf delay and hold buffers"""

import argparse
import collections
import json
import pathlib
import re
import sys

from power_table import TableError, finish, read_power

DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1|assign)\b")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN_DELAY = re.compile(r"^(\w+?)_hold_buffer_\d+$")
SATURATION_HOLD = re.compile(r"^saturation_eco_hold_\d+$")
REPAIR_HOLD = re.compile(r"^hold\d+$")
TREE_DELAY = re.compile(r"^delaybuf_\d+_")
DELAY_CELL = re.compile(r"^(HB|DLY)")
STAGE_NAMES = {"cts": "clock-tree stage", "global_route": "global-route stage", "route": "route stage",
               "eco": "ECO stage"}


class InputError(Exception):
    pass


def note(message):
    print(f"buffer_report: {message}", flush=True)


def read_netlist(path):
    """Cell of every instance of a flat structural netlist, by name."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"netlist {path} can't be read ({error.strerror})")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise InputError(f"netlist {path} has {len(modules)} modules, not one")
    if not re.search(r"\bendmodule\s*$", text):
        raise InputError(f"netlist {path} does not end with endmodule")
    instances = {}
    statements = re.sub(r"\bendmodule\s*$", "", text).split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"netlist {path}: statement not understood: {statement[:80]!r}")
        name = match.group(2).strip().lstrip("\\")
        if name in instances:
            raise InputError(f"netlist {path}: instance {name} appears twice")
        instances[name] = match.group(1)
    if not instances:
        raise InputError(f"netlist {path} has no instance")
    return instances


def read_stages(path):
    """Stage that first held each repair_timing hold buffer, by name, in the order of the stages."""
    first = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"stage list {path} can't be read ({error.strerror})")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise InputError(f"stage list {path} line {number} not understood: {line!r}")
        first.setdefault(fields[1], fields[0])
    return first


def read_figures(path):
    """The figures of the sign-off's report."""
    try:
        figures = json.loads(pathlib.Path(path).read_text())["figures"]
    except OSError as error:
        raise InputError(f"sign-off report {path} can't be read ({error.strerror})")
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"sign-off report {path} not understood ({error!r})")
    for key in ("combinational_power_mw", "clock_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"sign-off report {path} gives no {key}")
    return figures


def origin(name, cell, stages):
    """Where a delay or hold buffer comes from and whether it is on the clock tree, or None."""
    match = PIN_DELAY.match(name)
    if match:
        tag = match.group(1)
        return f"pin delays, {STAGE_NAMES.get(tag, tag + ' stage')} ({tag}_hold_buffer_*)", False
    if SATURATION_HOLD.match(name):
        return "SATURATION ECO hold buffers (saturation_eco_hold_*)", False
    if REPAIR_HOLD.match(name):
        stage = stages.get(name)
        where = STAGE_NAMES.get(stage, f"{stage} stage") if stage else "after the last stage listed"
        return f"repair_timing hold buffers, {where} (hold*)", False
    if TREE_DELAY.match(name):
        return "tree builder delay buffers (delaybuf_*)", True
    if DELAY_CELL.match(cell):
        return f"other delay cells ({DELAY_CELL.match(cell).group(1)}*)", False
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power-tsv", required=True)
    parser.add_argument("--summary", required=True, help="the sign-off's report.json")
    parser.add_argument("--stages", required=True, help="stage, name and cell of each hold<N> buffer")
    parser.add_argument("--max", default="")
    parser.add_argument("--text", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    bar = None
    if arguments.max.strip():
        if not arguments.max.strip().isdigit():
            sys.exit(f"buffer_report: FAIL  BUFFER_MAX '{arguments.max}' is not a count")
        bar = int(arguments.max)

    failures = []
    try:
        note(f"reading {arguments.netlist}")
        instances = read_netlist(arguments.netlist)
        note(f"{len(instances)} instances; reading {arguments.power_tsv}")
        rows = read_power(arguments.power_tsv)
        note(f"{len(rows)} power rows; reading {arguments.stages} and {arguments.summary}")
        stages = read_stages(arguments.stages)
        figures = read_figures(arguments.summary)
    except (InputError, TableError) as error:
        failures.append(str(error))
        instances = rows = stages = figures = None

    lines = [f"Delay and hold buffers of {arguments.netlist}", ""]
    result = {"netlist": arguments.netlist, "power_table": arguments.power_tsv, "origins": {}}
    if instances is not None:
        # Match the power table to the netlist
        missing = sorted(name for name in instances if name not in rows)
        if missing:
            failures.append(f"{len(missing)} of the netlist's {len(instances)} instances have no power row in "
                            f"{arguments.power_tsv} ({', '.join(missing[:3])})")
        changed = sorted(name for name in instances if name in rows and rows[name][0] != instances[name])
        if changed:
            failures.append(f"{len(changed)} instances have another cell in {arguments.power_tsv} "
                            f"({', '.join(f'{name} {instances[name]} / {rows[name][0]}' for name in changed[:3])})")
        extra = sorted(name for name in rows if name not in instances)
        if extra:
            failures.append(f"{len(extra)} power rows name no instance of the netlist ({', '.join(extra[:3])})")
        unknown = sorted(name for name in stages if name not in instances)
        if unknown:
            note(f"{len(unknown)} hold buffers of the stage databases are not in the netlist, removed later")

        # Sort the delay and hold buffers by origin
        origins = collections.defaultdict(lambda: {"count": 0, "cells": collections.Counter(), "mw": 0.0,
                                                   "clock_tree": False})
        for name, cell in instances.items():
            found = origin(name, cell, stages)
            if found is None:
                continue
            entry = origins[found[0]]
            entry["count"] += 1
            entry["cells"][cell] += 1
            entry["clock_tree"] = found[1]
            if name in rows:
                entry["mw"] += rows[name][1] * 1e3
        count = sum(entry["count"] for entry in origins.values())
        note(f"{count} delay and hold buffers")

        lines += [
            f"Power at TT from {arguments.power_tsv}, the sign-off's power run, in mW. The origin follows",
            "the instance name, and for repair_timing's hold buffers the earliest stage database that",
            f"holds the name ({arguments.stages}).",
            "",
        ]
        header = f"{'origin':<62} {'count':>6} {'power':>8}  cells"
        lines += [header, "-" * (len(header) + 30)]
        # Show no power once a row is missing or names another cell, since any sum would be short
        whole = not missing and not changed
        for name, entry in sorted(origins.items()):
            cells = ", ".join(f"{cell} {number}" for cell, number in sorted(entry["cells"].items()))
            power = f"{entry['mw']:>8.3f}" if whole else f"{'-':>8}"
            lines.append(f"{name:<62} {entry['count']:>6} {power}  {cells}")
        total = sum(entry["mw"] for entry in origins.values())
        lines.append(f"{'all':<62} {count:>6} " + (f"{total:>8.3f}" if whole else f"{'-':>8}"))
        lines.append("")

        # Set them against the sign-off's split, which counts the tree builder's
        # buffers as clock power
        data = sum(entry["mw"] for entry in origins.values() if not entry["clock_tree"])
        tree = total - data
        combinational = figures["combinational_power_mw"]
        if whole:
            lines.append(f"Off the clock tree: {data:.3f} mW, {100 * data / combinational:.1f}% of "
                         f"combinational_power_mw {combinational:.3f} mW in {arguments.summary}.")
            lines.append(f"On the clock tree: {tree:.3f} mW, {100 * tree / figures['clock_power_mw']:.1f}% of "
                         f"clock_power_mw {figures['clock_power_mw']:.3f} mW.")
            lines.append("")
        result.update({
            "count": count, "mw": total if whole else None, "off_tree_mw": data if whole else None,
            "on_tree_mw": tree if whole else None,
            "combinational_power_mw": combinational, "clock_power_mw": figures["clock_power_mw"],
            "origins": {name: {"count": entry["count"], "mw": entry["mw"] if whole else None,
                               "clock_tree": entry["clock_tree"],
                               "cells": dict(entry["cells"])} for name, entry in origins.items()},
        })

        if bar is not None:
            lines.append(f"Goal: at most {bar} delay and hold buffers (BUFFER_MAX); the netlist has {count}.")
            lines.append("")
            if count > bar:
                failures.append(f"{count} delay and hold buffers, over the goal of {bar}")

    return finish(lines, failures, arguments.text, arguments.json, result)

if __name__ == "__main__":
    sys.exit(main())
