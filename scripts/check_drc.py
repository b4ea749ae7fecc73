#!/usr/bin/env python3
# ====================================================================
# check_drc.py
# Router violations of the last route against the pending list
# ====================================================================

"""Counts the violations in a router report and fails on any that the
pending list does not hold under the key routed_drc. A listed row with
no violation left fails too, so the list stays true."""

import re
import sys
from collections import Counter

VIOLATION = re.compile(r"^violation type: (.+)$")
BOX = re.compile(r"^\s*bbox = \(.*\) on Layer (\S+)$")


def pending_keys(path):
    keys = set()
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main(report_path, pending_path):
    kinds = Counter()
    boxes = 0
    kind = None
    for line in open(report_path):
        match = VIOLATION.match(line)
        if match:
            kind = match.group(1)
            continue
        match = BOX.match(line)
        if match:
            if kind is None:
                print(f"FAIL a box without a violation type in {report_path}")
                return 1
            kinds[f"{kind} on {match.group(1)}"] += 1
            boxes += 1
            kind = None

    # Every violation has its box line, or the report was not read.
    if kind is not None:
        print(f"FAIL the last violation in {report_path} has no box")
        return 1

    for name, count in kinds.most_common():
        print(f"  {count:6d}  {name}")

    listed = "routed_drc" in pending_keys(pending_path)
    if boxes and not listed:
        print(f"FAIL routed_drc: {boxes} router violations, not in the pending list")
        return 1
    if not boxes and listed:
        print("FAIL routed_drc: no router violation is left, so its pending row must go")
        return 1
    state = "listed as pending" if boxes else "clean"
    print(f"PASS routed_drc: {boxes} router violations, {state}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: check_drc.py REPORT PENDING")
    sys.exit(main(*sys.argv[1:]))
