#!/usr/bin/env python3
import argparse
import sys

from check_floorplan import TOP_PINS

WALKER_SUPPLY_LAYER = "M6"
TOP_SUPPLY_LAYER = "M9"
EDGE = 0.1


def fail(text):
    sys.exit(f"check_abstract.py: {text}")


# One MACRO of a LEF abstract: its size, and each pin's use and shapes.
def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro:
                fail(f"{path}:{number}: a second MACRO {words[1]}")
            macro = words[1]
        elif macro and words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            try:
                box = [float(value) for value in words[-4:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            pins[pin]["shapes"].append((layer, box))
        elif pin and words == ["END", pin]:
            pin = None
    if not macro or not size:
        fail(f"{path} holds no MACRO with a SIZE")
    if not pins:
        fail(f"{path}: MACRO {macro} has no pins")
    return macro, size, pins


def supply_problems(pins, layer):
    problems = []
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if not supplies:
        problems.append("no supply pins")
    for name, pin in supplies.items():
        layers = sorted({shape_layer for shape_layer, _ in pin["shapes"]})
        if layers != [layer]:
            problems.append(f"supply pin {name} has shapes on {', '.join(layers) or 'no layer'}, not only on {layer}")
    return problems, len(supplies)


def verdict(name, problems, figure):
    if problems:
        print(f"FAIL {name}{figure}")
        for problem in problems[:10]:
            print(f"  {problem}")
        if len(problems) > 10:
            print(f"  and {len(problems) - 10} more")
        return 1
    print(f"pass {name}{figure}")
    return 0


def check_walker(path):
    macro, _, pins = read_abstract(path)
    problems, count = supply_problems(pins, WALKER_SUPPLY_LAYER)
    return verdict(f"{macro}: supply pins only on {WALKER_SUPPLY_LAYER}", problems, f" ({count} pins)")


def check_top(path):
    macro, (width, _), pins = read_abstract(path)
    failed = 0
    problems, count = supply_problems(pins, TOP_SUPPLY_LAYER)
    failed += verdict(f"{macro}: supply pins only on {TOP_SUPPLY_LAYER}", problems, f" ({count} pins)")

    expected = []
    for base, bits in TOP_PINS:
        expected += [f"{base}[{bit}]" for bit in range(bits)] if bits else [base]
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    problems = [f"{name} is missing" for name in expected if name not in signal]
    problems += [f"{name} has no place in the specified order" for name in signal if name not in expected]
    places = []
    for name, pin in signal.items():
        if not pin["shapes"]:
            problems.append(f"{name} has no shape")
            continue
        if any(box[1] > EDGE for _, box in pin["shapes"]):
            problems.append(f"{name} is not on the south edge")
        boxes = [box for _, box in pin["shapes"]]
        places.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2, name))
    places.sort()
    order = [name for _, name in places]
    if len({x for x, _ in places}) < len(places):
        problems.append("two signal pins share a place")
    for want, got in zip([name for name in expected if name in order], order):
        if want != got:
            problems.append(f"{got} stands where {want} belongs, west to east")
            break
    failed += verdict(f"{macro}: signal pins on the south edge in the specified order, west to east", problems,
                      f" ({len(places)} pins over {places[-1][0] - places[0][0]:.1f} um of {width:.1f} um)"
                      if places else "")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--walker", required=True, help="the walker's LEF abstract")
    parser.add_argument("--top", required=True, help="the top's LEF abstract")
    args = parser.parse_args()
    failed = check_walker(args.walker) + check_top(args.top)
    if failed:
        fail(f"{failed} check(s) failed")


if __name__ == "__main__":
    main()
