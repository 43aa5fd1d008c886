import argparse
import re
import sys
from pathlib import Path

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("L", "SL")
TRIPLE = re.compile(r"\((-?[0-9.]*):(-?[0-9.]*):(-?[0-9.]*)\)")


# CELL MODELS
# The kit's models are written for its RVT cells, 1ns/10ps. The block uses LVT and SLVT cells, which have the same
# functions, and its delays need picoseconds.
def write_models(platform, out):
    folder = Path(platform) / "verilog" / "stdcell"
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    written = 0
    for group in LIBRARY_GROUPS:
        sources = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(sources) != 1:
            sys.exit(f"models: expected one {group} model file in {folder}, found {len(sources)}")
        text = sources[0].read_text()
        if "`timescale 1ns/10ps" not in text:
            sys.exit(f"models: {sources[0]} has another timescale")
        for threshold in THRESHOLDS:
            model = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
            model = model.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps")
            (out / f"{group}_{threshold}.v").write_text(model)
            written += 1
    print(f"models: {written} files in {out}")


# DELAYS OF ONE CORNER
# Icarus takes the typical value of each triple whatever $sdf_annotate asks for, reads no condition and makes no
# timing check. The SDF therefore keeps one value of each delay, the late one at the slow corner and the early one at
# the fast corner, each cell's conditional delays of one path merge into one, the worse at that corner, and the timing
# checks and the header's operating conditions go. Icarus also takes the values in the models' unit whatever the
# SDF's timescale, so they are written in nanoseconds. Only the cells that the SDF script listed keep their delays, and
# the wires between them and the ports.
IOPATH = re.compile(r"\(IOPATH\s+(\((?:posedge|negedge)\s+\w+\)|\w+)\s+(\w+)\s+\(([^()]*)\)(?:\s+\(([^()]*)\))?\s*\)")


def pick_delays(source, cells_file, out, corner):
    choose = {"slow": max, "fast": min}[corner]
    side = {"slow": 2, "fast": 0}[corner]
    cells = set(Path(cells_file).read_text().split())
    if not cells:
        sys.exit(f"pick: no cell listed in {cells_file}")

    def value(triple):
        if triple.strip() == "":
            return None
        parts = triple.split(":")
        if len(parts) != 3:
            sys.exit(f"pick: unreadable delay ({triple})")
        return parts[side] or parts[1]

    def merged(values):
        values = [float(item) / 1000.0 for item in values if item is not None]
        return f"({choose(values):.6f})" if values else "()"

    def listed(end):
        return "/" not in end or end.rsplit("/", 1)[0] in cells

    def select(block):
        if not block or not block[0].startswith(" (CELL"):
            return block
        instance = next((line.strip()[len("(INSTANCE"):-1].strip() for line in block
                         if line.strip().startswith("(INSTANCE")), None)
        if instance is None:
            sys.exit("pick: a CELL without INSTANCE")
        if instance == "":
            kept = []
            for line in block:
                words = line.split()
                if words and words[0] == "(INTERCONNECT":
                    if not all(listed(end) for end in words[1:3]):
                        continue
                    line = TRIPLE.sub(lambda match: merged([value(match.group(0)[1:-1])]), line)
                kept.append(line)
            return kept
        if instance not in cells:
            return []
        instances.add(instance)
        paths = {}
        for match in IOPATH.finditer("\n".join(block)):
            start, end, rise, fall = match.groups()
            delays = paths.setdefault((start, end), [[], []])
            delays[0].append(value(rise))
            delays[1].append(value(fall if fall is not None else rise))
        lines = block[:3] + ["  (DELAY", "   (ABSOLUTE"]
        for (start, end), (rises, falls) in paths.items():
            lines.append(f"    (IOPATH {start} {end} {merged(rises)} {merged(falls)})")
        return lines + ["   )", "  )", " )"]

    kept = []
    block = []
    instances = set()
    timescale = False
    for line in Path(source).read_text().splitlines():
        if re.match(r"^ *\((VOLTAGE|PROCESS|TEMPERATURE) ", line):
            continue
        if line.strip() == "(TIMESCALE 1ps)":
            line = line.replace("1ps", "1ns")
            timescale = True
        if line.startswith(" (CELL") or line == ")":
            kept += select(block)
            block = []
        block.append(line)
    kept += select(block)
    Path(out).write_text("\n".join(kept) + "\n")
    if not timescale:
        sys.exit(f"pick: {source} is not in picoseconds")
    if instances != cells:
        sys.exit(f"pick: {len(instances)} of the {len(cells)} listed cells found in {source}")
    print(f"pick: {len(instances)} cells at the {corner} corner")


# RESULT
# The run passes only with its own pass line and no failure, and prints the bench's result lines.
def read_result(log, corner):
    path = Path(log)
    if not path.is_file():
        sys.exit(f"result: no log {log}")
    lines = path.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("OCC ") or line.startswith("CHECK FAILED"):
            print(line)
    errors = [line for line in lines if line.startswith("SDF ERROR") or "Could not find" in line]
    if errors:
        print(f"{len(errors)} annotation errors, the first: {errors[0]}")
        sys.exit(1)
    if f"OCC PASS {corner}" not in lines or any(line.startswith("CHECK FAILED") for line in lines):
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--platform", required=True)
    models.add_argument("--out", required=True)
    pick = commands.add_parser("pick")
    pick.add_argument("--sdf", required=True)
    pick.add_argument("--cells", required=True)
    pick.add_argument("--out", required=True)
    pick.add_argument("--corner", choices=("slow", "fast"), required=True)
    result = commands.add_parser("result")
    result.add_argument("--log", required=True)
    result.add_argument("--corner", choices=("slow", "fast", "zero"), required=True)
    arguments = parser.parse_args()
    if arguments.command == "models":
        write_models(arguments.platform, arguments.out)
    elif arguments.command == "pick":
        pick_delays(arguments.sdf, arguments.cells, arguments.out, arguments.corner)
    else:
        read_result(arguments.log, arguments.corner)


if __name__ == "__main__":
    main()
