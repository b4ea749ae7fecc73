#!/usr/bin/env python3
# ====================================================================
# mark_spares.py
# Spare cells marked on a die picture
# ====================================================================

"""Marks every spare cell of a DEF, and a ring round each cluster, on a
picture drawn of the die alone (edge to edge), with ImageMagick.

Usage: mark_spares.py DEF PICTURE OUTPUT"""

import collections
import re
import subprocess
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    def_path, picture, output = sys.argv[1:]

    units = die = None
    cells = collections.defaultdict(list)
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.lstrip().startswith("- spare_"):
            found = re.match(r"\s*- spare_(\w+?)_[a-z0-9]+_\d+ \S+ .*\( (-?\d+) (-?\d+) \)", line)
            if not found:
                raise SystemExit(f"unparsed spare line: {line.strip()}")
            cells[found.group(1)].append((int(found.group(2)), int(found.group(3))))
        elif line.startswith("END COMPONENTS"):
            break
    if units is None or die is None or not cells:
        raise SystemExit(f"{def_path}: no units, die or spare cells")

    size = subprocess.run(["identify", "-format", "%w %h", picture], check=True,
                          capture_output=True, text=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])

    def pixel(x, y):
        return (x - die[0]) * scale_x, height - (y - die[1]) * scale_y

    # Cells as white dots, each cluster ringed in white
    commands = ["fill white", "stroke none"]
    for points in cells.values():
        for x, y in points:
            px, py = pixel(x, y)
            commands.append(f"circle {px:.1f},{py:.1f} {px + 1.5:.1f},{py:.1f}")
    commands += ["fill none", "stroke white", "stroke-width 2"]
    for points in cells.values():
        cx = sum(x for x, _ in points) / len(points)
        cy = sum(y for _, y in points) / len(points)
        px, py = pixel(cx, cy)
        commands.append(f"circle {px:.1f},{py:.1f} {px + 14:.1f},{py:.1f}")

    subprocess.run(["convert", picture, "-draw", " ".join(f"{c} " for c in commands).replace("  ", " "), output],
                   check=True)
    print(f"{sum(len(points) for points in cells.values())} spare cells in {len(cells)} clusters marked on {output}")


if __name__ == "__main__":
    main()
