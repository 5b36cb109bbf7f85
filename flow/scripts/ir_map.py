#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static IR drop map from an instance voltage file
# ============================================================================

import csv
import struct
import sys
import zlib


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 200)), (0.6, (60, 190, 60)),
             (0.8, (240, 200, 30)), (1.0, (220, 30, 30))]
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a[i] + t * (b[i] - a[i])) for i in range(3))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: ir_map.py VOLTAGES.csv SUPPLY_VOLTS BOXES.txt OUT.png WIDTH")
    voltages, supply, boxes_file, out, width = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4], int(sys.argv[5])

    # Partition outlines: name x0 y0 x1 y1 per line, in um
    boxes = {}
    with open(boxes_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5:
                boxes[fields[0]] = tuple(float(value) for value in fields[1:])
            elif fields:
                sys.exit(f"ir_map: cannot parse '{line.strip()}' in {boxes_file}")

    points = []
    with open(voltages) as handle:
        for row in csv.DictReader(handle):
            try:
                drop = supply - float(row["Voltage"]) if supply > 0 else float(row["Voltage"])
                points.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
            except (KeyError, ValueError):
                sys.exit(f"ir_map: cannot parse a row of {voltages}: {row}")
    if not points:
        sys.exit(f"ir_map: no instance in {voltages}")
    worst = max(point[3] for point in points)
    die_x = max(max(point[1] for point in points), max((box[2] for box in boxes.values()), default=0))
    die_y = max(max(point[2] for point in points), max((box[3] for box in boxes.values()), default=0))
    scale = width / die_x
    height = int(die_y * scale) + 1
    pixels = bytearray([16, 16, 16] * width * height)

    def paint(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            index = ((height - 1 - y) * width + x) * 3
            pixels[index:index + 3] = bytes(rgb)

    # Partitions in the colour of their own drop, then the top's cells
    drops = {point[0]: point[3] for point in points}
    for name, (x0, y0, x1, y1) in boxes.items():
        if name not in drops:
            sys.exit(f"ir_map: partition {name} has no voltage in {voltages}")
        rgb = colour(drops[name] / worst)
        for y in range(int(y0 * scale), int(y1 * scale)):
            for x in range(int(x0 * scale), int(x1 * scale)):
                edge = min(x - x0 * scale, x1 * scale - x, y - y0 * scale, y1 * scale - y) < 2
                paint(x, y, (255, 255, 255) if edge else rgb)
    for name, x, y, drop in points:
        if name not in boxes:
            paint(int(x * scale), int(y * scale), colour(drop / worst))

    # Scale bar along the bottom, low drop to the left
    for x in range(width):
        for y in range(6):
            paint(x, y, colour(x / (width - 1)))
    write_png(out, width, height, pixels)
    print(f"ir_map: {len(points)} instances, worst drop {1000 * worst:.2f} mV, {out} {width} x {height}")


if __name__ == "__main__":
    main()
