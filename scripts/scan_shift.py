import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAIN_COUNT = 16
DOMAINS = {"clk_tx": range(0, 8), "clk_rx": range(8, 14), "clk_cfg": range(14, 16)}
PATTERN_SEED = 6016
SIMULATION_SEED = 17
MARGIN_CYCLES = 32
LINE_BITS = 1024
COMPILE_TIMEOUT = 3600
RUN_TIMEOUT = 1800
LIBRARY_GROUPS = ("SEQ", "INVBUF", "AO", "OA", "SIMPLE")
THRESHOLDS = ("LVT", "SLVT")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
VERILATOR_CLOSING = re.compile(r"^- (\S+: Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: )")


class ScanError(Exception):
    pass


# CHAIN DESCRIPTION
def read_chains(path):
    if not Path(path).is_file():
        raise ScanError(f"no chain description {path}")
    chains = json.load(open(path))["chains"]
    if sorted(chain["index"] for chain in chains) != list(range(CHAIN_COUNT)):
        raise ScanError(f"the description must hold chains 0 to {CHAIN_COUNT - 1} once each")
    seen = set()
    for chain in sorted(chains, key=lambda chain: chain["index"]):
        index = chain["index"]
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            raise ScanError(f"chain {index} names the ports {chain['scan_in']} and {chain['scan_out']}")
        if index not in DOMAINS.get(chain["domain"], ()):
            raise ScanError(f"chain {index} is in {chain['domain']}, which has chains {DOMAINS}")
        if not chain["flops"]:
            raise ScanError(f"chain {index} holds no flop")
        for flop in chain["flops"]:
            if flop["name"] in seen:
                raise ScanError(f"{flop['name']} is in two places of the description")
            seen.add(flop["name"])
    return sorted(chains, key=lambda chain: chain["index"])


# NETLIST
def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        if cell in KEYWORDS:
            continue
        name = name[1:] if name.startswith("\\") else name
        instances[name] = (cell, match)
    return instances


def reference(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return f"dut.{name}"
    return f"dut.\\{name} "


# CELL MODELS
# Logic cells come from the kit's Liberty functions. The clock gate has no
# function there, so every size takes the model in tb/models, and cells
# without pins get empty modules.
def write_models(work, instances):
    libraries = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for group in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(libraries.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise ScanError(f"expected one {group} {threshold} library in {libraries}, found {len(found)}")
            files.append(str(found[0]))
    script = " ".join(f"read_liberty -ignore_miss_func {name};" for name in files)
    script += f" write_verilog -noattr {work}/cells.v"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
    if result.returncode:
        raise ScanError(f"yosys could not read the libraries: {result.stderr.strip()[-500:]}")

    defined = set(re.findall(r"^module (\w+)", open(f"{work}/cells.v").read(), re.M))
    gate_model = (ROOT / "tb/models/ICGx1_ASAP7_75t_L.v").read_text()
    extra = []
    for cell in sorted({cell for cell, _ in instances.values()}):
        if cell in defined or cell in MACROS:
            continue
        if cell.startswith("ICG"):
            extra.append(gate_model.replace("ICGx1_ASAP7_75t_L", cell))
        elif not instances_with_pins(instances, cell):
            extra.append(f"module {cell};\nendmodule\n")
        else:
            raise ScanError(f"no model for the cell {cell}")
    Path(f"{work}/cells_extra.v").write_text("\n".join(extra))
    return [f"{work}/cells.v", f"{work}/cells_extra.v"] + [str(ROOT / f"tb/models/{name}.v") for name in MACROS]


def instances_with_pins(instances, cell):
    return any(match.group(3).strip() for kind, match in instances.values() if kind == cell)


# PATTERN
# One random bit stream a chain, twice the longest chain and a margin long,
# so that a chain that is shorter, longer or inverted differs from the
# prediction in about half of its outputs.
def make_pattern(chains):
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + MARGIN_CYCLES
    generator = random.Random(PATTERN_SEED)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]
    words = [sum(streams[index][cycle] << index for index in range(CHAIN_COUNT)) for cycle in range(cycles)]
    return streams, words, longest


def expected_output(stream, position, parity, cycle):
    return stream[cycle - position] ^ parity


# BUILD AND RUN
def simulate(work, netlist, chains, models, words, snapshot, threads):
    names = [flop["name"] for chain in chains for flop in chain["flops"]]
    width = -(-len(names) // LINE_BITS) * LINE_BITS
    lines = [f"logic [{width - 1}:0] flop_outputs;"]
    lines += [f"assign flop_outputs[{bit}] = {reference(name)}.QN;" for bit, name in enumerate(names)]
    lines += [f"assign flop_outputs[{width - 1}:{len(names)}] = '0;"] if width > len(names) else []
    Path(f"{work}/scan_shift_probes.svh").write_text("\n".join(lines) + "\n")
    Path(f"{work}/pattern.hex").write_text("".join(f"{word:04x}\n" for word in words))

    start = time.time()
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "--top-module", "scan_shift_tb", "-o", "scan_shift",
               "--Mdir", f"{work}/obj", f"-I{work}", "-j", str(threads), "--build-jobs", str(threads),
               "--x-assign", "unique", "--x-initial", "unique", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               *models, netlist, str(ROOT / "tb/scan_shift_tb.sv")]
    with open(f"{work}/compile.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=COMPILE_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise ScanError(f"compile ran past {COMPILE_TIMEOUT} s, log in {work}/compile.log")
    if result.returncode:
        errors = [line for line in open(f"{work}/compile.log") if "%Error" in line or "error:" in line][:5]
        raise ScanError(f"compile failed, log in {work}/compile.log\n" + "".join(errors))
    compiled = time.time()

    command = [f"{work}/obj/scan_shift", "+verilator+rand+reset+2", f"+verilator+seed+{SIMULATION_SEED}",
               f"+pattern={work}/pattern.hex", f"+cycles={len(words)}", f"+snapshot={snapshot}"]
    with open(f"{work}/run.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise ScanError(f"simulation ran past {RUN_TIMEOUT} s, log in {work}/run.log")
    if result.returncode:
        raise ScanError(f"simulation exited with {result.returncode}, log in {work}/run.log")
    print(f"compile {compiled - start:.0f} s, simulation {time.time() - compiled:.0f} s, log in {work}/run.log")
    return names


# RESULTS
def read_run(path, words, flop_count):
    outputs = {}
    flop_lines = []
    done = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        shift = re.fullmatch(r"SHIFT (\d+) ([0-9a-f]{4}) ([0-9a-f]{4})", line)
        state = re.fullmatch(r"FLOPS (\d+) ([0-9a-f]{%d})" % (LINE_BITS // 4), line)
        if shift:
            cycle = int(shift.group(1))
            if cycle != len(outputs) or int(shift.group(2), 16) != words[cycle]:
                raise ScanError(f"{path}:{number}: cycle {cycle} out of order or with another input word")
            outputs[cycle] = int(shift.group(3), 16)
        elif state:
            if int(state.group(1)) != len(flop_lines) * LINE_BITS:
                raise ScanError(f"{path}:{number}: flop outputs out of order")
            flop_lines.append(int(state.group(2), 16))
        elif line == f"DONE {len(words)}":
            done = True
        elif not VERILATOR_CLOSING.match(line):
            raise ScanError(f"{path}:{number}: unparsed line: {line[:200]}")
    if not done or len(outputs) != len(words) or len(flop_lines) != -(-flop_count // LINE_BITS):
        raise ScanError(f"{path}: the run stopped early")
    flops = sum(value << (line * LINE_BITS) for line, value in enumerate(flop_lines))
    return [outputs[cycle] for cycle in range(len(words))], flops


def observed_length(stream, observed, cycles):
    for length in range(1, cycles - MARGIN_CYCLES):
        for inverted in (0, 1):
            if all(observed[cycle] == stream[cycle - length] ^ inverted for cycle in range(length, cycles)):
                return length, inverted
    return None, None


def check_chains(chains, streams, outputs, flops, snapshot):
    results = []
    cycles = len(outputs)
    bit = 0
    for chain, stream in zip(chains, streams):
        index = chain["index"]
        length = len(chain["flops"])
        observed = [(word >> index) & 1 for word in outputs]
        wrong_outputs = sum(observed[cycle] != expected_output(stream, length, chain["parity"], cycle)
                            for cycle in range(length, cycles))
        wrong_flops = []
        for position, flop in enumerate(chain["flops"], 1):
            value = (flops >> bit) & 1
            bit += 1
            if value != expected_output(stream, position, flop["parity"], snapshot):
                wrong_flops.append(flop["name"])

        header = f"chain {index:2d} {chain['domain']:7s} {length:5d} flops"
        found, inverted = length, chain["parity"]
        if wrong_outputs:
            found, inverted = observed_length(stream, observed, cycles)
            shape = f"{found} flops{', inverted' if inverted != chain['parity'] else ''}" if found else "no chain"
            detail = f"{wrong_outputs} of {cycles - length} outputs wrong, scan_out follows {shape}"
        else:
            detail = f"{cycles - length} outputs right"
        if wrong_flops:
            detail += f", {len(wrong_flops)} flops wrong ({', '.join(wrong_flops[:3])})"
        else:
            detail += f", {length} flops right"
        passed = not wrong_outputs and not wrong_flops
        print(f"{header}: {detail}: {'PASS' if passed else 'FAIL'}")
        results.append({"index": index, "passed": passed, "wrong_outputs": wrong_outputs,
                        "wrong_flops": wrong_flops, "found": found})
    return results


def run(netlist, chains_path, work, threads):
    work = Path(work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    chains = read_chains(chains_path)
    if not Path(netlist).is_file():
        raise ScanError(f"no netlist {netlist}")
    instances = read_instances(open(netlist).read())
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    described = {flop["name"] for chain in chains for flop in chain["flops"]}
    missing = sorted(described - scan_flops)
    if missing:
        raise ScanError(f"{len(missing)} flops of the description are no scan flops of the netlist: {missing[:3]}")
    models = write_models(work, instances)

    streams, words, longest = make_pattern(chains)
    snapshot = longest
    names = simulate(work, netlist, chains, models, words, snapshot, threads)
    outputs, flops = read_run(f"{work}/run.log", words, len(names))
    results = check_chains(chains, streams, outputs, flops, snapshot)

    unchained = sorted(scan_flops - described)
    if unchained:
        print(f"{len(unchained)} scan flops of the netlist are in no chain: {', '.join(unchained[:3])}: FAIL")
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"{len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain, "
          f"{len(words)} shift cycles, {time.time() - start:.0f} s in all")
    return results, not unchained and all(result["passed"] for result in results)


# BAD INPUT
# A copy of the netlist with two faults in two chains of the cfg domain: in
# chain 15 the scan inputs of the 2nd and 5th flops are swapped, so that the
# 3rd to 5th flops leave the chain, and in chain 14 two neighbours exchange
# places, which only their contents show.
def make_bad(netlist, chains_path, work):
    chains = read_chains(chains_path)
    text = open(netlist).read()
    instances = read_instances(text)
    streams, words, longest = make_pattern(chains)

    def scan_net(name):
        pins = dict(PIN.findall(instances[name][1].group(3)))
        return pins["SI"].strip()

    swapped = chains[15]["flops"]
    exchanged = chains[14]["flops"]
    position = len(exchanged) // 2
    while expected_output(streams[14], position + 1, exchanged[position]["parity"], longest) == \
            expected_output(streams[14], position + 2, exchanged[position + 1]["parity"], longest):
        position += 1
    first, second, after = (flop["name"] for flop in exchanged[position:position + 3])
    rewiring = {
        swapped[1]["name"]: scan_net(swapped[4]["name"]),
        swapped[4]["name"]: scan_net(swapped[1]["name"]),
        first: scan_net(after),
        second: scan_net(first),
        after: scan_net(second),
    }

    edits = sorted((instances[name][1].span(3), name) for name in rewiring)
    pieces = []
    cursor = 0
    for (begin, end), name in edits:
        connections = text[begin:end]
        replaced = PIN.sub(lambda pin: f".SI({rewiring[name]})" if pin.group(1) == "SI" else pin.group(0), connections)
        if replaced == connections:
            raise ScanError(f"the scan input of {name} is unchanged")
        pieces += [text[cursor:begin], replaced]
        cursor = end
    pieces.append(text[cursor:])
    Path(work).mkdir(parents=True, exist_ok=True)
    bad = f"{work}/netlist_bad.v"
    Path(bad).write_text("".join(pieces))
    print(f"chain 15: scan inputs of {swapped[1]['name']} and {swapped[4]['name']} swapped")
    print(f"chain 14: {first} and {second} exchanged")
    return bad, len(swapped) - 3, {first, second}


def run_bad(netlist, chains_path, work, threads):
    bad, short_length, exchanged = make_bad(netlist, chains_path, work)
    results, passed = run(bad, chains_path, work, threads)
    by_index = {result["index"]: result for result in results}
    reasons = []
    if passed:
        reasons.append("the run passed")
    if len(by_index) != CHAIN_COUNT:
        reasons.append("not every chain was checked")
    for index, result in by_index.items():
        if index not in (14, 15) and not result["passed"]:
            reasons.append(f"chain {index} failed")
    if by_index[15]["found"] != short_length:
        reasons.append(f"chain 15 does not show a chain of {short_length} flops")
    if by_index[14]["wrong_outputs"] or set(by_index[14]["wrong_flops"]) != exchanged:
        reasons.append("chain 14 did not fail on exactly its two exchanged flops")
    return passed, reasons


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist against its chain description.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--bad", action="store_true", help="run on a faulty copy of the netlist, which must fail")
    arguments = parser.parse_args()

    try:
        if arguments.bad:
            passed, reasons = run_bad(arguments.netlist, arguments.chains, arguments.work, arguments.threads)
            print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
            for reason in reasons:
                print(f"bad input not rejected as it should be: {reason}")
            print("BAD INPUT " + ("NOT REJECTED" if reasons else "REJECTED FOR ITS TWO FAULTS"))
            return 1 if reasons else 0
        _, passed = run(arguments.netlist, arguments.chains, arguments.work, arguments.threads)
    except (ScanError, OSError, KeyError, ValueError) as error:
        print(f"error: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
