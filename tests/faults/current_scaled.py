# deliberate test bug
# Copies the current files of a drop run with every VDD current eight times
# as large, as a workload eight times as heavy would draw. The current
# density check must fail on it.

import shutil
import sys
from pathlib import Path

FACTOR = 8.0

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for path in sorted(source.glob("*.current.csv")):
    if path.name != "VDD.current.csv":
        shutil.copy(path, target / path.name)
        continue
    lines = path.read_text().splitlines()
    scaled = [lines[0]]
    for line in lines[1:]:
        fields = line.split(",")
        fields[-1] = f"{float(fields[-1]) * FACTOR:.4e}"
        scaled.append(",".join(fields))
    (target / path.name).write_text("\n".join(scaled) + "\n")
    print(f"wrote {target / path.name} with {len(scaled) - 1} currents scaled by {FACTOR:g}")
if not (target / "VDD.current.csv").is_file():
    sys.exit(f"no VDD.current.csv in {source}")
