#!/usr/bin/env python3
"""Write the patched copy's design description with paths from the project root."""

import argparse
import json


def prefixed(prefix, path):
    return f"{prefix}/{path}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design.json of the patched copy")
    parser.add_argument("output")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project root")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    # point every file of the design, its bench and its model into the copy;
    # the specification is the project's own
    design["files"] = [prefixed(args.prefix, path) for path in design["files"]]
    design["inc"] = [prefixed(args.prefix, path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [prefixed(args.prefix, path) for path in bench["files"]]
    bench["inc"] = [prefixed(args.prefix, path) for path in bench.get("inc", [])]
    bench["data"] = [prefixed(args.prefix, path) for path in bench.get("data", [])]
    cases = prefixed(args.prefix, "tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    for key in ("model",):
        if design.get(key):
            design[key] = prefixed(args.prefix, design[key])

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"saturation_design: wrote {args.output} with {len(design['files'])} design files under {args.prefix}")


if __name__ == "__main__":
    main()
