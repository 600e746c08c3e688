#!/usr/bin/env python3
"""Writes the pad table of doc/pad_order.rst from a placed or routed DEF."""

import re
import sys

SUPPLIES = {
    "vdd": "core supply",
    "vss": "core ground",
    "iovdd": "pad supply",
    "iovss": "pad ground",
}
EDGE_ORDER = ["West", "North", "South", "East"]


def fail(message):
    print(f"pad_order: {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        fail(f"no {name} section")
    return found.group(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: pad_order.py LAYOUT.def OUTPUT.rst")
    with open(sys.argv[1]) as file:
        text = file.read()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not units or not die:
        fail(f"{sys.argv[1]} is not a DEF with units and a die area")
    units = int(units.group(1))
    die = [int(value) for value in die.groups()]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units

    # pad cells and their placement
    pads = {}
    for name, master, x, y in re.findall(
            r"^\s*- (u_pad_\S+) (sg13g2_IOPad\S+)\s.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
            section(text, "COMPONENTS"), re.M):
        pads[name] = (master, int(x) / units, int(y) / units)
    if not pads:
        fail("no pad cells u_pad_* in the DEF")

    # the chip pin on each signal pad; the flow makes the pad nets special
    ports = {}
    for statement in (section(text, "SPECIALNETS") + section(text, "NETS")).split(";"):
        pins = re.findall(r"\( (\S+) (\S+) \)", statement)
        chip = [pin for instance, pin in pins if instance == "PIN"]
        for instance, pin in pins:
            if instance in pads and pin == "pad" and chip:
                ports[instance] = chip[0].replace("\\", "")

    rows = []
    for name, (master, x, y) in pads.items():
        # A pad is 80 um along its edge. Its origin lies 140 um in from its
        # own edge on the west and south, and 320 um (its depth beyond that)
        # on the east and north, so the nearest edge is taken.
        distances = {"West": x, "East": width - x, "South": y, "North": height - y}
        edge = min(distances, key=distances.get)
        centre = (y if edge in ("West", "East") else x) + 40.0
        supply = name[len("u_pad_"):].rsplit("_", 1)[0]
        if master in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
            if supply not in SUPPLIES:
                fail(f"supply pad {name} of unknown kind")
            label = SUPPLIES[supply]
        elif name in ports:
            label = f"``{ports[name]}``"
        else:
            fail(f"pad {name} carries no chip pin")
        rows.append((EDGE_ORDER.index(edge), centre, edge, label, name))
    rows.sort()

    header = ["Edge", "Position", "Centre (um)", "Pad", "Instance"]
    lines = []
    count = {}
    for _, centre, edge, label, name in rows:
        count[edge] = count.get(edge, 0) + 1
        lines.append([edge, str(count[edge]), f"{centre:.0f}", label, f"``{name}``"])
    widths = [max(len(row[column]) for row in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    with open(sys.argv[2], "w") as file:
        file.write(f".. Written by scripts/pad_order.py from the layout's DEF; die {width:.0f} um.\n\n")
        file.write(rule + "\n")
        file.write("  ".join(cell.ljust(widths[index]) for index, cell in enumerate(header)).rstrip() + "\n")
        file.write(rule + "\n")
        for line in lines:
            file.write("  ".join(cell.ljust(widths[index]) for index, cell in enumerate(line)).rstrip() + "\n")
        file.write(rule + "\n")
    print(f"pad_order: {len(lines)} pads, die {width:.0f} um, written {sys.argv[2]}")


main()
