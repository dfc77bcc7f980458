#!/usr/bin/env python3
"""Cell models for every threshold voltage"""

import re
import sys
from pathlib import Path

# Write each RVT cell model of the platform again for LVT and SLVT, with the
# user-defined primitives once. The project's own clock gate model replaces
# the platform's, so its name is skipped.
source_dir = Path(sys.argv[1])
output = Path(sys.argv[2])
skip = set(sys.argv[3:])

block = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.M | re.S)
modules = {}
primitives = {}
for path in sorted(source_dir.glob("asap7sc7p5t_*.v")) + [source_dir / "empty.v"]:
    for match in block.finditer(path.read_text()):
        kind, name = match.group(1), match.group(2)
        table = modules if kind == "module" else primitives
        table.setdefault(name, match.group(0))

lines = ["`timescale 1ns/10ps", ""]
lines += primitives.values()
count = 0
for name, text in modules.items():
    if not name.endswith("_ASAP7_75t_R"):
        continue
    for flavour in ("R", "L", "SL"):
        renamed = name[:-1] + flavour
        if renamed in skip:
            continue
        lines.append(text.replace(name, renamed, 1))
        count += 1

output.write_text("\n\n".join(lines) + "\n")
print(f"cell models: {count} modules and {len(primitives)} primitives in {output}")
