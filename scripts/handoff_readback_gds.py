"""Reads the hand-off GDS back in KLayout and holds it to the layout's die."""

import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL: readback gds: {message}")
    sys.exit(1)


def die_of(def_file):
    units = None
    with open(def_file) as file:
        for line in file:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                return [int(value) / units for value in found.groups()]
    fail(f"{def_file} has no units and die area")


def main():
    if len(sys.argv) != 3:
        fail("usage: handoff_readback_gds.py LAYOUT.gds LAYOUT.def")
    gds_file, def_file = sys.argv[1:]
    die = die_of(def_file)

    layout = db.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        fail(f"KLayout cannot read {gds_file}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["yasp_chip"]:
        fail(f"top cells {tops}, not yasp_chip alone")
    top = layout.top_cell()
    box = top.dbbox()
    layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    print(f"top cell {top.name}, {layout.cells()} cells, database unit {layout.dbu} um")
    print(f"bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    print(f"{len(layers)} layers (layer/datatype): " + " ".join(f"{layer}/{datatype}" for layer, datatype in layers))

    extent = [box.left, box.bottom, box.right, box.top]
    if any(abs(value - edge) > 0.001 for value, edge in zip(extent, die)):
        fail(f"bounding box {extent} is not the die {die}")
    if not layers:
        fail("no layers")
    print(f"PASS: readback gds: top cell yasp_chip, {box.width():.0f} x {box.height():.0f} um as the die, {len(layers)} layers")


if __name__ == "__main__":
    main()
