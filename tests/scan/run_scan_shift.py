#!/usr/bin/env python3
"""Scan shift test of a stitched gate-level netlist in Icarus"""

import argparse
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[0] / "xsim"))
import chains as chain_checks  # noqa: E402
import netlist as netlist_reader  # noqa: E402
import simulate  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the stitch stage")
    parser.add_argument("--cells", required=True, help="generated standard cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--full", action="store_true", help="simulate every cell, not the shift-mode cone")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    started = time.monotonic()
    label = "scan-shift"

    simulate.require_tools(label)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    simulate.check_cells(arguments.cells, work, label)

    # Read the chain file and the netlist, and find a model for every cell
    chains = chain_checks.read_chains(arguments.chains)
    netlist = netlist_reader.Netlist(arguments.netlist)
    if netlist.top != "fulmar_rzf":
        sys.exit(f"scan-shift: FAIL the netlist's top module is {netlist.top}, not fulmar_rzf")
    models = [Path(arguments.cells)] + simulate.PROJECT_MODELS
    netlist_reader.check_models(netlist, models, label)

    # Trace the chains in the netlist; the simulation runs whatever they show
    outputs = netlist_reader.model_outputs(models)
    failures = chain_checks.check_structure(netlist, outputs, chains)
    for failure in failures:
        print(f"scan-shift: FAIL {failure}")
    print(f"scan-shift: structure read in {time.monotonic() - started:.0f} s, {len(failures)} failures")

    # Leave out the logic that only feeds D pins, which shift mode ignores
    simulated_netlist = Path(arguments.netlist).resolve()
    if not arguments.full:
        kept = chain_checks.shift_cone(netlist, outputs)
        simulated_netlist = work / "shift_cone.v"
        chain_checks.write_cone(arguments.netlist, simulated_netlist, kept)
        print(f"scan-shift: simulating {len(kept)} of {len(netlist.instances)} cells, the scan flops and the "
              f"cone of their SI, SE and CLK pins and of scan_out; D pins float")

    image = simulate.compile_design(models + [simulated_netlist, HERE / "fulmar_rzf_scan_tb.sv"],
                                    "fulmar_rzf_scan_tb", work, arguments.timeout, label)
    lengths = [f"+length{index}={chains[index]['length']}" for index in range(8)]
    simulated, seconds = simulate.run(["vvp", "-n", image] + lengths, work / "simulate.log", arguments.timeout,
                                      label)
    print(simulated.stdout, end="")
    print(f"scan-shift: simulated in {seconds:.0f} s, exit {simulated.returncode}")
    simulation_passed = simulated.returncode == 0 and "scan-shift: PASS" in simulated.stdout.splitlines()
    passed = simulation_passed and not failures
    print(f"scan-shift: simulation {'passed' if simulation_passed else 'failed'}, "
          f"structure {'passed' if not failures else 'failed'}")
    print(f"scan-shift: {'PASS' if passed else 'FAIL'} on {arguments.netlist} in {time.monotonic() - started:.0f} s")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
