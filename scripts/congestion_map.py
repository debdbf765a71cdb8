#!/usr/bin/env python3
"""Draw a global route's congestion report over the floorplan, as SVG.

usage: congestion_map.py DEF REPORT OUT_SVG TITLE LEF [LEF ...]
DEF is the layout of the global route stage, REPORT its congestion report
(one entry a gcell edge over capacity), and the LEFs give the outlines of
the hardened banks and the RAMs that are drawn. Each entry is a square,
yellow just over capacity and red at twice it.
"""
import re
import sys

SCALE = 3.0  # pixels an um


def read_def(path):
    """Die box and the boxes of the hardened banks and RAMs, in um."""
    units = None
    die = None
    blocks = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*- (\S+) (crs_bank|fakeram\S*) .*\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    blocks.append((match.group(1), match.group(2), int(match.group(3)) / units,
                                   int(match.group(4)) / units, match.group(5)))
    if units is None or die is None or not blocks:
        sys.exit(f"congestion_map: no die or no blocks in {path}")
    return die, blocks


def read_sizes(paths):
    """Outline of each macro of the LEFs, in um."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO (\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_report(path):
    """Entries as (x0, y0, x1, y1, usage over capacity)."""
    entries = []
    capacity = usage = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                capacity, usage = int(match.group(1)), int(match.group(2))
                continue
            match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if match:
                if capacity is None:
                    sys.exit(f"congestion_map: an entry without capacity in {path}")
                ratio = usage / capacity if capacity else 2.0
                entries.append(tuple(float(value) for value in match.groups()) + (ratio,))
                capacity = usage = None
    return entries


def colour(ratio):
    """Yellow just over capacity to red at twice it."""
    share = max(0.0, min(1.0, ratio - 1.0))
    return f"rgb(255,{int(220 * (1 - share))},0)"


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    def_path, report_path, out, title = sys.argv[1:5]
    die, blocks = read_def(def_path)
    sizes = read_sizes(sys.argv[5:])
    entries = read_report(report_path)
    x0, y0, x1, y1 = die
    width = (x1 - x0) * SCALE
    height = (y1 - y0) * SCALE

    def box(bx0, by0, bx1, by1, fill, stroke="none"):
        return (f'<rect x="{(bx0 - x0) * SCALE:.1f}" y="{(y1 - by1) * SCALE:.1f}" '
                f'width="{(bx1 - bx0) * SCALE:.1f}" height="{(by1 - by0) * SCALE:.1f}" '
                f'fill="{fill}" stroke="{stroke}"/>')

    shapes = [box(x0, y0, x1, y1, "rgb(20,20,20)")]
    for name, master, bx, by, orient in blocks:
        if master not in sizes:
            sys.exit(f"congestion_map: no outline of {master} in the LEFs")
        size = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size = (size[1], size[0])
        fill = "rgb(120,60,70)" if master == "crs_bank" else "rgb(90,120,60)"
        shapes.append(box(bx, by, bx + size[0], by + size[1], fill, "rgb(200,200,200)"))
    for ex0, ey0, ex1, ey1, ratio in entries:
        shapes.append(box(ex0, ey0, max(ex1, ex0 + 1.0), max(ey1, ey0 + 1.0), colour(ratio)))
    shapes.insert(0, f"<title>{title}: {len(entries)} gcell edges over capacity</title>")
    with open(out, "w") as handle:
        handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        handle.write("\n".join(shapes))
        handle.write("\n</svg>\n")
    print(f"congestion_map: {len(entries)} entries over {len(blocks)} blocks")


if __name__ == "__main__":
    main()
