#!/usr/bin/env python3
# ====================================================================
# flip_macro.py
# Faulty DEF for the floorplan check: one macro flipped or moved
# ====================================================================

import re
import sys

if len(sys.argv) != 4 or sys.argv[3] not in ("flip", "move"):
    sys.exit("usage: flip_macro.py PLACED.def FAULTY.def flip|move")

source, target, fault = sys.argv[1:]

# The western H4/H5 macro is mirrored, or shifted 2 um east, which
# breaks the pair's orientation or its back-to-back edge and channel.
macro = re.compile(r"^(\s*- g_hyp\\\[4\\\]\S*u_macro fakeregfile_128x64 .*\( )(\d+)( \d+ \) )(N|FN)( ;)$")

changed = 0
with open(source) as placed, open(target, "w") as faulty:
    for line in placed:
        match = macro.match(line.rstrip("\n"))
        if match:
            x = int(match.group(2))
            orientation = match.group(4)
            if fault == "flip":
                orientation = "FN" if orientation == "N" else "N"
            else:
                x += 2000
            line = f"{match.group(1)}{x}{match.group(3)}{orientation}{match.group(5)}\n"
            changed += 1
        faulty.write(line)

if changed != 1:
    sys.exit(f"expected one H4 macro, changed {changed}")
