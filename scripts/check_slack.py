#!/usr/bin/env python3
# ====================================================================
# check_slack.py
# Negative slack of a stage against the pending list
# ====================================================================

"""Reads the corner summary of a layout stage and fails on every
negative worst slack that signoff/pending does not list under the key
STAGE_KIND_CORNER (for example placed_hold_fast). A listed row whose
slack is no longer negative fails too, so the list stays true."""

import re
import sys

SUMMARY = re.compile(r"^(\S+) (slow|fast)\s+(setup|hold)\s+WNS\s+(-?[\d.]+) ps")


def pending_keys(path):
    keys = set()
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main(summary_path, pending_path, stage_name):
    listed = pending_keys(pending_path)
    found = 0
    failures = 0

    for line in open(summary_path):
        match = SUMMARY.match(line)
        if not match:
            continue
        found += 1
        _, corner, kind, wns = match.groups()
        key = f"{stage_name}_{kind}_{corner}"
        negative = float(wns) < 0.0
        if negative and key not in listed:
            print(f"FAIL {key}: WNS {wns} ps is negative and not in the pending list")
            failures += 1
        elif not negative and key in listed:
            print(f"FAIL {key}: WNS {wns} ps is met, so its pending row must go")
            failures += 1
        else:
            state = "listed as pending" if negative else "met"
            print(f"PASS {key}: WNS {wns} ps, {state}")

    # A summary without all four figures means the report did not run.
    if found != 4:
        print(f"FAIL the summary holds {found} of the 4 corner figures")
        failures += 1

    print(f"{found + (found != 4) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: check_slack.py SUMMARY PENDING STAGE_NAME")
    sys.exit(main(*sys.argv[1:]))
