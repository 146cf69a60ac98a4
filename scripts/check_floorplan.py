# ----------------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan rules of the placed slice
# ----------------------------------------------------------------------------

# Run inside OpenROAD: openroad -exit -python scripts/check_floorplan.py ...
import argparse
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

FLOORPLAN_UTIL_PCT = (51.0, 57.0)   # cells, taps and macros over the core
PLACED_UTIL_MAX_PCT = 64.0
PIN_LAYERS = {"M4"}
SUPPLY_PIN_LAYER = "M6"
ROUTING_LAYERS = ("M2", "M6")
MACRO_KEEPOUT_UM = 1.0
CHANNEL_MIN_UM = 8.0
CLOCK_OFFSET_MAX = 0.15             # of the edge length, from its middle
WEST_PORTS = r"^enq_"
CLOCK_PORT = "core_clk"
BANK_MACROS = r"u_bank(\d)\W+u_(data\d|check)\W"
MAP_MACROS = r"u_map\W+u_map(\d)\W"
SOUTH_ORIENT = {"R0": "west", "MY": "east"}
NORTH_ORIENT = {"MX": "west", "R180": "east"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            match = re.match(r"include\s+(\S+)$", line)
            if match:
                read_settings(match.group(1), settings)
                continue
            match = re.match(r"(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip().replace("$$", "$")
    return settings


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return database, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_physical(master):
    name = master.getName()
    return name.startswith("TAPCELL") or name.startswith("FILLER") or name.startswith("DECAP")


def utilization(block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / core_area


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_utilization(floorplan_block, placed_block):
    start = utilization(floorplan_block)
    placed = utilization(placed_block)
    note(f"utilization: {start:.1f}% at the floorplan, {placed:.1f}% placed")
    low, high = FLOORPLAN_UTIL_PCT
    if not low <= start <= high:
        fail(f"floorplan utilization {start:.1f}% outside {low}..{high}%")
    if placed > PLACED_UTIL_MAX_PCT:
        fail(f"placed utilization {placed:.1f}% over {PLACED_UTIL_MAX_PCT}%")


def check_macros(block):
    banks = []
    maps = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        if not inst.isPlaced() or inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {name} is not fixed ({inst.getPlacementStatus()})")
        if re.search(BANK_MACROS, name):
            banks.append(inst)
        elif re.search(MAP_MACROS, name):
            maps.append(inst)
        else:
            fail(f"macro {name} is neither a bank nor a map macro")
    if len(banks) != 20 or len(maps) != 2:
        fail(f"found {len(banks)} bank and {len(maps)} map macros, expected 20 and 2")
        return

    core = block.getCoreArea()
    rows = {}
    for inst in banks:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    if len(rows) != 2:
        fail(f"bank macros stand in {len(rows)} rows, expected 2")
        return
    south_y, north_y = sorted(rows)
    for row_y, orients in ((south_y, SOUTH_ORIENT), (north_y, NORTH_ORIENT)):
        row = sorted(rows[row_y], key=lambda inst: inst.getBBox().xMin())
        for index, inst in enumerate(row):
            orient = inst.getOrient()
            if orient not in orients:
                fail(f"{inst.getName()} is {orient}, expected one of {sorted(orients)}")
                continue
            pins = orients[orient]
            neighbour = index - 1 if pins == "west" else index + 1
            back = index + 1 if pins == "west" else index - 1
            if 0 <= back < len(row):
                gap = abs(row[back].getBBox().xMin() - inst.getBBox().xMax()) if pins == "west" \
                    else abs(inst.getBBox().xMin() - row[back].getBBox().xMax())
                if um(block, gap) > 0.1:
                    fail(f"{inst.getName()} has no back-to-back partner")
            if 0 <= neighbour < len(row):
                gap = inst.getBBox().xMin() - row[neighbour].getBBox().xMax() if pins == "west" \
                    else row[neighbour].getBBox().xMin() - inst.getBBox().xMax()
                if um(block, gap) < CHANNEL_MIN_UM:
                    fail(f"pin edge of {inst.getName()} faces a channel of {um(block, gap):.2f} um")
    for inst in maps:
        top_gap = um(block, core.yMax() - inst.getBBox().yMax())
        if top_gap > 1.0:
            fail(f"map macro {inst.getName()} is {top_gap:.2f} um from the north edge")
        if inst.getBBox().yMin() < rows[north_y][0].getBBox().yMax():
            fail(f"map macro {inst.getName()} is not north of the bank rows")
    note(f"macros: 20 bank macros in two rows, 2 map macros on the north edge")


def check_keepouts(block):
    keepout = int(MACRO_KEEPOUT_UM * block.getDbUnitsPerMicron())
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes.append((inst.getName(), box.xMin() - keepout, box.yMin() - keepout,
                          box.xMax() + keepout, box.yMax() + keepout))
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or is_physical(master):
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in boxes:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders += 1
                if intruders <= 5:
                    fail(f"{inst.getName()} lies within {MACRO_KEEPOUT_UM} um of {name}")
                break
    if intruders > 5:
        fail(f"{intruders} cells in all lie within the macro keep-outs")
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    if len(soft) < 8:
        fail(f"{len(soft)} soft blockages over the pin channels, expected 8")
    note(f"keep-outs: {MACRO_KEEPOUT_UM} um around each macro, {len(soft)} channel blockages")


def check_pins(block):
    die = block.getDieArea()
    signal = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getName() != SUPPLY_PIN_LAYER:
                        fail(f"supply pin {name} on {box.getTechLayer().getName()}")
            continue
        signal += 1
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            fail(f"port {name} is not placed")
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        if layer not in PIN_LAYERS:
            fail(f"port {name} on {layer}")
        side = "west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax() else "other"
        expected = "west" if re.match(WEST_PORTS, name) else "east"
        if side != expected:
            fail(f"port {name} on the {side} edge, expected {expected}")
        if name == CLOCK_PORT:
            middle = (die.yMin() + die.yMax()) / 2
            offset = abs((box.yMin() + box.yMax()) / 2 - middle) / die.dy()
            if offset > CLOCK_OFFSET_MAX:
                fail(f"clock pin {offset:.0%} of the edge from its middle")
    note(f"pins: {signal} signal ports on their edges")


def check_layers(block, settings):
    low, high = ROUTING_LAYERS
    if settings.get("MIN_ROUTING_LAYER") != low or settings.get("MAX_ROUTING_LAYER") != high:
        fail(f"routing layers {settings.get('MIN_ROUTING_LAYER')}..{settings.get('MAX_ROUTING_LAYER')}, expected {low}..{high}")
    tech = block.getTech()
    top = tech.findLayer(high).getRoutingLevel()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is None or box.isVia():
                    continue
                if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top:
                    fail(f"supply wire of {net.getName()} on {layer.getName()}")
                    return
    note(f"routing layers: {low} to {high}, grid and pins at or below {high}")


def chain_step(net, scan_out):
    """Scan inputs and the scan output reached from a net through buffers."""
    loads, ends, nets = [], [], [net]
    while nets:
        net = nets.pop()
        if net is None:
            continue
        ends += [bterm for bterm in net.getBTerms() if bterm.getName() == scan_out]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                loads.append(iterm)
            elif re.match(r"(BUF|INV|HB)", iterm.getInst().getMaster().getName()):
                output = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()]
                nets += [other.getNet() for other in output]
    return loads, ends


def check_chains(block, settings):
    exclude = re.compile(settings.get("SCAN_EXCLUDE", "^$"))
    words = settings.get("SCAN_CHAINS", "").split()
    if not words or len(words) % 3:
        fail("SCAN_CHAINS is not a list of scan input, scan output and pattern")
        return
    chains = [words[index:index + 3] for index in range(0, len(words), 3)]
    patterns = [re.compile(pattern) for _, _, pattern in chains]

    scan_flops = set()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName()
        if master.startswith("SDF"):
            scan_flops.add(name)
            if exclude.search(name):
                fail(f"{name} is a synchronizer first stage in a chain")
        elif re.match(r"DFF[HL]QN", master) and not exclude.search(name):
            fail(f"{name} ({master}) was not replaced by a scan flop")

    seen = set()
    for scan_in, scan_out, pattern in chains:
        rail = [regex.pattern for regex in patterns].index(pattern)
        net = block.findBTerm(scan_in).getNet()
        length = 0
        while True:
            loads, ends = chain_step(net, scan_out)
            if ends:
                break
            if len(loads) != 1:
                fail(f"chain {scan_in} reaches {len(loads)} scan inputs from net {net.getName()}")
                break
            inst = loads[0].getInst()
            name = inst.getName()
            if name in seen:
                fail(f"chain {scan_in} loops at {name}")
                break
            seen.add(name)
            length += 1
            first = next(index for index, regex in enumerate(patterns) if regex.search(name))
            if first != rail:
                fail(f"{name} in chain {scan_in} belongs to the rail of {patterns[first].pattern}")
            net = inst.findITerm("QN").getNet()
        note(f"chain {scan_in} -> {scan_out}: {length} flops")
    missing = scan_flops - seen
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, e.g. {sorted(missing)[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    parser.add_argument("--placed", required=True, help="database after detailed placement")
    parser.add_argument("--config", required=True, help="flow settings of the level")
    parser.add_argument("--settings", action="append", default=[], help="settings read after the config")
    args = parser.parse_args()

    settings = read_settings(args.config)
    for path in args.settings:
        read_settings(path, settings)

    _, floorplan_block = load(args.floorplan)
    _, placed_block = load(args.placed)

    check_utilization(floorplan_block, placed_block)
    check_macros(placed_block)
    check_keepouts(placed_block)
    check_pins(placed_block)
    check_layers(placed_block, settings)
    check_chains(placed_block, settings)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL check_floorplan stopped: {error!r}")
    sys.exit(2)
