#!/usr/bin/env python3
# ====================================================================
# compare_endpoints.py
# Tight paths of a release that an ECO moved
# ====================================================================
"""Compares two endpoint reports of scripts/report_endpoints.tcl at one
corner: the release before an ECO and the ECO's result.

Each report has a line per register (clock arrival, and the worst slack
into its data pin, into its scan input and out of its output) and a
line per port (its worst slack). Every register or port of the earlier
release with a slack under TIGHT ps before the ECO is tight in that
slack, and may lose at most LOSS_MAX ps of it. The worst slack of each
kind over every line of the later report, new registers and their scan
hops included, may fall at most LOSS_MAX ps below the worst of the
earlier report. The check fails on either, on a register or port of
the earlier release that is missing after or no longer timed, and on a
line that it can't read. The clock arrival at every register of the
earlier release is compared and its largest moves are listed, without
a bar. Registers named in LIST (comma separated, optional) are listed
with their slacks before and after, also without a bar.

    compare_endpoints.py BEFORE AFTER TIGHT LOSS_MAX [LIST]
"""

import sys


def read_report(path):
    registers = {}
    corner = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith('#'):
                if line.startswith('# corner '):
                    corner = line.split()[2].rstrip(',')
                continue
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f'{path}:{number}: expected 5 fields, got {len(fields)}')
            values = [None if field == 'none' else float(field) for field in fields[1:]]
            if fields[0] in registers:
                raise ValueError(f'{path}:{number}: {fields[0]} given twice')
            registers[fields[0]] = values
    if corner is None:
        raise ValueError(f'{path}: no corner line')
    if not registers:
        raise ValueError(f'{path}: no register')
    return corner, registers


def main(argv):
    if len(argv) not in (5, 6):
        print(__doc__)
        return 2
    listed = [name for name in argv[5].split(',') if name] if len(argv) == 6 else []
    try:
        tight = float(argv[3])
        loss_max = float(argv[4])
        corner, before = read_report(argv[1])
        corner_after, after = read_report(argv[2])
    except (OSError, ValueError) as error:
        print(f'FAIL: {error}')
        return 1
    if corner != corner_after:
        print(f'FAIL: corners differ ({corner} before, {corner_after} after)')
        return 1

    failed = False
    missing = [name for name in before if name not in after]
    new = [name for name in after if name not in before]
    print(f'corner {corner}: {len(before)} registers and ports before, {len(after)} after, '
          f'{len(new)} new, {len(missing)} missing')
    for name in missing[:10]:
        print(f'  missing after: {name}')
    failed = failed or bool(missing)

    moves = []
    for name, values in before.items():
        if name in after and values[0] is not None and after[name][0] is not None:
            moves.append((after[name][0] - values[0], name))
    moves.sort(key=lambda item: -abs(item[0]))
    if moves:
        over = sum(1 for move, _ in moves if abs(move) > 1.0)
        print(f'clock arrival (not judged): largest move {moves[0][0]:+.2f} ps at {moves[0][1]}; '
              f'{over} registers move more than 1 ps')

    for index, kind in ((1, 'data'), (2, 'scan'), (3, 'output')):
        pairs = []
        untimed = []
        for name, values in before.items():
            if name not in after or values[index] is None:
                continue
            if after[name][index] is None:
                untimed.append(name)
                continue
            pairs.append((name, values[index], after[name][index]))
        timed_before = [values[index] for values in before.values() if values[index] is not None]
        timed_after = [(values[index], name) for name, values in after.items() if values[index] is not None]
        if not timed_before or not timed_after:
            print(f'{kind} slack: no timed register or port')
            failed = True
            continue
        worst_before = min(timed_before)
        worst_after, worst_name = min(timed_after)
        tight_pairs = [pair for pair in pairs if pair[1] < tight]
        losses = sorted(((old - now, name, old, now) for name, old, now in tight_pairs), reverse=True)
        large = [item for item in losses if item[0] > loss_max]
        largest = f'{losses[0][0]:+.2f} ps at {losses[0][1]}' if losses else 'none'
        print(f'{kind} slack: worst {worst_before:.2f} ps before, {worst_after:.2f} ps after at {worst_name}; '
              f'{len(tight_pairs)} under {tight:g} ps before, largest loss {largest}, '
              f'{len(large)} lose more than {loss_max:g} ps')
        for loss, name, old, now in large[:10]:
            print(f'  -{loss:.2f} ps  {name}  {old:.2f} -> {now:.2f}')
        for name in untimed[:10]:
            print(f'  {kind} no longer timed: {name}')
        if worst_before - worst_after > loss_max:
            print(f'  worst {kind} slack falls by {worst_before - worst_after:.2f} ps')
            failed = True
        failed = failed or bool(large) or bool(untimed)

    def shown(values, index):
        return 'none' if values is None or values[index] is None else f'{values[index]:.2f}'

    for name in listed:
        if name not in after:
            print(f'listed register {name} is not in the later report')
            failed = True
            continue
        old = before.get(name)
        new = after[name]
        print(f'listed {name}: data {shown(old, 1)} -> {shown(new, 1)}, scan {shown(old, 2)} -> {shown(new, 2)}, '
              f'output {shown(old, 3)} -> {shown(new, 3)} ps')

    print(f'{"FAIL" if failed else "PASS"}: tight registers and ports of the earlier release '
          f'(under {tight:g} ps) and the worst slacks against a loss of {loss_max:g} ps at the {corner} corner')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
