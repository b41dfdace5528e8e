#!/usr/bin/env python3
# usage: mask_moved_filler.py GDS OUT_GDS [--shift UM]

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with its first filler instance moved off the site grid.")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--shift", type=float, default=0.05, help="move to the right in um (0.05)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"mask_moved_filler: {args.gds} has {len(tops)} top cells")
    top = tops[0]

    # The first filler in the top cell's instance list, so that the same copy
    # is made from the same file
    for instance in top.each_inst():
        if instance.cell.name.startswith("sg13g2_fill_"):
            break
    else:
        raise SystemExit(f"mask_moved_filler: no filler instance in {top.name}")
    before = instance.dcplx_trans
    instance.transform(db.DTrans(args.shift, 0.0))
    print(f"mask_moved_filler: {instance.cell.name} at {before.disp} moved by {args.shift} um to {instance.dcplx_trans.disp}")

    layout.write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
