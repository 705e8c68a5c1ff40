#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

try:
    import odb
    import openroad
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", *sys.argv])

# targets from the specification
TARGETS = {
    "eq_lane": {
        "utilization": 0.52,
        "chains": {"clk": 3},
        "pin_sides": {"*": "north"},
        "supply_layer": "TopMetal1",
    },
    "seward_eq": {
        "aspect": 2.0,
        "lane_channel_um": 40.0,
        "chains": {"clk": 3, "hclk": 1},
        "pin_sides": {"fft_*": "north", "llr_*": "north", "clk": "north", "rst_n": "north",
                      "ahb_*": "west", "hclk": "west", "hresetn": "west", "zc_*": "west",
                      "scan_*": "west", "test_*": "west"},
        "supply_layer": "TopMetal2",
    },
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UTILIZATION_GROWTH = 0.10

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def settings(design, level):
    """The level's flow settings, read by the Tcl interpreter."""
    flow_home = os.environ["FLOW_HOME"]
    design.evalTclString(f"set platform {flow_home}/platforms/ihp-sg13g2")
    design.evalTclString(f"source flow/{level}/setup.tcl")
    if os.path.exists(f"flow/{level}/pin_order.tcl"):
        design.evalTclString(f"source flow/{level}/pin_order.tcl")

    def value(name):
        return design.evalTclString(f"set {name}")

    def tcl_list(name):
        count = int(design.evalTclString(f"llength ${name}"))
        return [design.evalTclString(f"lindex ${name} {index}") for index in range(count)]

    return value, tcl_list


def box_um(box, micron):
    return [box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net):
    """Every load pin behind a net and the buffers it drives."""
    found, waiting = [], [net]
    while waiting:
        current = waiting.pop()
        for iterm in loads(current):
            inst = iterm.getInst()
            if is_buffer(inst):
                output = inst.findITerm("X")
                if output and output.getNet():
                    waiting.append(output.getNet())
            else:
                found.append(iterm)
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(bterm)
    return found


def source_port(net):
    """The input port that drives a net through buffers, clock gates and inverters."""
    for _ in range(32):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is None or upstream.getNet() is None:
            return None
        net = upstream.getNet()
    return None


def check_outline(block, level, target, value, micron):
    die = box_um(block.getDieArea(), micron)
    core = box_um(block.getCoreArea(), micron)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / micron / micron
        if master.isBlock():
            macros += area
        elif not master.isFiller() and not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            cells += area
    utilization = (cells + macros) / core_area
    print(f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, cells {cells:.0f} um2, "
          f"macros {macros:.0f} um2, utilization {100 * utilization:.1f}%")
    if "utilization" in target:
        goal = target["utilization"]
        check(float(value("utilization_target")) == goal,
              f"utilization_target is {value('utilization_target')}, the specification's is {goal}")
        check(utilization <= goal,
              f"utilization {100 * utilization:.1f}% is above the specification's {100 * goal:.0f}%")
        check(utilization >= goal - UTILIZATION_GROWTH,
              f"utilization {100 * utilization:.1f}% leaves the outline more than "
              f"{100 * UTILIZATION_GROWTH:.0f} points below {100 * goal:.0f}%")
    if "aspect" in target:
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        check(abs(aspect - target["aspect"]) <= 0.1 * target["aspect"],
              f"aspect ratio {aspect:.2f} is not about {target['aspect']:.0f}:1")
    return die, core


def check_lane_macros(block, value, tcl_list, core, micron):
    sram = value("sram")
    height = float(value("sram_height"))
    width = float(value("sram_width"))
    columns = tcl_list("sram_columns")
    gap = float(value("sram_column_gap"))
    instances = [inst for inst in block.getInsts() if inst.getMaster().getName() == sram]
    check(len(instances) == len(columns) // 3, f"{len(instances)} memories, the columns have {len(columns) // 3}")
    # upright memories from the south edge upwards, flush with their side of the core, with the
    # column's gap between them
    column_top = {"west": core[1], "east": core[1]}
    for pattern, side, orient in zip(columns[0::3], columns[1::3], columns[2::3]):
        matches = [inst for inst in instances if fnmatch.fnmatchcase(inst.getName(), pattern)]
        if not check(len(matches) == 1, f"memory pattern {pattern} matches {len(matches)} instances"):
            continue
        inst = matches[0]
        box = box_um(inst.getBBox(), micron)
        x = core[0] if side == "west" else core[2] - height
        check(inst.getOrient() == orient, f"{inst.getName()} is {inst.getOrient()}, its column wants {orient}")
        check(abs(box[0] - x) < 0.01 and abs(box[1] - column_top[side]) < 0.01,
              f"{inst.getName()} at ({box[0]:.2f}, {box[1]:.2f}), its column puts it at ({x:.2f}, {column_top[side]:.2f})")
        check(abs(box[2] - box[0] - height) < 0.01 and abs(box[3] - box[1] - width) < 0.01,
              f"{inst.getName()} does not stand upright")
        check(inst.isFixed(), f"{inst.getName()} is not fixed")
        column_top[side] += width + gap


def check_keepouts(block, micron, legalized):
    macros = [box_um(inst.getBBox(), micron) for inst in block.getInsts() if inst.getMaster().isBlock()]
    blocked = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(inst.getBBox(), micron)
        if any(overlaps(box, macro) for macro in macros):
            blocked += 1
    # global placement leaves cells on the macros' edges until legalization moves them, so the
    # keep-outs are judged on the legalized database only
    if legalized:
        check(blocked == 0, f"{blocked} cells overlap a macro")
    else:
        print(f"note: {blocked} cells overlap a macro before legalization; keep-outs are judged after placement")


def check_strip_registers(block, value, tcl_list, micron):
    sram = value("sram")
    strip = float(value("sram_pin_strip"))
    columns = tcl_list("sram_columns")
    # the strip runs along the pin row, 2 um clear of the memory; the legalizer snaps each
    # register to the site grid, up to one site outside the strip's edge
    site = float(value("site_width"))
    for pattern, side in zip(columns[0::3], columns[1::3]):
        for macro in block.getInsts():
            if macro.getMaster().getName() != sram or not fnmatch.fnmatchcase(macro.getName(), pattern):
                continue
            box = box_um(macro.getBBox(), micron)
            if side == "west":
                region = [box[2], box[1], box[2] + 2.0 + strip, box[3]]
            else:
                region = [box[0] - 2.0 - strip, box[1], box[0], box[3]]
            outside = total = 0
            for iterm in macro.getITerms():
                if not iterm.isOutputSignal() or iterm.getNet() is None:
                    continue
                for load in loads(iterm.getNet()):
                    inst = load.getInst()
                    if not inst.getMaster().isSequential() or inst.getMaster().isBlock():
                        continue
                    total += 1
                    x, y = [value_ / micron for value_ in inst.getLocation()]
                    if not (region[0] - site <= x <= region[2] + site and region[1] <= y <= region[3]):
                        outside += 1
            check(total > 0, f"no read data registers found at {macro.getName()}")
            check(outside == 0, f"{outside} of {total} read data registers of {macro.getName()} lie outside its pin strip")
            print(f"{macro.getName()}: {total - outside} of {total} read data registers in its pin strip")


def check_lanes(block, value, target, core, micron):
    lanes = sorted((box_um(inst.getBBox(), micron), inst) for inst in block.getInsts()
                   if inst.getMaster().getName() == "eq_lane")
    check(len(lanes) == 4, f"{len(lanes)} lanes placed, the plan has 4")
    for (left, lane), (right, _) in zip(lanes, lanes[1:]):
        gap = right[0] - left[2]
        check(gap <= target["lane_channel_um"], f"channel of {gap:.1f} um east of {lane.getName()}")
    for box, lane in lanes:
        check(lane.getOrient() == "R0", f"{lane.getName()} is {lane.getOrient()}")
        check(abs(box[1] - core[1]) < 1.0, f"{lane.getName()} does not stand on the south edge")


def pin_side(bterm, die, micron):
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            edges = {"west": box.xMin() / micron - die[0], "east": die[2] - box.xMax() / micron,
                     "south": box.yMin() / micron - die[1], "north": die[3] - box.yMax() / micron}
            sides.add(min(edges, key=edges.get))
    return sides


def wanted_side(name, target):
    return next((side for pattern, side in target["pin_sides"].items() if fnmatch.fnmatchcase(name, pattern)), None)


def check_pins(block, target, die, micron):
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = wanted_side(name, target)
        sides = pin_side(bterm, die, micron)
        if wanted and sides != {wanted}:
            wrong.append(f"{name} on {','.join(sorted(sides)) or 'no edge'}")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                check(box.getTechLayer().getName() in SIGNAL_LAYERS,
                      f"pin {name} on {box.getTechLayer().getName()}")
    check(not wrong, f"{len(wrong)} pins on the wrong side: {', '.join(wrong[:8])}")


def pin_centre(block, name, micron):
    bterm = block.findBTerm(name)
    if bterm is None:
        failures.append(f"pin {name} of the pin order is not in the design")
        return None
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        failures.append(f"pin {name} is not placed")
        return None
    return ((boxes[0].xMin() + boxes[0].xMax()) / 2 / micron, (boxes[0].yMin() + boxes[0].yMax()) / 2 / micron)


def check_pin_order(block, tcl_list, target, die, micron):
    """The north and west pins stand in the order of the pin-order file."""
    middle = (die[0] + die[2]) / 2
    for group, axis, side in (("fft_pins", 0, "west"), ("llr_pins", 0, "east"), ("west_pins", 1, None)):
        names = tcl_list(group)
        places = [pin_centre(block, name, micron) for name in names]
        if None in places:
            continue
        steps = [b[axis] - a[axis] for a, b in zip(places, places[1:])]
        check(all(step > 0 for step in steps), f"{group} do not follow the pin order")
        if side == "west":
            check(max(x for x, _ in places) < middle, f"{group} reach east of the centre")
        elif side == "east":
            check(min(x for x, _ in places) > middle, f"{group} reach west of the centre")
    for name in tcl_list("centre_pins"):
        place = pin_centre(block, name, micron)
        if place:
            check(abs(place[0] - middle) < 20.0, f"{name} lies {place[0] - middle:.1f} um from the centre")

    rows = tcl_list("pin_rows")
    check(len(rows) % 3 == 0 and rows, "the pin-order file gives no edge and layer for its rows")
    for group, side, layer in zip(rows[0::3], rows[1::3], rows[2::3]):
        astray = [name for name in tcl_list(group) if wanted_side(name, target) not in (None, side)]
        check(not astray, f"the pin-order file puts {len(astray)} pins of {group} on the {side} edge, "
              f"against the specification's sides: {', '.join(astray[:6])}")
        misplaced = []
        for name in tcl_list(group):
            bterm = block.findBTerm(name)
            if bterm is None:
                continue
            layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            sides = pin_side(bterm, die, micron)
            if sides != {side} or layers != {layer}:
                misplaced.append(f"{name} on {','.join(sorted(sides)) or 'no edge'} in {','.join(sorted(layers)) or 'no layer'}")
        check(not misplaced, f"{len(misplaced)} pins of {group} off the {side} edge or {layer}: {', '.join(misplaced[:6])}")


def check_layers(block, value, target):
    supply = target["supply_layer"]
    check(value("supply_pin_layer") == supply,
          f"supply pins set on {value('supply_pin_layer')}, the specification's layer is {supply}")
    check(value("signal_top_layer") == "Metal5",
          f"signals are routed up to {value('signal_top_layer')}, the specification's top layer is Metal5")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            pins = {box.getTechLayer().getName() for bterm in net.getBTerms()
                    for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            check(pins == {supply}, f"supply net {net.getName()} has pins on {sorted(pins)}")
        elif net.getWire():
            layers = wire_layers(net.getWire())
            check(layers <= set(SIGNAL_LAYERS), f"net {net.getName()} is routed on {sorted(layers - set(SIGNAL_LAYERS))}")


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer:
            layers.add(layer.getName())
    return layers


def check_chains(block, value, tcl_list, target):
    no_end = value("scan_no_chain_end")
    chains = tcl_list("scan_chains")
    planned = {clock: len(bits.split()) for clock, bits in zip(chains[0::2], chains[1::2])}
    check(planned == target["chains"], f"scan_chains give {planned}, the specification's chains are {target['chains']}")
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")}
    check(scan_flops, "no scan flops")
    enable = block.findBTerm("scan_en").getNet()
    enabled = {iterm.getInst().getName() for iterm in through_buffers(enable) if iterm.getMTerm().getName() == "SCE"}
    check(scan_flops <= enabled, f"{len(scan_flops - enabled)} scan flops without scan_en")
    visited = set()
    for clock, bits in zip(chains[0::2], chains[1::2]):
        for bit in bits.split():
            port = block.findBTerm(f"scan_in[{bit}]")
            net, length, last, clocks = port.getNet(), 0, None, set()
            while net is not None:
                follow = [sink for sink in through_buffers(net) if isinstance(sink, odb.dbITerm)
                          and sink.getMTerm().getName() == "SCD"]
                ended = [sink for sink in through_buffers(net) if isinstance(sink, odb.dbBTerm)
                         and sink.getName() == f"scan_out[{bit}]"]
                if ended:
                    break
                if not check(len(follow) == 1, f"chain {bit} branches or breaks after {length} flops"):
                    break
                flop = follow[0].getInst()
                if not check(flop.getName() not in visited, f"chain {bit} meets {flop.getName()} twice"):
                    break
                visited.add(flop.getName())
                clocks.add(source_port(flop.findITerm("CLK").getNet()))
                last, length = flop, length + 1
                net = flop.findITerm("Q").getNet()
            check(clocks == {clock}, f"chain {bit} is clocked from {sorted(map(str, clocks))}, planned on {clock}")
            if last is not None:
                check(not fnmatch.fnmatchcase(last.getName(), no_end),
                      f"chain {bit} ends on {last.getName()}, a synchronizer's first stage")
            print(f"chain {bit} on {clock}: {length} flops")
    check(visited == scan_flops, f"{len(scan_flops - visited)} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is not legalized yet")
    args = parser.parse_args()
    target = TARGETS[args.level]

    if not os.path.isfile(args.odb):
        print(f"FAIL: no database at {args.odb}")
        sys.stdout.flush()
        os._exit(1)
    tech = openroad.Tech()
    design = openroad.Design(tech)
    value, tcl_list = settings(design, args.level)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    die, core = check_outline(block, args.level, target, value, micron)
    if args.level == "eq_lane":
        check_lane_macros(block, value, tcl_list, core, micron)
        check_strip_registers(block, value, tcl_list, micron)
    else:
        check_lanes(block, value, target, core, micron)
        check_pin_order(block, tcl_list, target, die, micron)
    check_keepouts(block, micron, not args.global_placement)
    check_pins(block, target, die, micron)
    check_layers(block, value, target)
    check_chains(block, value, tcl_list, target)

    for message in failures:
        print(f"FAIL: {message}")
    print(f"{args.level}: {'floorplan and scan targets met' if not failures else f'{len(failures)} failures'}")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    main()
