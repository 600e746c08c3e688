#!/usr/bin/env python3
"""Draws the overflowing gcells of a global-routing congestion report over the SRAMs and pads of a DEF, as a PNG."""

import re
import struct
import sys
import zlib

MICRONS_PER_PIXEL = 2.0


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        fail("usage: congestion_map.py LAYOUT.def CONGESTION.rpt OUTPUT.png")
    with open(sys.argv[1]) as file:
        text = file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not units or not die:
        fail(f"{sys.argv[1]} has no units or die area")
    units = int(units.group(1))
    die_width = int(die.group(3)) / units
    die_height = int(die.group(4)) / units
    width = int(die_width / MICRONS_PER_PIXEL)
    height = int(die_height / MICRONS_PER_PIXEL)
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int(x0 / MICRONS_PER_PIXEL))
        right = min(width, max(left + 1, int(x1 / MICRONS_PER_PIXEL)))
        top = max(0, int((die_height - y1) / MICRONS_PER_PIXEL))
        bottom = min(height, max(top + 1, int((die_height - y0) / MICRONS_PER_PIXEL)))
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    # SRAMs from their placement and LEF size, pads as a grey ring
    sizes = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34), "RM_IHPSG13_1P_512x32_c2_bm_bist": (416.64, 191.34)}
    macros = 0
    for master, x, y, orientation in re.findall(
            r"^\s*- \S+ (RM_IHPSG13\S+) .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text, re.M):
        if master not in sizes:
            fail(f"no size for {master}")
        size_x, size_y = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        x, y = int(x) / units, int(y) / units
        fill(x, y, x + size_x, y + size_y, (150, 150, 170))
        macros += 1
    if macros == 0:
        fail("no SRAM in the DEF")
    for x0, y0, x1, y1 in [(0, 0, die_width, 320), (0, die_height - 320, die_width, die_height),
                           (0, 0, 320, die_height), (die_width - 320, 0, die_width, die_height)]:
        fill(x0, y0, x1, y1, (220, 220, 220))

    # overflowing gcell edges, darker with more tracks over
    with open(sys.argv[2]) as file:
        report = file.read()
    entries = re.findall(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report, re.S)
    if "violation type" in report and not entries:
        fail(f"{sys.argv[2]} could not be read")
    over = 0
    for kind, capacity, usage, x0, y0, x1, y1 in entries:
        extra = int(usage) - int(capacity)
        if extra <= 0:
            continue
        over += extra
        shade = max(0, 200 - 50 * extra)
        grow = 3.0
        fill(float(x0) - grow, float(y0) - grow, float(x1) + grow, float(y1) + grow, (255, shade, 0))
    write_png(sys.argv[3], width, height, pixels)
    print(f"congestion_map: {len(entries)} gcell edges listed, {over} tracks over, written {sys.argv[3]}")


if __name__ == "__main__":
    main()
