#!/usr/bin/env python3
# Writes copies of the top window with planted changes, for the changed-masks tests

import argparse
import os

import klayout.db as db

METAL5 = (67, 0)
TOPMETAL2 = (134, 0)
TOPMETAL2_LABEL = (134, 25)
METAL3 = (30, 0)
ACTIV = (1, 0)
CONT = (6, 0)
UNNAMED = (255, 0)


def free_spot(cell, index, half):
    """A square of half-width half (dbu) inside the cell that no shape of the layer touches."""
    gaps = db.Region(cell.bbox()) - db.Region(cell.begin_shapes_rec(index))
    for gap in gaps.sized(-3 * half).each():
        point = next(gap.each_point_hull())
        return db.Box(point.x - half, point.y - half, point.x + half, point.y + half)
    raise SystemExit(f"no free spot in {cell.name}")


def add_box(layout, cell, layer, half_um):
    index = layout.layer(*layer)
    cell.shapes(index).insert(free_spot(cell, index, round(half_um / layout.dbu)))


def first_instance(layout, prefix):
    for cell in layout.each_cell():
        for inst in cell.each_inst():
            if inst.cell.name.startswith(prefix):
                return inst
    raise SystemExit(f"no instance of {prefix}* in the window")


def duplicate_shape(layout, cell, layer):
    index = layout.layer(*layer)
    shape = next(iter(cell.shapes(index).each()))
    cell.shapes(index).insert(shape.polygon)


def move_label(layout, cell, layer, dx_um):
    index = layout.layer(*layer)
    shape = next(iter(cell.shapes(index).each(db.Shapes.STexts)))
    shape.transform(db.Trans(round(dx_um / layout.dbu), 0))


def rename(cell, name):
    cell.name = name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window", required=True)
    parser.add_argument("--top", default="sdf_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    plants = {
        "clean": lambda layout, top: None,
        "metal5": lambda layout, top: add_box(layout, top, METAL5, 0.5),
        "topmetal2": lambda layout, top: add_box(layout, top, TOPMETAL2, 1.0),
        "metal3": lambda layout, top: add_box(layout, top, METAL3, 0.2),
        "activ": lambda layout, top: add_box(layout, layout.cell("sg13g2_inv_1"), ACTIV, 0.03),
        "unnamed": lambda layout, top: add_box(layout, top, UNNAMED, 0.5),
        "duplicate": lambda layout, top: duplicate_shape(layout, layout.cell("sg13g2_inv_1"), CONT),
        "moved_cell": lambda layout, top: first_instance(layout, "sg13g2_inv_").transform(db.Trans(480, 0)),
        "label": lambda layout, top: move_label(layout, top, TOPMETAL2_LABEL, 1.0),
        "renamed_top": lambda layout, top: rename(top, f"{args.top}_old"),
    }
    for name, plant in plants.items():
        layout = db.Layout()
        layout.read(args.window)
        plant(layout, layout.cell(args.top))
        layout.write(os.path.join(args.out, f"{name}.gds"))

    # A file cut short must fail the read, never compare as a smaller layout
    with open(os.path.join(args.out, "clean.gds"), "rb") as stream:
        data = stream.read()
    with open(os.path.join(args.out, "truncated.gds"), "wb") as stream:
        stream.write(data[: len(data) * 3 // 5])
    print(f"{len(plants) + 1} cases in {args.out}")


if __name__ == "__main__":
    main()
