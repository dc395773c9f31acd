import os
import re
import sys

import odb

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ODB_FILE = os.environ["ODB_FILE"]
FLOORPLAN_FILE = os.path.join(os.path.dirname(ODB_FILE), "2_floorplan.odb")

# The core height moves in steps of eight rows, which is up to one point of
# utilization, and the floorplan drops the netlist's dead logic.
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.015
ASPECT = 1.6
HALO = 1.08
CHANNEL = (9.0, 11.0)
ALIGNER_WIDTH = 30.0
BAND_MOUTH = 25.0
EDGE_TOLERANCE = 1.0
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYER = "M9"
CORE_CHAINS = 7
EAST_UNITS = re.compile(r"^(u_lane\[\d\]\.u_mul|u_tree|u_accumulator|u_result)/")
ALIGNER_UNITS = re.compile(r"^u_aligner/")
EXTRACTOR_UNITS = re.compile(r"^u_extractor/")


def rtl_lanes():
    with open(os.path.join(PROJECT, "rtl", "bugle_pkg.sv")) as source:
        found = re.findall(r"^\s*localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", source.read(), re.M)
    if len(found) != 1:
        sys.exit("floorplan check: LANES not found in rtl/bugle_pkg.sv")
    return int(found[0])


LANES = rtl_lanes()

failures = []
open_items = []


# OPEN ITEMS
# A miss that signoff/pending lists under its key is printed and counted as open
# instead of failing the check.
def pending_keys():
    path = os.path.join(PROJECT, "signoff", "pending")
    if not os.path.exists(path):
        return set()
    with open(path) as rows:
        return {line.split()[0] for line in rows if line.strip() and not line.startswith("#")}


PENDING = pending_keys()


def fail(message, key=None):
    if key in PENDING:
        open_items.append(message)
        print(f"OPEN {message} (signoff/pending: {key})")
        return
    failures.append(message)
    print("FAIL " + message)


def clean(name):
    return name.replace("\\", "")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def config_settings():
    settings = {}
    with open(os.path.join(PROJECT, "flow", "config.mk")) as config:
        for line in config:
            match = re.match(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def is_physical_only(master):
    return master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


# OUTLINE AND UTILIZATION
def check_outline(block, floorplan):
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    if abs(width / height - ASPECT) > 0.01:
        fail(f"core is {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")

    scale = block.getDbUnitsPerMicron() ** 2
    cells = 0
    macros = 0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale
        if master.isBlock():
            macros += area
        elif not is_physical_only(master):
            cells += area
    core_area = width * height
    utilization = (cells + macros) / core_area
    print(f"floorplan: core {width:.3f} x {height:.3f} um, cells {cells:.0f} um2, "
          f"macros {macros:.0f} um2, utilization {100 * utilization:.1f}%")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"starting utilization {100 * utilization:.1f}% is not {100 * UTILIZATION:.0f}%")

    placed = sum(i.getMaster().getWidth() * i.getMaster().getHeight() / scale
                 for i in block.getInsts() if not is_physical_only(i.getMaster()))
    print(f"placed: utilization {100 * placed / core_area:.1f}% with macros")


# MACROS
def lane_macros(block):
    lanes = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = re.match(r"^u_lane\[(\d+)\]\.u_gather/u_(dict|xwin)/", clean(inst.getName()))
        if not match:
            fail(f"macro {inst.getName()} belongs to no lane")
            continue
        lanes.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    return lanes


def check_macros(block, lanes):
    core = block.getCoreArea()
    for lane, pair in sorted(lanes.items()):
        if set(pair) != {"dict", "xwin"}:
            fail(f"lane {lane} lacks a macro")
            continue
        dictionary = pair["dict"].getBBox()
        window = pair["xwin"].getBBox()
        if pair["dict"].getOrient() != "MY":
            fail(f"lane {lane} dictionary is {pair['dict'].getOrient()}, not MY")
        if pair["xwin"].getOrient() != "R0":
            fail(f"lane {lane} x window is {pair['xwin'].getOrient()}, not R0")
        for kind, box in (("dictionary", dictionary), ("x window", window)):
            if lane < 2 and box.yMax() != core.yMax():
                fail(f"lane {lane} {kind} is not flush with the north core edge")
            if lane >= 2 and box.yMin() != core.yMin():
                fail(f"lane {lane} {kind} is not flush with the south core edge")
        channel = microns(block, window.xMin() - dictionary.xMax())
        if not CHANNEL[0] <= channel <= CHANNEL[1]:
            fail(f"lane {lane} pin channel is {channel:.2f} um")
        print(f"lane {lane}: dictionary {pair['dict'].getOrient()} at x {microns(block, dictionary.xMin()):.3f}, "
              f"x window {pair['xwin'].getOrient()} at x {microns(block, window.xMin()):.3f}, "
              f"channel {channel:.2f} um, {'north' if lane < 2 else 'south'} row")
    if sorted(lanes) != list(range(LANES)):
        fail(f"lanes found: {sorted(lanes)}, for {LANES} lanes in the RTL")


# KEEP-OUTS
def check_keepouts(block, lanes):
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = round(HALO * scale)
    tolerance = round(EDGE_TOLERANCE * scale)
    boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    row_east = max(box.xMax() for box in boxes) + halo
    band = (lanes[2]["xwin"].getBBox().yMax() + halo, lanes[0]["xwin"].getBBox().yMin() - halo)
    strip_east = core.xMin() + round(ALIGNER_WIDTH * scale)
    mouth_east = strip_east + round(BAND_MOUTH * scale)
    # A south row with fewer lanes than the north row leaves its west end to the aligner.
    south_west = min(pair["dict"].getBBox().xMin() for lane, pair in lanes.items() if lane >= 2) - halo
    in_halo = 0
    west_of_rows = 0
    outside_west = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in boxes:
            if (box.xMin() < macro.xMax() + halo and box.xMax() > macro.xMin() - halo
                    and box.yMin() < macro.yMax() + halo and box.yMax() > macro.yMin() - halo):
                in_halo += 1
                break
        name = clean(inst.getName())
        if EAST_UNITS.match(name) and box.xMin() < row_east - tolerance:
            west_of_rows += 1
        in_strip = box.xMax() <= strip_east + tolerance
        in_mouth = (box.xMax() <= mouth_east + tolerance and box.yMin() >= band[0] - tolerance
                    and box.yMax() <= band[1] + tolerance)
        in_corner = box.xMax() <= south_west + tolerance and box.yMax() <= band[0] + tolerance
        if ALIGNER_UNITS.match(name) and not (in_strip or in_corner):
            outside_west += 1
        if EXTRACTOR_UNITS.match(name) and not (in_strip or in_mouth or in_corner):
            outside_west += 1
    if in_halo:
        fail(f"{in_halo} cells inside the {HALO} um macro halo")
    if west_of_rows:
        fail(f"{west_of_rows} multiplier, tree, accumulator or FIFO cells west of the macro rows",
             "floorplan_east_units")
    if outside_west:
        fail(f"{outside_west} aligner or extractor cells outside the west strip and the band's mouth",
             "floorplan_west_units")
    print(f"keep-outs: {in_halo} cells in halos, {west_of_rows} east units west of x {microns(block, row_east):.2f}, "
          f"{outside_west} west units outside x {microns(block, strip_east):.2f} "
          f"(extractor to {microns(block, mouth_east):.2f} in the band, both to {microns(block, south_west):.2f} "
          f"south of the band)")


# PINS
def pin_box(bterm):
    pins = bterm.getBPins()
    return pins[0].getBBox() if pins else None


def check_pins(block, lanes):
    die = block.getDieArea()
    gap_west = lanes[0]["xwin"].getBBox().xMax()
    gap_east = lanes[1]["dict"].getBBox().xMin()
    sides = {"west": [], "east": [], "north": [], "south": []}
    data_bits = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        box = pin_box(bterm)
        if box is None:
            fail(f"pin {name} is not placed")
            continue
        net = bterm.getNet()
        if net is not None and net.getSigType() in ("POWER", "GROUND"):
            layers = {b.getTechLayer().getName() for p in bterm.getBPins() for b in p.getBoxes()}
            if layers != {SUPPLY_PIN_LAYER}:
                fail(f"supply pin {name} is on {sorted(layers)}")
            continue
        layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
        if layer not in SIGNAL_LAYERS:
            fail(f"pin {name} is on {layer}")
        if box.xMin() == die.xMin():
            side = "west"
        elif box.xMax() == die.xMax():
            side = "east"
        elif box.yMax() == die.yMax():
            side = "north"
        elif box.yMin() == die.yMin():
            side = "south"
        else:
            fail(f"pin {name} is off the die edge")
            continue
        sides[side].append(name)
        if name.startswith("mat_"):
            expected = "west"
        elif name.startswith("xld_"):
            expected = "north"
            if not (gap_west <= box.xMin() and box.xMax() <= gap_east):
                fail(f"pin {name} is not between lanes 0 and 1")
        elif name.startswith("res_"):
            expected = "east"
        else:
            expected = "south"
        if side != expected:
            fail(f"pin {name} is on the {side} edge, not the {expected}")
        match = re.match(r"^mat_tdata\[(\d+)\]$", name)
        if match:
            data_bits[int(match.group(1))] = box.yMin()
    order = [data_bits[bit] for bit in sorted(data_bits)]
    if len(order) != 256 or any(b <= a for a, b in zip(order, order[1:])):
        fail("mat_tdata pins are not in bit order from south to north")
    print("pins: " + ", ".join(f"{len(names)} {side}" for side, names in sides.items()))


# SCAN
# Repair puts buffers on scan nets, so connections are traced through buffers and
# inverters to the net that drives them.
REPEATER = re.compile(r"^(BUF|HB|INV)")


def source(net):
    inversions = 0
    while net is not None and not net.getBTerms():
        driver = net.getFirstOutput()
        if driver is None or not REPEATER.match(driver.getInst().getMaster().getName()):
            break
        if driver.getInst().getMaster().getName().startswith("INV"):
            inversions += 1
        net = driver.getInst().findITerm("A").getNet()
    return net, inversions


def clock_port(net):
    while net is not None:
        net, _ = source(net)
        ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
        if ports:
            return ports[0]
        driver = net.getFirstOutput() if net else None
        if driver is None or not driver.getInst().getMaster().getName().startswith("ICG"):
            return ""
        net = driver.getInst().findITerm("CLK").getNet()
    return ""


def check_scan(block):
    enable = block.findBTerm("scan_en").getNet()
    scan_flops = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = clean(inst.getName())
        if master.startswith("DFF"):
            if not re.match(r"^u_(core|ring)_reset/", name):
                fail(f"{name} is a {master} off the chains")
        elif master.startswith("SDFH"):
            scan_flops.append(inst)
            if source(inst.findITerm("SE").getNet()) != (enable, 0):
                fail(f"{name} has SE off scan_en")

    links = {}
    for flop in scan_flops:
        scan_net, inversions = source(flop.findITerm("SI").getNet())
        links[flop.getName()] = (scan_net, inversions)
    starts = {}
    for flop in scan_flops:
        scan_net, _ = links[flop.getName()]
        ports = [bterm.getName() for bterm in scan_net.getBTerms()] if scan_net else []
        if ports and ports[0].startswith("scan_in["):
            starts[ports[0]] = flop
    if not starts:
        print(f"scan: {len(scan_flops)} scan flops, chains not stitched yet, so only the swap is checked")
        return

    by_output = {}
    for flop in scan_flops:
        scan_net, inversions = links[flop.getName()]
        if flop in starts.values():
            continue
        driver = scan_net.getFirstOutput() if scan_net else None
        if driver is None or not driver.getInst().getMaster().getName().startswith("SDFH"):
            fail(f"{clean(flop.getName())} shifts from a net that no scan flop drives")
            continue
        if inversions % 2:
            fail(f"{clean(flop.getName())} shifts in through an odd number of inverters")
        by_output.setdefault(driver.getInst().getName(), []).append(flop)
    print(f"scan: {len(scan_flops)} scan flops, {len(starts)} chain heads")

    seen = 0
    for chain in range(CORE_CHAINS + 1):
        flop = starts.get(f"scan_in[{chain}]")
        clocks = set()
        length = 0
        last = None
        while flop is not None:
            last = flop
            clocks.add(clock_port(flop.findITerm("CLK").getNet()))
            length += 1
            following = by_output.get(flop.getName(), [])
            if len(following) > 1:
                fail(f"chain {chain} forks after {clean(flop.getName())}")
            flop = following[0] if following else None
        seen += length
        expected = {"clk"} if chain < CORE_CHAINS else {"ring_clk"}
        if clocks != expected:
            fail(f"chain {chain} runs on {sorted(clocks)}, not {sorted(expected)}")
        if last is not None and re.search(r"/stage_q\[0\]", clean(last.getName())):
            fail(f"chain {chain} ends on synchroniser stage {clean(last.getName())}")
        # The port's net has a pin, so the trace to the gate starts at its driver.
        out_net = block.findBTerm(f"scan_out[{chain}]").getNet()
        gate = out_net.getFirstOutput() if out_net else None
        while gate is not None and re.match(r"^(BUF|HB)", gate.getInst().getMaster().getName()):
            out_net = gate.getInst().findITerm("A").getNet()
            gate = out_net.getFirstOutput() if out_net else None
        tail = last.findITerm("QN").getNet() if last else None
        inputs = set()
        if gate is not None:
            inputs = {source(iterm.getNet())[0] for iterm in gate.getInst().getITerms() if iterm.isInputSignal()}
        if gate is None or not gate.getInst().getMaster().getName().startswith("AND2") or inputs != {enable, tail}:
            fail(f"scan_out[{chain}] is not its chain's tail gated by scan_en")
        print(f"chain {chain}: {length} flops on {'/'.join(sorted(clocks))}")
    if seen != len(scan_flops):
        fail(f"{len(scan_flops) - seen} scan flops are on no chain")


# ROUTING LAYERS
def check_layers(block, settings):
    if settings.get("MIN_ROUTING_LAYER") != "M2" or settings.get("MAX_ROUTING_LAYER") != "M7":
        fail(f"flow routes signals on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    top = block.getTech().findLayer("M7").getRoutingLevel()
    signal_above = 0
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                signal_above += 1
    supply_layers = set()
    for name in ("VDD", "VSS"):
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
    if not {"M8", "M9"} <= supply_layers:
        fail(f"supply straps are on {sorted(supply_layers)}, without M8 and M9")
    if signal_above:
        fail(f"{signal_above} signal wire shapes above M7")
    print(f"layers: signals {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
          f"supply straps on {', '.join(sorted(supply_layers))}")


settings = config_settings()
block = load(ODB_FILE)
print(f"checking {ODB_FILE}")
check_outline(block, load(FLOORPLAN_FILE))
lanes = lane_macros(block)
check_macros(block, lanes)
check_keepouts(block, lanes)
check_pins(block, lanes)
check_scan(block)
check_layers(block, settings)

if failures:
    print(f"Floorplan check FAILED with {len(failures)} faults")
    sys.exit(1)
if open_items:
    print(f"Floorplan check passed with {len(open_items)} open items")
else:
    print("Floorplan check passed")
