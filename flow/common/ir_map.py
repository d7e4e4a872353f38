#!/usr/bin/env python3
"""usage: ir_map.py VOLTAGE_CSV DEF OUT_PNG [SUPPLY_VOLTS]"""
import re
import struct
import sys
import zlib

import numpy as np

PIXEL_UM = 0.5


def read_def(path):
    units = 1000.0
    die = None
    places = {}
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (match.group(2), float(match.group(3)) / units, float(match.group(4)) / units)
    return die, places


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    voltage_csv, def_path, out_png = sys.argv[1:4]
    volts = float(sys.argv[4]) if len(sys.argv) > 4 else 0.7
    die, places = read_def(def_path)

    drops = {}
    ground = None
    for line in open(voltage_csv):
        fields = line.rstrip("\n").split(",")
        if fields[0] == "Instance":
            continue
        name = fields[0].replace("\\", "")
        value = float(fields[5])
        if ground is None:
            ground = fields[1].upper() in ("VSS", "GND")
        drops[name] = value if ground else volts - value

    width = int(die[0] / PIXEL_UM) + 1
    height = int(die[1] / PIXEL_UM) + 1
    grid = np.full((height, width), np.nan)

    # Hardened blocks first, as one colour over their outline, cells on top
    blocks = {"txcal_chan": (94.176, 188.460), "fakeram_256x64": (16.72, 42.0), "fakeregfile_128x64": (8.36, 33.6)}
    order = sorted(places, key=lambda name: places[name][0] not in blocks)
    for name in order:
        if name not in drops:
            continue
        master, x, y = places[name]
        size_x, size_y = blocks.get(master, (0.5, 0.27))
        x0, y0 = int(x / PIXEL_UM), int(y / PIXEL_UM)
        x1, y1 = max(x0 + 1, int((x + size_x) / PIXEL_UM)), max(y0 + 1, int((y + size_y) / PIXEL_UM))
        region = grid[y0:y1, x0:x1]
        if master in blocks:
            region[:] = drops[name]
        else:
            grid[y0:y1, x0:x1] = np.fmax(region, drops[name])

    top = np.nanmax(grid)
    scale = np.clip(np.nan_to_num(grid / top, nan=-1.0), -1.0, 1.0)
    rgb = np.zeros((height, width, 3), dtype=np.uint8)
    empty = scale < 0
    level = np.where(empty, 0.0, scale)
    rgb[..., 0] = (255 * np.clip(2 * level - 0.5, 0, 1)).astype(np.uint8)
    rgb[..., 1] = (255 * np.clip(1 - abs(2 * level - 1), 0, 1)).astype(np.uint8)
    rgb[..., 2] = (255 * np.clip(1 - 2 * level, 0, 1)).astype(np.uint8)
    rgb[empty] = (40, 40, 40)
    write_png(out_png, rgb[::-1].copy())
    print(f"{out_png}: {width} x {height} px, largest drop {top * 1000:.2f} mV")


if __name__ == "__main__":
    main()
