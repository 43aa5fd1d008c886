import argparse
import json
import math
import pathlib
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 1.08

# OUTLINE
# Fixed at RTL freeze, where the frozen netlist of 8e3d9b3 and the macros
# at 47% starting utilization and a 2:1 aspect gave this core. Later RTL
# changes keep it, and the starting utilization follows from the
# synthesized area.
FROZEN_CORE = (330.048, 164.70)

# CONFIGURATION BAND
# A 16 um strip for the AXI registers, the schedule macros beside it with
# their pins facing east, and a channel for those pins.
CFG_STRIP = 16.0
CFG_CHANNEL = 8.28

# HISTORY ROW
# Four mirrored pairs with a pin channel each; the backs of neighbouring
# pairs abut. The row keeps clear of the band edges by the row halo.
HISTORY_EDGE = 1.5
HISTORY_CHANNEL_MIN = 4.0

# MACRO STACKS
# Stacked macros keep two rows apart, since abutted ones left an M4 spacing
# fault between their pin shapes after routing.
STACK_GAP = 2 * ROW_HEIGHT

# PINS
PIN_EDGE_MARGIN = 2.0


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def lef_size(lef):
    text = lef.read_text()
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    return float(width), float(height)


def chip_area(stat):
    match = re.search(r"Chip area for (?:top )?module '\\?\S+': ([\d.]+)", stat.read_text())
    return float(match.group(1))


def unit_areas(units_json, top):
    """Area of each unit, including what it contains, keyed by instance path."""
    text = units_json.read_text()
    modules = json.loads(text[text.index("{"):])["modules"]
    areas = {}
    for name, figures in modules.items():
        match = re.search(r"\$" + re.escape(top) + r"\.(.+)$", name.lstrip("\\"))
        if match:
            areas[match.group(1)] = figures["area"]
    return areas


def side_of(instance):
    """The bands that a top-level instance belongs to; a crossing counts half to each end."""
    ends = re.findall(r"(tx|rx|cfg)", instance)
    if instance == "u_event_log":
        ends = ["rx"]
    if not ends:
        ends = ["cfg"]
    return {end: 1.0 / len(ends) for end in ends}


def macro_counts(netlist, names):
    text = netlist.read_text()
    return {name: len(re.findall(r"^\s*" + name + r"\s", text, re.M)) for name in names}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--lef-dir", required=True, type=pathlib.Path)
    parser.add_argument("--top", default="mousehole_fec")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # AREA
    # Synthesis counts the macros into the chip area.
    history_w, history_h = lef_size(args.lef_dir / "fakeram_256x128.lef")
    schedule_w, schedule_h = lef_size(args.lef_dir / "fakeram_256x64.lef")
    log_w, log_h = lef_size(args.lef_dir / "fakeregfile_128x64.lef")
    counts = macro_counts(args.netlist, ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"])
    macro_area = (
        counts["fakeram_256x128"] * history_w * history_h
        + counts["fakeram_256x64"] * schedule_w * schedule_h
        + counts["fakeregfile_128x64"] * log_w * log_h
    )
    cell_area = chip_area(args.reports / "synth_stat.txt") - macro_area

    # OUTLINE
    core_w, core_h = FROZEN_CORE
    utilization = (cell_area + macro_area) / (core_w * core_h)
    core_x0 = CORE_MARGIN
    core_y0 = CORE_MARGIN
    core_x1 = round(core_x0 + core_w, 4)
    core_y1 = round(core_y0 + core_h, 4)
    die_w = round(core_x1 + CORE_MARGIN, 4)
    die_h = round(core_y1 + CORE_MARGIN, 4)

    # BANDS
    # cfg is fixed by the schedule stack. The free area that the macros leave
    # is shared between tx and rx in proportion to their cells, but tx is
    # never narrower than the history row needs. Shared by cells and macros
    # together, the dense history row left the tx cells at about half the
    # density of the rx cells.
    side_area = {"tx": 0.0, "rx": 0.0, "cfg": 0.0}
    for instance, area in unit_areas(args.reports / "synth_units.json", args.top).items():
        if "." in instance:
            continue
        for side, share in side_of(instance).items():
            side_area[side] += share * area
    # The schedule macros belong to the injector but stand in the cfg band.
    side_area["tx"] -= counts["fakeram_256x64"] * schedule_w * schedule_h
    side_macros = {
        "tx": counts["fakeram_256x128"] * history_w * history_h,
        "rx": counts["fakeregfile_128x64"] * log_w * log_h,
    }
    side_cells = {side: side_area[side] - side_macros[side] for side in ("tx", "rx")}
    cfg_x1 = snap(core_x0 + CFG_STRIP + schedule_w + CFG_CHANNEL, SITE_WIDTH)
    shared = core_x1 - cfg_x1
    free = shared * core_h - side_macros["tx"] - side_macros["rx"]
    tx_width = (free * side_cells["tx"] / (side_cells["tx"] + side_cells["rx"]) + side_macros["tx"]) / core_h
    tx_width = max(tx_width, 8 * history_w + 4 * HISTORY_CHANNEL_MIN + 2 * HISTORY_EDGE)
    tx_x1 = snap(cfg_x1 + tx_width, SITE_WIDTH)

    # HISTORY ROW
    pairs = counts["fakeram_256x128"] // 2
    spare = (tx_x1 - cfg_x1) - 2 * HISTORY_EDGE - pairs * 2 * history_w
    channel = snap_down(spare / pairs, 2 * SITE_WIDTH)
    row_y0 = snap(core_y0 + (core_h - history_h) / 2, 2 * ROW_HEIGHT)
    history_sites = []
    x = cfg_x1 + HISTORY_EDGE + (spare - pairs * channel) / 2
    for pair in range(pairs):
        history_sites.append([round(x, 4), row_y0, "MY"])
        history_sites.append([round(x + history_w + channel, 4), row_y0, "R0"])
        x += 2 * history_w + channel

    # SCHEDULE STACK AND EVENT LOG
    schedule_count = counts["fakeram_256x64"]
    schedule_pitch = schedule_h + STACK_GAP
    schedule_y0 = snap(core_y0 + (core_h - schedule_count * schedule_pitch + STACK_GAP) / 2, 2 * ROW_HEIGHT)
    schedule_sites = [
        [round(core_x0 + CFG_STRIP, 4), round(schedule_y0 + index * schedule_pitch, 4), "MY"]
        for index in range(schedule_count)
    ]
    log_count = counts["fakeregfile_128x64"]
    log_pitch = log_h + STACK_GAP
    log_y0 = snap(core_y0 + (core_h - log_count * log_pitch + STACK_GAP) / 2, 2 * ROW_HEIGHT)
    log_sites = [
        [round(core_x1 - log_w, 4), round(log_y0 + index * log_pitch, 4), "R0"] for index in range(log_count)
    ]

    # PIN RANGES
    # South and north pins spread over their band; west pins in groups from
    # south to north, each group beside the logic that it serves. The fast
    # clocks enter at the middle of the edge, level with the centres of
    # their registers, so that each trunk runs straight east to its root.
    north_band_y = row_y0 + history_h
    middle_y = snap(core_y0 + core_h / 2, ROW_HEIGHT)
    pins = {
        "phy_tx": ["south", cfg_x1 + PIN_EDGE_MARGIN, tx_x1 - PIN_EDGE_MARGIN],
        "phy_rx": ["south", tx_x1 + PIN_EDGE_MARGIN, core_x1 - PIN_EDGE_MARGIN],
        "host_tx": ["north", cfg_x1 + PIN_EDGE_MARGIN, tx_x1 - PIN_EDGE_MARGIN],
        "host_rx": ["north", tx_x1 + PIN_EDGE_MARGIN, core_x1 - PIN_EDGE_MARGIN],
        "test": ["west", core_y0 + PIN_EDGE_MARGIN, row_y0 - 6.0],
        "clock_cfg": ["west", row_y0 - 5.0, row_y0 - 1.0],
        "axi_write": ["west", row_y0, middle_y - 5.0],
        "clock_tx": ["west", middle_y - 4.0, middle_y - 1.0],
        "clock_rx": ["west", middle_y + 1.0, middle_y + 4.0],
        "axi_read": ["west", middle_y + 5.0, north_band_y],
    }

    plan = {
        "die": [0.0, 0.0, die_w, die_h],
        "core": [core_x0, core_y0, core_x1, core_y1],
        "cell_area": cell_area,
        "macro_area": round(macro_area, 3),
        "utilization": round(utilization, 4),
        "bands": {
            "cfg": [core_x0, core_y0, cfg_x1, core_y1],
            "tx": [cfg_x1, core_y0, tx_x1, core_y1],
            "rx": [tx_x1, core_y0, core_x1, core_y1],
            "tx_north": [cfg_x1, north_band_y, tx_x1, core_y1],
            "tx_south": [cfg_x1, core_y0, tx_x1, row_y0],
            "cfg_strip": [core_x0, core_y0, round(core_x0 + CFG_STRIP, 4), core_y1],
        },
        "side_area": {side: round(area, 1) for side, area in side_area.items()},
        "history_channel": channel,
        "macros": {
            "history": {"master": "fakeram_256x128", "sites": history_sites},
            "schedule": {"master": "fakeram_256x64", "sites": schedule_sites},
            "event_log": {"master": "fakeregfile_128x64", "sites": log_sites},
        },
        "pins": pins,
    }

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")

    make = [
        "# Generated by flow/floorplan.py from the synthesized netlist; do not edit.",
        f"export DIE_AREA = 0 0 {die_w} {die_h}",
        f"export CORE_AREA = {core_x0} {core_y0} {core_x1} {core_y1}",
    ]
    (args.out / "floorplan.mk").write_text("\n".join(make) + "\n")

    tcl = ["# Generated by flow/floorplan.py from the synthesized netlist; do not edit.", "namespace eval floorplan {"]
    tcl.append(f"  variable die {{{' '.join(map(str, plan['die']))}}}")
    tcl.append(f"  variable core {{{' '.join(map(str, plan['core']))}}}")
    tcl.append("  variable bands")
    for name, box in plan["bands"].items():
        tcl.append(f"  set bands({name}) {{{' '.join(map(str, box))}}}")
    tcl.append("  variable sites")
    for role, entry in plan["macros"].items():
        sites = " ".join("{" + " ".join(map(str, site)) + "}" for site in entry["sites"])
        tcl.append(f"  set sites({role}) {{{sites}}}")
    tcl.append("  variable pins")
    for group, entry in pins.items():
        tcl.append(f"  set pins({group}) {{{entry[0]} {round(entry[1], 3)} {round(entry[2], 3)}}}")
    tcl.append("}")
    (args.out / "floorplan.tcl").write_text("\n".join(tcl) + "\n")

    print(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_w} x {core_h} um, "
          f"utilization {utilization:.4f}, "
          f"bands cfg to {cfg_x1}, tx to {tx_x1}, history channel {channel} um")


if __name__ == "__main__":
    main()
