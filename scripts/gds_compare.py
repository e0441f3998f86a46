#!/usr/bin/env python3
# A top GDS with a new partition against the released top and the partition's own GDS

import argparse
import collections
import os
import sys
import time

import klayout.db as db

from changed_masks import KIT_LAYERS, MERGE_LIMIT, LabelTree, kit_layer_names, label_changes


class CheckError(Exception):
    pass


def load(path, top_name):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def has_content(side, key, skip=None):
    layout, top, layers = side
    index = layers.get(key)
    if index is None:
        return False
    shapes = top.begin_shapes_rec(index)
    if skip is not None:
        shapes.unselect_cells([skip])
    return not shapes.at_end()


# Shapes
#
# The regions are built in deep mode, so that each partition and cell is taken once. With the
# partition cell unselected, the iterator leaves out its whole subtree but still delivers the
# standard cells that the top places itself.

def region(side, key, store, skip=None):
    _, top, layers = side
    index = layers.get(key)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    if skip is not None:
        shapes.unselect_cells([skip])
    return db.Region(shapes, store)


def difference(first, second):
    result = first ^ second
    if result.is_empty():
        return None
    unit = "piece"
    if result.count() <= MERGE_LIMIT:
        result = result.flatten().merged()
        unit = "polygon"
    return result.count(), unit, result.area(), result.bbox()


def describe(found, dbu):
    count, unit, area, box = found
    plural = "s" if count > 1 else ""
    return f"{count} {unit}{plural}, {area * dbu * dbu:.4f} um2 within {box.to_dtype(dbu)}"


# Labels, compared cell by cell as the changed-masks check does, as sets. The merge reads the kit's
# cells and the partition's copies of them into one cell each, so a top cell can hold every label
# twice. The partition's subtree can be left out, for the top's own labels.

class Labels(LabelTree):
    def __init__(self, layers, skip=None):
        super().__init__(layers)
        self.skip = skip

    def local(self, cell, trans=None):
        return sorted(set(super().local(cell, trans)))

    def placements(self, cell):
        for inst, sign, place in super().placements(cell):
            if inst.cell_index != self.skip:
                yield inst, sign, place


def label_differences(tree_a, cell_a, tree_b, cell_b):
    only_a, only_b = collections.Counter(), collections.Counter()
    label_changes(tree_a, cell_a, tree_b, cell_b, db.ICplxTrans(), only_a, only_b)
    gone, added = set(only_a) - set(only_b), set(only_b) - set(only_a)
    changes = collections.defaultdict(lambda: [0, 0, None])
    for side, labels in ((0, gone), (1, added)):
        for label in sorted(labels):
            entry = changes[label[:2]]
            entry[side] += 1
            entry[2] = entry[2] or label
    return changes


# Partition placements

def placements(side, part_name):
    layout, top, _ = side
    part = layout.cell(part_name)
    if part is None:
        raise CheckError(f"{top.name} holds no cell {part_name}")
    parents = [layout.cell(index).name for index in part.each_parent_cell()]
    if parents != [top.name]:
        raise CheckError(f"{part_name} is placed in {' '.join(parents) or 'no cell'}, not only in {top.name}")
    places = []
    for inst in top.each_inst():
        if inst.cell_index == part.cell_index():
            for element in inst.cell_inst.each_cplx_trans():
                places.append(str(element))
    return sorted(places), part.cell_index()


def run(args, say):
    names = kit_layer_names(args.layers)
    new = load(args.new, args.top)
    base = load(args.base, args.top)
    part = load(args.part, args.part_name)
    for side, path in ((base, args.base), (part, args.part)):
        if abs(side[0].dbu - new[0].dbu) > 1e-12:
            raise CheckError(f"database units differ ({new[0].dbu} um in {args.new}, {side[0].dbu} um in {path})")
    dbu = new[0].dbu
    say(f"new top     {args.new} ({args.top})")
    say(f"release top {args.base} ({args.top})")
    say(f"partition   {args.part} ({args.part_name})")
    failures = []

    new_places, new_part = placements(new, args.part_name)
    base_places, base_part = placements(base, args.part_name)
    say("")
    say(f"{args.part_name} placements: {len(new_places)} in the new top, {len(base_places)} in the release top")
    for place in new_places:
        say(f"  {place}")
    if new_places != base_places:
        only_new = sorted(set(new_places) - set(base_places))
        only_base = sorted(set(base_places) - set(new_places))
        failures.append(f"{args.part_name} placements differ: only in the new top {' '.join(only_new) or '(none)'}, "
                        f"only in the release top {' '.join(only_base) or '(none)'}")
    if len(new_places) != args.instances:
        failures.append(f"the new top places {args.part_name} {len(new_places)} times, not {args.instances}")

    new_cell = new[0].cell(new_part)
    new_own = new
    new_inner = (new[0], new_cell, new[2])
    store = db.DeepShapeStore()
    store.threads = args.threads
    keys = sorted(set(new[2]) | set(base[2]) | set(part[2]))
    if args.only_layers:
        wanted = set(args.only_layers)
        keys = [key for key in keys if names.get(key) in wanted or f"{key[0]}/{key[1]}" in wanted]
        if not keys:
            raise CheckError(f"--only-layers {' '.join(args.only_layers)} names no layer of the files")
    started = time.time()
    say("")
    say(f"{'layer':<22} {'gds':>7}  {'top own':<9} {'partition':<9}")
    compared = 0
    for key in keys:
        own_present = has_content(new_own, key, new_part) or has_content(base, key, base_part)
        inner_present = has_content(new_inner, key) or has_content(part, key)
        if not own_present and not inner_present:
            continue
        compared += 1
        name = names.get(key, "unnamed")
        row = []
        for present, first, second, skips, what in (
                (own_present, new_own, base, (new_part, base_part), "top's own shapes"),
                (inner_present, new_inner, part, (None, None), f"{args.part_name} shapes")):
            if not present:
                row.append("-")
                continue
            found = difference(region(first, key, store, skips[0]), region(second, key, store, skips[1]))
            row.append("equal" if found is None else "DIFFER")
            if found is not None:
                failures.append(f"{what} differ on {name} ({key[0]}/{key[1]}): {describe(found, dbu)}")
        say(f"{name:<22} {key[0]:>3}/{key[1]:<3}  {row[0]:<9} {row[1]:<9}")
    shapes_done = time.time()

    if not args.no_labels:
        chosen = {key: index for key, index in new[2].items() if key in keys}
        for what, sides, tree_a, cell_a, tree_b, cell_b in (
                ("top's own labels", ("new top", "release top"), Labels(chosen, new_part), new[1],
                 Labels({key: index for key, index in base[2].items() if key in keys}, base_part), base[1]),
                (f"{args.part_name} labels", ("new top", "partition GDS"), Labels(chosen), new_cell,
                 Labels({key: index for key, index in part[2].items() if key in keys}), part[1])):
            for key, (gone, added, example) in sorted(label_differences(tree_a, cell_a, tree_b, cell_b).items()):
                where = f"'{example[2]}' at {example[3] * dbu:.3f},{example[4] * dbu:.3f}"
                failures.append(f"{what} differ on {names.get(key, 'unnamed')} ({key[0]}/{key[1]}): "
                                f"{gone} only in the {sides[0]}, {added} only in the {sides[1]}, e.g. {where}")
    say("")
    labels = "labels not compared" if args.no_labels else f"labels in {time.time() - shapes_done:.0f} s"
    say(f"{compared} layers compared, shapes in {shapes_done - started:.0f} s, {labels}")
    return failures, compared


def main():
    parser = argparse.ArgumentParser(description="Compare a top GDS with a new partition against the released top.")
    parser.add_argument("new", help="top GDS with the new partition")
    parser.add_argument("base", help="released top GDS")
    parser.add_argument("part", help="the new partition's own GDS")
    parser.add_argument("--top", default="sdf_top")
    parser.add_argument("--part-name", default="sdf_part")
    parser.add_argument("--instances", type=int, default=4)
    parser.add_argument("--only-layers", nargs="+", help="compare these layers alone (name or layer/datatype)")
    parser.add_argument("--no-labels", action="store_true")
    pdk_root = os.environ.get("PDK_ROOT")
    parser.add_argument("--layers", default=os.path.join(pdk_root, KIT_LAYERS) if pdk_root else None,
                        help="KLayout layer properties of the kit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    args = parser.parse_args()

    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        if os.path.exists(args.report):
            os.remove(args.report)
    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    start = time.time()
    compared = 0
    try:
        failures, compared = run(args, say)
    except CheckError as error:
        failures = [str(error)]
    except Exception as error:
        failures = [f"{type(error).__name__}: {error}"]
    say(f"run time {time.time() - start:.0f} s")
    for failure in failures:
        say(f"FAIL: {failure}")
    if not failures:
        say(f"PASS: top's own shapes, {args.part_name} shapes and placements equal on {compared} layers")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
