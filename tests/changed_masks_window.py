#!/usr/bin/env python3
# Cuts a window out of the routed top GDS, with its hierarchy, for the changed-masks tests

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="sdf_top")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = db.Layout()
    source.read(args.gds)
    window = db.DBox(*args.window).to_itype(source.dbu)
    clip = source.clip(source.cell(args.top).cell_index(), window)

    target = db.Layout()
    target.dbu = source.dbu
    target.create_cell(args.top).copy_tree(source.cell(clip))
    target.write(args.out)
    print(f"{args.out}: {target.cells()} cells in {db.DBox(*args.window)} um")


if __name__ == "__main__":
    main()
