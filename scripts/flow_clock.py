#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
import tomllib

NUMBER = re.compile(r"^-?\d+(\.\d*)?([eE][-+]?\d+)?$")


def words(line):
    try:
        return shlex.split(line, posix=True)
    except ValueError as error:
        raise SystemExit(f"flow_clock.py: cannot split '{line.strip()}': {error}")


def value(token, variables, path):
    if NUMBER.match(token):
        return float(token)
    match = re.fullmatch(r"\$\{?(\w+)\}?", token)
    if match and match.group(1) in variables:
        return variables[match.group(1)]
    raise SystemExit(f"flow_clock.py: {path}: period '{token}' is not a number or a set variable")


# A file of the project sets the period through set and source, which are
# followed from the project root.
def periods(path, clock, variables, depth=0):
    if depth > 8:
        raise SystemExit(f"flow_clock.py: {path}: source nested too deep")
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"flow_clock.py: {error}")
    found = []
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        tokens = words(line)
        command = tokens[0]
        if command == "set" and len(tokens) == 3 and NUMBER.match(tokens[2]):
            variables[tokens[1]] = float(tokens[2])
        elif command == "source":
            if len(tokens) != 2 or "$" in tokens[1] or "[" in tokens[1]:
                raise SystemExit(f"flow_clock.py: {path}: cannot follow '{line}'")
            found += periods(tokens[1], clock, variables, depth + 1)
        elif command == "create_clock":
            if "-period" not in tokens or "-name" not in tokens:
                raise SystemExit(f"flow_clock.py: {path}: create_clock without -name or -period: '{line}'")
            if tokens[tokens.index("-name") + 1] == clock:
                found.append(value(tokens[tokens.index("-period") + 1], variables, path))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--mode", default="func")
    parser.add_argument("files", nargs="+", metavar="LABEL=SDC")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    clocks = [entry for entry in limits.get("timing", {}).get("clock", [])
              if entry.get("name") == args.clock and args.mode in entry.get("modes", [])]
    if len(clocks) != 1:
        raise SystemExit(f"flow_clock.py: {args.limits}: {len(clocks)} clocks {args.clock} in mode {args.mode}")
    # ASAP7's Liberty counts time in ps, which the written SDC files keep.
    target = clocks[0]["period_ns"] * 1000.0

    failed = 0
    for item in args.files:
        label, separator, path = item.partition("=")
        if not separator or not path:
            raise SystemExit(f"flow_clock.py: '{item}' is not LABEL=SDC")
        found = periods(path, args.clock, {})
        if not found:
            print(f"FAIL {label}: {path} creates no clock {args.clock}")
            failed += 1
            continue
        wrong = [period for period in found if abs(period - target) > 0.01]
        shown = ", ".join(f"{period:g}" for period in found)
        if wrong:
            print(f"FAIL {label}: {path} clocks {args.clock} at {shown} ps, the level's period is {target:g} ps")
            failed += 1
        else:
            print(f"pass {label}: {path} clocks {args.clock} at {shown} ps")
    print(f"flow_clock.py: {len(args.files) - failed} of {len(args.files)} files at {target:g} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
