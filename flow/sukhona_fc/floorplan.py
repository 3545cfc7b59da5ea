import argparse
import re
from pathlib import Path

from openroad import Design, Tech

SPINE_WIDTH = 40.0
ROW_CHANNEL = 10.0
SOUTH_CHANNEL = 10.0
NORTH_CHANNEL = 10.0
EDGE_CHANNEL_LIMIT = 12.0
ASPECT = 0.8
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_HALO = 2.0
PIN_LAYER = "M5"
PIN_PITCH = 0.144
BUMP_PITCH = 40.0
BUMP_MARGIN = 10.0
PAYLOAD_PIN = "req_data[0]"
CONE_CELLS = 1024
LOGIC_LEVELS = 3
SCAN_GROWTH = 1.35 / 1.08  # SDFHx1 over DFFHQNx1
REPAIR_GROWTH = 1.2
SOUTH_DENSITY = 0.55

# South edge, west to east; each bus in bit order.
PIN_ORDER = ["scan_en", "scan_in", "rst_n", "rx_valid", "rx_data", "rx_ready", "clk",
             "tx_ready", "tx_valid", "tx_data", "scan_out"]

# Spine registers serve only the walker pins that carry lookups and results.
SPINE_PORTS = re.compile(r"^(rst_n|req_\w+|resp_\w+)(\[\d+\])?$")


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def load(args):
    tech = Tech()
    tech.readLef(args.tech_lef)
    for lef in args.lef:
        tech.readLef(lef)
    for liberty in args.liberty:
        tech.readLiberty(liberty)
    design = Design(tech)
    design.readVerilog(args.netlist)
    design.link(args.top)
    return tech, design


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def register_behind(design, iterm):
    """The register that drives this input, through buffers and inverters."""
    source = driver(iterm.getNet())
    while source is not None:
        cell = source.getInst()
        if design.isSequential(cell.getMaster()):
            return cell
        if not (design.isBuffer(cell.getMaster()) or design.isInverter(cell.getMaster())):
            return None
        inputs = [pin for pin in cell.getITerms() if pin.isInputSignal()]
        source = driver(inputs[0].getNet())
    return None


def registers_before(design, register):
    """Registers in the logic cone ahead of a register's data inputs."""
    found = set()
    seen = set()
    todo = [pin for pin in register.getITerms()
            if pin.isInputSignal() and not design.isInClock(pin)]
    while todo and len(seen) < CONE_CELLS:
        source = driver(todo.pop().getNet())
        if source is None or source.getInst().getName() in seen:
            continue
        cell = source.getInst()
        seen.add(cell.getName())
        if design.isSequential(cell.getMaster()):
            found.add(cell.getName())
            continue
        todo.extend(pin for pin in cell.getITerms() if pin.isInputSignal())
    return found


def registers_after(design, iterm):
    """Registers that an output reaches through a few levels of logic, such as a load enable mux."""
    found = set()
    front = [iterm]
    for _ in range(LOGIC_LEVELS):
        following = []
        for source in front:
            for load in source.getNet().getITerms() if source.getNet() else []:
                cell = load.getInst()
                if not load.isInputSignal() or cell.getMaster().isBlock():
                    continue
                if design.isSequential(cell.getMaster()):
                    found.add(cell.getName())
                    continue
                following.extend(pin for pin in cell.getITerms() if pin.isOutputSignal())
        front = following
    return found


def walker_index(walker):
    digits = re.findall(r"\d+", walker.getName())
    if not digits:
        raise SystemExit(f"walker {walker.getName()} has no index in its name")
    return int(digits[-1])


def rows_from_data_flow(design, walkers):
    # A walker whose payload register is loaded from another walker's payload
    # register sits one spine stage further out.
    payload = {}
    for walker in walkers:
        pin = walker.findITerm(PAYLOAD_PIN)
        register = register_behind(design, pin) if pin else None
        if register is None:
            raise SystemExit(f"{walker.getName()}/{PAYLOAD_PIN} is not driven by a register")
        payload[walker.getName()] = register
    far = []
    for walker in walkers:
        own = payload[walker.getName()].getName()
        before = registers_before(design, payload[walker.getName()])
        others = {register.getName() for register in payload.values()} - {own}
        if before & others:
            far.append(walker)
    near = [walker for walker in walkers if walker not in far]
    if len(near) != 4 or len(far) != 2:
        names = ", ".join(walker.getName() for walker in far)
        raise SystemExit(f"expected four walkers fed from dispatch and two through the spine, found far row: {names}")
    near.sort(key=walker_index)
    far.sort(key=walker_index)
    return [near[0:2], near[2:4], far]


def spine_registers(design, far_walkers, near_walkers):
    # Registers next to the far row's request and result pins, and next to no
    # other walker
    def neighbours(walkers):
        found = set()
        for walker in walkers:
            for pin in walker.getITerms():
                if not SPINE_PORTS.match(pin.getMTerm().getName()) or pin.getNet() is None:
                    continue
                if pin.isInputSignal():
                    register = register_behind(design, pin)
                    if register is not None:
                        found.add(register.getName())
                    continue
                found |= registers_after(design, pin)
        return found
    return neighbours(far_walkers) - neighbours(near_walkers)


def private_logic(design, block, registers):
    """Logic that only the given registers feed or read, such as load enable muxes and output inverters."""
    members = set(registers)

    def combinational(cell):
        return not (cell.getMaster().isBlock() or design.isSequential(cell.getMaster()))

    def drivers(cell):
        return [source.getInst().getName() for pin in cell.getITerms()
                if pin.isInputSignal() and not design.isInClock(pin)
                for source in [driver(pin.getNet())] if source is not None]

    def loads(cell):
        return [load.getInst().getName() for pin in cell.getITerms()
                if pin.isOutputSignal() and pin.getNet() is not None
                for load in pin.getNet().getITerms() if load.isInputSignal()]

    todo = list(registers)
    while todo:
        cell = block.findInst(todo.pop())
        neighbours = set(drivers(cell)) | set(loads(cell))
        for name in neighbours - members:
            other = block.findInst(name)
            if not combinational(other):
                continue
            ahead = loads(other)
            behind = drivers(other)
            if (ahead and all(load in members for load in ahead)) or (behind and all(source in members for source in behind)):
                members.add(name)
                todo.append(name)
    return members


def pin_order(block):
    ports = {}
    for port in block.getBTerms():
        name = port.getName()
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, -1)
        ports.setdefault(base, []).append((bit, name))
    missing = sorted(set(ports) - set(PIN_ORDER))
    if missing:
        raise SystemExit(f"ports without a place on the south edge: {', '.join(missing)}")
    order = []
    for base in PIN_ORDER:
        order.extend(name for bit, name in sorted(ports.get(base, [])))
    return order


def main():
    args = arguments()

    # The technology must outlive the design, or the database goes with it.
    tech, design = load(args)
    block = design.getDb().getChip().getBlock()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # WALKERS
    walkers = [cell for cell in block.getInsts() if cell.getMaster().isBlock()]
    if len(walkers) != 6:
        raise SystemExit(f"expected six walker blocks, found {len(walkers)}")
    master = walkers[0].getMaster()
    units = block.getDbUnitsPerMicron()
    walker_width = master.getWidth() / units
    walker_height = master.getHeight() / units
    pin_low = min(box.yMin() for pin in master.getMTerms() if pin.getSigType() == "SIGNAL"
                  for port in pin.getMPins() for box in port.getGeometry()) / units
    pin_high = max(box.yMax() for pin in master.getMTerms() if pin.getSigType() == "SIGNAL"
                   for port in pin.getMPins() for box in port.getGeometry()) / units
    rows = rows_from_data_flow(design, walkers)

    # OUTLINE
    height = SOUTH_CHANNEL + 3 * walker_height + 2 * ROW_CHANNEL + NORTH_CHANNEL
    edge = (ASPECT * height - 2 * walker_width - SPINE_WIDTH) / 2
    edge = min(max(edge, 0.0), EDGE_CHANNEL_LIMIT)
    width = snap(2 * walker_width + SPINE_WIDTH + 2 * edge, 2 * SITE_WIDTH)
    height = snap(height, 2 * ROW_HEIGHT)
    spine_west = snap(edge + walker_width, SITE_WIDTH)
    spine_east = snap(spine_west + SPINE_WIDTH, SITE_WIDTH)
    with open(out / "floorplan.mk", "w") as text:
        text.write(f"export DIE_AREA = 0 0 {width} {height}\n")
        text.write(f"export CORE_AREA = 0 0 {width} {height}\n")

    # MACROS
    row_base = []
    with open(out / "macros.tcl", "w") as text:
        for number, pair in enumerate(rows):
            y = snap(SOUTH_CHANNEL + number * (walker_height + ROW_CHANNEL), ROW_HEIGHT)
            row_base.append(y)
            west, east = pair
            text.write(f"place_macro -macro_name {west.getName()} -location {{{round(spine_west - walker_width, 4)} {y}}} -orientation MY\n")
            text.write(f"place_macro -macro_name {east.getName()} -location {{{spine_east} {y}}} -orientation R0\n")

    # PINS
    order = pin_order(block)
    middle = width / 2
    first = middle - order.index("clk") * PIN_PITCH
    with open(out / "pins.tcl", "w") as text:
        for number, name in enumerate(order):
            x = round(first + number * PIN_PITCH, 4)
            text.write(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{x} 0}} -force_to_die_boundary\n")

    # SPINE STAGE
    registers = spine_registers(design, rows[2], rows[0] + rows[1])
    if not registers:
        raise SystemExit("no spine registers found next to the far row")
    members = private_logic(design, block, registers)
    spine_box = (spine_west + MACRO_HALO, snap(row_base[1] + pin_low, ROW_HEIGHT),
                 spine_east - MACRO_HALO, snap(row_base[1] + pin_high, ROW_HEIGHT))

    # SOUTH LOGIC
    # Everything else sits at the south end of the spine, as high as its area
    # needs at the planned density once scan flops and repair buffers are in.
    area = 0.0
    for cell in block.getInsts():
        kind = cell.getMaster()
        if kind.isBlock() or cell.getName() in members:
            continue
        growth = SCAN_GROWTH if design.isSequential(kind) else 1.0
        area += growth * kind.getWidth() * kind.getHeight() / units ** 2
    south_height = area * REPAIR_GROWTH / SOUTH_DENSITY / (spine_east - spine_west - 2 * MACRO_HALO)
    south_box = (spine_west + MACRO_HALO, 0.0, spine_east - MACRO_HALO,
                 snap(min(south_height, row_base[0] + walker_height), ROW_HEIGHT))
    with open(out / "regions.tcl", "w") as text:
        text.write(f"set spine_box {{{' '.join(str(value) for value in spine_box)}}}\n")
        text.write(f"set south_box {{{' '.join(str(value) for value in south_box)}}}\n")
        text.write("set spine_cells {\n")
        for name in sorted(members):
            text.write(f"  {{{name}}}\n")
        text.write("}\n")

    # BUMPS
    # VDD and VSS alternate on a 20 um lattice, each rail on a 40 um pitch, and
    # the array is centred on the die, its bumps at least BUMP_MARGIN from the edges.
    step = BUMP_PITCH / 2
    columns = int((width - 2 * BUMP_MARGIN) // step) + 1
    bump_rows = int((height - 2 * BUMP_MARGIN) // step) + 1
    bump_x = round((width - (columns - 1) * step) / 2, 3)
    bump_y = round((height - (bump_rows - 1) * step) / 2, 3)
    with open(out / "grid.tcl", "w") as text:
        text.write(f"set bump_origin {{{bump_x} {bump_y}}}\n")
    with open(out / "bumps.csv", "w") as text:
        text.write("net,x,y\n")
        for bump_row in range(bump_rows):
            for column in range(columns):
                if bump_row % 2 != column % 2:
                    continue
                net = "VDD" if column % 2 == 0 else "VSS"
                x = round(bump_x + column * step, 3)
                y = round(bump_y + bump_row * step, 3)
                text.write(f"{net},{x},{y}\n")

    print(f"outline {width} x {height} um, ratio {width / height:.3f}, edge channel {edge:.2f} um")
    for number, pair in enumerate(rows):
        print(f"row {number + 1}: {pair[0].getName()} (MY) {pair[1].getName()} (R0)")
    print(f"spine stage: {len(registers)} registers and {len(members) - len(registers)} other cells in {spine_box}")
    print(f"south logic: {area:.0f} um2 with scan in {south_box}")


if __name__ == "__main__":
    main()
