# Floorplan and scan target check

import re
import sys

import odb
from openroad import Design, Tech

CORE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

PARTITION = {
    "sram": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "srams": 6,
    "utilization_pct": 63.0,
    "routed_band_pct": (63.0, 64.0),
    "pin_layers": {"Metal3", "Metal5"},
    "top_signal_layer": "Metal5",
    "chains": 3,
    "setup": "flow/trk_partition/setup.tcl",
}

TOP = {
    "keepout_um": 400.0,
    "partitions": {"u_part_nw": "R0", "u_part_ne": "MY", "u_part_sw": "MX", "u_part_se": "R180"},
    "plain_channel_um": 50.0,
    "segment_um": 50.0,
    "top_signal_layer": "TopMetal1",
    "setup": "flow/tiller_trk/setup.tcl",
    "core_vdd_pads": {"north": 2, "south": 2, "east": 1, "west": 1},
}

# DEF orientation names of the plan's terms
ORIENT = {"R0": "R0", "MY": "MY", "MX": "MX", "R180": "R180"}

failures = []
checks = 0


def check(condition, text):
    global checks
    checks += 1
    if condition:
        print(f"  ok    {text}")
    else:
        print(f"  FAIL  {text}")
        failures.append(text)


def orient_name(inst):
    # odb returns an enum; its string form ends with the orientation name
    text = str(inst.getOrient())
    return text.split(".")[-1].split("_")[-1] if "." in text or "_" in text else text


def layer_index(tech, name):
    layer = tech.findLayer(name)
    if layer is None:
        raise SystemExit(f"layer {name} not in the technology LEF")
    return layer.getRoutingLevel()


def read_setting(path, name):
    text = open(path).read()
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)", text, re.M)
    if not match:
        raise SystemExit(f"{path} sets no {name}")
    return match.group(1)


def load(def_path, lefs):
    tech = Tech()
    for lef in lefs:
        print(f"read {lef}")
        tech.readLef(lef)
    design = Design(tech)
    print(f"read {def_path}")
    design.readDef(def_path)
    # keep both objects alive, since the block belongs to them
    load.keep = (tech, design)
    return tech.getDB(), design.getBlock()


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def covers(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_routed(block):
    for net in block.getNets():
        if net.getWire() is not None:
            return True
    return False


def cell_areas(block):
    std = 0.0
    macro = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macro += area
        elif master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"):
            std += area
    return std, macro


def signal_wire_layers(block):
    levels = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > 0:
                levels.add(layer.getName())
    return levels


def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


def next_stage(net, port_name):
    # Scan inputs and the chain's port reached from a net through repeaters only
    found = []
    ends = False
    inversions = {}
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, parity = queue.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        if any(b.getName() == port_name for b in current.getBTerms()):
            ends = True
            inversions["port"] = parity
        for term in current.getITerms():
            if term.isOutputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster().getName()
            pin = term.getMTerm().getName()
            if master.startswith("sg13g2_sdf") and pin == "SCD":
                found.append((inst, parity))
            elif master.startswith("sg13g2_dl") and not master.startswith("sg13g2_dlygate") and pin == "D":
                found.append((inst, parity))
            elif is_repeater(inst):
                out = [t for t in inst.getITerms() if t.isOutputSignal()]
                step = 1 if master.startswith("sg13g2_inv_") else 0
                for t in out:
                    queue.append((t.getNet(), parity ^ step))
    return found, ends, inversions.get("port", 0)


def trace_chains(block, count):
    # Follow each chain from scan_in[k] through Q -> SCD, across repeaters
    scan_flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_sdf")]
    on_chain = set()
    for k in range(count):
        port = block.findBTerm(f"scan_in[{k}]")
        if port is None:
            check(False, f"chain {k}: no port scan_in[{k}]")
            continue
        net = port.getNet()
        length = 0
        parity = 0
        complete = False
        seen = set()
        while net is not None:
            found, ends, port_parity = next_stage(net, f"scan_out[{k}]")
            if ends and not found:
                complete = True
                parity ^= port_parity
                break
            if len(found) != 1:
                print(f"    chain {k} stops after {length} flops at net {net.getName()} ({len(found)} scan inputs)")
                break
            inst, step = found[0]
            parity ^= step
            if inst.getName() in seen:
                print(f"    chain {k} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            if inst.getMaster().getName().startswith("sg13g2_sdf"):
                length += 1
                on_chain.add(inst.getName())
            q = inst.findITerm("Q")
            net = q.getNet() if q is not None else None
        check(complete, f"chain {k}: scan_in[{k}] reaches scan_out[{k}] through {length} scan flops"
              f"{', inverted' if parity else ''}")
    check(len(on_chain) == len(scan_flops),
          f"every scan flop is on a chain ({len(on_chain)} of {len(scan_flops)})")


def check_partition(db, block):
    tech = db.getTech()
    die = block.getDieArea()
    core = block.getCoreArea()
    width = um(block, die.dx())
    height = um(block, die.dy())
    print(f"outline {width:.2f} x {height:.2f} um")
    routed = is_routed(block)
    std, macro = cell_areas(block)
    core_area = um(block, core.dx()) * um(block, core.dy())
    utilization = 100.0 * (std + macro) / core_area
    target = PARTITION["utilization_pct"]
    if routed:
        low, high = PARTITION["routed_band_pct"]
        check(low <= utilization <= high,
              f"routed utilization {utilization:.2f}% within {low}% to {high}%")
    else:
        check(utilization <= target, f"placed utilization {utilization:.1f}% at most {target}% before the tree and repair")

    # SRAM rows
    srams = [i for i in block.getInsts() if i.getMaster().getName() == PARTITION["sram"]]
    check(len(srams) == PARTITION["srams"], f"{len(srams)} SRAMs of {PARTITION['sram']}")
    for inst in srams:
        box = inst.getBBox()
        name = inst.getName()
        orient = orient_name(inst)
        if box.yMax() == core.yMax():
            check(orient == "R0", f"{name} in the north row is R0 ({orient})")
        elif box.yMin() == core.yMin():
            check(orient == "MX", f"{name} in the south row is MX ({orient})")
        else:
            check(False, f"{name} is flush with neither the north nor the south edge")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed ({inst.getPlacementStatus()})")

    # Pins on the east edge
    wrong_edge = []
    wrong_layer = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.xMax() != die.xMax():
                    wrong_edge.append(term.getName())
                if box.getTechLayer().getName() not in PARTITION["pin_layers"]:
                    wrong_layer.append(term.getName())
    check(not wrong_edge, f"every signal pin on the east edge ({len(wrong_edge)} elsewhere: {wrong_edge[:4]})")
    check(not wrong_layer, f"every signal pin on {sorted(PARTITION['pin_layers'])} ({len(wrong_layer)} not: {wrong_layer[:4]})")

    # Routing layers
    layers = read_setting(PARTITION["setup"], "signal_layers")
    top = layers.split("-")[-1]
    check(top == PARTITION["top_signal_layer"], f"flow routes signals up to {top}")
    if routed:
        used = signal_wire_layers(block)
        limit = layer_index(tech, PARTITION["top_signal_layer"])
        above = sorted(n for n in used if layer_index(tech, n) > limit)
        check(not above, f"no signal wire above {PARTITION['top_signal_layer']} ({above})")

    # Scan chains
    if any(i.getMaster().getName().startswith("sg13g2_sdf") for i in block.getInsts()):
        trace_chains(block, PARTITION["chains"])
    else:
        check(False, "scan flops are in the design")


def check_top(db, block):
    tech = db.getTech()
    core = block.getCoreArea()
    die = block.getDieArea()
    size = int(round(TOP["keepout_um"] * block.getDbUnitsPerMicron()))
    keepout = odb.Rect(core.xMin(), core.yMin(), core.xMin() + size, core.yMin() + size)
    print(f"die {um(block, die.dx()):.1f} x {um(block, die.dy()):.1f} um, core {um(block, core.dx()):.1f} x {um(block, core.dy()):.1f} um")

    # Keep-out
    hard = [b for b in block.getBlockages() if not b.isSoft() and covers(rect(b.getBBox()), keepout)]
    check(bool(hard), "a hard placement blockage covers the keep-out")
    blocked = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
               if o.getBBox().getTechLayer() is not None and covers(rect(o.getBBox()), keepout)}
    missing = [layer for layer in CORE_LAYERS if layer not in blocked]
    check(not missing, f"routing blockages cover the keep-out on every layer (missing {missing})")
    inside = [i.getName() for i in block.getInsts() if i.isPlaced() and overlaps(rect(i.getBBox()), keepout)
              and not i.getMaster().isPad() and i.getMaster().getType() not in ("PAD", "PAD_SPACER")]
    check(not inside, f"no cell in the keep-out ({inside[:4]})")
    straps = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is None:
                    continue
                shape = rect(box)
                if overlaps(shape, keepout):
                    straps.append(net.getName())
    check(not straps, f"no grid in the keep-out ({sorted(set(straps))[:4]})")

    # Partitions
    for name, orient in TOP["partitions"].items():
        inst = block.findInst(name)
        if inst is None:
            check(False, f"{name} is placed")
            continue
        check(orient_name(inst) == ORIENT[orient], f"{name} is {orient} ({orient_name(inst)})")

    # Pads by edge
    def edge_of(inst):
        box = inst.getBBox()
        cx = (box.xMin() + box.xMax()) / 2
        cy = (box.yMin() + box.yMax()) / 2
        distances = {"west": cx - die.xMin(), "east": die.xMax() - cx, "south": cy - die.yMin(), "north": die.yMax() - cy}
        return min(distances, key=distances.get)

    pads = [i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_IOPad")]
    sides = {}
    for inst in pads:
        pad_net = None
        for term in inst.getITerms():
            if term.getMTerm().getName() == "pad" and term.getNet() is not None:
                pad_net = term.getNet()
        ports = [b.getName() for b in pad_net.getBTerms()] if pad_net is not None else []
        sides[inst.getName()] = (edge_of(inst), inst.getMaster().getName(), ports)
    expected = {}
    for bit in range(24):
        expected[f"sample_data[{bit}]"] = "north" if bit < 12 else "west"
    expected["sample_clk"] = "north"
    for name in ("clk_core", "rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "irq", "epoch", "scan_en", "test_mode"):
        expected[name] = "east"
    found = {}
    for edge, master, ports in sides.values():
        for port in ports:
            found[port] = edge
    wrong = [p for p, e in expected.items() if found.get(p) != e]
    check(not wrong, f"every signal pad on its edge ({wrong[:4]})")
    for kind in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
        counts = {}
        for edge, master, ports in sides.values():
            if master == kind:
                counts[edge] = counts.get(edge, 0) + 1
        check(counts == TOP["core_vdd_pads"], f"{kind} by edge {counts}")

    # Plain channels between partitions
    boxes = [rect(block.findInst(n).getBBox()) for n in TOP["partitions"] if block.findInst(n) is not None]
    if len(boxes) == 4:
        nw, ne, sw, se = boxes
        cells = [rect(i.getBBox()) for i in block.getInsts() if i.isPlaced() and not i.getMaster().isBlock()
                 and i.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")]
        segment = int(TOP["segment_um"] * block.getDbUnitsPerMicron())
        limit = TOP["plain_channel_um"]

        def widest_gap(low, high, spans):
            spans = sorted(s for s in spans if s[1] > low and s[0] < high)
            gap = 0
            edge = low
            for start, end in spans:
                gap = max(gap, start - edge)
                edge = max(edge, end)
            return max(gap, high - edge)

        # Windows of one segment along an arm, the last one ending at the
        # arm's end, so that no window reaches past the partitions
        def windows(low, high):
            starts = list(range(low, high - segment, segment)) + [high - segment]
            return [(start, start + segment) for start in starts]

        worst = 0.0
        # Vertical arm: between the west and east columns, along y
        x0, x1 = max(nw.xMax(), sw.xMax()), min(ne.xMin(), se.xMin())
        for low, high in windows(min(sw.yMin(), se.yMin()), max(nw.yMax(), ne.yMax())):
            spans = [(c.xMin(), c.xMax()) for c in cells if c.yMax() > low and c.yMin() < high]
            worst = max(worst, um(block, widest_gap(x0, x1, spans)))
        # Horizontal arm: between the north and south rows, along x
        y0, y1 = max(sw.yMax(), se.yMax()), min(nw.yMin(), ne.yMin())
        for low, high in windows(min(nw.xMin(), sw.xMin()), max(ne.xMax(), se.xMax())):
            spans = [(c.yMin(), c.yMax()) for c in cells if c.xMax() > low and c.xMin() < high]
            worst = max(worst, um(block, widest_gap(y0, y1, spans)))
        check(worst <= limit, f"widest stretch between partitions without logic {worst:.1f} um, at most {limit} um")

    # Routing layers
    layers = read_setting(TOP["setup"], "signal_layers")
    top = layers.split("-")[-1]
    check(top == TOP["top_signal_layer"], f"flow routes signals up to {top}")
    if is_routed(block):
        used = signal_wire_layers(block)
        check("TopMetal2" not in used, "no signal wire on TopMetal2")


def main():
    args = sys.argv[1:]
    if args and args[0] == "--":
        args = args[1:]
    if len(args) < 3:
        raise SystemExit("usage: openroad -python -exit check_floorplan.py -- LEVEL DEF TECH_LEF CELL_LEF [MACRO_LEF ...]")
    level, def_path, lefs = args[0], args[1], args[2:]
    db, block = load(def_path, lefs)
    print(f"checking {level} against its floorplan and scan targets")
    if level == "trk_partition":
        check_partition(db, block)
    elif level == "tiller_trk":
        check_top(db, block)
    else:
        raise SystemExit(f"unknown level {level}")
    passed = checks - len(failures)
    print(f"{passed} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
