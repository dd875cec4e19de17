#!/usr/bin/env python3
# fulmar_rzf slack, data and clock delays, estimate against extraction

import os
import re
import statistics
import sys

SCRATCH = os.environ.get("CORR_SCRATCH", "/var/cache/corr")
CORNERS = ["SS", "TT", "FF"]
WORST = 200
ESTIMATE = sys.argv[1] if len(sys.argv) > 1 else "estimate"
ENDPOINT = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)")
POINT = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v]\s+)?(.*)$")


def endpoint_slacks(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            match = ENDPOINT.match(line)
            if match:
                name, slack = match.group(1), float(match.group(4))
                slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_path(text):
    """Slack, data delay and launch, capture and common clock latency of one path."""
    start = re.search(r"^Startpoint: (\S+)", text, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", text, re.M).group(1)
    launch, capture, extras = [], [], {}
    section, edge, data_start = "launch", None, None
    for line in text.splitlines():
        match = POINT.match(line)
        if "data arrival time" in line:
            if section == "launch":
                arrival = float(line.split()[0])
            section, edge = "capture", None
            continue
        if "slack (" in line:
            slack = float(line.split()[0])
            continue
        if not match:
            continue
        delay, time, description = float(match.group(1)), float(match.group(2)), match.group(4)
        if description.startswith("clock ") and "edge" in description:
            edge = time
            (launch if section == "launch" else capture).append(("edge", time))
            continue
        if description.startswith("clock source latency"):
            continue
        for key in ("clock uncertainty", "clock reconvergence pessimism", "library hold time",
                    "library setup time", "input external delay", "output external delay"):
            if description.startswith(key):
                extras[key] = delay
                if key == "input external delay" and data_start is None:
                    data_start = launch[-1][1] if launch else time
        if not match.group(3):
            continue
        pin = description.split()[0]
        if section == "launch" and data_start is None:
            launch.append((pin, time))
            if instance(pin) == instance(start) and not pin.startswith(start + " "):
                if instance(pin) != pin:
                    data_start = time
        elif section == "capture" and not any(k in extras for k in (
                "clock uncertainty", "clock reconvergence pessimism")):
            capture.append((pin, time))
    if data_start is None:
        data_start = launch[-1][1] if launch else 0.0
    launch_edge = launch[0][1] if launch and launch[0][0] == "edge" else 0.0
    capture_edge = capture[0][1] if capture and capture[0][0] == "edge" else 0.0
    launch_pins = [p for p, _ in launch if p != "edge"]
    capture_pins = [p for p, _ in capture if p != "edge"]
    launch_latency = data_start - launch_edge
    capture_latency = (capture[-1][1] - capture_edge) if capture_pins else 0.0

    # Find the last clock pin both sides share
    common, common_capture = 0.0, 0.0
    for (pin_a, time_a), (pin_b, time_b) in zip([x for x in launch if x[0] != "edge"],
                                           [x for x in capture if x[0] != "edge"]):
        if pin_a != pin_b:
            break
        common = time_a - launch_edge
        common_capture = time_b - capture_edge
    return {
        "start": start, "end": end, "slack": slack, "data": arrival - data_start,
        "launch": launch_latency, "capture": capture_latency, "common": common, "common_capture": common_capture,
        "crpr": extras.get("clock reconvergence pessimism", 0.0),
        "library": extras.get("library hold time", extras.get("library setup time", 0.0)),
        "launch_pins": launch_pins, "capture_pins": capture_pins,
    }


def read_paths(path):
    paths = {}
    with open(path) as stream:
        text = stream.read()
    for block in text.split("Startpoint: ")[1:]:
        record = parse_path("Startpoint: " + block)
        endpoint = record["end"]
        pin = re.search(r"^\s*[\d.-]+\s+[\d.-]+\s+[\^v]\s+(\S+)\s.*\n\s+[\d.-]+\s+data arrival",
                        block, re.M)
        key = pin.group(1) if pin else endpoint
        paths[key] = record
    return paths


def count(slacks, limit):
    return sum(1 for value in slacks.values() if value < limit)


def median(values):
    return statistics.median(values) if values else float("nan")


def main():
    print("corner source  setup_wns <0 <10   hold_wns <0 <10")
    summary = {}
    for tag in CORNERS:
        for source in ("estimate", "spef"):
            folder = f"{SCRATCH}/{ESTIMATE if source == 'estimate' else source}_{tag}"
            try:
                setup = endpoint_slacks(f"{folder}/setup_end.rpt")
                hold = endpoint_slacks(f"{folder}/hold_end.rpt")
            except FileNotFoundError:
                print(f"{tag:<6} {source:<8} not run")
                continue
            summary[(tag, source)] = (setup, hold)
            print(f"{tag:<6} {source:<8} {min(setup.values()):8.2f} {count(setup, 0):4d} "
                  f"{count(setup, 10):4d} {min(hold.values()):8.2f} {count(hold, 0):4d} "
                  f"{count(hold, 10):4d}")

    # Find the margin that would have covered every failing endpoint: an endpoint
    # repaired to a margin M at estimate ends near M minus its own loss
    print()
    print("Loss (estimate minus extracted slack) over every endpoint, ps")
    print("check  corner  endpoints  failing  loss_med  loss_p90  loss_p99  margin_needed")
    for tag in CORNERS:
        if (tag, "estimate") not in summary or (tag, "spef") not in summary:
            continue
        for index, name in ((1, "hold"), (0, "setup")):
            estimated, extracted = summary[(tag, "estimate")][index], summary[(tag, "spef")][index]
            shared = [k for k in extracted if k in estimated]
            losses = sorted(estimated[k] - extracted[k] for k in shared)
            failing = [estimated[k] - extracted[k] for k in shared if extracted[k] < 0]
            pick = lambda q: losses[min(len(losses) - 1, int(q * len(losses)))]
            needed = max(failing) if failing else float("nan")
            print(f"{name:<6} {tag:<6} {len(shared):10d} {len(failing):8d} {median(losses):9.2f} "
                  f"{pick(0.9):9.2f} {pick(0.99):9.2f} {needed:14.2f}")

    # Compare the same endpoints, split into data and clock delay
    print()
    print("Slack change from estimate to extraction on the same endpoints, ps (median, 10th "
          "percentile, worst), split into data and clock parts (medians, each as its effect on slack)")
    print("check  corner paths  est_wns  ext_wns  d_med  d_p10 d_worst  data clock  other")
    for tag in CORNERS:
        for side, name in (("min", "hold"), ("max", "setup")):
            try:
                extracted = read_paths(f"{SCRATCH}/spef_{tag}/{side}_paths.rpt")
                estimated = read_paths(f"{SCRATCH}/{ESTIMATE}_{tag}/{side}_paths.rpt")
            except FileNotFoundError:
                continue
            worst = sorted(extracted, key=lambda k: extracted[k]["slack"])[:WORST]
            pairs = [(estimated[k], extracted[k]) for k in worst if k in estimated]
            sign = 1 if side == "min" else -1
            slack = sorted(b["slack"] - a["slack"] for a, b in pairs)
            data = [sign * (b["data"] - a["data"]) for a, b in pairs]
            clock = [sign * ((b["launch"] - a["launch"]) - (b["capture"] - a["capture"])
                             - (b["crpr"] - a["crpr"])) for a, b in pairs]
            other = [d - (x + y) for d, x, y in
                     zip([b["slack"] - a["slack"] for a, b in pairs], data, clock)]
            print(f"{name:<6} {tag:<6} {len(pairs):5d} {min(a['slack'] for a, _ in pairs):8.2f} "
                  f"{min(b['slack'] for _, b in pairs):8.2f} {median(slack):6.2f} "
                  f"{slack[len(slack) // 10]:6.2f} {slack[0]:7.2f} {median(data):5.2f} "
                  f"{median(clock):5.2f} {median(other):6.2f}")
            with open(f"{SCRATCH}/pairs_{ESTIMATE}_{name}_{tag}.tsv", "w") as stream:
                stream.write("endpoint\tslack_est\tslack_ext\tdata_est\tdata_ext\tlaunch_est\t"
                             "launch_ext\tcapture_est\tcapture_ext\tcommon_ext\tcrpr_ext\n")
                for key in worst:
                    if key not in estimated:
                        continue
                    a, b = estimated[key], extracted[key]
                    stream.write(f"{key}\t{a['slack']:.2f}\t{b['slack']:.2f}\t{a['data']:.2f}\t"
                                 f"{b['data']:.2f}\t{a['launch']:.2f}\t{b['launch']:.2f}\t"
                                 f"{a['capture']:.2f}\t{b['capture']:.2f}\t{b['common']:.2f}\t"
                                 f"{b['crpr']:.2f}\n")

    # Weigh the OCV derate on the unshared clock path of the worst SS hold paths
    try:
        extracted = read_paths(f"{SCRATCH}/spef_SS/min_paths.rpt")
    except FileNotFoundError:
        return 0
    print()
    print("20 worst SS hold paths (extracted): common, unshared launch and capture latency, "
          "derate share of the clock and of the data path, ps")
    print(f"{'endpoint':<44}{'slack':>8}{'common':>8}{'launch':>8}{'capture':>8}{'crpr':>7}"
          f"{'clock':>7}{'data':>7}")
    for key in sorted(extracted, key=lambda k: extracted[k]["slack"])[:20]:
        b = extracted[key]
        launch_only = b["launch"] - b["common"]
        capture_only = b["capture"] - b["common_capture"]
        clock_derate = launch_only * 0.05 / 0.95 + capture_only * 0.05 / 1.05
        data_derate = b["data"] * 0.05 / 0.95
        print(f"{key[:43]:<44}{b['slack']:8.2f}{b['common']:8.2f}{launch_only:8.2f}"
              f"{capture_only:8.2f}{b['crpr']:7.2f}{clock_derate:7.2f}{data_derate:7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
