#!/usr/bin/env python3
import argparse
import sys

# Each endpoint's worst path, as the sign-off timing tables list it, falls in
# the first class whose start and end it matches.
CLASSES = (
    ("tx_ready", lambda start, end: start == "tx_ready"),
    ("decoder to dispatcher", lambda start, end: start.startswith("u_config_decoder.")
        and end.startswith("u_dispatcher.")),
    ("decoder", lambda start, end: start.startswith("u_config_decoder.") and end.startswith("u_config_decoder.")),
    ("merge", lambda start, end: end.startswith("u_result_merge.")),
    ("all", lambda start, end: True),
)


def fail(text):
    print(f"timing_classes.py: {text}", file=sys.stderr)
    sys.exit(2)


def worst(path, kind):
    result = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 7:
            fail(f"{path}:{number}: cannot read the slack line")
        if fields[2] != kind or fields[5].endswith("/SI") or fields[5].endswith("/SE"):
            continue
        slack, end, start = float(fields[4]) * 1000.0, fields[5], fields[6]
        start = start.rsplit("/", 1)[0] if "/" in start else start
        for name, test in CLASSES:
            if test(start, end):
                if name not in result or slack < result[name][0]:
                    result[name] = (slack, end, start)
                if name != "all":
                    if "all" not in result or slack < result["all"][0]:
                        result["all"] = (slack, end, start)
                    break
    missing = [name for name, _ in CLASSES if name not in result]
    if missing:
        fail(f"{path} has no {kind} path of class {', '.join(missing)}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Worst slack by class, before and after a change.")
    parser.add_argument("--before", required=True, help="sign-off timing folder of the start, e.g. timing/func")
    parser.add_argument("--after", required=True)
    arguments = parser.parse_args()
    print("| class | setup SS before (ps) | setup SS after (ps) | hold FF before (ps) | hold FF after (ps) |")
    print("|---|---|---|---|---|")
    tables = {}
    for label, folder in (("before", arguments.before), ("after", arguments.after)):
        tables[label] = (worst(f"{folder}/SS/sta.tsv", "setup"), worst(f"{folder}/FF/sta.tsv", "hold"))
    for name, _ in CLASSES:
        row = [f"{tables[label][index][name][0]:.1f}" for index in (0,) for label in ("before", "after")]
        row += [f"{tables[label][index][name][0]:.1f}" for index in (1,) for label in ("before", "after")]
        print(f"| {name} | " + " | ".join(row) + " |")
    for name, _ in CLASSES:
        slack, end, start = tables["after"][0][name]
        print(f"worst setup after, {name}: {slack:.1f} ps, {start} to {end}")


if __name__ == "__main__":
    main()
