import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--logs", required=True)
parser.add_argument("--congestion", required=True)
parser.add_argument("--short-edges", required=True)
parser.add_argument("--drc", required=True)
parser.add_argument("--antenna", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--name", default="route_checks", help="key prefix of the items, as signoff/pending lists them")
args = parser.parse_args()

MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "fast"]
STAGES = ["cts", "groute", "route", "eco", "fill", "final"]
UNMATCHED = re.compile(r"not found|does nothing|matches nothing|no match|cannot find|can't find", re.IGNORECASE)

run = pathlib.Path(args.run)
results = {}


def record(key, value, failed, detail=""):
    key = args.name + key[len("route_checks"):]
    results[key] = {"value": value, "failed": failed, "detail": detail}


# STAGES
reached = [stage for stage in STAGES if (run / f"{stage}.done").exists()]
last = reached[-1] if reached else "place"
record("route_checks.stage", last, last != "final", "furthest stage of the flow")

congestion = pathlib.Path(args.congestion)
if congestion.exists():
    crowded = congestion.read_text(errors="replace").count("violation type")
    record("route_checks.global_route", crowded, "groute" not in reached, "gcells over capacity in the report")
else:
    record("route_checks.global_route", None, True, "no global route")

# Detailed routing must start from guides that no gcell edge carries more
# wires than it has free tracks for.
short_edges = pathlib.Path(args.short_edges)
counted = short_edges.read_text().split() if short_edges.exists() else []
if "groute" in reached and len(counted) == 1 and counted[0].isdigit():
    edges = int(counted[0])
    record("route_checks.short_edges", edges, edges > 0, "gcell edges over their free tracks after the global-route stage")
elif "groute" in reached and counted == ["congested"]:
    record("route_checks.short_edges", "congested", True,
           "the global-route stage ended with overflow, and the router gave no count of short gcell edges")
else:
    record("route_checks.short_edges", None, True, "no count of the global-route stage")

# ROUTER AND ANTENNA VIOLATIONS
drc = pathlib.Path(args.drc)
if "route" in reached and drc.exists():
    violations = drc.read_text().count("violation type")
    record("route_checks.router_drc", violations, violations > 0)
else:
    record("route_checks.router_drc", None, True, "no detailed route")

antenna = pathlib.Path(args.antenna)
found = re.findall(r"antenna violations: (\d+)", antenna.read_text()) if antenna.exists() else []
if "route" in reached and found:
    record("route_checks.antenna", int(found[-1]), int(found[-1]) > 0)
else:
    record("route_checks.antenna", None, True, "no antenna check of a routed database")

# TIMING SESSIONS
for mode in MODES:
    for corner in CORNERS:
        name = f"{mode}_{corner}"
        log = pathlib.Path(args.logs) / f"{name}.log"
        if not log.exists():
            record(f"route_checks.session_{name}", None, True, "no session")
            continue
        values = {}
        in_sdc = False
        unmatched = []
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("ROUTE-CHECK "):
                fields = line.split(None, 2)
                if fields[1] == "sdc_begin":
                    in_sdc = True
                elif fields[1] == "sdc_end":
                    in_sdc = False
                elif len(fields) == 3:
                    values.setdefault(fields[1], fields[2])
                continue
            if in_sdc and UNMATCHED.search(line):
                unmatched.append(line.strip())

        if "hold" not in values:
            record(f"route_checks.session_{name}", None, True, "the session ended early")
            continue
        source = values.get("parasitics", "")

        record(f"route_checks.unmatched_{mode}", len(unmatched), bool(unmatched), "; ".join(unmatched[:5]))
        unconstrained = int(values.get("unconstrained", "-1"))
        record(f"route_checks.unconstrained_{name}", unconstrained, unconstrained != 0)
        for check in ["setup", "hold"]:
            try:
                slack = float(values[check])
            except ValueError:
                record(f"route_checks.{check}_{name}", values[check], True, "unparsed")
                continue
            record(f"route_checks.{check}_{name}", slack, slack < 0, f"parasitics {source}")
        if "unrouted" in values:
            unrouted = int(values["unrouted"])
            record("route_checks.unrouted", unrouted, unrouted > 0)

if f"{args.name}.unrouted" not in results:
    record("route_checks.unrouted", None, True, "no routed database")

# PENDING
pending = set()
for line in pathlib.Path(args.pending).read_text().splitlines():
    fields = line.split()
    if fields and fields[0].startswith(args.name + "."):
        pending.add(fields[0])

failed = 0
for key, result in sorted(results.items()):
    # A figure that could not be measured fails, listed or not.
    if result["failed"] and key in pending and result["value"] is not None:
        state = "PENDING"
    elif result["failed"]:
        state = "FAIL"
        failed += 1
    else:
        state = "pass"
    result["state"] = state
    print(f"{state:8s} {key:36s} {result['value']}  {result['detail']}")
for key in sorted(pending - {key for key, result in results.items() if result["failed"]}):
    print(f"{'STALE':8s} {key:36s} listed in pending but not failing")
    failed += 1

pathlib.Path(args.out).write_text(json.dumps(results, indent=2) + "\n")
sys.exit(1 if failed else 0)
