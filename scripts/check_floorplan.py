import argparse
import json
import os
import re
import sys

import odb

PLAN_UTILIZATION = (0.46, 0.48)
PLACED_UTILIZATION_MAX = 0.65
ROW_HALO = 1.08
CHAINS = {"clk_tx": range(0, 8), "clk_rx": range(8, 14), "clk_cfg": range(14, 16)}
UNSCANNED = [r"^u_occ_(tx|rx)\.", r"^u_reset_\w+\.u_sync"]
SYNCHRONIZER_STAGE = r"stage_first|stage_last|\.u_sync"
EDGE_LAYERS = {"south": {"M5", "M7"}, "north": {"M5", "M7"}, "west": {"M4", "M6"}}
PORT_EDGES = [
    (r"^phy_(tx|rx)_", "south"),
    (r"^host_(tx|rx)_", "north"),
    (r".", "west"),
]
MACRO_BLOCKED_LAYERS = {"M1", "M2", "M3", "M4"}
ROUTING = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}
BAND_MACROS = {"fakeram_256x128": "tx", "fakeregfile_128x64": "rx"}
SCHEDULE_CHANNEL = 8.28
HISTORY_EDGE = 1.5
HISTORY_CHANNEL_MIN = 4.0
# The floorplan snaps the cfg edge to the 0.054 um site and then the tx edge
# from it, so an edge can stand up to one site off the unsnapped rule.
BAND_TOLERANCE = 0.1

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(block, box):
    return [um(block, box.xMin()), um(block, box.yMin()), um(block, box.xMax()), um(block, box.yMax())]


# FLOW SETTINGS
def check_settings(config):
    text = open(config).read()
    for name, value in ROUTING.items():
        match = re.search(rf"^export {name}\s*=\s*(\S+)", text, re.M)
        if not match or match.group(1) != value:
            fail(f"settings: {name} must be {value}")
    if "DFFHQx4" not in open("mk/flow.mk").read():
        fail("settings: DFFHQx4 is not among the cells not to use")


# UTILIZATION
def check_utilization(block, plan):
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    planned = (plan["cell_area"] + plan["macro_area"]) / core_area
    if not PLAN_UTILIZATION[0] <= planned <= PLAN_UTILIZATION[1]:
        fail(f"utilization: the plan starts at {planned:.3f}, not 0.47")
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area += um(block, master.getWidth()) * um(block, master.getHeight())
    placed = area / core_area
    if placed > PLACED_UTILIZATION_MAX:
        fail(f"utilization: {placed:.3f} placed, above {PLACED_UTILIZATION_MAX}")
    die = box_of(block, block.getDieArea())
    core_box = box_of(block, block.getCoreArea())
    if any(abs(a - b) > 0.01 for a, b in zip(die, plan["die"])) or any(
        abs(a - b) > 0.01 for a, b in zip(core_box, plan["core"])
    ):
        fail(f"outline: die {die} and core {core_box} differ from the plan")
    print(f"utilization {planned:.3f} planned, {placed:.3f} placed, die {die[2]:.1f} x {die[3]:.1f} um")


# MACROS
def check_macros(block, plan):
    placed = []
    for role, entry in plan["macros"].items():
        insts = [inst for inst in block.getInsts() if inst.getMaster().getName() == entry["master"]]
        if len(insts) != len(entry["sites"]):
            fail(f"macros: {len(insts)} {entry['master']} for {len(entry['sites'])} sites")
        sites = {(round(x, 2), round(y, 2), orient) for x, y, orient in entry["sites"]}
        for inst in insts:
            box = box_of(block, inst.getBBox())
            site = (round(box[0], 2), round(box[1], 2), inst.getOrient())
            if not any(abs(site[0] - x) < 0.2 and abs(site[1] - y) < 0.2 and site[2] == o for x, y, o in sites):
                fail(f"macros: {inst.getName()} at {site}, on no site of {role}")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
                fail(f"macros: {inst.getName()} is {inst.getPlacementStatus()}, not fixed")
            core = plan["core"]
            if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
                fail(f"macros: {inst.getName()} leaves the core")
            grid = block.getDataBase().getTech().getManufacturingGrid()
            if inst.getLocation()[0] % grid or inst.getLocation()[1] % grid:
                fail(f"macros: {inst.getName()} is off the manufacturing grid")
            for obstruction in inst.getMaster().getObstructions():
                layer = obstruction.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in MACRO_BLOCKED_LAYERS:
                    fail(f"macros: {entry['master']} blocks {layer.getName()}")
            placed.append((inst.getName(), box))
    for index, (name, box) in enumerate(placed):
        for other, other_box in placed[index + 1 :]:
            if overlaps(box, other_box):
                fail(f"macros: {name} overlaps {other}")

    # Pins of a history pair face each other, and the event log's face west
    # from the east edge.
    history = sorted(
        (inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"),
        key=lambda inst: inst.getBBox().xMin(),
    )
    for left, right in zip(history[0::2], history[1::2]):
        if (left.getOrient(), right.getOrient()) != ("MY", "R0"):
            fail(f"macros: history pair {left.getName()}, {right.getName()} does not face its channel")
    for inst in block.getInsts():
        if inst.getMaster().getName() == "fakeregfile_128x64":
            if abs(box_of(block, inst.getBBox())[2] - plan["core"][2]) > 0.01 or inst.getOrient() != "R0":
                fail(f"macros: {inst.getName()} is not flush with the east edge, pins west")
    print(f"macros {len(placed)} checked")
    return placed


# BANDS
def plan_figure(plan, key, name, count=1):
    value = plan[key].get(name) if isinstance(plan.get(key), dict) else None
    try:
        figures = [float(item) for item in (value if isinstance(value, list) else [value])]
    except (TypeError, ValueError):
        figures = []
    if len(figures) != count:
        fail(f"bands: the plan has no readable {key} {name}")
        return None
    return figures if count > 1 else figures[0]


def check_bands(block, plan):
    core = box_of(block, block.getCoreArea())
    height = core[3] - core[1]
    macro_area = {"tx": 0.0, "rx": 0.0}
    history_widths = []
    schedule_east = None
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in BAND_MACROS:
            macro_area[BAND_MACROS[master.getName()]] += um(block, master.getWidth()) * um(block, master.getHeight())
        if master.getName() == "fakeram_256x128":
            history_widths.append(um(block, master.getWidth()))
        if master.getName() == "fakeram_256x64":
            east = box_of(block, inst.getBBox())[2]
            schedule_east = east if schedule_east is None else max(schedule_east, east)
    if not history_widths or schedule_east is None:
        fail("bands: the placed design lacks the history or schedule macros")
        return

    side_area = {side: plan_figure(plan, "side_area", side) for side in ("tx", "rx")}
    boxes = {side: plan_figure(plan, "bands", side, 4) for side in ("tx", "rx")}
    if None in side_area.values() or None in boxes.values():
        return
    cells = {side: side_area[side] - macro_area[side] for side in ("tx", "rx")}
    if min(cells.values()) <= 0:
        fail(f"bands: the plan's side areas {side_area} leave no cells beside the macros")
        return

    # The cfg band ends one pin channel east of the schedule stack. The rest of
    # the width, less the macros, is shared by the cell areas of tx and rx.
    cfg_east = schedule_east + SCHEDULE_CHANNEL
    free = (core[2] - cfg_east) * height - macro_area["tx"] - macro_area["rx"]
    share = free * cells["tx"] / (cells["tx"] + cells["rx"]) + macro_area["tx"]
    row = sum(history_widths) + len(history_widths) // 2 * HISTORY_CHANNEL_MIN + 2 * HISTORY_EDGE
    split = cfg_east + max(share / height, row)
    expected = {"tx": [cfg_east, core[1], split, core[3]], "rx": [split, core[1], core[2], core[3]]}

    for side in ("tx", "rx"):
        box, rule = boxes[side], expected[side]
        if abs(box[0] - rule[0]) > BAND_TOLERANCE or abs(box[2] - rule[2]) > BAND_TOLERANCE:
            fail(
                f"bands: {side} runs from x {box[0]:.3f} to {box[2]:.3f} um ({box[2] - box[0]:.2f} wide), "
                f"the free-area rule gives {rule[0]:.3f} to {rule[2]:.3f} ({rule[2] - rule[0]:.2f} wide)"
            )
        if abs(box[1] - rule[1]) > BAND_TOLERANCE or abs(box[3] - rule[3]) > BAND_TOLERANCE:
            fail(f"bands: {side} runs from y {box[1]:.3f} to {box[3]:.3f} um, not over the core height")
    if boxes["tx"][2] - boxes["tx"][0] < row - 1e-3:
        fail(f"bands: tx is {boxes['tx'][2] - boxes['tx'][0]:.2f} um wide, narrower than the history row's {row:.1f}")
    print(
        f"bands tx {boxes['tx'][2] - boxes['tx'][0]:.2f} and rx {boxes['rx'][2] - boxes['rx'][0]:.2f} um wide, "
        f"rule {split - cfg_east:.2f} and {core[2] - split:.2f}, history row {row:.1f}, "
        f"tolerance {BAND_TOLERANCE} um"
    )


# KEEP-OUTS
def check_keepouts(block, macros, detailed):
    for row in block.getRows():
        box = box_of(block, row.getBBox())
        for name, macro in macros:
            halo = [macro[0] - ROW_HALO + 0.01, macro[1] - ROW_HALO + 0.01, macro[2] + ROW_HALO - 0.01, macro[3] + ROW_HALO - 0.01]
            if overlaps(box, halo):
                fail(f"keep-out: row {row.getName()} enters the halo of {name}")
    if detailed:
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                continue
            box = box_of(block, inst.getBBox())
            for name, macro in macros:
                if overlaps(box, macro):
                    fail(f"keep-out: {inst.getName()} lies on {name}")


# PINS
def bus_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check_pins(block):
    die = box_of(block, block.getDieArea())
    along = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            if layers != {"M9"}:
                fail(f"pins: supply {name} has its pins on {sorted(layers)}, not on M9")
            continue
        edge = next(edge for pattern, edge in PORT_EDGES if re.search(pattern, name))
        pins = list(bterm.getBPins())
        if not pins:
            fail(f"pins: {name} is not placed")
            continue
        for box in pins[0].getBoxes():
            layer = box.getTechLayer().getName()
            x0, y0, x1, y1 = box_of(block, box)
            side = {"south": y0 <= die[1] + 1e-3, "north": y1 >= die[3] - 1e-3, "west": x0 <= die[0] + 1e-3}
            if not side[edge]:
                fail(f"pins: {name} is not on the {edge} edge")
            if layer not in EDGE_LAYERS[edge]:
                fail(f"pins: {name} is on {layer}, not on {sorted(EDGE_LAYERS[edge])}")
            base, bit = bus_bit(name)
            if bit is not None:
                along.setdefault(base, []).append((bit, (x0 + x1) / 2 if edge != "west" else (y0 + y1) / 2))
    for base, bits in along.items():
        positions = [position for _, position in sorted(bits)]
        if positions != sorted(positions):
            fail(f"pins: {base} does not keep its bit order along the edge")
    print(f"pins {block.getBTerms().__len__()} checked")


# SCAN CHAINS
# Ports on a net, or behind the port buffer that the net drives.
def ports_behind(net):
    ports = list(net.getBTerms())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getName().startswith("port_buffer_"):
            ports += list(inst.findITerm("Y").getNet().getBTerms())
    return ports


def clock_port(net, memo, depth=0):
    name = net.getName()
    if name in memo:
        return memo[name]
    memo[name] = ""
    for bterm in net.getBTerms():
        if bterm.getName() in CHAINS:
            memo[name] = bterm.getName()
            return memo[name]
    driver = net.getFirstOutput()
    if driver is None or depth > 24:
        return ""
    inst = driver.getInst()
    master = inst.getMaster().getName()
    if re.match(r"^(DFF|SDF|DHL|DLL|fake)", master):
        return ""
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.getNet() is None:
            continue
        if master.startswith("ICG") and iterm.getMTerm().getName() != "CLK":
            continue
        port = clock_port(iterm.getNet(), memo, depth + 1)
        if port:
            memo[name] = port
            return port
    return ""


def check_chains(block):
    memo = {}
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain_flops = [inst for inst in block.getInsts() if re.match(r"^DFF", inst.getMaster().getName())]
    for inst in plain_flops:
        if not any(re.search(pattern, inst.getName()) for pattern in UNSCANNED):
            fail(f"chains: {inst.getName()} is a plain flop outside the controllers and reset synchronizers")
    for inst in block.getInsts():
        if inst.getName() in scan_flops and any(re.search(pattern, inst.getName()) for pattern in UNSCANNED):
            fail(f"chains: {inst.getName()} must not be scanned")
    on_chains = set()
    for domain, indices in CHAINS.items():
        for index in indices:
            bterm = block.findBTerm(f"scan_in[{index}]")
            net = bterm.getNet()
            # A port buffer may stand between the pin and the chain.
            for iterm in net.getITerms():
                if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
                    net = iterm.getInst().findITerm("Y").getNet()
            chain = []
            while True:
                following = [
                    iterm.getInst()
                    for iterm in net.getITerms()
                    if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH")
                ]
                if len(following) != 1:
                    break
                inst = following[0]
                if inst.getName() in on_chains or len(chain) > 100000:
                    fail(f"chains: scan_in[{index}] loops at {inst.getName()}")
                    break
                chain.append(inst)
                on_chains.add(inst.getName())
                net = inst.findITerm("QN").getNet()
            if not chain:
                fail(f"chains: scan_in[{index}] reaches no scan flop")
                continue
            domains = {clock_port(inst.findITerm("CLK").getNet(), memo) for inst in chain}
            if domains != {domain}:
                fail(f"chains: chain {index} runs in {sorted(domains)}, not in {domain} alone")
            if re.search(SYNCHRONIZER_STAGE, chain[-1].getName()):
                fail(f"chains: chain {index} ends on the synchronizer stage {chain[-1].getName()}")
            gates = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
            reaches_port = any(
                other.getName() == f"scan_out[{index}]"
                for gate in gates
                for other in (ports_behind(gate.findITerm("Y").getNet()) if gate.findITerm("Y") else [])
            )
            if not reaches_port:
                fail(f"chains: chain {index} does not reach scan_out[{index}] through its gate")
            print(f"chain {index:2d} {domain:7s} {len(chain):5d} flops")
    missing = scan_flops - on_chains
    if missing:
        fail(f"chains: {len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--detailed", action="store_true", help="the database is legalized")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    check_settings(args.config)
    check_utilization(block, plan)
    macros = check_macros(block, plan)
    check_bands(block, plan)
    check_keepouts(block, macros, args.detailed)
    check_pins(block)
    check_chains(block)

    # The OpenROAD interpreter ignores sys.exit, so the status is set directly.
    sys.stdout.flush()
    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} faults", flush=True)
        os._exit(1)
    print("FLOORPLAN CHECK PASSED", flush=True)


if __name__ == "__main__":
    main()
