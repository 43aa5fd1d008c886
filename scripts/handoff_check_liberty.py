import argparse
import fnmatch
import re
import sys
from pathlib import Path

CLOCKS = ("clk_tx", "clk_rx", "clk_cfg", "scan_clk")

# Clock of each port group, from the specification's port table. The reset pins are bounded into their
# synchronizers with no hold check, so they need only a setup arc. test_occ_sel feeds both controllers.
PORT_CLOCKS = [
    ("phy_tx_*", ["clk_tx"]),
    ("host_tx_*", ["clk_tx"]),
    ("phy_rx_*", ["clk_rx"]),
    ("host_rx_*", ["clk_rx"]),
    ("s_axi_*", ["clk_cfg"]),
    ("scan_in*", ["scan_clk"]),
    ("scan_out*", ["scan_clk"]),
    ("scan_en", ["scan_clk"]),
    ("test_mode", ["scan_clk"]),
    ("test_occ_sel", ["clk_tx", "clk_rx"]),
    ("rst_tx_n", ["clk_tx"]),
    ("rst_rx_n", ["clk_rx"]),
    ("rst_cfg_n", ["clk_cfg"]),
]
SETUP_ONLY = ("rst_*_n",)
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class CheckError(Exception):
    pass


# LIBERTY
# A group is (kind, arguments, attributes, children). Attribute values keep their last setting.
def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise CheckError(f"unreadable Liberty at offset {position}")
        position = match.end()
        comment, string, mark, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield string[1:-1]
        elif mark is not None:
            yield mark
        elif word is not None:
            if word == "\\":
                continue
            yield word


def parse(text):
    stream = list(tokens(text))
    index = 0

    def group(kind, arguments):
        nonlocal index
        attributes = {}
        children = []
        while index < len(stream):
            token = stream[index]
            if token == "}":
                index += 1
                return (kind, arguments, attributes, children)
            name = token
            index += 1
            if stream[index] == ":":
                value = []
                index += 1
                while stream[index] != ";":
                    value.append(stream[index])
                    index += 1
                index += 1
                attributes[name] = " ".join(value)
            elif stream[index] == "(":
                index += 1
                values = []
                while stream[index] != ")":
                    if stream[index] != ",":
                        values.append(stream[index])
                    index += 1
                index += 1
                if index < len(stream) and stream[index] == "{":
                    index += 1
                    children.append(group(name, values))
                else:
                    if index < len(stream) and stream[index] == ";":
                        index += 1
                    attributes[name] = values
            else:
                raise CheckError(f"unexpected {stream[index]!r} after {name}")
        raise CheckError("the Liberty ends inside a group")

    if stream[:1] != ["library"]:
        raise CheckError("no library group")
    index = 1
    if stream[index] != "(":
        raise CheckError("no library name")
    index += 1
    name = stream[index]
    index += 3
    return group("library", [name])


# NETLIST PORTS
# {name: (direction, high, low)}, high and low None for a single bit.
def read_ports(path):
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][\w$]*)\s*;", Path(path).read_text(), re.M):
        direction, high, low, name = match.groups()
        ports[name] = (direction, None if high is None else int(high), None if low is None else int(low))
    if not ports:
        raise CheckError(f"no port in {path}")
    return ports


# Inputs that no cell reads, which can have no arc
def unread_inputs(path, ports):
    connected = set(expression.strip() for expression in re.findall(r"\.\w+\(([^()]*)\)", Path(path).read_text()))
    unread = set()
    for name, (direction, high, low) in ports.items():
        if direction != "input":
            continue
        names = [name] if high is None else [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        unread.update(bit for bit in names if bit not in connected)
    return unread


def clocks_of(name):
    for pattern, clocks in PORT_CLOCKS:
        if fnmatch.fnmatchcase(name, pattern):
            return clocks
    return None


# CHECKS
def check(liberty, netlist, cell_name):
    faults = []
    library = parse(Path(liberty).read_text())
    ports = read_ports(netlist)
    types = {arguments[0]: attributes for kind, arguments, attributes, children in library[3] if kind == "type"}
    cells = [child for child in library[3] if child[0] == "cell"]
    if [cell[1][0] for cell in cells] != [cell_name]:
        raise CheckError(f"the library holds the cells {[cell[1][0] for cell in cells]}, expected {cell_name} alone")
    cell = cells[0]

    # pins, bit by bit, with the bus they belong to
    bits = {}
    buses = {}
    for kind, arguments, attributes, children in cell[3]:
        if kind == "pin":
            bits[arguments[0]] = (attributes, children)
        elif kind == "bus":
            buses[arguments[0]] = attributes
            for child in children:
                if child[0] == "pin":
                    bits[child[1][0]] = (child[2], child[3])

    # ports, directions and widths
    for name, (direction, high, low) in sorted(ports.items()):
        if high is None:
            if name not in bits:
                faults.append(f"missing: port {name} has no pin")
                continue
            if bits[name][0].get("direction") != direction:
                faults.append(f"direction: {name} is {bits[name][0].get('direction')}, {direction} in the netlist")
            continue
        if name not in buses:
            faults.append(f"missing: bus {name} has no bus group")
            continue
        bus_type = types.get(buses[name].get("bus_type"))
        if bus_type is None:
            faults.append(f"width: bus {name} has no type")
        else:
            width = (int(bus_type.get("bit_width", -1)), int(bus_type.get("bit_from", -1)), int(bus_type.get("bit_to", -1)))
            if width != (abs(high - low) + 1, high, low):
                faults.append(f"width: bus {name} is {width[0]} bits from {width[1]} to {width[2]}, [{high}:{low}] in the netlist")
        if buses[name].get("direction") != direction:
            faults.append(f"direction: bus {name} is {buses[name].get('direction')}, {direction} in the netlist")
        for bit in range(min(high, low), max(high, low) + 1):
            if f"{name}[{bit}]" not in bits:
                faults.append(f"missing: {name}[{bit}] has no pin")
    expected_bits = set()
    for name, (direction, high, low) in ports.items():
        if high is None:
            expected_bits.add(name)
        else:
            expected_bits.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    for name in sorted(set(bits) - expected_bits):
        faults.append(f"extra: pin {name} is no port of the netlist")

    # clock pins
    marked = sorted(name for name, (attributes, children) in bits.items() if attributes.get("clock") == "true")
    if marked != sorted(CLOCKS):
        faults.append(f"clocks: the pins marked as clocks are {marked}, expected {sorted(CLOCKS)}")

    # arcs on each port's clock
    arcs = 0
    unread = unread_inputs(netlist, ports)
    for name in sorted(set(bits) & expected_bits):
        base = name.split("[")[0]
        if base in CLOCKS or name in unread:
            continue
        direction = ports[base][0]
        clocks = clocks_of(base)
        if clocks is None:
            faults.append(f"arcs: no clock is known for {name}")
            continue
        found = {(attributes.get("related_pin"), attributes.get("timing_type"))
                 for kind, arguments, attributes, children in bits[name][1] if kind == "timing"}
        arcs += len(found)
        if direction == "input":
            needed = ["setup_rising"] if any(fnmatch.fnmatchcase(base, pattern) for pattern in SETUP_ONLY) \
                else ["setup_rising", "hold_rising"]
        else:
            needed = ["rising_edge"]
        for clock in clocks:
            for timing_type in needed:
                if (clock, timing_type) not in found:
                    faults.append(f"arcs: {name} has no {timing_type} arc on {clock}")
    return len(bits), arcs, sorted(unread), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", default="mousehole_fec")
    arguments = parser.parse_args()
    try:
        pins, arcs, unread, faults = check(arguments.liberty, arguments.netlist, arguments.cell)
    except (CheckError, OSError, IndexError, ValueError) as error:
        print(f"LIBERTY CHECK FAILED {arguments.liberty}: {error}")
        sys.exit(1)
    if unread:
        print(f"note: {len(unread)} inputs that no cell reads need no arc: {' '.join(unread)}")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if faults:
        print(f"LIBERTY CHECK FAILED {arguments.liberty}: {len(faults)} faults")
        sys.exit(1)
    print(f"LIBERTY CHECK PASSED {arguments.liberty}: {pins} pins, {arcs} arcs")


if __name__ == "__main__":
    main()
