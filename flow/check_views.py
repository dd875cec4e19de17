#!/usr/bin/env python3
"""Compare the clock-to-output arcs of the block's timing models across corners."""

import re
import sys
from pathlib import Path

DESIGN = "fulmar_rzf"


def group_body(text, open_brace):
    """Text inside the braces that open at open_brace."""
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise ValueError("unbalanced braces")


def clock_to_output(path):
    """Largest cell_rise or cell_fall of each edge-triggered arc, by (pin, related pin, edge)."""
    text = path.read_text()
    arcs = {}
    for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        pin = pin_match.group(1)
        body = group_body(text, pin_match.end() - 1)
        for timing_match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = group_body(body, timing_match.end() - 1)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
            related = re.search(r"related_pin\s*:\s*\"?([^\s\";]+)", group)
            if not kind or kind.group(1) not in ("rising_edge", "falling_edge") or not related:
                continue
            values = []
            for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{", group):
                table_body = group_body(group, table.end() - 1)
                listed = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                if listed:
                    values += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", listed.group(1))]
            if values:
                key = (pin, related.group(1), kind.group(1))
                arcs[key] = max(arcs.get(key, 0.0), max(values))
    return arcs


def scan_enable_timed(name, lines):
    """The shift constraints must time scan_en against both clocks, never hold it."""
    port = re.compile(r"\bscan_en\b")
    held = [line for line in lines if line.startswith("set_case_analysis") and port.search(line)]
    delays = [line for line in lines if line.startswith("set_input_delay") and port.search(line)]
    missing = [f"{clock} {bound}" for clock in ("core_clk", "cfg_clk") for bound in ("-max", "-min")
               if not any(re.search(rf"\b{clock}\b", line) and bound in line for line in delays)]
    if held or missing:
        print(f"check_views: FAIL  {name}: scan_en held by {len(held)} case analysis lines, "
              f"input delay missing for {', '.join(missing) or 'none'}")
        return 1
    print(f"check_views: PASS  {name}: scan_en timed with {len(delays)} input delays, no case analysis")
    return 0


def main():
    views = Path(sys.argv[1])
    models = {}
    for corner in ("SS", "TT", "FF"):
        path = views / f"{DESIGN}_{corner}.lib"
        if not path.exists():
            print(f"check_views: FAIL  {path} is missing")
            return 1
        models[corner] = clock_to_output(path)
        arcs = models[corner]
        worst = max(arcs.items(), key=lambda item: item[1]) if arcs else None
        print(f"check_views: {corner}: {len(arcs)} clock-to-output arcs"
              + (f", largest {worst[1]:.1f} on {worst[0][0]} from {worst[0][1]}" if worst else ""))
    if not models["SS"]:
        print("check_views: FAIL  the SS model has no clock-to-output arc")
        return 1

    failures = 0
    for mode in ("func", "shift"):
        path = views / f"{DESIGN}_{mode}.sdc"
        if not path.exists():
            failures += 1
            print(f"check_views: FAIL  {path} is missing")
            continue
        lines = path.read_text().splitlines()
        sourced = [line for line in lines if re.match(r"\s*(source|read_sdc|include)\b", line)]
        clocks = [line for line in lines if line.startswith("create_clock")]
        if sourced or len(clocks) != 2:
            failures += 1
            print(f"check_views: FAIL  {path.name}: {len(sourced)} lines read other files, {len(clocks)} clocks")
        else:
            print(f"check_views: PASS  {path.name}: flat, {len(lines)} lines, clocks core_clk and cfg_clk")
        if mode == "shift":
            failures += scan_enable_timed(path.name, lines)

    unordered = 0
    for key, slow in sorted(models["SS"].items()):
        fast = models["FF"].get(key)
        typical = models["TT"].get(key)
        if fast is None or typical is None:
            unordered += 1
            print(f"check_views: FAIL  {key[0]} from {key[1]} is missing at TT or FF")
        elif not fast < typical < slow:
            unordered += 1
            if unordered <= 10:
                print(f"check_views: FAIL  {key[0]} from {key[1]}: FF {fast:.1f}, TT {typical:.1f}, SS {slow:.1f}")
    if unordered:
        print(f"check_views: FAIL  {unordered} clock-to-output arcs not ordered FF < TT < SS")
    else:
        print(f"check_views: PASS  {len(models['SS'])} clock-to-output arcs, each FF < TT < SS")
    return 1 if failures or unordered else 0


if __name__ == "__main__":
    sys.exit(main())
