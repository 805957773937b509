import argparse
import re
import sys

import odb

# FLOORPLAN TARGETS
UTILIZATION = 0.52
UTILIZATION_BAND = 0.01
HALO_UM = 40.0
MACRO_COUNTS = {"RM_IHPSG13_1P_256x48_c2_bm_bist": 10, "RM_IHPSG13_2P_256x32_c2_bm_bist": 3}
WRAPPERS = [
    "u_stage0", "u_stage1", "u_results",
    "u_bank_m", "u_bank_t0", "u_bank_t1", "u_bank_n0", "u_bank_n1", "u_bank_n2",
    "u_bank_v0", "u_bank_v1", "u_bank_v2", "u_bank_v3",
]
NORTH_ORDER = ["in_valid", "in_ready", "in_type", "in_last", "in_data", "out_valid", "out_ready", "out_last", "out_data"]
SOUTH_PORTS = ["clk", "rst_n", "scan_en", "scan_in", "scan_out"]
PIN_LAYER = "Metal4"
MIN_ROUTING_LAYER = "Metal2"
MAX_ROUTING_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"
SYNCHRONIZER = "u_reset_sync"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def open_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"FAIL cannot read {path}")
    return database, database.getChip().getBlock()


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def bus_bits(block, name):
    bits = []
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", bterm.getName())
        if match:
            bits.append((int(match.group(1)), bterm.getName()))
    if block.findBTerm(name) is not None:
        return [name]
    return [bit_name for _, bit_name in sorted(bits)]


def is_fixed(inst):
    return inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")


# UTILIZATION AT FLOORPLAN
def check_utilization(block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight()
    utilization = used / (core.dx() * core.dy())
    low = UTILIZATION - UTILIZATION_BAND
    high = UTILIZATION + UTILIZATION_BAND
    message = f"utilization at floorplan {utilization:.1%} (band {low:.0%} to {high:.0%})"
    if low <= utilization <= high:
        passed(message)
    else:
        fail(message)


# MACROS
def check_macros(block, dbu):
    core = block.getCoreArea()
    halo = round(HALO_UM * dbu)
    track = block.getRows()[0].getSite().getWidth()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    if counts == MACRO_COUNTS:
        passed(f"{len(macros)} macros of the planned masters")
    else:
        fail(f"macro masters {counts}, planned {MACRO_COUNTS}")
    names = sorted(re.sub(r".u_macro$", "", inst.getName()) for inst in macros)
    if names != sorted(WRAPPERS):
        fail(f"macro wrappers {names}, planned {sorted(WRAPPERS)}")

    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if not is_fixed(inst):
            fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if inst.getOrient() not in ("R0", "MX"):
            fail(f"{name} has orientation {inst.getOrient()}, not R0 or MX")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            fail(f"{name} lies outside the core")
        if box.xMin() - core.xMin() >= track and core.xMax() - box.xMax() >= track:
            fail(f"{name} is not flush with the west or east core edge")

    # Spacing: facing pin edges need a shared channel of two halos, back-to-back edges one halo under a hard blockage
    hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    for upper in macros:
        for lower in macros:
            a = upper.getBBox()
            b = lower.getBBox()
            if upper == lower or a.yMin() < b.yMax() or min(a.xMax(), b.xMax()) <= max(a.xMin(), b.xMin()):
                continue
            if any(other.getBBox().yMin() >= b.yMax() and other.getBBox().yMax() <= a.yMin()
                   and min(other.getBBox().xMax(), a.xMax()) > max(other.getBBox().xMin(), a.xMin())
                   for other in macros if other not in (upper, lower)):
                continue
            gap = a.yMin() - b.yMax()
            upper_faces = upper.getOrient() == "R0"
            lower_faces = lower.getOrient() == "MX"
            pair = f"{upper.getName()} over {lower.getName()}"
            if upper_faces or lower_faces:
                if gap < 2 * halo:
                    fail(f"{pair}: pin channel {gap / dbu:.2f} um, below {2 * HALO_UM:.0f} um")
            elif gap < halo:
                fail(f"{pair}: back-to-back gap {gap / dbu:.2f} um, below {HALO_UM:.0f} um")
            else:
                x_low = max(a.xMin(), b.xMin())
                x_high = min(a.xMax(), b.xMax())
                if not any(box.xMin() <= x_low and box.xMax() >= x_high and box.yMin() <= b.yMax() and box.yMax() >= a.yMin()
                           for box in hard):
                    fail(f"{pair}: back-to-back gap has no hard placement blockage")

    # Free pin edges keep one halo to the core edge
    for inst in macros:
        box = inst.getBBox()
        if inst.getOrient() == "R0" and box.yMin() - core.yMin() < halo and not any(
                other.getBBox().yMax() <= box.yMin() for other in macros if other != inst
                and min(other.getBBox().xMax(), box.xMax()) > max(other.getBBox().xMin(), box.xMin())):
            fail(f"{inst.getName()}: pin edge {(box.yMin() - core.yMin()) / dbu:.2f} um from the core edge")

    # Standard cells stay off the macros and the hard blockages once they are legalized on rows
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    row_height = block.getRows()[0].getSite().getHeight()
    if any(not inst.isPlaced() or (inst.getLocation()[1] - core.yMin()) % row_height for inst in cells):
        print("note cell keep-outs are judged on a legalized placement; this one is not legalized")
        return
    keep_out = hard + [inst.getBBox() for inst in macros]
    intruders = []
    for inst in cells:
        box = inst.getBBox()
        for area in keep_out:
            if box.xMin() < area.xMax() and box.xMax() > area.xMin() and box.yMin() < area.yMax() and box.yMax() > area.yMin():
                intruders.append(inst.getName())
                break
    if intruders:
        fail(f"{len(intruders)} cells inside macros or hard blockages, first {intruders[0]}")
    else:
        passed("no cell inside a macro or a hard placement blockage")


# PINS
def check_pins(block, dbu):
    die = block.getDieArea()
    north = []
    south = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            fail(f"pin {name} is not placed")
            continue
        box = bterm.getBBox()
        layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
        if layers != {PIN_LAYER}:
            fail(f"pin {name} is on {sorted(layers)}, not {PIN_LAYER}")
        if box.yMax() == die.yMax():
            north.append((box.xMin(), name))
        elif box.yMin() == die.yMin():
            south.append((box.xMin(), name))
        else:
            fail(f"pin {name} is on the east or west edge or inside the die")

    expected_north = [bit for port in NORTH_ORDER for bit in bus_bits(block, port)]
    actual_north = [name for _, name in sorted(north)]
    if actual_north == expected_north:
        passed(f"{len(actual_north)} north pins in the stated order")
    else:
        first = next((index for index, (a, b) in enumerate(zip(actual_north, expected_north)) if a != b),
                     min(len(actual_north), len(expected_north)))
        fail(f"north pins out of order at position {first}: "
             f"{actual_north[first:first + 3]} where {expected_north[first:first + 3]} belong")

    expected_south = sorted(bit for port in SOUTH_PORTS for bit in bus_bits(block, port))
    if sorted(name for _, name in south) == expected_south:
        passed(f"{len(south)} south pins")
    else:
        fail(f"south pins {sorted(name for _, name in south)}, expected {expected_south}")

    # North pins keep one halo from the corners of the macro columns
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    halo = round(HALO_UM * dbu)
    for x, name in north:
        for box in macros:
            if box.xMin() - halo < x < box.xMax() + halo and box.yMax() + halo > die.yMax() - halo:
                fail(f"north pin {name} at {x / dbu:.2f} um lies within {HALO_UM:.0f} um of a macro corner")
                break


# ROUTING LAYERS
def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        if opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getName())


def check_layers(block, tech, settings):
    for key, expected in (("MIN_ROUTING_LAYER", MIN_ROUTING_LAYER), ("MAX_ROUTING_LAYER", MAX_ROUTING_LAYER)):
        if settings.get(key) != expected:
            fail(f"flow setting {key} is {settings.get(key)}, not {expected}")
        level = block.getMinRoutingLayer() if key.startswith("MIN") else block.getMaxRoutingLayer()
        layer = tech.findRoutingLayer(level)
        if layer is None or layer.getName() != expected:
            fail(f"database {key} is {layer.getName() if layer else level}, not {expected}")

    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                box_layers = [box.getTechLayer()] if not box.isVia() else \
                    [box.getTechVia().getTopLayer()] if box.getTechVia() else [box.getBlockVia().getTopLayer()]
                shapes += sum(1 for layer in box_layers if layer.getName() == FORBIDDEN_LAYER)
        if net.getWire() is not None and FORBIDDEN_LAYER in wire_layers(net.getWire()):
            shapes += 1
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            shapes += sum(1 for box in pin.getBoxes() if box.getTechLayer().getName() == FORBIDDEN_LAYER)
    for obstruction in block.getObstructions():
        shapes += obstruction.getBBox().getTechLayer().getName() == FORBIDDEN_LAYER
    if shapes:
        fail(f"{shapes} shapes on {FORBIDDEN_LAYER}")
    else:
        passed(f"routing {MIN_ROUTING_LAYER} to {MAX_ROUTING_LAYER}, nothing on {FORBIDDEN_LAYER}")


# SCAN CHAINS
def is_repeater(inst):
    master = inst.getMaster()
    signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    inputs = [mterm for mterm in signals if mterm.getIoType() == "INPUT"]
    outputs = [mterm for mterm in signals if mterm.getIoType() == "OUTPUT"]
    return not master.isBlock() and len(inputs) == 1 and len(outputs) == 1 and len(signals) == 2


def shift_loads(net, scan_out):
    # Scan inputs and scan_out reached from a net through buffers, inverters and delay cells
    flops = []
    reaches_out = False
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        if any(bterm.getName() == scan_out for bterm in current.getBTerms()):
            reaches_out = True
        for iterm in current.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                flops.append(inst)
            elif is_repeater(inst):
                output = next(pin for pin in inst.getITerms() if pin.getIoType() == "OUTPUT")
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return flops, reaches_out


def check_scan(block, settings):
    chain_count = int(settings.get("SCAN_CHAINS", "0"))
    if chain_count != 8:
        fail(f"flow setting SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, not 8")
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if re.match(r"sg13g2_df", inst.getMaster().getName())]
    if plain_flops:
        fail(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    scan_inputs = bus_bits(block, "scan_in")
    if len(scan_inputs) != chain_count:
        fail(f"{len(scan_inputs)} scan_in ports for {chain_count} chains")
    covered = set()
    lengths = []
    for chain, port in enumerate(scan_inputs):
        scan_out = f"scan_out[{chain}]"
        net = block.findBTerm(port).getNet()
        order = []
        while net is not None:
            flops, reaches_out = shift_loads(net, scan_out)
            if len(flops) > 1:
                fail(f"chain {chain} forks after {len(order)} flops into {len(flops)} scan inputs")
                break
            if not flops:
                if not reaches_out:
                    fail(f"chain {chain} ends after {len(order)} flops without reaching {scan_out}")
                break
            if reaches_out:
                fail(f"chain {chain} reaches {scan_out} in its middle")
            if flops[0].getName() in covered or flops[0] in order:
                fail(f"chain {chain} meets {flops[0].getName()} twice")
                break
            order.append(flops[0])
            net = flops[0].findITerm("Q").getNet()
        covered.update(inst.getName() for inst in order)
        lengths.append(len(order))
        if order and SYNCHRONIZER in order[-1].getName():
            fail(f"chain {chain} ends on synchronizer flop {order[-1].getName()}")
    missing = scan_flops - covered
    if missing:
        fail(f"{len(missing)} scan flops in no chain, first {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {lengths} differ by more than one")
    if len(lengths) == chain_count and not missing and (not lengths or max(lengths) - min(lengths) <= 1):
        passed(f"{chain_count} scan chains of {min(lengths)} to {max(lengths)} flops cover all {len(scan_flops)} scan flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    _, floorplan = open_block(arguments.floorplan)
    check_utilization(floorplan)
    database, block = open_block(arguments.placed)
    dbu = block.getDbUnitsPerMicron()
    check_macros(block, dbu)
    check_pins(block, dbu)
    check_layers(block, database.getTech(), settings)
    check_scan(block, settings)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} findings")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
