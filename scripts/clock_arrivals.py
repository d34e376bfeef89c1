#!/usr/bin/env python3
"""Sum up a clock tree experiment (flow/sch_top/cts_experiment.tcl).

Each input line: pin, arrival (ps), net, x, y (dbu), master, slew (ps). The tiles' registers are
estimated as the tile pin's arrival plus the minimum and maximum clock tree paths (rising) of the
tile's slow Liberty view. Exits non-zero on a line it cannot read, a view without those paths or
a file without registers.
"""
import argparse
import re
import sys


def tree_paths(path):
    text = open(path).read()
    found = dict(re.findall(r'timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*'
                            r'values\("([0-9.]+)"\)', text))
    if set(found) != {"min", "max"}:
        raise SystemExit(f"{path}: no minimum and maximum clock tree path")
    return float(found["min"]), float(found["max"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--tile-lib", required=True)
    args = parser.parse_args()
    args.tile_min, args.tile_max = tree_paths(args.tile_lib)
    status = 0
    for name in args.files:
        top, tiles, rams, slews = [], [], [], []
        with open(name) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if len(fields) != 7:
                    print(f"{name}:{number}: cannot read: {line.strip()}", file=sys.stderr)
                    return 1
                arrival, master, slew = float(fields[1]), fields[5], float(fields[6])
                if master == "sch_tile":
                    tiles.append(arrival)
                elif master.startswith("fakeram"):
                    rams.append(arrival)
                else:
                    top.append(arrival)
                    slews.append(slew)
        if not top or len(tiles) != 8:
            print(f"{name}: expected the top's registers and eight tile pins", file=sys.stderr)
            status = 1
            continue
        low = min(min(top), min(tiles) + args.tile_min)
        high = max(max(top), max(tiles) + args.tile_max)
        print(f"{name}: top registers {min(top):.0f} to {max(top):.0f} ps, tile pins "
              f"{min(tiles):.0f} to {max(tiles):.0f} ps, SRAMs {min(rams):.0f} to {max(rams):.0f} ps, "
              f"worst register clock slew {max(slews):.0f} ps; both levels {low:.0f} to {high:.0f} ps "
              f"(spread {high - low:.0f} ps)")
    return status


if __name__ == "__main__":
    sys.exit(main())
