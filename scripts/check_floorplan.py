#!/usr/bin/env python3
"""Usage: check_floorplan.py LEVEL BUILD [ODB]

LEVEL is rtx_link_group or rtx_top and BUILD its build folder (build/LEVEL/VARIANT). ODB defaults
to BUILD/results/3_place.odb. The exit status is 1 when any check fails.
"""

import os
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-no_splash", __file__] + sys.argv[1:])

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

TARGETS = {
    "rtx_link_group": {
        "utilisation_pct": (50.0, 56.0),
        "routing_layers": ("M2", "M5"),
        "grid_layers": {"M1", "M2", "M4", "M5"},
        "chains": {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk"},
    },
    "rtx_top": {
        "aspect": 2.0,
        "channel_um": (9.5, 12.0),
        "routing_layers": ("M2", "M7"),
        "grid_layers": {"M1", "M2", "M5", "M6", "M7", "M8", "M9"},
        "chains": {16: "core_clk", 17: "core_clk", 18: "core_clk", 19: "core_clk", 20: "core_clk",
                   21: "core_clk", 22: "core_clk", 23: "core_clk", 24: "core_clk", 25: "reg_clk"},
        "pinned_distance_um": 25.0,
    },
}

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}" + (f": {detail}" if detail else ""))


def settings(level):
    values = {}
    for line in open(os.path.join(ROOT, "flow", level, "config.mk")):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(item):
    shape = item.getBBox()
    return shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


def is_buffer(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def clock_port(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            break
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            break
        source = drivers[0].getInst()
        inputs = [term for term in source.getITerms() if term.isInputSignal() and term.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            break
        net = inputs[0].getNet()
    return None


def loads_through_buffers(net, inverters=False):
    # repair may have buffered the net, so the walk passes through buffers
    kinds = ("BUF", "HB", "INV") if inverters else ("BUF", "HB")
    pins, ports, seen, nets = [], [], set(), [net]
    while nets:
        current = nets.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if inst.getMaster().getName().startswith(kinds):
                nets.append(inst.findITerm("Y").getNet())
            else:
                pins.append(term)
    return pins, ports


def check_chains(block, target, configured):
    chains = {int(index): clock for index, clock in (entry.split(":") for entry in configured.split())}
    check("scan chain settings", chains == target["chains"], f"{configured}")
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    others = [inst.getName() for inst in block.getInsts()
              if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
              and not is_flop(inst) and not inst.getMaster().getName().startswith("ICG")]
    check("every flop is a scan flop", not others, ", ".join(others[:5]))
    on_chain = {}
    for index, clock in sorted(chains.items()):
        port = block.findBTerm(f"scan_in[{index}]")
        members, ends, problem = [], None, ""
        pins, _ = loads_through_buffers(port.getNet()) if port else ([], [])
        while True:
            scan_pins = [pin for pin in pins if pin.getMTerm().getName() == "SI" and is_flop(pin.getInst())]
            if len(scan_pins) != 1:
                problem = f"{len(scan_pins)} scan inputs after {len(members)} flops"
                break
            flop = scan_pins[0].getInst()
            if flop.getName() in on_chain:
                problem = f"{flop.getName()} is already on chain {on_chain[flop.getName()]}"
                break
            members.append(flop)
            on_chain[flop.getName()] = index
            pins, ports = loads_through_buffers(flop.findITerm("QN").getNet())
            if f"scan_out[{index}]" in ports:
                ends = flop
                break
        domains = {clock_port(flop) for flop in members}
        first_stages = [flop for flop in members if "sync_stage1" in flop.getName()]
        broken = []
        for flop in first_stages:
            position = members.index(flop)
            following = members[position + 1] if position + 1 < len(members) else None
            data_pins, _ = loads_through_buffers(flop.findITerm("QN").getNet(), inverters=True)
            data_loads = {pin.getInst().getName() for pin in data_pins if pin.getMTerm().getName() == "D"}
            if following is None or following.getName() not in data_loads:
                broken.append(flop.getName())
        check(f"scan chain {index}", not problem and ends is not None and domains == {clock} and not broken,
              f"{len(members)} flops on {sorted(d or '?' for d in domains)}" + (f", {problem}" if problem else "")
              + (f", first stages not followed by their second: {broken[:3]}" if broken else ""))
    missing = [flop.getName() for flop in flops if flop.getName() not in on_chain]
    check("every scan flop is on a chain", not missing, f"{len(missing)} left out" if missing else f"{len(flops)} flops")


def check_common(block, level, target, config, limits):
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    expected_die = [float(value) for value in config["DIE_AREA"].split()]
    expected_core = [float(value) for value in config["CORE_AREA"].split()]
    measured_die = [microns(block, value) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
    measured_core = [microns(block, value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
    check("die and core as configured", all(abs(a - b) < 0.001 for a, b in zip(measured_die + measured_core, expected_die + expected_core)),
          f"die {measured_die[2]:.2f} x {measured_die[3]:.2f} um")

    low, high = target["routing_layers"]
    top_layer = limits.get("routing", {}).get("top_layer")
    check("routing layers", config.get("MIN_ROUTING_LAYER") == low and config.get("MAX_ROUTING_LAYER") == high and top_layer == high,
          f"flow {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}, specification's top layer {top_layer}")
    pin_layers = {shape.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                  for pin in bterm.getBPins() for shape in pin.getBoxes()}
    high_number = int(high[1:])
    check("signal pins within the routing layers", all(int(layer[1:]) <= high_number for layer in pin_layers), ", ".join(sorted(pin_layers)))
    strap = 2 * dbu
    grid_layers = {wire.getTechLayer().getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                   for swire in net.getSWires() for wire in swire.getWires()
                   if not wire.isVia() and max(wire.getDX(), wire.getDY()) > strap}
    check("power grid layers", grid_layers == target["grid_layers"], ", ".join(sorted(grid_layers)))

    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check("every instance placed", not unplaced, ", ".join(unplaced[:5]))

    # macro halos
    halo_x = round(float(config.get("MACRO_ROWS_HALO_X", "0")) * dbu)
    halo_y = round(float(config.get("MACRO_ROWS_HALO_Y", "0")) * dbu)
    intruders = []
    for macro in macros(block):
        x0, y0, x1, y1 = box(macro)
        keep_out = (x0 - halo_x + 1, y0 - halo_y + 1, x1 + halo_x - 1, y1 + halo_y - 1)
        intruders += [inst.getName() for inst in cells(block) if overlaps(box(inst), keep_out)]
    check("macro halos free of cells", not intruders, ", ".join(intruders[:5]))
    return die, core


def check_group(block, target, config):
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilisation = 100.0 * cell_area / (core.dx() * core.dy())
    low, high = target["utilisation_pct"]
    check("utilisation", low <= utilisation <= high, f"{utilisation:.1f}% of the core, target 53%")

    rams = {}
    for macro in macros(block):
        match = re.search(r"u_(cell|meta)_ram(\d)", macro.getName())
        if match:
            rams[(match.group(1), int(match.group(2)))] = macro
    check("eight RAMs", len(rams) == 8 and len(macros(block)) == 8, f"{len(macros(block))} macros")
    for link in range(4):
        cell, meta = rams.get(("cell", link)), rams.get(("meta", link))
        if not cell or not meta:
            continue
        north = link < 2
        cell_box, meta_box = box(cell), box(meta)
        flush = all(b[3] == core.yMax() for b in (cell_box, meta_box)) if north else all(b[1] == core.yMin() for b in (cell_box, meta_box))
        facing = cell.getOrient() == "MY" and meta.getOrient() == "R0" and cell_box[2] < meta_box[0]
        channel = microns(block, meta_box[0] - cell_box[2])
        check(f"link {link} RAM pair", flush and facing,
              f"{'north' if north else 'south'} edge {'flush' if flush else 'not flush'}, {cell.getOrient()} and {meta.getOrient()}, pin channel {channel:.2f} um")

    sides = {"west": [], "east": [], "north": []}
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        x0, y0, x1, y1 = box(bterm)
        side = "west" if x0 <= die.xMin() else "east" if x1 >= die.xMax() else "north" if y1 >= die.yMax() else "south"
        wanted = "west" if name.startswith("xb_") else "east" if name.startswith("lg_") else "north"
        if side != wanted:
            wrong.append(f"{name} on {side}")
    check("pin sides", not wrong, ", ".join(wrong[:5]) or "crossbar west, link east, the rest north")
    power_pins = {shape.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                  for pin in bterm.getBPins() for shape in pin.getBoxes()}
    check("supply pins on M5", power_pins == {"M5"}, ", ".join(sorted(power_pins)))


def port_cells(bterm):
    # the port register and any buffer or inverter between it and the pin
    found, net = [], bterm.getNet()
    for _ in range(6):
        if net is None:
            break
        if bterm.getIoType() == "INPUT":
            terms = [term for term in net.getITerms() if term.isInputSignal()]
            if len(terms) != 1:
                break
        else:
            terms = [term for term in net.getITerms() if term.isOutputSignal()]
        if not terms:
            break
        inst = terms[0].getInst()
        found.append(inst)
        if is_flop(inst):
            return found
        if not is_buffer(inst):
            break
        net = inst.findITerm("Y" if bterm.getIoType() == "INPUT" else "A").getNet()
    return []


def check_top(block, target, config):
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    check("2:1 rectangle", abs(die.dx() / die.dy() - target["aspect"]) < 0.01, f"{microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um")

    groups, rams = {}, {}
    for macro in macros(block):
        if match := re.fullmatch(r"u_link_group(\d)", macro.getName()):
            groups[int(match.group(1))] = macro
        elif match := re.match(r"u_bank(\d)/u_state_ram/", macro.getName()):
            rams[int(match.group(1))] = macro
    check("four partitions and four state RAMs", len(groups) == 4 and len(rams) == 4, f"{len(macros(block))} macros")
    if len(groups) == 4:
        boxes = {index: box(inst) for index, inst in groups.items()}
        arranged = (boxes[0][0] > boxes[1][0] and boxes[3][0] > boxes[2][0] and boxes[0][1] > boxes[3][1] and boxes[1][1] > boxes[2][1]
                    and boxes[0][0] == boxes[3][0] and boxes[1][0] == boxes[2][0] and boxes[0][1] == boxes[1][1] and boxes[2][1] == boxes[3][1])
        check("partitions 2x2: 0 north-east, 1 north-west, 2 south-west, 3 south-east", arranged)
        check("partitions unmirrored", all(inst.getOrient() == "R0" for inst in groups.values()), ", ".join(inst.getOrient() for inst in groups.values()))
        low, high = target["channel_um"]
        channel_x = microns(block, boxes[0][0] - boxes[1][2])
        channel_y = microns(block, boxes[1][1] - boxes[2][3])
        check("channels between partitions", low <= channel_x <= high and low <= channel_y <= high, f"{channel_x:.2f} um and {channel_y:.2f} um")
        check("partitions in the east half", min(b[0] for b in boxes.values()) > die.xMin() + die.dx() // 4)
    if len(rams) == 4:
        pairs_ok = True
        for pair in (0, 1):
            west, east = rams[2 * pair], rams[2 * pair + 1]
            pairs_ok &= west.getOrient() == "MY" and east.getOrient() == "R0" and box(west)[2] < box(east)[0]
        west_of_groups = all(box(ram)[2] < min(box(inst)[0] for inst in groups.values()) for ram in rams.values())
        upright = all(box(ram)[3] - box(ram)[1] > box(ram)[2] - box(ram)[0] for ram in rams.values())
        check("state RAMs upright in the west, each pair's pins facing", pairs_ok and west_of_groups and upright,
              ", ".join(f"{index} {ram.getOrient()}" for index, ram in sorted(rams.items())))

    quarter = die.dy() / 4
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        x0, y0, x1, y1 = box(bterm)
        side = "west" if x0 <= die.xMin() else "east" if x1 >= die.xMax() else "north" if y1 >= die.yMax() else "south"
        if match := re.match(r"lg(\d)_", name):
            group = int(match.group(1))
            centre = (y0 + y1) / 2
            inside = die.yMax() - (group + 1) * quarter <= centre <= die.yMax() - group * quarter
            if side != "east" or not inside:
                wrong.append(f"{name} on {side}")
        elif name.startswith("qm_"):
            if side != "west":
                wrong.append(f"{name} on {side}")
        elif side != "north":
            wrong.append(f"{name} on {side}")
    check("pin sides", not wrong, ", ".join(wrong[:5]) or "queue manager west, link groups east 0 to 3, the rest north")

    # port registers and the keep-out for link group 3
    far, pinned, group3_cells, unused, logic = [], set(), set(), [], []
    limit = target["pinned_distance_um"] * dbu
    for bterm in block.getBTerms():
        if not re.match(r"(qm_|lg3_)", bterm.getName()):
            continue
        net = bterm.getNet()
        terms = [term for term in net.getITerms()] if net else []
        if not terms or all(term.getInst().getMaster().getName().startswith("TIE") for term in terms):
            unused.append(bterm.getName())
            continue
        chain = port_cells(bterm)
        if not chain:
            # a port that feeds logic without a register of its own is noted, not placed
            logic.append(bterm.getName())
            continue
        pinned.update(inst.getName() for inst in chain)
        if bterm.getName().startswith("lg3_"):
            group3_cells.update(inst.getName() for inst in chain)
        x0, y0, x1, y1 = box(bterm)
        rx0, ry0, rx1, ry1 = box(chain[-1])
        distance = abs((x0 + x1) / 2 - (rx0 + rx1) / 2) + abs((y0 + y1) / 2 - (ry0 + ry1) / 2)
        if distance > limit:
            far.append(f"{bterm.getName()} {microns(block, distance):.0f} um")
    notes = [f"{len(unused)} ports unused or tied"] if unused else []
    notes += [f"{', '.join(logic)} without a register"] if logic else []
    check("queue-manager and link group 3 port registers at their pins", not far, ", ".join(far[:5] + notes))

    # buffers and inverters on link group 3's own port nets may stand beside its pins too
    allowed = set(group3_cells)
    frontier = [block.findInst(name) for name in group3_cells]
    while frontier:
        inst = frontier.pop()
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour.getName() not in allowed and is_buffer(neighbour):
                    allowed.add(neighbour.getName())
                    frontier.append(neighbour)
    if 3 in groups:
        group3 = box(groups[3])
        regions = [(group3[2], core.yMin(), core.xMax(), die.yMin() + die.dy() // 4),
                   (die.xMin() + die.dx() // 2, core.yMin(), core.xMax(), group3[1])]
        intruders = [inst.getName() for inst in cells(block)
                     if inst.getName() not in allowed and not inst.getMaster().getName().startswith("TAPCELL")
                     and any(overlaps(box(inst), region) for region in regions)]
        check("keep-out beside link group 3 and along the south edge", not intruders, ", ".join(intruders[:5]))


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in TARGETS:
        print(__doc__)
        sys.exit(2)
    level, build = sys.argv[1], sys.argv[2]
    path = sys.argv[3] if len(sys.argv) > 3 else os.path.join(build, "results", "3_place.odb")
    if not os.path.exists(path):
        check(f"database {path}", False, "not found")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    config = settings(level)
    with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)
    target = TARGETS[level]
    check_common(block, level, target, config, limits)
    if level == "rtx_link_group":
        check_group(block, target, config)
    else:
        check_top(block, target, config)
    check_chains(block, target, config.get("RTX_SCAN_CHAINS", ""))
    failed = results.count(False)
    print(f"{level}: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
