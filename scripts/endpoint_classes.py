#!/usr/bin/env python3
"""Failing setup endpoints of routed_timing.tcl's endpoint list, counted by unit and cause.

usage: endpoint_classes.py ENDPOINTS.tsv TABLE.rst PATHS.txt
"""
import re
import sys

MACROS = ["set0_ord1", "set1_ord1", "set0_ord3", "set1_ord3", "set0_pos", "set1_pos"]
UNITS = [
    ("solver", r"u_core\.u_fit\.u_solver\."),
    ("phase generator", r"u_core\.u_fit\.u_phase_gen\."),
    ("lane products", r"u_core\.u_fit\.g_lane\["),
    ("resampler", r"u_core\.u_resampler"),
]


def classify(endpoint, startpoint):
    match = re.match(r"u_core\.u_scan_buffer\.u_(\w+?)\.u_macro/", startpoint)
    if match:
        return f"SRAM read {match.group(1)}"
    for name, pattern in UNITS:
        if re.match(pattern, endpoint):
            return name
    return "others"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    rows = {}
    with open(sys.argv[1]) as endpoints:
        for number, line in enumerate(endpoints, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ("max", "min"):
                sys.exit(f"FAIL: unparsed line {number} of {sys.argv[1]}: {line.rstrip()}")
            side, slack, endpoint, startpoint = fields
            try:
                slack = float(slack)
            except ValueError:
                sys.exit(f"FAIL: unparsed slack on line {number} of {sys.argv[1]}: {line.rstrip()}")
            if side != "max" or slack >= 0:
                continue
            rows.setdefault(classify(endpoint, startpoint), []).append((slack, endpoint, startpoint))
    order = [f"SRAM read {name}" for name in MACROS] + [name for name, _ in UNITS] + ["others"]
    unknown = set(rows) - set(order)
    if unknown:
        sys.exit(f"FAIL: classes outside the table: {sorted(unknown)}")
    total = sum(len(found) for found in rows.values())
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - class", "     - failing endpoints", "     - worst slack (ns)", "     - TNS (ns)",
             "     - worst endpoint", "     - its startpoint"]
    with open(sys.argv[3], "w") as paths:
        for name in order:
            found = sorted(rows.get(name, []))
            if found:
                worst = found[0]
                paths.write(f"{{{name}}} {worst[2]} {worst[1]}\n")
                cells = [str(len(found)), f"{worst[0]:.3f}", f"{sum(slack for slack, _, _ in found):.3f}",
                         f"``{worst[1]}``", f"``{worst[2]}``"]
            else:
                cells = ["0", "none", "0.000", "none", "none"]
            lines.append(f"   * - {name}")
            lines += [f"     - {cell}" for cell in cells]
    with open(sys.argv[2], "w") as table:
        table.write("\n".join(lines) + "\n")
    print(f"{total} failing setup endpoints in {len(rows)} classes, table in {sys.argv[2]}")


if __name__ == "__main__":
    main()
