#!/usr/bin/env python3
# fulmar_rzf correlation sessions, one corner each

import os
import subprocess
import sys
import time

BUILD = os.environ.get("CORR_BUILD", "build/flow")
SCRATCH = os.environ.get("CORR_SCRATCH", "/var/cache/corr")
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
ENVIRONMENT = {
    "REPAIR_VT": "LVT SLVT",
    "DONT_USE_CELLS": "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*",
    "FLOW_HOME": "/opt/orfs/flow",
    "MIN_ROUTING_LAYER": "M2",
    "MAX_ROUTING_LAYER": "M7",
}


def available_gb():
    with open("/proc/meminfo") as stream:
        for line in stream:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1e6
    return 0.0


def session(tag, source, extra):
    out = f"{SCRATCH}/{source}_{tag}"
    script = "flow/correlation/corner.tcl"
    if source == "scaled":
        out = f"{SCRATCH}/scaled_{extra['CORR_RC_SCALE'].replace(' ', '_')}_{tag}"
    if source == "flow":
        out, script = f"{SCRATCH}/flow_estimate", "flow/correlation/flow_estimate.tcl"
    env = dict(os.environ, **ENVIRONMENT, CORR_CORNER=CORNERS[tag],
               CORR_SOURCE="estimate" if source == "scaled" else source,
               CORR_OUT=out, **extra)
    if source == "spef":
        env.update(CORR_DB=f"{BUILD}/final.odb", CORR_SPEF=f"{BUILD}/final.spef",
                   CORR_MIN_PICK="200")
        if tag == "SS":
            env["CORR_MAX_PICK"] = "200"
    elif source in ("estimate", "scaled"):
        env.setdefault("CORR_DB", f"{BUILD}/9_global_route.odb")
        env["CORR_MIN_LIST"] = f"{SCRATCH}/spef_{tag}/min_endpoints.txt"
        if tag == "SS":
            env["CORR_MAX_LIST"] = f"{SCRATCH}/spef_{tag}/max_endpoints.txt"

    # Wait for memory, because another place-and-route run shares the machine
    while available_gb() < 14:
        print(f"run: {available_gb():.1f} GB available, waiting", flush=True)
        time.sleep(60)
    os.makedirs(out, exist_ok=True)
    print(f"run: {source} {tag} started", flush=True)
    start = time.time()
    with open(f"{out}/session.log", "w") as log:
        result = subprocess.run(
            ["openroad", "-no_splash", "-threads", "4", "-exit", script],
            cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT)
    print(f"run: {source} {tag} finished with {result.returncode} in {time.time() - start:.0f} s",
          flush=True)
    if result.returncode != 0:
        sys.exit(f"run: FAIL  {source} {tag}, see {out}/session.log")


# Run each extracted corner before its estimate, since it picks the endpoints
for argument in sys.argv[1:]:
    source, tag = argument.split("_")
    extra = {}
    if source == "estimate" and tag == "SS":
        extra["CORR_WRITE_SPEF"] = f"{SCRATCH}/estimate.spef"
    if source == "scaled":
        extra["CORR_RC_SCALE"] = os.environ.get("CORR_RC_SCALE", "0.75 0.82")
    session(tag, source, extra)
