#!/usr/bin/env python3
"""Make a view optimistic at one pin: shift every value of some of its tables."""
import re
import sys

view, output, pin, kinds, shift = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4].split(","), float(sys.argv[5])
text = open(view).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"plant: no pin {pin} in {view}")
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
block = text[start:end]


# Shift the numbers of every values() line in the tables named
def shifted(match):
    numbers = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value[0]) + shift:.5f}", match[2])
    return match[1] + numbers + match[3]


count = 0
for kind in kinds:
    pattern = re.compile(r"(" + kind + r"\(\w+\) \{[^}]*?values\()([^;]*)(\);)")
    block, found = pattern.subn(shifted, block)
    count += found
if not count:
    sys.exit(f"plant: no {kinds} table in pin {pin} of {view}")
open(output, "w").write(text[:start] + block + text[end:])
print(f"plant: {count} tables of {pin} shifted by {shift:+.3f} ns in {output}")
