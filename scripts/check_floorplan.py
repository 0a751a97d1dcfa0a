"""Hold a placed database and the flow settings to the floorplan and scan targets.

Run inside OpenROAD:  openroad -python -exit scripts/check_floorplan.py -- LEVEL ODB SETTINGS [FLOORPLAN_ODB]
Exits 1 on any miss, and on anything it cannot read.
"""
import re
import sys

import odb

failures = []
notes = []


def check(condition, message):
    if condition:
        notes.append("ok   " + message)
    else:
        failures.append("MISS " + message)


def settings_value(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*set\s+(?:::)?%s\s+\{?([^\s}]+)" % re.escape(name), text, re.M)
    if not match:
        failures.append("MISS settings %s not found in %s" % (name, path))
        return None
    return match.group(1)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return database, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def utilization(block):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"):
            continue
        used += um(block, master.getWidth()) * um(block, master.getHeight())
    return 100.0 * used / core_area


def rect(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def is_flop(master):
    name = master.getName()
    return name.startswith("DFF") or name.startswith("SDF")


def signal_pins(block):
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        yield bterm


def pin_box(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box
    return None


def check_slice(block, settings, floorplan_block):
    die = block.getDieArea()
    check(die.dx() > 0 and die.dy() > 0, "die is a rectangle")

    target = float(settings_value(settings, "core_utilization") or 0)
    check(abs(target - 53.0) < 0.01, "starting utilization setting is 53%% (%s)" % target)
    if floorplan_block is not None:
        start = utilization(floorplan_block)
        check(abs(start - 53.0) <= 1.5, "floorplan utilization %.1f%% within 1.5 points of 53%%" % start)
    placed = utilization(block)
    check(placed <= 70.0, "placed utilization %.1f%% at most 70%%" % placed)

    layer = settings_value(settings, "max_routing_layer")
    check(layer == "M6", "top routing layer setting is M6 (%s)" % layer)

    # macros: staging banks west with pins east, palette store and header cache east with pins west
    centre_x = (die.xMin() + die.xMax()) / 2
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == 4, "four SRAM macros (%d)" % len(macros))
    west = [m for m in macros if m.getBBox().xMin() < centre_x and m.getBBox().xMax() < centre_x]
    east = [m for m in macros if m.getBBox().xMin() > centre_x]
    check(len(west) == 2 and all(m.getMaster().getName() == "fakeram7_64x256" for m in west),
          "two 64x256 staging banks on the west side")
    check(len(east) == 2, "palette store and header cache on the east side")
    core = block.getCoreArea()
    for inst in macros:
        box = inst.getBBox()
        pins_x = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            pin = iterm.getBBox()
            pins_x.append((pin.xMin() + pin.xMax()) / 2)
        macro_centre = (box.xMin() + box.xMax()) / 2
        facing = sum(pins_x) / len(pins_x) - macro_centre if pins_x else 0
        towards_core = (centre_x - macro_centre) * facing > 0
        check(towards_core, "%s pins face the core (%s)" % (inst.getName(), inst.getOrient()))
        on_edge = min(box.xMin() - core.xMin(), core.xMax() - box.xMax())
        check(um(block, on_edge) <= 5.0, "%s within 5 um of a core edge (%.2f)" % (inst.getName(), um(block, on_edge)))
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), "%s fixed" % inst.getName())
        halo = inst.getHalo()
        check(halo is not None, "%s has a keep-out halo" % inst.getName())

    # keep-outs: no standard cell inside a macro halo
    intruders = 0
    for inst in macros:
        halo = inst.getHalo()
        if halo is None:
            continue
        box = inst.getBBox()
        keep = (box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
        for other in block.getInsts():
            if other.getMaster().isBlock() or not other.isPlaced():
                continue
            other_box = rect(other.getBBox())
            if overlap_area(keep, other_box) > 0 and not contains(rect(box), other_box):
                intruders += 1
    check(intruders == 0, "no standard cell inside a macro keep-out (%d)" % intruders)

    # pins on the south edge, M5, in_ west, out_ east
    wrong_edge = []
    wrong_layer = []
    wrong_half = []
    for bterm in signal_pins(block):
        box = pin_box(bterm)
        if box is None:
            wrong_edge.append(bterm.getName())
            continue
        bpin = bterm.getBPins()[0]
        layer_name = bpin.getBoxes()[0].getTechLayer().getName()
        if box.yMin() != die.yMin():
            wrong_edge.append(bterm.getName())
        if layer_name != "M5":
            wrong_layer.append(bterm.getName())
        x = (box.xMin() + box.xMax()) / 2
        name = bterm.getName()
        if name.startswith("in_") and x >= centre_x:
            wrong_half.append(name)
        if name.startswith("out_") and x <= centre_x:
            wrong_half.append(name)
        if name == "clk_core" and abs(x - centre_x) > die.dx() * 0.1:
            wrong_half.append(name)
    check(not wrong_edge, "signal pins on the south edge (%d off: %s)" % (len(wrong_edge), wrong_edge[:3]))
    check(not wrong_layer, "signal pins on M5 (%d off: %s)" % (len(wrong_layer), wrong_layer[:3]))
    check(not wrong_half, "in_ west, out_ east, clk_core central (%d off: %s)" % (len(wrong_half), wrong_half[:3]))

    # scan: every flip-flop is a scan flip-flop on scan_en
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    check(flops and not plain, "all %d flip-flops are scan flip-flops (%d plain: %s)" % (len(flops), len(plain), plain[:3]))
    unenabled = []
    for inst in flops:
        if not inst.getMaster().getName().startswith("SDF"):
            continue
        net = inst.findITerm("SE").getNet()
        if net is None or net.getName() != "scan_en":
            unenabled.append(inst.getName())
    check(not unenabled, "scan enable of every scan flip-flop is scan_en (%d off)" % len(unenabled))


def check_top(block, settings):
    die = block.getDieArea()
    layer = settings_value(settings, "max_routing_layer")
    check(layer == "M7", "top routing layer setting is M7 (%s)" % layer)

    # the north-east quarter is cut out: no rows, cells or pins, and blocked on every routing layer
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "ptc_slice"),
                    key=lambda inst: inst.getName())
    check(len(slices) == 6, "six ptc_slice instances (%d)" % len(slices))
    north = [inst for inst in slices if inst.getName() in ("u_slice0", "u_slice1")]
    south = [inst for inst in slices if inst not in north]
    if len(north) != 2 or len(south) != 4:
        failures.append("MISS slice names u_slice0 to u_slice5")
        return
    spine_bottom = max(inst.getBBox().yMax() for inst in south)
    spine_top = min(inst.getBBox().yMin() for inst in north)
    notch = ((die.xMin() + die.xMax()) // 2, (die.yMin() + die.yMax()) // 2, die.xMax(), die.yMax())
    rows_in_notch = [row.getName() for row in block.getRows() if overlap_area(rect(row.getBBox()), notch) > 0]
    check(not rows_in_notch, "no rows in the notch (%d)" % len(rows_in_notch))
    cells_in_notch = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        if overlap_area(rect(inst.getBBox()), notch) > 0:
            cells_in_notch.append(inst.getName())
    check(not cells_in_notch, "no instance in the notch (%d: %s)" % (len(cells_in_notch), cells_in_notch[:3]))
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if contains(rect(box), notch):
            blocked.add(box.getTechLayer().getName())
    routing = [layer.getName() for layer in block.getDataBase().getTech().getLayers() if layer.getType() == "ROUTING"]
    check(all(name in blocked for name in routing), "notch blocked on every routing layer (missing %s)"
          % [name for name in routing if name not in blocked])

    # slices: orientation, ports towards the spine, gaps
    check(all(inst.getOrient() == "R0" for inst in north), "u_slice0 and u_slice1 in orientation N")
    check(all(inst.getOrient() == "MX" for inst in south), "u_slice2 to u_slice5 in orientation MX")
    check(all(inst.getPlacementStatus() in ("FIRM", "LOCKED") for inst in slices), "slices fixed")
    for row in (north, sorted(south, key=lambda inst: inst.getBBox().xMin())):
        row = sorted(row, key=lambda inst: inst.getBBox().xMin())
        for left, right in zip(row, row[1:]):
            gap = um(block, right.getBBox().xMin() - left.getBBox().xMax())
            check(0 <= gap <= 12.0, "gap %s to %s is %.2f um, at most 12" % (left.getName(), right.getName(), gap))
    check(spine_top > spine_bottom, "spine between the slice rows (%.1f um)" % um(block, spine_top - spine_bottom))

    # pins by edge
    sides = {"cmp": "west", "axi": "south", "ring_": "north", "scan_": "north", "test_mode": "north", "clk_core": "west"}
    wrong = []
    for bterm in signal_pins(block):
        box = pin_box(bterm)
        name = bterm.getName()
        side = next((value for prefix, value in sides.items() if name.startswith(prefix)), None)
        if side is None:
            continue
        if box is None:
            wrong.append(name)
            continue
        actual = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                  "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        if not actual[side]:
            wrong.append(name)
    check(not wrong, "cmp west, axi south, ring and scan north, clk_core west (%d off: %s)" % (len(wrong), wrong[:3]))

    # local density under the slice pins: every 5 um window of the clamp bank rows along each port edge
    rows_setting = settings_value(settings, "clamp_rows")
    if rows_setting is not None:
        bank_rows = int(rows_setting)
        row_height = min(row.getBBox().dy() for row in block.getRows())
        window = int(5.0 * block.getDbUnitsPerMicron())
        worst = (0.0, "")
        for inst in slices:
            box = inst.getBBox()
            if inst in north:
                strip = (box.xMin(), box.yMin() - bank_rows * row_height - row_height, box.xMax(), box.yMin())
            else:
                strip = (box.xMin(), box.yMax(), box.xMax(), box.yMax() + bank_rows * row_height + row_height)
            cells = [rect(cell.getBBox()) for cell in block.getInsts()
                     if cell.isPlaced() and not cell.getMaster().isBlock()
                     and cell.getMaster().getType() not in ("CORE_SPACER",)
                     and overlap_area(rect(cell.getBBox()), strip) > 0]
            row_area = sum(overlap_area(rect(row.getBBox()), strip) for row in block.getRows())
            if row_area == 0:
                failures.append("MISS no rows along the port edge of %s" % inst.getName())
                continue
            for x in range(strip[0], strip[2] - window + 1, window // 2):
                area = (x, strip[1], x + window, strip[3])
                rows = sum(overlap_area(rect(row.getBBox()), area) for row in block.getRows())
                if rows == 0:
                    continue
                used = sum(overlap_area(cell, area) for cell in cells)
                if used / rows > worst[0]:
                    worst = (used / rows, "%s at x %.1f um" % (inst.getName(), um(block, x)))
        check(worst[0] <= 0.6, "cells under the slice pins at most 60%% of a 5 um window of the %d bank rows "
              "(worst %.1f%%, %s)" % (bank_rows, 100 * worst[0], worst[1]))

    # axi pin order: lanes 0 to 3 (lane i: wdata[64i+63:64i] with wstrb[8i+7:8i]), the control pins, then lanes 4
    # to 7, in contiguous blocks from west to east, so that no lane shares a stretch of the edge with another
    groups = []
    for port in ("axi0", "axi1", "axi2"):
        spans = {}
        for bterm in signal_pins(block):
            name = bterm.getName()
            if not name.startswith(port + "_"):
                continue
            box = pin_box(bterm)
            if box is None:
                failures.append("MISS %s has no pin shape" % name)
                continue
            bus = re.match(r"%s_(wdata|wstrb)\[(\d+)\]$" % port, name)
            if bus is None:
                key = -1
            elif bus.group(1) == "wdata":
                key = int(bus.group(2)) // 64
            else:
                key = int(bus.group(2)) // 8
            x = (box.xMin() + box.xMax()) // 2
            low, high = spans.get(key, (x, x))
            spans[key] = (min(low, x), max(high, x))
        check(sorted(spans) == list(range(-1, 8)), "%s has control pins and lanes 0 to 7 (%s)" % (port, sorted(spans)))
        order = [0, 1, 2, 3, -1, 4, 5, 6, 7]
        label = lambda key: "lane %d" % key if key >= 0 else "control"
        disorder = ["%s after %s" % (label(key), label(before))
                    for before, key in zip(order, order[1:])
                    if key in spans and before in spans and spans[key][0] <= spans[before][1]]
        check(not disorder, "%s pins in contiguous blocks, lanes 0 to 3, control, lanes 4 to 7 west to east "
              "(%d overlaps: %s)" % (port, len(disorder), disorder[:3]))
        groups.extend((low, high, port, key) for key, (low, high) in spans.items())

    # AXI4 pin spacing: the global router counts four M7 tracks in a 0.57 um cell over a slice, so the south pins
    # keep the track step of the settings between neighbours
    step = int(settings_value(settings, "edge_pin_track_step") or 0)
    pitch = block.getDataBase().getTech().findLayer("M7").getPitch()
    xs = sorted((box.xMin() + box.xMax()) // 2 for box in (pin_box(bterm) for bterm in signal_pins(block)
                if bterm.getName().startswith("axi")) if box is not None and box.yMax() <= die.yMin() + block.getDbUnitsPerMicron())
    close = [(um(block, a), um(block, b)) for a, b in zip(xs, xs[1:]) if b - a < step * pitch]
    check(step > 0 and len(xs) > 0 and not close,
          "%d AXI4 pins on the south edge at least %d M7 tracks apart (%d closer, first at %s um)"
          % (len(xs), step, len(close), close[:1]))

    # W buffers: each lane's registers, and the AW queue of each control lane, within the stretch of the spine's
    # south edge over its own pins (split half way between neighbouring lanes) and near that edge; every AXI4 port
    # buffer straight across from its pin
    reach = float(settings_value(settings, "lane_reach") or 0) * block.getDbUnitsPerMicron()
    edge = min(inst.getBBox().yMax() for inst in south)
    groups.sort()
    tiles = {}
    for index, (low, high, port, key) in enumerate(groups):
        west = die.xMin() if index == 0 else (groups[index - 1][1] + low) / 2
        east = die.xMax() if index == len(groups) - 1 else (high + groups[index + 1][0]) / 2
        tiles[(port, key)] = (west, east)
    lane_name = re.compile(r"^u_(axi\d)\.(?:g_lane\\?\[(\d)\\?\]|(g_aw_entry))")
    astray = []
    counted = 0
    for inst in block.getInsts():
        match = lane_name.match(inst.getName())
        if match is None or not is_flop(inst.getMaster()):
            continue
        counted += 1
        key = -1 if match.group(3) else int(match.group(2))
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        west, east = tiles.get((match.group(1), key), (0, -1))
        if not west <= x <= east or box.yMin() - edge > reach or box.yMin() < edge:
            astray.append(inst.getName())
    check(counted > 0 and not astray, "%d W buffer registers over their own lane's pins within %.0f um of the spine "
          "edge (%d astray: %s)" % (counted, reach / block.getDbUnitsPerMicron(), len(astray), astray[:3]))
    aside = []
    buffers = 0
    for bterm in signal_pins(block):
        if not bterm.getName().startswith("axi") or bterm.getNet() is None:
            continue
        iterms = bterm.getNet().getITerms()
        if len(iterms) != 1 or not iterms[0].getInst().getMaster().getName().startswith("BUF"):
            aside.append(bterm.getName() + " (no port buffer)")
            continue
        buffers += 1
        box = iterms[0].getInst().getBBox()
        bus = re.match(r"(axi\d)_(wdata|wstrb)\[(\d+)\]$", bterm.getName())
        port = bterm.getName()[:4]
        key = -1 if bus is None else int(bus.group(3)) // (64 if bus.group(2) == "wdata" else 8)
        west, east = tiles.get((port, key), (0, -1))
        if not west <= (box.xMin() + box.xMax()) / 2 <= east or box.yMin() - edge > reach \
                or box.yMin() < edge:
            aside.append(bterm.getName())
    check(buffers > 0 and not aside, "%d AXI4 port buffers beside their own lane over their pins (%d aside: %s)"
          % (buffers, len(aside), aside[:3]))

    # stream 2 leg buffer over the in_data pins of u_slice4, in the spine under the notch
    span = []
    for inst in slices:
        if inst.getName() != "u_slice4":
            continue
        span = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 for iterm in inst.getITerms()
                if iterm.getMTerm().getName().startswith("in_data")]
    if not span:
        failures.append("MISS in_data pins of u_slice4 not found")
    else:
        leg = [inst for inst in block.getInsts() if inst.getName().startswith("u_steer2.g_long.u_leg.")
               and is_flop(inst.getMaster())]
        outside = [inst.getName() for inst in leg
                   if not min(span) <= (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 <= max(span)
                   or inst.getBBox().yMin() < edge or inst.getBBox().yMax() > notch[1]]
        check(leg and not outside, "%d stream 2 leg registers over the in_data pins of u_slice4 "
              "(%d outside: %s)" % (len(leg), len(outside), outside[:3]))


def main(arguments):
    if len(arguments) < 3:
        print("usage: check_floorplan.py LEVEL ODB SETTINGS [FLOORPLAN_ODB]")
        return 1
    level, path, settings = arguments[:3]
    _, block = load(path)
    floorplan_block = load(arguments[3])[1] if len(arguments) > 3 else None
    if level == "slice":
        check_slice(block, settings, floorplan_block)
    elif level == "top":
        check_top(block, settings)
    else:
        failures.append("MISS unknown level %s" % level)
    for line in notes + failures:
        print(line)
    print("floorplan %s: %d held, %d missed" % (level, len(notes), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if arguments and arguments[0] == "--":
        arguments = arguments[1:]
    try:
        status = main(arguments)
    except Exception as error:
        print("MISS check could not run: %r" % error)
        status = 1
    sys.exit(status)
