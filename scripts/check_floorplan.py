#!/usr/bin/env python3
"""Hold a placed or routed ceg_stream database and its flow settings to the floorplan and scan targets.

Usage: check_floorplan.py DATABASE.odb flow/ceg_stream/config.mk [--routed] [--eco]

--eco holds utilization to the specification's 50% within 2 points, as the targets check does,
because an ECO adds cells inside an outline that was frozen at 50%.
"""

import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

UTILIZATION = (0.40, 0.50)
ECO_UTILIZATION = (0.48, 0.52)
ASPECT = (1.40, 1.60)
MARGIN = 2.16
TOP_LAYER = "M6"
SPINE_LAYER = "M4"
EDGE_LAYER = "M5"
CHAINS = 4
TABLES = ["u_count_sampler/u_table/u_ram", "u_length_sampler/u_table/u_ram"]
FIFO = "u_fifo/u_ram"
HISTOGRAM = "u_histogram/u_ram"
OUTPUT_WIDTH = 12.0
OUTPUT_RISE = 10.0
OUTPUT_MARGIN = 2.0
OUTPUT_DENSITY_MAX = 0.45
BAND_HEIGHT = 3.0
SHORT_ROW = 14.0
PIN_ACCESS_MAX = 0.02
CLOCK_LOW_MAX = 0.20


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, what, detail=""):
        if condition:
            self.passed += 1
            print(f"pass: {what}")
        else:
            self.failed += 1
            print(f"FAIL: {what}{': ' + detail if detail else ''}")
        return condition


def read_settings(path):
    settings = {}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings:
        raise SystemExit(f"check_floorplan: {name} is not set in the flow settings")
    return settings[name]


def is_fill(inst):
    master = inst.getMaster()
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def plain_name(inst):
    return inst.getName().replace("\\", "").replace(".", "/")


def find_macro(block, master, path):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master and plain_name(inst) == path]
    return found[0] if len(found) == 1 else None


def signal_pin_sides(inst):
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        distances = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
        sides.add(min(distances, key=distances.get))
    return sides


def pin_box(bterm):
    pins = bterm.getBPins()
    if not pins:
        return None, None
    boxes = pins[0].getBoxes()
    if not boxes:
        return None, None
    return boxes[0], boxes[0].getTechLayer().getName()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return re.match(r"(BUF|INV)", inst.getMaster().getName()) is not None


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        name = cell.getMaster().getName()
        if is_buffer(cell):
            net = cell.findITerm("A").getNet()
        elif name.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        else:
            return None
    return None


def loads_through_buffers(net):
    """Loads behind buffers and inverters, as (pin, instance) or ('port', name)."""
    loads, queue = [], [net]
    while queue:
        current = queue.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            cell = iterm.getInst()
            if is_buffer(cell):
                following = cell.findITerm("Y").getNet()
                if following is not None:
                    queue.append(following)
            else:
                loads.append((iterm.getMTerm().getName(), cell))
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                loads.append(("port", bterm.getName()))
    return loads


def source_through_buffers(net):
    for _ in range(64):
        if net is None:
            return None, None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return "port", bterm.getName()
        source = driver(net)
        if source is None:
            return None, None
        cell = source.getInst()
        if not is_buffer(cell):
            return "cell", cell
        net = cell.findITerm("A").getNet()
    return None, None


def is_flop(inst):
    return re.match(r"(DFF|SDF)", inst.getMaster().getName()) is not None


def is_synchronizer_first_stage(inst, patterns):
    if any(re.fullmatch(pattern.replace("*", ".*"), inst.getName()) for pattern in patterns):
        return True
    kind, source = source_through_buffers(inst.findITerm("D").getNet())
    if kind == "cell" and (not is_flop(source) or clock_root(source) == clock_root(inst)):
        return False
    if kind is None:
        return False
    output = inst.findITerm("QN").getNet()
    if output is None:
        return False
    loads = [pin for pin, _ in loads_through_buffers(output) if pin != "SI"]
    return loads == ["D"]


def check_settings(checks, settings, block):
    checks.expect(setting(settings, "MAX_ROUTING_LAYER") == TOP_LAYER, f"flow routes up to {TOP_LAYER}",
                  setting(settings, "MAX_ROUTING_LAYER"))
    checks.expect(setting(settings, "IO_PLACER_H") == SPINE_LAYER and setting(settings, "IO_PLACER_V") == EDGE_LAYER,
                  f"pin layers {SPINE_LAYER} and {EDGE_LAYER}")
    die = [float(value) for value in setting(settings, "DIE_AREA").split()]
    core = [float(value) for value in setting(settings, "CORE_AREA").split()]
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    checks.expect(all(0 < margin <= MARGIN + 0.0005 for margin in margins), f"core inside the die by at most {MARGIN} um",
                  f"margins {[round(margin, 3) for margin in margins]}")
    box = block.getCoreArea()
    built = [um(value, block) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    checks.expect(all(abs(a - b) < 0.001 for a, b in zip(built, core)), "core as set", f"{built} against {core}")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    checks.expect(ASPECT[0] <= aspect <= ASPECT[1], f"core about 1.5 wide to 1 tall", f"{aspect:.3f}")


def check_utilization(checks, block, bounds):
    core = block.getCoreArea()
    core_area = um(core.dx(), block) * um(core.dy(), block)
    area = 0.0
    for inst in block.getInsts():
        if is_fill(inst):
            continue
        master = inst.getMaster()
        area += um(master.getWidth(), block) * um(master.getHeight(), block)
    utilization = area / core_area
    checks.expect(bounds[0] <= utilization <= bounds[1],
                  f"utilization {utilization:.1%} within {bounds[0]:.0%} to {bounds[1]:.0%}")


def check_macros(checks, block, settings):
    core = block.getCoreArea()
    halo_x = round(float(setting(settings, "MACRO_ROWS_HALO_X")) * block.getDbUnitsPerMicron())
    halo_y = round(float(setting(settings, "MACRO_ROWS_HALO_Y")) * block.getDbUnitsPerMicron())
    macros = {}
    for path in TABLES:
        macros[path] = find_macro(block, "fakeram7_64x28", path)
    macros[FIFO] = find_macro(block, "fakeregfile_128x64", FIFO)
    macros[HISTOGRAM] = find_macro(block, "fakeregfile_64x64", HISTOGRAM)
    for path, inst in macros.items():
        checks.expect(inst is not None, f"macro {path} found")
    if None in macros.values():
        return macros
    every = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    checks.expect(len(every) == 4, "four macros", f"{len(every)}")

    for path in TABLES:
        inst, box = macros[path], macros[path].getBBox()
        checks.expect(box.xMin() == core.xMin(), f"table {path} flush with the west edge",
                      f"x {um(box.xMin(), block):.3f}")
        checks.expect(signal_pin_sides(inst) == {"east"}, f"table {path} pins face east",
                      f"{sorted(signal_pin_sides(inst))}, orientation {inst.getOrient()}")
    for path, vertical in ((FIFO, "north"), (HISTOGRAM, "south")):
        inst, box = macros[path], macros[path].getBBox()
        edge = box.yMax() == core.yMax() if vertical == "north" else box.yMin() == core.yMin()
        checks.expect(box.xMax() == core.xMax() and edge, f"{path} flush with the east edge in the {vertical}-east corner",
                      f"box {um(box.xMin(), block):.3f} {um(box.yMin(), block):.3f} {um(box.xMax(), block):.3f} {um(box.yMax(), block):.3f}")
        checks.expect(signal_pin_sides(inst) == {"west"}, f"{path} pins face west",
                      f"{sorted(signal_pin_sides(inst))}, orientation {inst.getOrient()}")
    for path, inst in macros.items():
        checks.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{path} fixed",
                      inst.getPlacementStatus())

    # keep-outs
    for path, inst in macros.items():
        box = inst.getBBox()
        x0, y0, x1, y1 = box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y
        rows = [row.getName() for row in block.getRows()
                if row.getBBox().xMin() < x1 and row.getBBox().xMax() > x0
                and row.getBBox().yMin() < y1 and row.getBBox().yMax() > y0]
        checks.expect(not rows, f"no row inside the halo of {path}", f"{len(rows)} rows, {rows[:3]}")
        intruders = [cell.getName() for cell in block.getInsts()
                     if cell.getMaster().getType() != "BLOCK" and cell.isPlaced()
                     and cell.getBBox().xMin() < x1 and cell.getBBox().xMax() > x0
                     and cell.getBBox().yMin() < y1 and cell.getBBox().yMax() > y0]
        checks.expect(not intruders, f"no cell inside the halo of {path}", f"{len(intruders)}, {intruders[:3]}")
    # Rows shorter than 14 um get no tap cell, so macros must leave none beside them.
    short = [row.getName() for row in block.getRows() if um(row.getBBox().dx(), block) < SHORT_ROW]
    checks.expect(not short, f"no row shorter than {SHORT_ROW} um", f"{len(short)}, {short[:3]}")

    # The core's M5 straps take each macro's M4 supply rails by vias.
    for path, inst in macros.items():
        box = inst.getBBox()
        for name in ("VDD", "VSS"):
            net = block.findNet(name)
            vias = 0
            for wire in net.getSWires() if net else []:
                for shape in wire.getWires():
                    via = shape.getBlockVia() or shape.getTechVia() if shape.isVia() else None
                    if via is not None and via.getBottomLayer().getName() == "M4" \
                            and box.xMin() <= shape.xMin() and shape.xMax() <= box.xMax() \
                            and box.yMin() <= shape.yMin() and shape.yMax() <= box.yMax():
                        vias += 1
            checks.expect(vias >= 2, f"{path} {name} rails joined to M5 straps", f"{vias} vias")

    # The output stage's zone at the FIFO's south-west corner, west of its lower part and south of it
    # up to the spine edge, is held at a lower density and holds the spare gates.
    dbu = block.getDbUnitsPerMicron()
    fifo = macros[FIFO].getBBox()
    image = [pin_box(bterm)[0] for bterm in bus(block, "img_data")]
    if not checks.expect(len(image) == 200 and None not in image, "200 image pins placed"):
        return macros
    x0 = fifo.xMin() - halo_x - round(OUTPUT_WIDTH * dbu)
    y0 = fifo.yMin() - halo_y
    zone = [(x0, y0, fifo.xMin() - halo_x, fifo.yMin() + round(OUTPUT_RISE * dbu)),
            (x0, min(box.yMin() for box in image) - round(OUTPUT_MARGIN * dbu), core.xMax(), y0)]

    def inside(cell):
        box = cell.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        return any(a <= x <= c and b <= y <= d for a, b, c, d in zone)

    used = 0
    for cell in block.getInsts():
        box = cell.getBBox()
        if cell.getMaster().getType() != "BLOCK" and cell.isPlaced() and not is_fill(cell):
            for a, b, c, d in zone:
                width = min(box.xMax(), c) - max(box.xMin(), a)
                height = min(box.yMax(), d) - max(box.yMin(), b)
                used += max(width, 0) * max(height, 0)
    density = used / sum((c - a) * (d - b) for a, b, c, d in zone)
    checks.expect(density <= OUTPUT_DENSITY_MAX, f"output stage zone at {density:.0%} density",
                  f"above {OUTPUT_DENSITY_MAX:.0%}")
    stage = [cell for cell in block.getInsts() if re.match(r"u_output[/.]", plain_name(cell))]
    share = sum(inside(cell) for cell in stage) / len(stage) if stage else 0
    checks.expect(share >= 0.5, f"output stage ({len(stage)} named cells) in its zone", f"{share:.0%} inside")
    spares = [cell for cell in block.getInsts() if re.fullmatch(r"spare_\w+_\d+", cell.getName())]
    outside = [cell.getName() for cell in spares if not inside(cell)]
    checks.expect(spares and not outside, f"{len(spares)} spare gates in the output stage zone", f"{len(outside)} elsewhere")
    return macros


def bus(block, name):
    bits = []
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", bterm.getName())
        if match:
            bits.append((int(match.group(1)), bterm))
    return [bterm for _, bterm in sorted(bits, key=lambda bit: bit[0])]


def check_pins(checks, block, macros):
    die = block.getDieArea()
    unplaced = [bterm.getName() for bterm in block.getBTerms()
                if bterm.getSigType() not in ("POWER", "GROUND") and pin_box(bterm)[0] is None]
    checks.expect(not unplaced, "every port placed", f"{len(unplaced)}, {unplaced[:3]}")
    if unplaced:
        return
    for name, edge, y in (("rx_in_data", "south", die.yMin()), ("rx_out_data", "north", die.yMax())):
        bits = bus(block, name)
        boxes = [pin_box(bterm) for bterm in bits]
        checks.expect(len(bits) == 400, f"{name} has 400 bits", f"{len(bits)}")
        wrong = [bterm.getName() for bterm, (box, layer) in zip(bits, boxes)
                 if layer != EDGE_LAYER or (box.yMin() != y and box.yMax() != y)]
        checks.expect(not wrong, f"{name} on the {edge} edge in {EDGE_LAYER}", f"{len(wrong)}, {wrong[:3]}")
        centres = [(box.xMin() + box.xMax()) // 2 for box, _ in boxes]
        checks.expect(all(a < b for a, b in zip(centres, centres[1:])), f"{name} in bit order west to east")
    inputs = [pin_box(bterm)[0] for bterm in bus(block, "rx_in_data")]
    outputs = [pin_box(bterm)[0] for bterm in bus(block, "rx_out_data")]
    checks.expect(all(a.xMin() == b.xMin() for a, b in zip(inputs, outputs)), "rx_in_data and rx_out_data bits aligned")

    spine = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             and not re.match(r"rx_(in|out)_data\[", bterm.getName())]
    wrong = [bterm.getName() for bterm in spine
             if pin_box(bterm)[1] != SPINE_LAYER or pin_box(bterm)[0].xMax() != die.xMax()]
    checks.expect(not wrong, f"{len(spine)} other ports on the east edge in {SPINE_LAYER}", f"{len(wrong)}, {wrong[:3]}")
    if macros.get(FIFO) and macros.get(HISTOGRAM):
        low, high = macros[HISTOGRAM].getBBox().yMax(), macros[FIFO].getBBox().yMin()
        outside = [bterm.getName() for bterm in spine
                   if not low <= pin_box(bterm)[0].yMin() <= pin_box(bterm)[0].yMax() <= high]
        checks.expect(not outside, "east ports between the FIFO and the histogram", f"{len(outside)}, {outside[:3]}")
    clock = block.findBTerm("clk")
    box = pin_box(clock)[0]
    middle = (die.yMin() + die.yMax()) / 2
    offset = abs((box.yMin() + box.yMax()) / 2 - middle)
    checks.expect(um(offset, block) <= 0.05, "clock pin at mid-height", f"{um(offset, block):.3f} um off")

    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == EDGE_LAYER:
                    straps.append(shape)
    checks.expect(bool(straps), f"{EDGE_LAYER} supply straps found")
    spacing = round(0.024 * block.getDbUnitsPerMicron())
    touching = [bterm.getName() for bterm in block.getBTerms() if pin_box(bterm)[1] == EDGE_LAYER
                for strap in straps
                if pin_box(bterm)[0].xMin() < strap.xMax() + spacing and pin_box(bterm)[0].xMax() > strap.xMin() - spacing
                and pin_box(bterm)[0].yMin() < strap.yMax() and pin_box(bterm)[0].yMax() > strap.yMin()]
    checks.expect(not touching, f"{EDGE_LAYER} pins clear of the supply straps", f"{len(touching)}, {touching[:3]}")


def check_receive_band(checks, block):
    core = block.getCoreArea()
    flops = []
    for bterm in bus(block, "rx_in_data"):
        loads = [cell for pin, cell in loads_through_buffers(bterm.getNet()) if pin == "D" and is_flop(cell)]
        flops.extend(loads[:1])
    checks.expect(len(flops) == 400, "each rx_in_data bit reaches one flop", f"{len(flops)} flops")
    if not flops:
        return
    low = min(flop.getBBox().yMin() for flop in flops)
    high = max(flop.getBBox().yMax() for flop in flops)
    west = min(flop.getBBox().xMin() for flop in flops)
    east = max(flop.getBBox().xMax() for flop in flops)
    middle = (core.yMin() + core.yMax()) / 2
    checks.expect(high <= middle and um(high - low, block) <= BAND_HEIGHT,
                  f"receive flops in a band of at most {BAND_HEIGHT} um in the south half",
                  f"y {um(low, block):.2f} to {um(high, block):.2f}")
    checks.expect(um(west - core.xMin(), block) < 0.05 * um(core.dx(), block)
                  and um(core.xMax() - east, block) < 0.05 * um(core.dx(), block),
                  "receive band across the full width", f"x {um(west, block):.2f} to {um(east, block):.2f}")


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            layers.add(decoder.getLayer())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer())


def check_layers(checks, block):
    tech = block.getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    high = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None and any(layer.getRoutingLevel() > top for layer in wire_layers(wire)):
            high.add(net.getName())
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top:
                    high.add(net.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.add(bterm.getName())
    checks.expect(not high, f"nothing above {TOP_LAYER}", f"{len(high)}, {sorted(high)[:3]}")
    supply_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                     if bterm.getSigType() in ("POWER", "GROUND") for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    checks.expect(supply_layers == {TOP_LAYER}, f"supply pins on {TOP_LAYER}", f"{sorted(supply_layers)}")


def wire_lengths(wire):
    """Length of a net's wiring on each routing layer, in DBU, from its path points."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    lengths = {}
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return lengths
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            layer = decoder.getLayer().getName()
            if previous is not None and previous[2] == layer:
                lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y, layer)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA) and previous is not None:
            previous = (previous[0], previous[1], decoder.getLayer().getName())


def check_routing(checks, block, settings):
    tech = block.getTech()
    level = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
    low = level[setting(settings, "MIN_ROUTING_LAYER")]
    high = level[setting(settings, "MAX_ROUTING_LAYER")]
    clock_low = level[setting(settings, "MIN_CLK_ROUTING_LAYER")]
    signal = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    connected = [net for net in signal if len(net.getITerms()) + len(net.getBTerms()) >= 2]
    unrouted = [net.getName() for net in connected if net.getWire() is None]
    checks.expect(connected and not unrouted, f"all {len(connected)} connected signal nets routed",
                  f"{len(unrouted)} without wires, {unrouted[:3]}")

    # Signal wires keep to the routing layers, with M1 for pin access only. The global router takes
    # the clock layers for the tree's trunk only, and routes the leaf nets to the registers on the
    # signal layers.
    totals = {}
    clock_total, clock_low_total = 0, 0
    for net in connected:
        wire = net.getWire()
        if wire is None:
            continue
        lengths = wire_lengths(wire)
        for name, length in lengths.items():
            totals[name] = totals.get(name, 0) + length
        loads = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
        trunk = loads and all(is_buffer(cell) or cell.getMaster().getName().startswith("ICG") for cell in loads)
        if net.getSigType() == "CLOCK" and trunk:
            clock_total += sum(lengths.values())
            clock_low_total += sum(length for name, length in lengths.items() if level[name] < clock_low)
    total = sum(totals.values())
    outside = {name: length for name, length in totals.items() if level[name] > high or (level[name] < low and name != "M1")}
    checks.expect(total > 0 and not outside, f"signal wiring within {setting(settings, 'MIN_ROUTING_LAYER')} to "
                  f"{setting(settings, 'MAX_ROUTING_LAYER')}", f"{outside}" if outside else "no signal wiring")
    pin_access = totals.get("M1", 0) / total if total else 1
    checks.expect(pin_access <= PIN_ACCESS_MAX, f"M1 holds {pin_access:.1%} of the signal wiring, pin access only",
                  f"above {PIN_ACCESS_MAX:.0%}")
    share = clock_low_total / clock_total if clock_total else 1
    checks.expect(clock_total > 0 and share <= CLOCK_LOW_MAX,
                  f"clock trunk wiring {1 - share:.0%} on {setting(settings, 'MIN_CLK_ROUTING_LAYER')} and above",
                  f"{share:.0%} below it, {CLOCK_LOW_MAX:.0%} allowed for the stubs to the buffer pins")


def check_scan(checks, block, settings):
    patterns = settings.get("SCAN_SYNCHRONIZERS", "").split()
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    checks.expect(bool(flops) and not plain, f"all {len(flops)} flops are scan flops", f"{len(plain)} are not, {plain[:3]}")
    enable = block.findBTerm("scan_en")
    enabled = {cell.getName() for pin, cell in loads_through_buffers(enable.getNet()) if pin == "SE"} if enable else set()
    missing = [inst.getName() for inst in flops if inst.getName() not in enabled]
    checks.expect(enable is not None and not missing, "every scan flop has SE on scan_en", f"{len(missing)}, {missing[:3]}")

    seen = set()
    chains = 0
    while block.findBTerm(f"scan_in[{chains}]") is not None:
        chains += 1
    checks.expect(chains == CHAINS, f"{CHAINS} scan chains", f"{chains}")
    for index in range(chains):
        chain, broken = [], ""
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        while True:
            loads = [(pin, cell) for pin, cell in loads_through_buffers(net)
                     if pin == "SI" or (pin == "port" and cell.startswith("scan_out"))]
            ends = [cell for pin, cell in loads if pin == "port"]
            steps = [cell for pin, cell in loads if pin == "SI"]
            if len(loads) != 1:
                broken = f"{len(loads)} scan loads after {chain[-1].getName() if chain else 'scan_in'}"
                break
            if ends:
                if ends[0] != f"scan_out[{index}]":
                    broken = f"ends on {ends[0]}"
                break
            if steps[0].getName() in seen:
                broken = f"{steps[0].getName()} twice"
                break
            seen.add(steps[0].getName())
            chain.append(steps[0])
            net = steps[0].findITerm("QN").getNet()
            if net is None:
                broken = f"{steps[0].getName()} has no QN net"
                break
        if not checks.expect(not broken and chain, f"chain {index} runs from scan_in[{index}] to scan_out[{index}]", broken):
            continue
        clocks = {clock_root(inst) for inst in chain}
        checks.expect(len(clocks) == 1 and None not in clocks, f"chain {index} ({len(chain)} flops) on one clock",
                      f"{sorted(str(clock) for clock in clocks)}")
        checks.expect(not is_synchronizer_first_stage(chain[-1], patterns),
                      f"chain {index} ends on {chain[-1].getName()}, no synchronizer's first stage")
    unchained = [inst.getName() for inst in flops if inst.getName() not in seen]
    checks.expect(not unchained, "every scan flop on a chain", f"{len(unchained)}, {unchained[:3]}")


def main():
    arguments = [argument for argument in sys.argv[1:] if argument not in ("--routed", "--eco")]
    routed = "--routed" in sys.argv[1:]
    bounds = ECO_UTILIZATION if "--eco" in sys.argv[1:] else UTILIZATION
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    placed, config = arguments
    for path in (placed, config):
        if not os.path.isfile(path):
            raise SystemExit(f"check_floorplan: cannot read {path}")
    settings = read_settings(config)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, placed)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"check_floorplan: no design in {placed}")
    block = db.getChip().getBlock()

    checks = Checks()
    check_settings(checks, settings, block)
    check_utilization(checks, block, bounds)
    macros = check_macros(checks, block, settings)
    check_pins(checks, block, macros)
    check_receive_band(checks, block)
    check_layers(checks, block)
    if routed:
        check_routing(checks, block, settings)
    else:
        print("note: routing not checked, as the database is taken as placed only (--routed checks it)")
    check_scan(checks, block, settings)
    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
