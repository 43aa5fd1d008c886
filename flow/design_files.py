import json
import pathlib
import sys

root = pathlib.Path(sys.argv[1])
design = root / "design.json"

if design.exists():
    files = json.loads(design.read_text())["files"]
else:
    rtl = sorted((root / "rtl").glob("*.sv"))
    files = [str(path.relative_to(root)) for path in rtl if path.name.endswith("_pkg.sv")]
    files += [str(path.relative_to(root)) for path in rtl if not path.name.endswith("_pkg.sv")]

print(" ".join(str(root / name) for name in files))
