#!/usr/bin/env python3
"""Netlist copy with the core reset synchronizer's output left open"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as netlist_reader  # noqa: E402

SYNCHRONIZER_OUTPUT = re.compile(r"^u_core_reset\.u_sync\.q\b")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_reset.py NETLIST OUT")
    source, target = sys.argv[1:]
    netlist = netlist_reader.Netlist(source)

    # Find the second stage of the core reset synchronizer
    matches = [(cell, name, pins) for cell, name, pins in netlist.instances if SYNCHRONIZER_OUTPUT.match(name)]
    if len(matches) != 1:
        sys.exit(f"break_reset: expected one core reset synchronizer output flop, found {len(matches)}")
    cell, name, pins = matches[0]
    output = "QN" if "QN" in pins else "Q"
    if output not in pins:
        sys.exit(f"break_reset: {name} ({cell}) has no Q or QN connection")

    # Leave its output open, so that the synchronous resets float
    text = netlist_reader.reconnect(Path(source).read_text(), name, output, "")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"break_reset: {target} has {name} ({cell}) with {output} open, was {pins[output]}")


if __name__ == "__main__":
    main()
