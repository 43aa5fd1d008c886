import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

TOLERANCE = 0.001
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


class CheckError(Exception):
    pass


# NETLIST PORTS
# {bit name: direction} of the top module, buses bit by bit.
def read_ports(path):
    if not Path(path).is_file():
        raise CheckError(f"no netlist {path}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][\w$]*)\s*;", Path(path).read_text(), re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckError(f"no port in {path}")
    return ports


# ABSTRACT
# The macro's size and each pin's direction, use and shapes as (layer, x0, y0, x1, y1).
def read_lef(path):
    if not Path(path).is_file():
        raise CheckError(f"no abstract {path}")
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] == pin:
            pin = None
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                coordinates = [float(word) for word in words[1:5]]
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable RECT")
            pins[pin]["shapes"].append((layer, *coordinates))
    if size is None:
        raise CheckError(f"{path}: no SIZE")
    return size, pins


# PLAN
# Edge and layers of each group from the plan's pin table, and the group's ports and layers from the pin script.
def read_plan_table(path):
    lines = Path(path).read_text().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line == "Pins" and lines[index + 1].startswith("---"))
    except StopIteration:
        raise CheckError(f"{path}: no section Pins")
    borders = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index])]
    if len(borders) < 3:
        raise CheckError(f"{path}: no table under Pins")
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[borders[0]])]
    def cells(line):
        return [line[begin:columns[index + 1][0] if index + 1 < len(columns) else None].strip()
                for index, (begin, end) in enumerate(columns)]

    header = cells(lines[borders[0] + 1])
    if header[:2] != ["group", "edge"] or "layers" not in header or "pins" not in header:
        raise CheckError(f"{path}: the pin table has the columns {header}")
    groups = {}
    for line in lines[borders[1] + 1:borders[2]]:
        row = dict(zip(header, cells(line)))
        if not row["group"]:
            continue
        groups[row["group"]] = {"edge": row["edge"], "layers": [layer.strip() for layer in row["layers"].split(",")],
                                "pins": int(row["pins"])}
    if not groups:
        raise CheckError(f"{path}: the pin table has no row")
    return groups


def read_pin_script(path):
    text = Path(path).read_text()
    groups = {}
    for match in re.finditer(r"^place_group (\w+) \[ports_matching \{([^}]*)\}\] \{([^}]*)\}", text, re.M):
        groups[match.group(1)] = {"patterns": match.group(2).split(), "layers": match.group(3).split()}
    if not groups:
        raise CheckError(f"{path}: no place_group")
    return groups


def bit_key(name):
    match = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", name)
    return (match.group(1), int(match.group(2) or 0))


# CHECKS
def check(arguments):
    faults = []
    ports = read_ports(arguments.netlist)
    size, pins = read_lef(arguments.lef)
    table = read_plan_table(arguments.plan)
    script = read_pin_script(arguments.pins)
    floorplan = json.load(open(arguments.floorplan))
    die = floorplan["die"]
    ranges = floorplan["pins"]

    # outline
    die_size = (die[2] - die[0], die[3] - die[1])
    if abs(size[0] - die_size[0]) > TOLERANCE or abs(size[1] - die_size[1]) > TOLERANCE:
        faults.append(f"size: the abstract is {size[0]} by {size[1]} um, the floorplan's die {die_size[0]} by {die_size[1]} um")

    # plan against pin script
    if set(table) != set(script):
        faults.append(f"groups: the plan has {sorted(table)}, the pin script {sorted(script)}")
    for group in set(table) & set(script):
        if table[group]["layers"] != script[group]["layers"]:
            faults.append(f"group {group}: layers {table[group]['layers']} in the plan, {script[group]['layers']} in the pin script")
        if group not in ranges or ranges[group][0] != table[group]["edge"]:
            faults.append(f"group {group}: on the {table[group]['edge']} edge in the plan, {ranges.get(group)} in the floorplan")

    # supply pins
    for supply, use in SUPPLIES.items():
        pin = pins.pop(supply, None)
        if pin is None:
            faults.append(f"supply: no pin {supply}")
            continue
        if pin["use"] != use:
            faults.append(f"supply: {supply} has USE {pin['use']}, expected {use}")
        if not pin["shapes"] or any(shape[0] != SUPPLY_LAYER for shape in pin["shapes"]):
            faults.append(f"supply: {supply} has shapes on {sorted({shape[0] for shape in pin['shapes']})}, expected only {SUPPLY_LAYER}")

    # pins against ports
    for name in sorted(set(ports) - set(pins), key=bit_key):
        faults.append(f"missing: port {name} has no pin")
    for name in sorted(set(pins) - set(ports), key=bit_key):
        faults.append(f"extra: pin {name} is no port of the netlist")

    # each pin in its group
    members = {group: [] for group in script}
    for name in sorted(set(pins) & set(ports), key=bit_key):
        pin = pins[name]
        if pin["direction"] != DIRECTIONS[ports[name]]:
            faults.append(f"direction: {name} is {pin['direction']} in the abstract, {ports[name]} in the netlist")
        groups = [group for group in script if any(fnmatch.fnmatchcase(name, pattern) for pattern in script[group]["patterns"])]
        if len(groups) != 1:
            faults.append(f"group: {name} matches the groups {groups}")
            continue
        group = groups[0]
        edge, start, end = ranges[group]
        if len(pin["shapes"]) != 1:
            faults.append(f"shape: {name} has {len(pin['shapes'])} shapes")
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        sides = []
        if abs(y0) < TOLERANCE:
            sides.append("south")
        if abs(y1 - size[1]) < TOLERANCE:
            sides.append("north")
        if abs(x0) < TOLERANCE:
            sides.append("west")
        if abs(x1 - size[0]) < TOLERANCE:
            sides.append("east")
        if sides != [edge]:
            faults.append(f"edge: {name} touches {sides or 'no edge'}, its group {group} is on the {edge} edge")
            continue
        along = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
        if not start <= along <= end:
            faults.append(f"range: {name} at {along:.3f} um, outside its group {group} ({start:.3f} to {end:.3f} um)")
        if layer not in script[group]["layers"]:
            faults.append(f"layer: {name} on {layer}, its group {group} uses {script[group]['layers']}")
        members[group].append((name, along))

    # order and count within each group
    for group, found in members.items():
        if group in table and len(found) != table[group]["pins"]:
            faults.append(f"count: group {group} has {len(found)} pins, the plan {table[group]['pins']}")
        order = []
        for pattern in script[group]["patterns"]:
            order += sorted((item for item in found if fnmatch.fnmatchcase(item[0], pattern) and item not in order),
                            key=lambda item: bit_key(item[0]))
        for before, after in zip(order, order[1:]):
            if after[1] <= before[1]:
                faults.append(f"order: {after[0]} at {after[1]:.3f} um does not follow {before[0]} at {before[1]:.3f} um")
    return len(pins), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--floorplan", required=True)
    arguments = parser.parse_args()
    try:
        count, faults = check(arguments)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"LEF CHECK FAILED: {error}")
        sys.exit(1)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"LEF CHECK FAILED: {len(faults)} faults")
        sys.exit(1)
    print(f"LEF CHECK PASSED: {count} signal pins and the supply pins")


if __name__ == "__main__":
    main()
