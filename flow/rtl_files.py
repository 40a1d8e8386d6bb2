#!/usr/bin/env python3
"""RTL files of one level: those of a design description that its top reaches,
with the hardened blocks left out as leaves."""

import json
import re
import sys
from pathlib import Path

description, top, *leaves = sys.argv[1:]
root = Path(__file__).resolve().parent.parent
files = [name for name in json.loads(Path(description).read_text())["files"] if name.startswith("rtl/")]

# Map each module and package to its file
defined, texts = {}, {}
for name in files:
    text = Path(root, name).read_text()
    texts[name] = text
    for match in re.finditer(r"^\s*(?:module|package)\s+(\w+)", text, re.M):
        defined[match.group(1)] = name

# Follow instances and package imports from the top
wanted, pending = set(), [top]
while pending:
    module = pending.pop()
    if module in leaves or module not in defined or defined[module] in wanted:
        continue
    name = defined[module]
    wanted.add(name)
    text = texts[name]
    pending += re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.M)
    pending += re.findall(r"\b(\w+)::", text)

print(" ".join(str(Path(root, name)) for name in files if name in wanted))
