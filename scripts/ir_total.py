#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT = 2.0
TOLERANCE = 1e-3
DROP = re.compile(r"^([-+\d.eE]+) % \(at most [^)]*\), ([-+\d.eE]+) mV at (\S+)")
OWN_PARTS = ("clock", "sequential", "combinational", "pad")


def fail(text):
    sys.exit(f"ir_total.py: {text}")


def read_run(folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return path, report


def figure(path, report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {name}")
    return float(value)


# Worst static drop of each rail, from the items of the check ir
def drops(path, report):
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    found = {}
    for item in items:
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item["text"])
        if not match:
            fail(f"{path}: unparsed item {item['name']}: {item['text']}")
        found[item["name"][len("drop/"):]] = (float(match.group(1)), float(match.group(2)), match.group(3))
    if not found:
        fail(f"{path} has no drop items, so the check ir did not run")
    worst = figure(path, report, "ir_drop_pct")
    if abs(max(share for share, _, _ in found.values()) - worst) > TOLERANCE * max(worst, 1):
        fail(f"{path}: the rails' drops do not give the figure ir_drop_pct of {worst}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--walker", required=True, help="the walker's sign-off run folder")
    parser.add_argument("--top", required=True, help="the top's sign-off run folder")
    args = parser.parse_args()

    walker_path, walker = read_run(args.walker)
    top_path, top = read_run(args.top)
    failed = []

    # DROP PER RAIL
    # The walker's worst point is taken to sit where the top's drop is worst,
    # which bounds the drop of any cell inside a walker.
    walker_drops = drops(walker_path, walker)
    top_drops = drops(top_path, top)
    if walker_drops.keys() != top_drops.keys():
        fail(f"the walker's rails {sorted(walker_drops)} are not the top's {sorted(top_drops)}")
    for rail in sorted(top_drops):
        walker_share, walker_mv, walker_at = walker_drops[rail]
        top_share, top_mv, top_at = top_drops[rail]
        total = walker_share + top_share
        verdict = "pass" if total <= LIMIT else "FAIL"
        print(f"{rail}: walker {walker_share:.3f}% ({walker_mv:.2f} mV at {walker_at}) + top {top_share:.3f}% "
              f"({top_mv:.2f} mV at {top_at}) = {total:.3f}%, limit {LIMIT:g}%: {verdict}")
        if total > LIMIT:
            failed.append(rail)

    # WALKER POWER IN THE TOP'S ANALYSIS
    netlist = Path(args.top) / "layout" / "final.v"
    try:
        copies = len(re.findall(rf"^\s*{re.escape(walker['top'])}\s+\S+\s*\(", netlist.read_text(), re.M))
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    if not copies:
        fail(f"{netlist} holds no {walker['top']} instance")
    walker_mw = figure(walker_path, walker, "power_mw")
    analysed = figure(top_path, top, "power_mw")
    own = sum(figure(top_path, top, f"{part}_power_mw") for part in OWN_PARTS)
    needed = own + copies * walker_mw
    verdict = "pass" if analysed >= needed * (1 - TOLERANCE) else "FAIL"
    print(f"power: the top analyses {analysed:.2f} mW, its own logic {own:.2f} mW and {copies} walkers "
          f"of {walker_mw:.2f} mW need {needed:.2f} mW: {verdict}")
    if verdict != "pass":
        failed.append("power")

    if failed:
        fail(f"over the limit in {', '.join(failed)}")


if __name__ == "__main__":
    main()
