import argparse
import os
import sys

SLVT_SHARE_MAX = 32.0
UTILIZATION_TARGET = 47.0
UTILIZATION_TOLERANCE = 1.0

# Threshold voltage by the end of the master name; _SL is tested before _L.
FLAVOURS = [("_SL", "slvt"), ("_L", "lvt"), ("_R", "rvt")]

# Fill, decap, taps, end caps and antenna diodes carry no logic and are not counted.
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "CORE_FEEDTHROUGH", "ENDCAP")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def kind_of(master_type):
    if master_type.startswith("BLOCK"):
        return "macro"
    if master_type.startswith(PHYSICAL_ONLY):
        return "physical"
    if master_type.startswith("CORE"):
        return "cell"
    return "other"


def flavour_of(name):
    for suffix, flavour in FLAVOURS:
        if name.endswith(suffix):
            return flavour
    return None


# INPUTS
# Each source gives the core box in um and one row a master: name, LEF class,
# instance count, width and height in um.
def read_database(path):
    import odb

    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    box = [core.xMin() / scale, core.yMin() / scale, core.xMax() / scale, core.yMax() / scale]
    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name not in rows:
            rows[name] = [str(master.getType()), 0, master.getWidth() / scale, master.getHeight() / scale]
        rows[name][1] += 1
    return box, rows


def read_counts(path):
    box = None
    rows = {}
    for line in open(path):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if fields[0] == "core":
            box = [float(value) for value in fields[1:5]]
        else:
            name, master_type, count, width, height = fields
            rows[name] = [master_type, int(count), float(width), float(height)]
    if box is None:
        raise ValueError(f"{path} gives no core box")
    return box, rows


# SLVT SHARE
def check_share(rows):
    counts = {"slvt": 0, "lvt": 0, "rvt": 0}
    left_out = {"macro": 0, "physical": 0}
    for name, (master_type, count, _, _) in sorted(rows.items()):
        kind = kind_of(master_type)
        if kind in left_out:
            left_out[kind] += count
            continue
        flavour = flavour_of(name)
        if kind != "cell" or flavour is None:
            fail(f"share: {count} instances of {name} ({master_type}) have no known threshold voltage")
            continue
        counts[flavour] += count
    total = sum(counts.values())
    if total == 0:
        fail("share: no standard cells counted")
        return
    share = 100.0 * counts["slvt"] / total
    print(f"cells {total}: SLVT {counts['slvt']}, LVT {counts['lvt']}, RVT {counts['rvt']}; "
          f"left out {left_out['physical']} fill, tap and other physical-only cells and {left_out['macro']} macros")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > SLVT_SHARE_MAX:
        fail(f"share: SLVT is {share:.2f}% of the cells, above {SLVT_SHARE_MAX:.0f}%")


# STARTING UTILIZATION
# The synthesized cells and the macros over the core, as the floorplan sizes
# the die. The cells may come from another database than the core box (the
# synthesized netlist against the floorplan), since scan and taps are added
# after the die is sized. Physical-only cells are left out.
def cell_areas(rows):
    areas = {"cell": 0.0, "macro": 0.0, "physical": 0.0, "other": 0.0}
    for name, (master_type, count, width, height) in rows.items():
        areas[kind_of(master_type)] += count * width * height
    return areas


def check_utilization(box, rows, cell_rows):
    areas = cell_areas(rows)
    cells = cell_areas(cell_rows)
    for source in (areas, cells):
        if source["other"] > 0:
            fail(f"utilization: {source['other']:.1f} um2 of cells of unknown class")
    core_area = (box[2] - box[0]) * (box[3] - box[1])
    if core_area <= 0 or cells["cell"] == 0:
        fail("utilization: no standard cells or no core area")
        return
    utilization = 100.0 * (cells["cell"] + areas["macro"]) / core_area
    print(f"core {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um ({core_area:.0f} um2), "
          f"macros {areas['macro']:.0f} um2, synthesized cells {cells['cell']:.0f} um2, "
          f"cells in the core database {areas['cell']:.0f} um2, taps and fill {areas['physical']:.0f} um2")
    print(f"cells of the core database and macros over the core "
          f"{100.0 * (areas['cell'] + areas['macro']) / core_area:.2f}%")
    print(f"FIGURE starting_utilization_pct {utilization:.2f}")
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        fail(f"utilization: {utilization:.2f}% is more than {UTILIZATION_TOLERANCE:.0f} point from "
             f"{UTILIZATION_TARGET:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["share", "utilization"])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database, read under openroad -python")
    source.add_argument("--counts", help="core box and instance counts by master, one master a line")
    parser.add_argument("--cells-odb", help="database whose standard cells count for the utilization")
    args = parser.parse_args()

    box, rows = read_database(args.odb) if args.odb else read_counts(args.counts)
    if args.check == "share":
        check_share(rows)
    else:
        cell_rows = read_database(args.cells_odb)[1] if args.cells_odb else rows
        check_utilization(box, rows, cell_rows)

    if failures:
        print(f"CELL CHECK FAILED: {args.check}, {len(failures)} faults", flush=True)
        os._exit(1)
    print(f"CELL CHECK PASSED: {args.check}", flush=True)
    os._exit(0)


# The OpenROAD interpreter ignores sys.exit and an uncaught error, so the
# status is set directly.
if __name__ == "__main__":
    try:
        main()
    except SystemExit as error:
        sys.stdout.flush()
        os._exit(2 if error.code else 0)
    except Exception as error:
        print(f"CELL CHECK FAILED: {error}", flush=True)
        os._exit(2)
