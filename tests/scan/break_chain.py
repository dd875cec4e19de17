#!/usr/bin/env python3
"""Netlist copy with one scan chain re-wired in its middle"""

import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[0] / "xsim"))
import chains as chain_checks  # noqa: E402
import netlist as netlist_reader  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--open", action="store_true", help="leave the SI pin open instead")
    arguments = parser.parse_args()

    chains = chain_checks.read_chains(arguments.chains)
    flops = [netlist_reader.clean_name(name) for name in chains[arguments.chain]["flops"]]
    middle = len(flops) // 2
    victim, source = flops[middle], flops[middle - 2]

    # Take SI of the middle flop from the QN of the flop two places before it,
    # so that one flop drops out of the chain, or leave SI open
    netlist = netlist_reader.Netlist(arguments.netlist)
    pins = {name: connections for _, name, connections in netlist.instances}
    for name in (victim, source):
        if name not in pins:
            sys.exit(f"break_chain: {name} is not in {arguments.netlist}")
    net = "" if arguments.open else pins[source].get("QN")
    if net is None:
        sys.exit(f"break_chain: {source} has no QN connection")
    text = netlist_reader.reconnect(Path(arguments.netlist).read_text(), victim, "SI", net)
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    change = "open" if arguments.open else f"on {net}, the QN of flop {middle - 2} ({source})"
    print(f"break_chain: {arguments.out} has chain {arguments.chain} flop {middle} ({victim}) with SI {change}; "
          f"it was {pins[victim].get('SI')}")

if __name__ == "__main__":
    main()
