#!/usr/bin/env python3
"""Print the RTL files of a design description, packages first."""
import json
import sys
from pathlib import Path

description = Path(sys.argv[1])
root = description.resolve().parent
while not (root / "rtl").is_dir() and root != root.parent:
    root = root.parent
files = [name for name in json.loads(description.read_text())["files"] if name.startswith("rtl/")]
missing = [name for name in files if not (root / name).is_file()]
if not files or missing:
    sys.exit(f"no RTL files, or missing: {missing}")
print(" ".join(str(root / name) for name in files))
