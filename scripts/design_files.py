import json
import sys
from pathlib import Path

level = sys.argv[1]
design = Path("designs") / f"{level}.json"
if design.exists():
    print(" ".join(json.loads(design.read_text())["files"]))
elif level == "blt_slice":
    print(" ".join(sorted(str(path) for path in Path("rtl").glob("blt_*.sv"))))
else:
    print(" ".join(sorted(str(path) for path in Path("rtl").glob("*.sv"))))
