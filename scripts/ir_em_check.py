#!/usr/bin/env python3
"""DC current density of the supply wiring against the technology LEF.

Reads the voltage and current files that the sign-off's power grid analysis
leaves in RUN/ir, the DEF that it analysed and the technology LEF. The drop
of each rail is printed beside it; the sign-off itself judges the drop.
"""

import argparse
import collections
import csv
import math
import os
import re
import sys

BUCKET_UM = 20.0


def fail(message):
    print(f"FAIL: current density: {message}")
    sys.exit(1)


def read_lef_limits(path):
    """Layer type and DC current limit of each layer, and fixed vias."""
    layers = {}
    vias = {}
    layer = via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
                layers[layer] = {"type": None, "limit": None}
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = collections.Counter()
            elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
                layer = via = None
            elif layer and words[0] == "TYPE":
                layers[layer]["type"] = words[1]
            elif layer and words[0] == "DCCURRENTDENSITY":
                if words[1] != "AVERAGE" or len(words) < 3:
                    fail(f"unread current limit of {layer}: {line.strip()}")
                layers[layer]["limit"] = float(words[2])
            elif via and words[0] == "LAYER":
                cut_layer = words[1]
            elif via and words[0] == "RECT":
                vias[via][cut_layer] += 1
    return layers, vias


def read_def(path, lef_vias):
    """Supply nets with their use, wires and vias, in micrometres."""
    units = None
    generated = {}
    nets = {}
    section = None
    net = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("VIAS "):
                section = "vias"
            elif line.startswith("SPECIALNETS "):
                section = "nets"
            elif line.startswith("END VIAS") or line.startswith("END SPECIALNETS"):
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    if section == "vias":
                        read_via(statement, generated, units)
                    else:
                        net = read_net(statement, units)
                        if net:
                            nets[net["name"]] = net
                    statement = ""
    if units is None:
        fail(f"{path} gives no distance units")
    for net in nets.values():
        for via in net["vias"]:
            name = via["name"]
            if name in generated:
                via.update(generated[name])
            elif name in lef_vias:
                cuts = lef_vias[name]
                cut_layer = next(iter(cuts))
                via.update(cut_layer=cut_layer, cuts=cuts[cut_layer], half=0.5)
            else:
                fail(f"via {name} is neither in {path} nor in the technology LEF")
    return nets


def read_via(statement, generated, units):
    name = statement.split()[1]
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
    size = re.search(r"\+ CUTSIZE (\d+) (\d+)", statement)
    spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", statement)
    if not layers:
        fail(f"unread via {name}")
    rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
    width = height = 0.5
    if size and spacing:
        width = (columns * int(size.group(1)) + (columns - 1) * int(spacing.group(1))) / units
        height = (rows * int(size.group(2)) + (rows - 1) * int(spacing.group(2))) / units
    generated[name] = {"cut_layer": layers.group(2), "cuts": rows * columns,
                       "half": max(width, height) / 2}


def read_net(statement, units):
    match = re.match(r"\s*- (\S+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    if not match or not use or use.group(1) not in ("POWER", "GROUND"):
        return None
    net = {"name": match.group(1), "use": use.group(1), "wires": [], "vias": []}
    for part in re.split(r"\+ ROUTED |\bNEW ", statement)[1:]:
        head = part.split()
        layer, width = head[0], float(head[1]) / units
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            previous = points[-1] if points else (0.0, 0.0)
            points.append((previous[0] if x == "*" else float(x) / units,
                           previous[1] if y == "*" else float(y) / units))
        last = part.replace(";", " ").split()[-1]
        via = last if last != ")" and not last.startswith("+") else None
        if via:
            net["vias"].append({"name": via, "x": points[-1][0], "y": points[-1][1]})
        for start, end in zip(points, points[1:]):
            half = width / 2
            net["wires"].append((layer, width, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                 max(start[0], end[0]) + half, max(start[1], end[1]) + half))
    return net


def buckets(x0, y0, x1, y1):
    for bx in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
        for by in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
            yield bx, by


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off's output folder, such as build/signoff/yasp_chip")
    parser.add_argument("--def", dest="def_file", help="layout that was analysed (default RUN/layout/final.def)")
    parser.add_argument("--tech-lef", default=os.path.expandvars(
        "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--supply", type=float, default=1.2,
                        help="supply voltage of the analysed corner in V (typical, 1.2)")
    parser.add_argument("--nets", default="VDD,VSS", help="rails that must have been analysed")
    args = parser.parse_args()

    ir_dir = os.path.join(args.run, "ir")
    def_file = args.def_file or os.path.join(args.run, "layout", "final.def")
    for path in [def_file, args.tech_lef] + [os.path.join(ir_dir, f"{net}.{kind}.csv")
                                             for net in args.nets.split(",") for kind in ("voltage", "current")]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    layers, lef_vias = read_lef_limits(args.tech_lef)
    nets = read_def(def_file, lef_vias)
    misses = 0
    print(f"{'rail':6} {'drop_mV':>8} {'drop_%':>7} {'pins':>8}")
    for name in args.nets.split(","):
        if name not in nets:
            fail(f"{def_file} has no supply net {name}")
        path = os.path.join(ir_dir, f"{name}.voltage.csv")
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
        header = [field.strip().lower() for field in rows[0]] if rows else []
        if "voltage" not in header or len(rows) < 2:
            fail(f"{path} has no voltage column or no rows")
        column = header.index("voltage")
        try:
            volts = [float(row[column]) for row in rows[1:]]
        except (ValueError, IndexError) as error:
            fail(f"unread line in {path}: {error}")
        if nets[name]["use"] == "GROUND":
            drop = max(volts)
        else:
            drop = args.supply - min(volts)
        if drop < 0 or not math.isfinite(drop):
            fail(f"{path} gives a drop of {drop} V at {args.supply} V")
        print(f"{name:6} {1000 * drop:8.2f} {100 * drop / args.supply:7.2f} {len(volts):8d}")

    # Each segment is judged on the supply wiring of the DEF that holds both
    # its ends: a wire by its width, a via by its number of cuts. The kit's
    # limits for cut layers are read as the current of one cut.
    print(f"\n{'rail':6} {'layer':10} {'segments':>8} {'worst':>9} {'limit':>7} {'unit':6} {'over':>5}  worst at (um)")
    for name in args.nets.split(","):
        net = nets[name]
        wires = collections.defaultdict(list)
        for wire in net["wires"]:
            for bucket in buckets(*wire[2:]):
                wires[wire[0], bucket].append(wire)
        vias = collections.defaultdict(list)
        for via in net["vias"]:
            half = via["half"]
            for bucket in buckets(via["x"] - half, via["y"] - half, via["x"] + half, via["y"] + half):
                vias[bucket].append(via)

        path = os.path.join(ir_dir, f"{name}.current.csv")
        worst = {}
        counts = collections.Counter()
        over = collections.Counter()
        outside = 0
        total = 0
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = [field.strip().lower() for field in next(reader, [])]
            try:
                columns = [header.index(key) for key in (
                    "node0 layer", "node0 x location", "node0 y location",
                    "node1 layer", "node1 x location", "node1 y location", "current")]
            except ValueError:
                fail(f"{path} lacks a node or current column: {header}")
            for row in reader:
                total += 1
                try:
                    layer0, x0, y0, layer1, x1, y1, current = (row[index] for index in columns)
                    x0, y0, x1, y1, current = float(x0), float(y0), float(x1), float(y1), abs(float(current))
                except (ValueError, IndexError):
                    fail(f"unread line {total + 1} in {path}: {row}")
                bucket = (int(x0 // BUCKET_UM), int(y0 // BUCKET_UM))
                if layer0 == layer1:
                    found = [wire for wire in wires[layer0, bucket]
                             if wire[2] - 1e-3 <= min(x0, x1) and max(x0, x1) <= wire[4] + 1e-3
                             and wire[3] - 1e-3 <= min(y0, y1) and max(y0, y1) <= wire[5] + 1e-3]
                    if not found:
                        outside += 1
                        continue
                    layer = layer0
                    density = 1000 * current / max(wire[1] for wire in found)
                else:
                    found = [via for via in vias[bucket]
                             if abs(via["x"] - x0) <= via["half"] + 1e-3 and abs(via["y"] - y0) <= via["half"] + 1e-3
                             and between(layers, via["cut_layer"], layer0, layer1)]
                    if not found:
                        outside += 1
                        continue
                    layer = found[0]["cut_layer"]
                    density = 1000 * current / sum(via["cuts"] for via in found)
                limit = layers.get(layer, {}).get("limit")
                if limit is None:
                    fail(f"no DC current limit for {layer} in {args.tech_lef}")
                counts[layer] += 1
                if density > worst.get(layer, (0.0,))[0]:
                    worst[layer] = (density, x0, y0)
                if density > limit:
                    over[layer] += 1
        if total == 0:
            fail(f"{path} has no segments")
        if outside > total / 2:
            fail(f"{outside} of {total} segments of {name} lie off the wiring of {def_file}")
        for layer in sorted(counts, key=lambda item: list(layers).index(item)):
            unit = "mA/cut" if layers[layer]["type"] == "CUT" else "mA/um"
            density, x, y = worst[layer]
            print(f"{name:6} {layer:10} {counts[layer]:8d} {density:9.4f} "
                  f"{layers[layer]['limit']:7.2f} {unit:6} {over[layer]:5d}  {x:.2f} {y:.2f}")
            misses += over[layer]
        print(f"{name:6} {outside} of {total} segments inside cell, pad and macro pins, not judged")

    verdict = f"rails {args.nets.replace(',', ' and ')} against the LEF's DC current limits, {args.run}"
    if misses:
        print(f"FAIL: current density: {misses} segments over the limit, {verdict}")
        sys.exit(1)
    print(f"PASS: current density: {verdict}")


def between(layers, cut_layer, layer0, layer1):
    """True when the cut layer lies between the two metal layers."""
    order = list(layers)
    try:
        low, high = sorted((order.index(layer0), order.index(layer1)))
        return low < order.index(cut_layer) < high
    except ValueError:
        return False


if __name__ == "__main__":
    main()
