#!/usr/bin/env python3
"""SATURATION ECO logic: tap requests, wrapper, synthesis and cell names."""

import argparse
import json
import os
import re
import subprocess
import sys

LANES = 4
HIGH_WIDTH = 29

# Bits above the sign of each narrowed value of the update unit (N2 to N5)
UPDATE_FIELDS = {
    "s": ("n2", range(18, 26), ("re", "im")),
    "x": ("xa", range(15, 22), ("re", "im")),
    "r": ("ra", range(15, 29), ("re", "im")),
}

# Hierarchy of the wrapper's instances in the patched RTL, so that each flop
# keeps the name that the full synthesis gives its register
INSTANCE_PATHS = {
    **{f"u_lane{lane}.": f"g_lane[{lane}].u_lane.u_clamp." for lane in range(LANES)},
    "u_update.": "u_update.u_clamp.",
    "u_saturation.": "u_regs.u_saturation.",
}
FLOPS = 2 * LANES + 4 + 6

RESET_ROOT = "u_core_reset.u_sync.q"


def requests():
    """Each input of the wrapper: (port, width, kind, source, group)."""
    rows = []
    for lane in range(LANES):
        unit = f"g_lane[{lane}].u_lane"
        group = f"lane{lane}"
        for part in ("real", "imag"):
            rows.append((f"{group}_round_{part}", HIGH_WIDTH, "reg", f"{unit}.round_{part}", group))
            rows.append((f"{group}_round_carry_{part}", 1, "reg", f"{unit}.round_carry_{part}", group))
        rows.append((f"{group}_round_store", 1, "reg", f"{unit}.round_store", group))
        rows.append((f"{group}_round_weight", 1, "reg", f"{unit}.round_weight", group))
        rows.append((f"{group}_clock_on", 1, "pin", f"{unit}.u_lane_gate.u_icg/ENA", group))
        rows.append((f"{group}_rst", 1, "tree", RESET_ROOT, group))

    group = "update"
    for name, (prefix, bits, parts) in UPDATE_FIELDS.items():
        for part in parts:
            for rounding in ("up", "down"):
                rows.append((f"update_{name}_{rounding}_{part}", len(bits), "reg",
                             f"u_update.{prefix}_{rounding}_{part}[{bits.start}]", group))
    rows.append(("update_s_load", 1, "reg", "u_update.n2_v", group))
    rows.append(("update_xr_load", 1, "reg", "u_update.exact_v", group))
    rows.append(("update_xr_direction", 1, "reg", "u_update.exact_dir", group))
    rows.append(("update_clock_on", 1, "pin", "u_update.u_gate.u_icg/ENA", group))
    rows.append(("update_rst", 1, "tree", RESET_ROOT, group))

    group = "regs"
    rows.append(("regs_cross_ack", 1, "reg", "u_regs.cross_ack", group))
    rows.append(("regs_req_sync", 1, "reg", "u_regs.u_core_sync.q[0]", group))
    rows.append(("regs_cfg_rst_core", 1, "reg", "u_regs.u_core_sync.q[1]", group))
    rows.append(("regs_hold_we", 1, "reg", "u_regs.hold_we", group))
    rows.append(("regs_hold_addr", 16, "reg", "u_regs.hold_addr[0]", group))
    rows.append(("regs_rst", 1, "tree", RESET_ROOT, group))
    rows.append(("rdata_old", 6, "dpin", "u_regs.core_rdata[0]", group))
    return rows


def bit_source(source, width, bit):
    """The register of one bit: a vector's first bit names the vector."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", source)
    if not match:
        return source if width == 1 else f"{source}[{bit}]"
    base, first = match.group(1), int(match.group(2))
    return f"{base}[{first + bit}]"


def write_requests(path):
    with open(path, "w") as handle:
        for port, width, kind, source, group in requests():
            for bit in range(width):
                name = source if kind in ("pin", "tree") else bit_source(source, width, bit)
                handle.write(f"{port} {bit} {kind} {group} {name}\n")
    print(f"saturation_logic: wrote {path}")


def read_resolved(path):
    """Lines of the tap stage: port bit net polarity (1 true, 0 inverted)."""
    resolved = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                sys.exit(f"saturation_logic: unreadable line in {path}: {line.strip()}")
            port, bit, net, polarity = fields
            resolved[(port, int(bit))] = (net, polarity == "1")
    expected = {(port, bit) for port, width, _, _, _ in requests() for bit in range(width)}
    missing = sorted(expected - set(resolved))
    if missing:
        sys.exit(f"saturation_logic: {len(missing)} taps unresolved, first {missing[0]}")
    return resolved


def port_expression(port, width, resolved):
    """The port as the wrapper reads it, with inverted taps turned back."""
    bits = []
    for bit in reversed(range(width)):
        _, true = resolved[(port, bit)]
        bits.append(f"{port}_tap[{bit}]" if true else f"~{port}_tap[{bit}]")
    return "{" + ", ".join(bits) + "}"


def write_wrapper(resolved, path):
    rows = [row for row in requests() if row[2] != "dpin"]
    lines = ["// SATURATION ECO logic, written by flow/saturation_logic.py", "",
             "module fulmar_rzf_saturation_eco (", "  input  logic       clk,"]
    for port, width, _, _, _ in rows:
        lines.append(f"  input  logic [{width - 1}:0] {port}_tap,")
    lines += ["  input  logic [5:0] rdata_old,", "  output logic [5:0] rdata_next", ");", ""]

    for port, width, _, _, _ in rows:
        lines.append(f"  logic [{width - 1}:0] {port};")
        lines.append(f"  assign {port} = {port_expression(port, width, resolved)};")
    lines.append("")

    lines += ["  logic [3:0] clamp_store;", "  logic [3:0] clamp_weight;",
              "  logic clamp_s;", "  logic clamp_x;", "  logic clamp_r;", "  logic clamp_p;", ""]
    for lane in range(LANES):
        group = f"lane{lane}"
        lines += [
            f"  rzf_lane_clamp u_lane{lane} (",
            "    .clk             (clk),",
            f"    .rst             ({group}_rst),",
            f"    .clock_on        ({group}_clock_on),",
            f"    .round_store     ({group}_round_store),",
            f"    .round_weight    ({group}_round_weight),",
            f"    .round_real      ({group}_round_real),",
            f"    .round_imag      ({group}_round_imag),",
            f"    .round_carry_real({group}_round_carry_real),",
            f"    .round_carry_imag({group}_round_carry_imag),",
            f"    .clamp_store     (clamp_store[{lane}]),",
            f"    .clamp_weight    (clamp_weight[{lane}])",
            "  );", ""]
    lines += ["  rzf_update_clamp u_update (",
              "    .clk         (clk),",
              "    .rst         (update_rst),",
              "    .clock_on    (update_clock_on),",
              "    .s_load      (update_s_load),"]
    for name in ("s", "x", "r"):
        for part in ("re", "im"):
            for rounding in ("up", "down"):
                lines.append(f"    .{name}_{rounding}_{part}(update_{name}_{rounding}_{part}),")
    lines += ["    .xr_load     (update_xr_load),",
              "    .xr_direction(update_xr_direction),",
              "    .clamp_s     (clamp_s),",
              "    .clamp_x     (clamp_x),",
              "    .clamp_r     (clamp_r),",
              "    .clamp_p     (clamp_p)",
              "  );", ""]

    # The register block's strobes, as rzf_regs forms them
    lines += ["  logic apply;", "  logic write_subbands;", "  logic read_saturation;", "  logic [5:0] saturation;", "",
              "  assign apply = regs_cross_ack & ~regs_req_sync & ~regs_rst & ~regs_cfg_rst_core;",
              "  assign write_subbands = apply & regs_hold_we & (regs_hold_addr == 16'h0004);",
              "  assign read_saturation = apply & ~regs_hold_we & (regs_hold_addr == 16'h000C);", "",
              "  rzf_saturation u_saturation (",
              "    .clk         (clk),",
              "    .rst         (regs_rst),",
              "    .clear       (write_subbands),",
              "    .clamp_store (clamp_store),",
              "    .clamp_weight(clamp_weight),",
              "    .clamp_s     (clamp_s),",
              "    .clamp_x     (clamp_x),",
              "    .clamp_r     (clamp_r),",
              "    .clamp_p     (clamp_p),",
              "    .saturation  (saturation)",
              "  );", "",
              "  // A read of 0x000C finds the default arm, 0, in the released read data",
              "  assign rdata_next = rdata_old | ({6{read_saturation}} & saturation);", "",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"saturation_logic: wrote {path}")


def write_taps(resolved, loads_path, path):
    inputs = []
    for port, width, kind, _, _ in requests():
        if kind == "dpin":
            for bit in range(width):
                inputs.append({"port": port, "bit": bit, "net": resolved[(port, bit)][0]})
            continue
        for bit in range(width):
            inputs.append({"port": f"{port}_tap", "bit": bit, "net": resolved[(port, bit)][0]})
    outputs = []
    with open(loads_path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                port, bit, instance, pin = fields
                outputs.append({"port": port, "bit": int(bit), "loads": [{"instance": instance, "pin": pin}]})
    if len(outputs) != 6:
        sys.exit(f"saturation_logic: {len(outputs)} read data loads in {loads_path}, expected 6")
    taps = {"module": "fulmar_rzf_saturation_eco",
            "names": "nets and instances as the database stores them, with the brackets of hierarchical names "
                     "escaped by a backslash; the cells of eco_logic.json carry RTL names, which the database "
                     "stores with the same escaping",
            "inputs": inputs, "outputs": outputs,
            "clocks": [{"port": "clk", "clock": "core_clk"}]}
    with open(path, "w") as handle:
        json.dump(taps, handle, indent=1)
        handle.write("\n")
    print(f"saturation_logic: wrote {path} with {len(inputs)} inputs and {len(outputs)} outputs")


def synthesized_names(synth_path):
    """Flop names of the full synthesis, by register."""
    names = {}
    pattern = re.compile(r"^\s*\S+\s+\\(\S+?)(\$_\S+)\s")
    with open(synth_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names[match.group(1)] = match.group(1) + match.group(2)
    return names


def rename_cells(raw_path, json_path, synth_path):
    """Give the flops their names in the full synthesis and number the other cells."""
    with open(raw_path) as handle:
        netlist = json.load(handle)
    module = netlist["modules"]["fulmar_rzf_saturation_eco"]
    synthesized = synthesized_names(synth_path)

    cells = {}
    flops = 0
    index = 0
    for name, cell in sorted(module["cells"].items()):
        if cell["type"].startswith("DFF"):
            register = None
            base = name.split("$")[0]
            for prefix, path in INSTANCE_PATHS.items():
                if base.startswith(prefix):
                    register = synthesized.get(path + base[len(prefix):])
            if register is None or register in cells:
                sys.exit(f"saturation_logic: flop {name} has no register of its name in {synth_path}")
            cells[register] = cell
            flops += 1
        else:
            cells[f"saturation_eco_{index}"] = cell
            index += 1
    if flops != FLOPS:
        sys.exit(f"saturation_logic: {flops} flops, expected {FLOPS}")
    module["cells"] = cells

    # Name every inner net apart from the database's own nets
    netnames = {}
    for name, net in module["netnames"].items():
        if name in module["ports"]:
            netnames[name] = net
        else:
            netnames[f"saturation_eco_net_{index_of(net)}"] = net
    module["netnames"] = netnames
    netlist["modules"] = {"fulmar_rzf_saturation_eco": module}
    with open(json_path, "w") as handle:
        json.dump(netlist, handle, indent=1)
    print(f"saturation_logic: {flops} flops and {index} other cells in {json_path}")


def index_of(net):
    """A net's name from its first bit, which yosys numbers uniquely."""
    return "_".join(str(bit) for bit in net["bits"])


def write_verilog(json_path, verilog_path):
    """The renamed netlist as Verilog, for reading and for simulation."""
    script = f"read_json {json_path}; write_verilog -noattr -noexpr {verilog_path}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"saturation_logic: yosys could not write {verilog_path}: {result.stderr.strip()}")
    with open(verilog_path) as handle:
        text = handle.read()
    with open(verilog_path, "w") as handle:
        handle.write("// SATURATION ECO logic, mapped, written by flow/saturation_logic.py\n" + text)
    print(f"saturation_logic: wrote {verilog_path}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("requests")
    step.add_argument("--out", required=True)
    step = sub.add_parser("wrapper")
    step.add_argument("--resolved", required=True)
    step.add_argument("--loads", required=True)
    step.add_argument("--wrapper", required=True)
    step.add_argument("--taps", required=True)
    step = sub.add_parser("rename")
    step.add_argument("--raw", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--verilog", required=True)
    step.add_argument("--synth", required=True, help="full synthesis of the patched RTL")
    args = parser.parse_args()

    if args.step == "requests":
        write_requests(args.out)
    elif args.step == "wrapper":
        resolved = read_resolved(args.resolved)
        write_wrapper(resolved, args.wrapper)
        write_taps(resolved, args.loads, args.taps)
    else:
        rename_cells(args.raw, args.out, args.synth)
        write_verilog(args.out, args.verilog)


if __name__ == "__main__":
    main()
