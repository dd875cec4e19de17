#!/usr/bin/env python3
"""fulmar_rzf clock tree summary"""

import argparse
import json
import pathlib
import re
import sys
import tomllib

from power_table import TableError, finish, read_power

LIMITS = pathlib.Path("signoff/fulmar_rzf.limits.toml")
SPECIFICATION = pathlib.Path("doc/specification.rst")


def skew_keys(table, prefix=""):
    """Every key of the limits file that names skew, with its value."""
    found = []
    if isinstance(table, dict):
        for key, value in table.items():
            name = f"{prefix}{key}"
            if "skew" in key.lower():
                found.append((name, value))
            found += skew_keys(value, name + ".")
    elif isinstance(table, list):
        for index, item in enumerate(table):
            found += skew_keys(item, f"{prefix}{index}.")
    return found


def skew_bar(given):
    """The bar for global skew in ps, or None, and where it came from."""
    if given.strip():
        return float(given), f"CLOCK_SKEW_MAX = {given} ps"

    # Take a skew limit from the limits file, in the unit its key names
    limits = tomllib.loads(LIMITS.read_text())
    bars = []
    for name, value in skew_keys(limits):
        if not isinstance(value, (int, float)):
            sys.exit(f"clock_report: FAIL  {LIMITS}: {name} = {value!r} is not a number")
        if name.endswith("_ns"):
            bars.append((value * 1000.0, f"{LIMITS} {name} = {value} ns"))
        elif name.endswith("_ps"):
            bars.append((float(value), f"{LIMITS} {name} = {value} ps"))
        else:
            sys.exit(f"clock_report: FAIL  {LIMITS}: {name} has no unit (_ns or _ps) in its name")

    # Take a skew figure from the requirements, where a line gives one
    mentions = []
    for number, line in enumerate(SPECIFICATION.read_text().splitlines(), 1):
        if "skew" not in line.lower():
            continue
        mentions.append(number)
        match = re.search(r"(\d+(?:\.\d+)?)\s*(ps|ns)\b", line)
        if match:
            value = float(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)
            bars.append((value, f"{SPECIFICATION} line {number}: {line.strip()}"))
    if bars:
        return min(bars)
    where = f"; the requirements mention skew on lines {mentions} without a figure" if mentions else ""
    return None, f"no skew limit in {LIMITS} or {SPECIFICATION}{where}"


def shown(value, digits=1):
    """A figure for a table column, or '-' for none."""
    return "-" if value is None else f"{value:.{digits}f}"


def clock_power(runs, table_path):
    """Lines on the clock network's share of the power, and failures."""
    lines = ["Clock network power"]
    if not table_path:
        return lines + ["  not measured: no power table given (CLOCK_POWER_TSV is empty)", ""], [], None
    network = {}
    for run in runs:
        for name, cell in run["network"]:
            network[name.replace("\\", "")] = cell
    if not network:
        return lines + ["  not measured: no run walked a clock tree", ""], \
            [f"clock power: no clock network to look up in {table_path}"], None
    try:
        rows = read_power(table_path)
    except TableError as error:
        return lines + [f"  not measured: {error}", ""], [f"clock power: {error}"], None

    # Look up every repeater and clock gate of the trees
    failures = []
    missing = sorted(name for name in network if name not in rows)
    if missing:
        failures.append(f"clock power: {len(missing)} clock network instances have no row in {table_path} "
                        f"({', '.join(missing[:3])})")
    changed = sorted(name for name in network if name in rows and rows[name][0] != network[name])
    if changed:
        failures.append(f"clock power: {len(changed)} clock network instances have another cell in {table_path} "
                        f"({', '.join(f'{name} {network[name]} / {rows[name][0]}' for name in changed[:3])})")
    if failures:
        return lines + [f"  not measured: {table_path} does not cover the clock network", ""], failures, None
    total = sum(power for _, power in rows.values()) * 1e3
    cells = {}
    for name, cell in network.items():
        kind = "clock gates" if cell.startswith("ICG") else "buffers and inverters"
        count, power = cells.get(kind, (0, 0.0))
        cells[kind] = (count + 1, power + rows[name][1] * 1e3)
    clock = sum(power for _, power in cells.values())
    lines.append(f"  Power table {table_path}, {len(rows)} instances, {total:.3f} mW in all.")
    for kind, (count, power) in sorted(cells.items()):
        lines.append(f"  {kind:<22} {count:>6} {power:>9.3f} mW")
    lines.append(f"  {'clock network':<22} {len(network):>6} {clock:>9.3f} mW, {100 * clock / total:.1f}% of the table's sum")

    # Print the sign-off's split beside it, where there is one
    summary_path = pathlib.Path(table_path).parent.parent / "report.json"
    signoff = None
    if summary_path.exists():
        try:
            figures = json.loads(summary_path.read_text())["figures"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures.append(f"clock power: {summary_path} not understood ({error!r})")
            figures = {}
        if "clock_power_mw" in figures and "power_mw" in figures:
            signoff = {"clock_power_mw": figures["clock_power_mw"], "power_mw": figures["power_mw"]}
            lines.append(f"  {summary_path}: clock_power_mw {figures['clock_power_mw']:.3f} mW of power_mw "
                         f"{figures['power_mw']:.3f} mW ({100 * figures['clock_power_mw'] / figures['power_mw']:.1f}%)")
            lines.append(f"  The clock network is {100 * clock / figures['power_mw']:.1f}% of power_mw.")
        elif figures:
            lines.append(f"  {summary_path} gives no clock_power_mw and power_mw")
    else:
        lines.append(f"  no {summary_path}, so no sign-off figure to set beside it")
    lines.append("")
    result = {"table": str(table_path), "instances": len(network), "clock_mw": clock, "total_mw": total,
              "by_kind": {kind: {"count": count, "mw": power} for kind, (count, power) in cells.items()},
              "signoff": signoff}
    return lines, failures, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--skew-max", default="")
    parser.add_argument("--text", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--power-tsv", default="")
    parser.add_argument("results", nargs="+", help="mode:corner:result:log")
    arguments = parser.parse_args()

    failures = []
    runs = []
    for item in arguments.results:
        mode, corner, name, log = item.split(":", 3)
        path = pathlib.Path(name)
        if not path.exists():
            log_text = pathlib.Path(log).read_text(errors="replace") if pathlib.Path(log).exists() else ""
            reasons = re.findall(r"^clock_report: FAIL  (.*)$", log_text, re.M)
            reasons += re.findall(r"^(Error: .*)$", log_text, re.M)
            reason = reasons[0] if reasons else "no reason in the log"
            failures.append(f"{mode} {corner}: stopped, {reason} ({log})")
            continue
        run = json.loads(path.read_text())
        if run["database"] != arguments.database or run["mode"] != mode or run["corner"] != corner:
            failures.append(f"{mode} {corner}: {path} is for {run['database']} {run['mode']} {run['corner']}")
            continue
        if set(run["clocks"]) != {"core_clk", "cfg_clk"}:
            failures.append(f"{mode} {corner}: clocks {sorted(run['clocks'])}")
        failures += [f"{mode} {corner}: {failure}" for failure in run["failures"]]
        runs.append(run)

    bar, bar_source = skew_bar(arguments.skew_max)
    for run in runs:
        for clock, data in sorted(run["clocks"].items()):
            if bar is not None and data["global_skew"] > bar:
                failures.append(f"{run['mode']} {run['corner']}: {clock} global skew "
                                f"{data['global_skew']:.1f} ps over {bar:.1f} ps")

    # Table
    lines = [f"Clock trees of {arguments.database}", ""]
    for run in runs:
        lines.append(f"{run['mode']:<6} {run['corner']:<5} parasitics {run['parasitics']}")
    if runs:
        lines += [
            "",
            "Latency is the late arrival of the rising edge at the register clock pins (flops and SRAMs),",
            "from the clock port, with the mode's derates. Global skew is the latest less the earliest",
            "of these. Local skew is report_clock_skew, which adds clock uncertainty and CRPR and also",
            "takes clock-gate pins as endpoints. 'No rise' counts register clock pins that the clock",
            "reaches with its falling edge only. They are left out of the other columns and fail the",
            "report, because their active edge is not timed. Times in ps.",
            "",
        ]
        header = (f"{'mode':<6} {'corner':<6} {'clock':<9} {'sinks':>6} {'flops':>6} {'SRAMs':>5} {'no rise':>7} "
                  f"{'min':>7} {'mean':>7} {'max':>7} {'global':>7} {'setup':>7} {'hold':>7}")
        lines += [header, "-" * len(header)]
        for run in runs:
            for clock, data in sorted(run["clocks"].items()):
                lines.append(
                    f"{run['mode']:<6} {run['corner']:<6} {clock:<9} {data['sinks']:>6} {data['flops']:>6} "
                    f"{len(data['srams']):>5} {data['no_rise']:>7} {data['latency_min']:>7.1f} "
                    f"{data['latency_mean']:>7.1f} {data['latency_max']:>7.1f} {data['global_skew']:>7.1f} "
                    f"{data['local_skew_setup']:>7.1f} {data['local_skew_hold']:>7.1f}")
        lines.append("")

        lines.append("Earliest and latest register, and the local skew endpoints")
        for run in runs:
            for clock, data in sorted(run["clocks"].items()):
                lines.append(f"  {run['mode']} {run['corner']} {clock}: earliest {data['min_pin']}, "
                             f"latest {data['max_pin']}")
                lines.append(f"      setup {' to '.join(data['local_setup_pins'])}; "
                             f"hold {' to '.join(data['local_hold_pins'])}")
        lines.append("")

        lines.append("Trees")
        for run in runs:
            for clock, data in sorted(run["clocks"].items()):
                lines.append(f"  {run['mode']} {run['corner']} {clock}: {data['tree_nets']} nets, "
                             f"{data['tree_repeaters']} buffers and inverters, {data['tree_gates']} clock gates, "
                             f"widest net {data['widest_net']['name']} with {data['widest_net']['loads']} loads")
        lines.append("")

        srams = sorted({sram["pin"] for run in runs for data in run["clocks"].values() for sram in data["srams"]})
        if srams:
            columns = [f"{run['mode']}/{run['corner']}" for run in runs]
            lines.append("SRAM clock pins, latency")
            lines.append(f"  {'pin':<40}" + "".join(f"{column:>12}" for column in columns))
            for pin in srams:
                values = []
                for run in runs:
                    found = [sram["latency"] for data in run["clocks"].values() for sram in data["srams"]
                             if sram["pin"] == pin]
                    values.append(f"{found[0]:>12.1f}" if found else f"{'-':>12}")
                lines.append(f"  {pin:<40}" + "".join(values))
            lines.append("")

        lines.append("Clock gate groups")
        lines += [
            "A group holds the sinks whose nearest clock gate above them is the one named, and 'ungated'",
            "the sinks with none. Levels count the buffers and inverters: above, from the clock pin to",
            "the gate (root buffer included); below, from the gate to its deepest sink, or from the",
            "clock pin for the ungated sinks. 'gate' is the arrival at the gate's CLK pin. Latency as",
            "in the first table, times in ps.",
            "",
        ]
        header = (f"  {'mode':<6} {'clock':<9} {'group':<36} {'above':>5} {'below':>5} {'sinks':>6} {'corner':<6} "
                  f"{'gate':>7} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
        lines += [header, "  " + "-" * (len(header) - 2)]
        order = {"slow": 0, "typ": 1, "fast": 2}
        rows = []
        for run in runs:
            for group in run["gate_groups"]:
                name = "ungated" if group["gate"] is None else \
                    "through other cells" if group["gate"] == "?" else group["gate"]
                rows.append(((run["mode"], group["clock"] or "", group["gate"] is not None, name,
                              order.get(run["corner"], 3)), run, group, name))
        for _, run, group, name in sorted(rows, key=lambda row: row[0]):
            lines.append(
                f"  {run['mode']:<6} {group['clock'] or '-':<9} {name:<36} {shown(group['levels_above'], 0):>5} "
                f"{shown(group['levels_below'], 0):>5} {group['sinks']:>6} {run['corner']:<6} "
                f"{shown(group['gate_arrival']):>7} {shown(group['latency_min']):>7} "
                f"{shown(group['latency_mean']):>7} {shown(group['latency_max']):>7} {shown(group['skew']):>7}")
        lines.append("")

        lines.append("Port registers")
        lines += [
            "Registers at the far end of a clocked path from an input or to an output pin, reset pins",
            "left out. Their latency against the mean latency of all the clock's sinks, in ps.",
            "",
        ]
        header = (f"  {'mode':<6} {'corner':<6} {'clock':<9} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} "
                  f"{'skew':>7} {'clock mean':>10} {'min-mean':>9} {'max-mean':>9}")
        lines += [header, "  " + "-" * (len(header) - 2)]
        for run in runs:
            for clock, data in sorted(run["clocks"].items()):
                ports = [port["latency"] for port in data["port_registers"]]
                if not ports:
                    lines.append(f"  {run['mode']:<6} {run['corner']:<6} {clock:<9} {0:>6}")
                    continue
                low, high, mean = min(ports), max(ports), sum(ports) / len(ports)
                lines.append(
                    f"  {run['mode']:<6} {run['corner']:<6} {clock:<9} {len(ports):>6} {low:>7.1f} {mean:>7.1f} "
                    f"{high:>7.1f} {high - low:>7.1f} {data['latency_mean']:>10.1f} "
                    f"{low - data['latency_mean']:>+9.1f} {high - data['latency_mean']:>+9.1f}")
        lines.append("")

        lines.append("Clock slew")
        for run in runs:
            if not run["slew_limited"]:
                lines.append(f"  {run['mode']} {run['corner']}: not limited by the constraints "
                             "(no set_max_transition on a clock or the design), so not checked")
                continue
            for clock, data in sorted(run["clocks"].items()):
                if not data["slew_limit"]:
                    lines.append(f"  {run['mode']} {run['corner']} {clock}: no limit on this clock, not checked")
                    continue
                lines.append(f"  {run['mode']} {run['corner']} {clock}: worst {data['slew_worst']:.1f} at "
                             f"{data['slew_worst_pin']} over {data['slew_pins']} tree pins, limit "
                             + ", ".join(f"{value:.1f} {edge}" for edge, value in data["slew_limit"].items())
                             + f", {data['slew_over_count']} over, worst first: {', '.join(data['slew_over'][:3])}")
        lines.append("")

    power_lines, power_failures, power = clock_power(runs, arguments.power_tsv)
    lines += power_lines
    failures += power_failures

    lines.append(f"Skew bar: {bar_source}" + ("" if bar is not None else ", so global skew is reported only"))
    lines.append("")
    summary = {"database": arguments.database, "skew_bar_ps": bar, "skew_bar_source": bar_source,
               "runs": runs, "clock_power": power}
    return finish(lines, failures, arguments.text, arguments.json, summary)

if __name__ == "__main__":
    sys.exit(main())
