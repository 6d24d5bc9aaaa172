#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

import numpy

SCALE = 3  # pixels per um


class MapError(Exception):
    pass


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), "CLASS BLOCK" in body)
    return sizes


def read_placement(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise MapError("%s has no UNITS, DIEAREA or COMPONENTS" % path)
    scale = float(units.group(1))
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                             section.group(1)):
        master = match.group(2)
        if master not in sizes:
            raise MapError("no LEF size for %s" % master)
        width, height, block = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((int(match.group(3)) / scale, int(match.group(4)) / scale, width, height, block, master))
    if not cells:
        raise MapError("%s has no placed components" % path)
    return tuple(int(value) / scale for value in die.groups()), cells


def read_overflow(path):
    with open(path) as handle:
        text = handle.read()
    entries = re.findall(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
    if text.count("violation type:") != len(entries):
        raise MapError("%s: %d entries, %d read" % (path, text.count("violation type:"), len(entries)))
    return [(kind, int(over), tuple(float(value) for value in box))
            for kind, _, _, over, *box in entries]


def main():
    parser = argparse.ArgumentParser(description="Draw global routing overflow over the cell density.")
    parser.add_argument("def_file")
    parser.add_argument("congestion_report")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--filler", default=r"FILLER|DECAP|TAPCELL")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        die, cells = read_placement(args.def_file, sizes)
        overflow = read_overflow(args.congestion_report)
    except (MapError, OSError) as error:
        print("congestion map: %s" % error)
        return 1

    width = int(round((die[2] - die[0]) * SCALE))
    height = int(round((die[3] - die[1]) * SCALE))
    density = numpy.zeros((height, width))
    image = numpy.zeros((height, width, 3))
    for x, y, cell_width, cell_height, block, master in cells:
        left, bottom = int((x - die[0]) * SCALE), int((y - die[1]) * SCALE)
        right, top = int((x + cell_width - die[0]) * SCALE) + 1, int((y + cell_height - die[1]) * SCALE) + 1
        if block:
            image[bottom:top, left:right] = (0.35, 0.45, 0.75)
        elif not re.search(args.filler, master):
            density[bottom:top, left:right] += 1.0

    # Cell density over a 4 um window, in grey
    window = 4 * SCALE
    kernel = numpy.ones(window) / window
    smooth = numpy.apply_along_axis(lambda row: numpy.convolve(row, kernel, "same"), 1, numpy.minimum(density, 1))
    smooth = numpy.apply_along_axis(lambda column: numpy.convolve(column, kernel, "same"), 0, smooth)
    free = image.sum(axis=2) == 0
    for channel in range(3):
        image[:, :, channel][free] = smooth[free] * 0.8

    # Overflow gcells, brighter red for more tracks over
    total = 0
    for kind, over, box in overflow:
        total += over
        left, bottom = int((box[0] - die[0]) * SCALE), int((box[1] - die[1]) * SCALE)
        right, top = int((box[2] - die[0]) * SCALE) + 1, int((box[3] - die[1]) * SCALE) + 1
        level = min(1.0, 0.5 + 0.1 * over)
        image[bottom:top, left:right] = (level, 0.1, 0.1) if kind == "Horizontal" else (level, 0.6, 0.0)

    pixels = (numpy.flipud(image) * 255).astype(numpy.uint8)
    header = b"P6 %d %d 255\n" % (width, height)
    result = subprocess.run(["convert", "ppm:-", args.png], input=header + pixels.tobytes())
    if result.returncode != 0:
        print("congestion map: convert failed")
        return 1
    print("congestion map: %d overflow gcell edges, %d tracks over, %d cells drawn" %
          (len(overflow), total, len(cells)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
