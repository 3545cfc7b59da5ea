#!/usr/bin/env python3
import argparse
import json
import sys


def assignments(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    failing = report.get("diagnosis", {}).get("failing")
    if failing is None:
        raise SystemExit(f"counterexamples.py: {report_path} has no diagnosis.failing section")
    found = []
    for case in failing:
        leaves = case.get("leaves")
        if leaves is None:
            raise SystemExit(f"counterexamples.py: a failing point in {report_path} has no leaves")
        assignment = {}
        for name, value in leaves.items():
            # Register leaves are values of the QN pin, so the state is their
            # complement. Leaves of the checker's own cut points are skipped.
            if name.endswith(":q"):
                assignment[f"state:{name[:-2]}"] = 1 - int(value)
            elif name.startswith("$"):
                continue
            else:
                assignment[f"port:{name}"] = int(value)
        found.append(assignment)
    return found


def main():
    parser = argparse.ArgumentParser(description="Turns the equivalence checker's failing points into "
                                     "input assignments for eco/netlist_patch.py --assignments.")
    parser.add_argument("patterns", help="JSON list of assignments, extended in place")
    parser.add_argument("reports", nargs="+", help="report.json of equivalence runs that failed")
    arguments = parser.parse_args()
    try:
        with open(arguments.patterns) as handle:
            patterns = json.load(handle)
    except FileNotFoundError:
        patterns = []
    added = []
    for path in arguments.reports:
        added += assignments(path)
    if not added:
        print("counterexamples.py: no failing point in the reports")
        return 1
    with open(arguments.patterns, "w") as handle:
        json.dump(patterns + added, handle)
    print(f"counterexamples.py: {len(patterns)} assignments kept, {len(added)} added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
