#!/usr/bin/env python3
"""Move one standard cell of a routed DEF by one site and write the level's
base layers again, as a rebuild that drifted would."""

import re
import subprocess
import sys

SITE = 54  # dbu, the ASAP7 site width

path, level = sys.argv[1], sys.argv[2]
lines = open(path).read().split("\n")
inside = False
for index, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        found = re.match(r"(\s*-\s+(\S+)\s+(\S+)\s.*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)", line)
        if found and not found.group(3).startswith(("FILLER", "DECAP", "TAPCELL")) and not found.group(2).startswith("spare_"):
            lines[index] = f"{found.group(1)}{int(found.group(4)) + SITE}{found.group(5)}"
            print(f"moved {found.group(2)} ({found.group(3)}) by one site")
            break
else:
    sys.exit("move_one_instance: no placed standard cell found")
open(path, "w").write("\n".join(lines))
subprocess.run(["python3", "scripts/base_layers.py", path, "--level", level, "--out", f"build/{level}/base_layers.txt"], check=True)
