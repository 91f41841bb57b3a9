#!/usr/bin/env python3
"""Static IR-drop map of both rails from the sign-off voltage reports, as a PNG."""

import argparse
import csv
import struct
import sys
import zlib

# Colour ramp from no drop (dark blue) to the limit (red); white above the limit
RAMP = [(0.0, (20, 30, 110)), (0.25, (30, 120, 200)), (0.5, (60, 190, 90)),
        (0.75, (240, 210, 40)), (1.0, (220, 40, 30))]


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def read_drop(path, supply, ground):
    drops = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row['Voltage'])
            drop = volts if ground else supply - volts
            drops.append((float(row['X location']), float(row['Y location']), drop))
    if not drops:
        raise ValueError(f'{path} holds no voltages')
    return drops


def grid_of(drops, width, height, die_x, die_y):
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        column = min(width - 1, int(x / die_x * width))
        row = min(height - 1, int((die_y - y) / die_y * height))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # Rails lie a few pixels apart: spread each node into its empty neighbours
    for _ in range(3):
        filled = [line[:] for line in grid]
        for row in range(height):
            for column in range(width):
                if grid[row][column] is not None:
                    continue
                around = [grid[r][c] for r in range(max(0, row - 1), min(height, row + 2))
                          for c in range(max(0, column - 1), min(width, column + 2)) if grid[r][c] is not None]
                if around:
                    filled[row][column] = max(around)
        grid = filled
    return grid


def write_png(path, pixels, width, height):
    raw = b''.join(b'\x00' + bytes(v for pixel in line for v in pixel) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--ir', required=True, help='the sign-off ir folder with VDD and VSS voltage reports')
    parser.add_argument('--out', required=True)
    parser.add_argument('--supply', type=float, default=0.7)
    parser.add_argument('--limit-pct', type=float, default=3.0)
    parser.add_argument('--die', type=float, nargs=2, default=(272.7, 218.16))
    parser.add_argument('--scale', type=float, default=2.0, help='pixels per um')
    args = parser.parse_args()

    width = int(args.die[0] * args.scale)
    height = int(args.die[1] * args.scale)
    limit = args.supply * args.limit_pct / 100
    panels = []
    for net, ground in (('VDD', False), ('VSS', True)):
        drops = read_drop(f'{args.ir}/{net}.voltage.csv', args.supply, ground)
        worst = max(drops, key=lambda item: item[2])
        print(f'{net}: worst drop {1000 * worst[2]:.1f} mV ({100 * worst[2] / args.supply:.2f}%) '
              f'at ({worst[0]:.1f}, {worst[1]:.1f}) um, {len(drops)} nodes')
        panels.append(grid_of(drops, width, height, *args.die))

    gap = 8
    bar = 12
    total_width = 2 * width + gap
    pixels = []
    for row in range(height):
        line = []
        for index, grid in enumerate(panels):
            for column in range(width):
                drop = grid[row][column]
                line.append((90, 90, 90) if drop is None else colour(drop / limit))
            if index == 0:
                line.extend([(255, 255, 255)] * gap)
        pixels.append(line)
    for row in range(bar):
        pixels.append([(255, 255, 255)] * total_width)
    for row in range(bar):
        pixels.append([colour(column / (total_width - 1)) for column in range(total_width)])
    write_png(args.out, pixels, total_width, height + 2 * bar)
    print(f'wrote {args.out}: VDD left, VSS right, blue no drop to red at {args.limit_pct}% '
          f'({1000 * limit:.0f} mV), white above, grey no node')
    return 0


if __name__ == '__main__':
    sys.exit(main())
