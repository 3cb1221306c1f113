# Draws the IR drop map of scripts/ir_map.tcl as a PNG: the worst drop of VDD
# and VSS side by side, per 2 um tile, from the voltage at every supply pin
# Usage: python3 scripts/ir_picture.py IR_FOLDER PNG
import csv
import struct
import sys
import zlib

folder, png_file = sys.argv[1:3]
tile = 2.0
supply = {"VDD": 0.7, "VSS": 0.0}
limit_mv = 21.0

maps = {}
extent = [0.0, 0.0]
for net in ("VDD", "VSS"):
    drops = {}
    with open(f"{folder}/{net}.voltage.csv") as channel:
        rows = list(csv.DictReader(channel))
    if not rows:
        sys.exit(f"{folder}/{net}.voltage.csv has no pins")
    for row in rows:
        x, y = float(row["X location"]), float(row["Y location"])
        volts = float(row["Voltage"])
        drop = 1000 * (supply[net] - volts if net == "VDD" else volts)
        key = (int(x // tile), int(y // tile))
        drops[key] = max(drops.get(key, 0.0), drop)
        extent = [max(extent[0], x), max(extent[1], y)]
    maps[net] = drops

columns = int(extent[0] // tile) + 1
rows_count = int(extent[1] // tile) + 1
scale = 3
gap = 6
width = (2 * columns + 1) * scale + gap
height = rows_count * scale


# blue at no drop, through green and yellow to red at the limit; white above it
def colour(drop):
    if drop is None:
        return (40, 40, 40)
    if drop > limit_mv:
        return (255, 255, 255)
    share = drop / limit_mv
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (1 - (share - 0.5))), 0)


pixels = [[(0, 0, 0)] * width for _ in range(height)]
for index, net in enumerate(("VDD", "VSS")):
    left = index * (columns * scale + gap)
    for column in range(columns):
        for row in range(rows_count):
            rgb = colour(maps[net].get((column, row)))
            for dy in range(scale):
                for dx in range(scale):
                    pixels[height - 1 - (row * scale + dy)][left + column * scale + dx] = rgb

raw = b"".join(b"\x00" + bytes(value for rgb in line for value in rgb) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_file, "wb") as channel:
    channel.write(b"\x89PNG\r\n\x1a\n")
    channel.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    channel.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    channel.write(chunk(b"IEND", b""))

for net in ("VDD", "VSS"):
    worst = max(maps[net].values())
    over = sum(1 for drop in maps[net].values() if drop > limit_mv)
    print(f"{net}: worst {worst:.1f} mV, {over} of {len(maps[net])} tiles over {limit_mv:.0f} mV")
print(f"wrote {png_file}: VDD left, VSS right, {tile:.0f} um tiles, blue 0 to red {limit_mv:.0f} mV, white above")
