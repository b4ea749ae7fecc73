#!/usr/bin/env python3
# ====================================================================
# splice_def.py
# Changed nets' wiring spliced into a patched DEF
# ====================================================================

import re
import sys


def sections(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name}\s+\d+\s*;", line):
            start = index
        elif start is not None and line.startswith(f"END {name}"):
            end = index
            break
    if start is None or end is None:
        sys.exit(f"FAIL splice: no {name} section")
    return start, end


def statements(lines, start, end):
    """Statements of a section, keyed by their first name."""
    found = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            current = [line]
            found[name] = current
            order.append(name)
        elif current is not None:
            current.append(line)
    return found, order


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: splice_def.py PATCHED.def ROUTED.def NETS.txt OUT.def")
    patched_path, routed_path, nets_path, out_path = sys.argv[1:]
    patched = open(patched_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    changed = [name for name in open(nets_path).read().split() if name]

    # Vias that the router made
    via_start, via_end = sections(patched, "VIAS")
    patched_vias, via_order = statements(patched, via_start, via_end)
    routed_vias, _ = statements(routed, *sections(routed, "VIAS"))
    new_vias = [name for name in routed_vias if name not in patched_vias]
    for name in new_vias:
        patched_vias[name] = routed_vias[name]
        via_order.append(name)

    # Wiring of the changed nets
    net_start, net_end = sections(patched, "NETS")
    patched_nets, net_order = statements(patched, net_start, net_end)
    routed_nets, _ = statements(routed, *sections(routed, "NETS"))
    missing = []
    for name in changed:
        escaped = re.sub(r"([\[\]])", r"\\\1", name)
        key = name if name in routed_nets else escaped
        if key not in routed_nets or key not in patched_nets:
            missing.append(name)
            continue
        patched_nets[key] = routed_nets[key]
    if missing:
        sys.exit(f"FAIL splice: {len(missing)} changed nets not in both DEFs: {missing[:10]}")

    out = patched[:via_start]
    out.append(f"VIAS {len(via_order)} ;")
    for name in via_order:
        out.extend(patched_vias[name])
    out.extend(patched[via_end:net_start])
    out.append(f"NETS {len(net_order)} ;")
    for name in net_order:
        out.extend(patched_nets[name])
    out.extend(patched[net_end:])
    open(out_path, "w").write("\n".join(out))
    print(f"splice: {len(changed)} nets and {len(new_vias)} new vias spliced into {out_path}")


if __name__ == "__main__":
    main()
