#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
OTHER_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\d+xp\d+|CKBUFx\w+)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\w+|INVxp\w+|CKINVDCx\w+)_ASAP7_75t_")
SPARE_FLOP = re.compile(r"(^|[./])spare_c\d+_flop_\d+$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, (msb, lsb) or None)
        self.ranges = {}       # bus name -> (msb, lsb)
        self.instances = {}    # name -> (cell, {pin bit: net})
        self.sinks = {}        # net -> [(instance, pin bit)]
        self.aliases = {}      # net -> [net], from assign statements
        self.output_bits = set()  # scan_out alone, where chains leave

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"cannot read '{gap.strip()[:40]}'")
        found.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"cannot read '{text[position:].strip()[:40]}'")
    return found


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def reference(self, module):
        """One element of a connection: a list of net bits, most significant first."""
        token = self.take()
        if "'" in token:
            return [f"constant:{token}"]
        if token == "{":
            bits = []
            while True:
                bits += self.reference(module)
                if self.take() == "}":
                    return bits
        name = plain(token)
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take(":")
            second = int(self.take())
            self.take("]")
            step = -1 if first >= second else 1
            return [f"{name}[{index}]" for index in range(first, second + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                reader = Reader(tokens_of(handle.read()))
            while reader.peek() is not None:
                module = read_module(reader)
                modules[module.name] = module
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from None
    return modules


def read_module(reader):
    reader.take("module")
    module = Module(plain(reader.take()))
    reader.take("(")
    while reader.take() != ")":
        pass
    reader.take(";")
    while True:
        keyword = reader.take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            bounds = reader.range() if reader.peek() == "[" else None
            while True:
                name = plain(reader.take())
                if bounds:
                    module.ranges[name] = bounds
                if keyword != "wire":
                    module.ports[name] = (keyword, bounds)
                if reader.take() == ";":
                    break
        elif keyword == "assign":
            target = reader.reference(module)
            reader.take("=")
            source = reader.reference(module)
            reader.take(";")
            if len(target) != len(source):
                raise NetlistError(f"assign of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                module.aliases.setdefault(right, []).append(left)
        else:
            read_instance(reader, module, plain(keyword))
    if module.ports.get("scan_out", ("",))[0] == "output":
        module.output_bits.update(module.bits("scan_out"))
    return module


def read_instance(reader, module, cell):
    if reader.peek() == "#":
        raise NetlistError(f"parameters on an instance of {cell}")
    name = plain(reader.take())
    pins = {}
    reader.take("(")
    while reader.peek() != ")":
        reader.take(".")
        pin = plain(reader.take())
        reader.take("(")
        bits = [] if reader.peek() == ")" else reader.reference(module)
        reader.take(")")
        width = len(bits)
        for position, net in enumerate(bits):
            key = pin if width == 1 else f"{pin}[{width - 1 - position}]"
            pins[key] = net
        if reader.peek() == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    module.instances[name] = (cell, pins)
    for key, net in pins.items():
        module.sinks.setdefault(net, []).append((name, key))


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.inner = {}

    def flops(self, module_name, prefix=""):
        """Every flip-flop below a module, by hierarchical name."""
        module = self.modules[module_name]
        scan, other = [], []
        for name, (cell, _) in module.instances.items():
            if cell in self.modules:
                inner_scan, inner_other = self.flops(cell, f"{prefix}{name}/")
                scan += inner_scan
                other += inner_other
            elif SCAN_FLOP.match(cell):
                scan.append(prefix + name)
            elif OTHER_FLOP.match(cell):
                other.append(prefix + name)
        return scan, other

    def next_stops(self, module, net):
        """Scan stops reached from a net through buffers, inverters and assigns."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in module.output_bits:
                stops.append(("port", current, inversions))
            for alias in module.aliases.get(current, []):
                pending.append((alias, inversions))
            for instance, pin in module.sinks.get(current, []):
                cell, pins = module.instances[instance]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", instance, inversions))
                elif BUFFER.match(cell) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inversions))
                elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inversions + 1))
                elif cell in self.modules and self.modules[cell].ports.get(pin.split("[")[0], ("",))[0] == "input":
                    inner = self.through(cell, pin)
                    if inner["exit"] is not None or inner["flops"]:
                        stops.append(("block", (instance, pin), inversions))
        return stops

    def through(self, module_name, port_bit):
        """The chain from an input port bit of a module to the output port bit it reaches."""
        key = (module_name, port_bit)
        if key not in self.inner:
            self.inner[key] = self.walk(self.modules[module_name], port_bit)
        return self.inner[key]

    def walk(self, module, start):
        result = {"exit": None, "flops": [], "inversions": 0, "parts": [], "fault": None}
        net = start
        visited = set()
        own = 0
        while True:
            stops = self.next_stops(module, net)
            if not stops:
                result["fault"] = f"ends on net {net}, which reaches no scan flop or port"
                break
            if len(stops) > 1:
                names = ", ".join(str(stop[1]) for stop in stops[:4])
                result["fault"] = f"forks on net {net} to {names}"
                break
            kind, where, inversions = stops[0]
            result["inversions"] += inversions
            if kind == "port":
                result["exit"] = where
                break
            if kind == "flop":
                if where in visited:
                    result["fault"] = f"loops back to {where}"
                    break
                visited.add(where)
                result["flops"].append(where)
                own += 1
                pins = module.instances[where][1]
                if "QN" in pins:
                    result["inversions"] += 1
                    net = pins["QN"]
                elif "Q" in pins:
                    net = pins["Q"]
                else:
                    result["fault"] = f"{where} drives nothing"
                    break
                continue
            instance, pin = where
            cell, pins = module.instances[instance]
            inner = self.through(cell, pin)
            if own:
                result["parts"].append(f"{own} own")
                own = 0
            result["parts"].append(f"{instance} {pin}->{inner['exit']} {len(inner['flops'])}")
            result["flops"] += [f"{instance}/{flop}" for flop in inner["flops"]]
            result["inversions"] += inner["inversions"]
            if inner["fault"] is not None:
                result["fault"] = f"in {instance} from {pin}, {inner['fault']}"
                break
            if inner["exit"] not in pins:
                result["fault"] = f"{instance} pin {inner['exit']} is unconnected"
                break
            net = pins[inner["exit"]]
        if own:
            result["parts"].append(f"{own} own")
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--plusargs", required=True, help="file for the testbench's plusargs")
    arguments = parser.parse_args()

    try:
        modules = read_netlists(arguments.netlist)
    except (OSError, NetlistError) as error:
        print(f"FAIL cannot read the netlist: {error}")
        return 1
    if arguments.top not in modules:
        print(f"FAIL no module {arguments.top} in the netlists")
        return 1
    top = modules[arguments.top]
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        print(f"FAIL {arguments.top} has no scan_in and scan_out buses")
        return 1

    tracer = Tracer(modules)
    chains = len(top.bits("scan_in"))
    faults = 0
    plusargs = []
    covered = {}
    for chain in range(chains):
        result = tracer.through(arguments.top, f"scan_in[{chain}]")
        expected_exit = f"scan_out[{chain}]"
        length = len(result["flops"])
        inversion = result["inversions"] % 2
        route = ", ".join(result["parts"])
        if result["fault"] is None and result["exit"] != expected_exit:
            result["fault"] = f"leaves on {result['exit']}"
        if result["fault"] is not None:
            print(f"traced chain {chain}: FAIL after {length} flops, {result['fault']}")
            faults += 1
            plusargs.append(f"+length{chain}=0")
            continue
        for flop in result["flops"]:
            covered[flop] = covered.get(flop, 0) + 1
        spares = sum(1 for flop in result["flops"] if SPARE_FLOP.search(flop))
        spare_note = f" with {spares} spare flops" if spares else ""
        print(f"traced chain {chain}: {length} flops{spare_note}, inversion {inversion} ({route})")
        plusargs += [f"+length{chain}={length}", f"+inversion{chain}={inversion}"]

    scan, other = tracer.flops(arguments.top)
    missing = [flop for flop in scan if flop not in covered]
    repeated = [flop for flop, count in covered.items() if count > 1]
    spare_total = sum(1 for flop in scan if SPARE_FLOP.search(flop))
    spare_note = f" ({sum(1 for flop in covered if SPARE_FLOP.search(flop))} of {spare_total} spare flops)" if spare_total else ""
    print(f"traced {len(covered)} of {len(scan)} scan flops{spare_note}, {len(other)} flip-flops without scan")
    checks = [("without scan", other)]
    if not faults:
        checks += [("on no chain", missing), ("on two chains", repeated)]
    for label, names in checks:
        if names:
            print(f"FAIL {len(names)} flip-flops {label}, such as {', '.join(names[:3])}")
            faults += 1

    with open(arguments.plusargs, "w") as handle:
        handle.write(" ".join([f"+chains={chains}"] + plusargs) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
