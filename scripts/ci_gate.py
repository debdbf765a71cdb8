#!/usr/bin/env python3
import sys

# Keys that every stage must report, and those that routing adds.
PLACE_KEYS = ["setup_wns_ps", "setup_tns_ps", "unconstrained_endpoints",
              "unplaced_instances", "illegal_macros", "unconnected_supply_pins"]
ROUTE_KEYS = PLACE_KEYS + ["hold_wns_ps", "overflow", "router_drc", "unrouted_nets"]

# Misses that signoff/pending may list, by the row key that excuses them.
EXCUSABLE = {
    "setup_wns_ps": "flow_setup_slack",
    "hold_wns_ps": "flow_hold_slack",
    "router_drc": "flow_router_drc",
}

# Misses that nothing excuses.
NEVER = ["unconstrained_endpoints", "unplaced_instances", "illegal_macros",
         "unconnected_supply_pins", "overflow", "unrouted_nets"]


def read_metrics(path):
    metrics = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            metrics[fields[0]] = float(fields[1])
    return metrics


def read_pending(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("place", "route"):
        print("usage: ci_gate.py place|route METRICS PENDING")
        return 2
    stage, metrics_path, pending_path = sys.argv[1:]
    try:
        metrics = read_metrics(metrics_path)
    except (OSError, ValueError) as error:
        print(f"FAIL flow gate: {error}")
        return 1
    pending = read_pending(pending_path)
    needed = PLACE_KEYS if stage == "place" else ROUTE_KEYS

    failures = []
    for key in needed:
        if key not in metrics:
            failures.append(f"{key} missing from {metrics_path}")
    for key, row in EXCUSABLE.items():
        value = metrics.get(key)
        if value is not None and value < 0 and row not in pending:
            failures.append(f"{key} {value:g} and no '{row}' row in {pending_path}")
    for key in NEVER:
        value = metrics.get(key)
        if value is not None and value > 0:
            failures.append(f"{key} {value:g}")
    if metrics.get("setup_tns_ps", 0) < 0 and "flow_setup_slack" not in pending:
        failures.append(f"setup_tns_ps {metrics['setup_tns_ps']:g} and no 'flow_setup_slack' row")

    for key in sorted(metrics):
        print(f"  {key} {metrics[key]:g}")
    if failures:
        for failure in failures:
            print(f"FAIL flow gate: {failure}")
        return 1
    print(f"PASS flow gate: {stage} stage of {metrics_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
