#!/usr/bin/env python3
"""Four-state reset test of a gate-level netlist in Icarus"""

import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as netlist_reader  # noqa: E402
import simulate  # noqa: E402

HERE = Path(__file__).resolve().parent
CONTROL_OUTPUTS = ["chin_ready", "wout_valid", "reg_ack"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="generated standard cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    started = time.monotonic()
    label = "four-state"

    simulate.require_tools(label)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    simulate.check_cells(arguments.cells, work, label)

    # Read the netlist and find a model for every cell
    netlist = netlist_reader.Netlist(arguments.netlist)
    if netlist.top != "fulmar_rzf":
        sys.exit(f"four-state: FAIL the netlist's top module is {netlist.top}, not fulmar_rzf")
    models = [Path(arguments.cells)] + simulate.PROJECT_MODELS
    netlist_reader.check_models(netlist, models, label)
    outputs = netlist.port_bits("output")
    for name in CONTROL_OUTPUTS:
        if name not in outputs:
            sys.exit(f"four-state: FAIL control output {name} is not a port of the netlist")
    data = sorted({bit.split("[")[0] for bit in outputs} - set(CONTROL_OUTPUTS))
    print(f"four-state: control outputs {' '.join(CONTROL_OUTPUTS)}; other outputs {' '.join(data)}")

    image = simulate.compile_design(models + [Path(arguments.netlist).resolve(), HERE / "fulmar_rzf_xsim_tb.sv"],
                                    "fulmar_rzf_xsim_tb", work, arguments.timeout, label)
    simulated, seconds = simulate.run(["vvp", "-n", image], work / "simulate.log", arguments.timeout, label)
    print(simulated.stdout, end="")
    print(f"four-state: simulated in {seconds:.0f} s, exit {simulated.returncode}")
    passed = simulated.returncode == 0 and "four-state: PASS" in simulated.stdout.splitlines()
    print(f"four-state: {'PASS' if passed else 'FAIL'} on {arguments.netlist} in {time.monotonic() - started:.0f} s")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
