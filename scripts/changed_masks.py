#!/usr/bin/env python3
# Layers that differ between two GDS files of one top cell, as the viewer's XOR sees them

import argparse
import collections
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_ECO_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"]
KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
MERGE_LIMIT = 200000


class CheckError(Exception):
    pass


def kit_layer_names(path):
    if not path or not os.path.isfile(path):
        raise CheckError(f"layer properties {path or '(PDK_ROOT unset)'} are missing")
    names = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name = node.findtext("name")
        layer, _, datatype = (node.findtext("source") or "").split("@")[0].partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name
    if not names:
        raise CheckError(f"no named layers in {path}")
    return names


def load(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def is_allowed(name, allow):
    return name in allow or name.split(".")[0] in allow


# Shapes
#
# The XOR runs in deep mode, so that it follows the hierarchy. A flat XOR of the release top
# took about eight minutes on Metal1 alone, because the SRAM arrays flatten to millions of shapes.
# Its result comes in pieces cut at cell boundaries, so a small result is merged flat to count
# polygons as the viewer does, and a larger one is counted in pieces.

def compare_shapes(base, eco, key, store):
    regions = []
    for _, top, layers in (base, eco):
        index = layers.get(key)
        regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    unit = "piece"
    if difference.count() <= MERGE_LIMIT:
        difference = difference.flatten().merged()
        unit = "polygon"
    return difference.count(), unit, difference.area(), difference.bbox()


def has_content(side, key):
    _, top, layers = side
    index = layers.get(key)
    return index is not None and not top.begin_shapes_rec(index).at_end()


# Labels
#
# Millions of labels in the flat top come from a few thousand in its cells, so labels are
# compared cell by cell and flattened only below cells whose labels or placements differ.

class LabelTree:
    def __init__(self, layers):
        self.layers = [(index, key) for key, index in sorted(layers.items())]
        self.signatures = {}

    def local(self, cell, trans=None):
        labels = []
        for index, (layer, datatype) in self.layers:
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                text = shape.text if trans is None else shape.text.transformed(trans)
                labels.append((layer, datatype, text.string, text.x, text.y))
        return labels

    def flat(self, cell, trans):
        labels = []
        for index, (layer, datatype) in self.layers:
            shapes = cell.begin_shapes_rec(index)
            shapes.shape_flags = db.Shapes.STexts
            while not shapes.at_end():
                text = shapes.shape().text.transformed(trans * shapes.trans())
                labels.append((layer, datatype, text.string, text.x, text.y))
                shapes.next()
        return labels

    # A cell with no label anywhere below it has no signature, so its placements drop out.
    def signature(self, cell):
        index = cell.cell_index()
        if index not in self.signatures:
            children = sorted((sign, place) for _, sign, place in self.placements(cell))
            labels = sorted(self.local(cell))
            if labels or children:
                self.signatures[index] = hashlib.sha1(repr((labels, children)).encode()).hexdigest()
            else:
                self.signatures[index] = None
        return self.signatures[index]

    def placements(self, cell):
        for inst in cell.each_inst():
            sign = self.signature(inst.cell)
            if sign is None:
                continue
            array = (inst.na, inst.nb, str(inst.a), str(inst.b)) if inst.is_regular_array() else ()
            yield inst, sign, (str(inst.cplx_trans), array)


def label_changes(tree_a, cell_a, tree_b, cell_b, trans, only_a, only_b):
    if tree_a.signature(cell_a) == tree_b.signature(cell_b):
        return
    local_a = collections.Counter(tree_a.local(cell_a, trans))
    local_b = collections.Counter(tree_b.local(cell_b, trans))
    only_a.update(local_a - local_b)
    only_b.update(local_b - local_a)

    groups = collections.defaultdict(lambda: ([], []))
    for side, tree, cell in ((0, tree_a, cell_a), (1, tree_b, cell_b)):
        for inst, sign, place in tree.placements(cell):
            groups[(sign, place)][side].append(inst)
    pending = collections.defaultdict(lambda: ([], []))
    for (sign, place), (insts_a, insts_b) in groups.items():
        common = min(len(insts_a), len(insts_b))
        for side, insts in enumerate((insts_a[common:], insts_b[common:])):
            for inst in insts:
                pending[(inst.cell.name, place)][side].append(inst)

    # Same child name and placement on both sides: descend instead of flattening it whole
    for insts_a, insts_b in pending.values():
        while insts_a and insts_b:
            inst_a, inst_b = insts_a.pop(), insts_b.pop()
            for element in inst_a.cell_inst.each_cplx_trans():
                label_changes(tree_a, inst_a.cell, tree_b, inst_b.cell, trans * element, only_a, only_b)
        for tree, insts, out in ((tree_a, insts_a, only_a), (tree_b, insts_b, only_b)):
            for inst in insts:
                for element in inst.cell_inst.each_cplx_trans():
                    out.update(tree.flat(inst.cell, trans * element))


def present(label, layout, top, layers):
    layer, datatype, string, x, y = label
    index = layers.get((layer, datatype))
    if index is None:
        return False
    shapes = top.begin_shapes_rec_touching(index, db.Box(x - 1, y - 1, x + 1, y + 1))
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        if text.string == string and text.x == x and text.y == y:
            return True
        shapes.next()
    return False


def compare_labels(base, eco):
    only_base, only_eco = collections.Counter(), collections.Counter()
    label_changes(LabelTree(base[2]), base[1], LabelTree(eco[2]), eco[1],
                  db.ICplxTrans(), only_base, only_eco)
    gone, added = only_base - only_eco, only_eco - only_base

    # Labels are compared as sets, so a duplicate of a label that is still there is no change.
    changes = collections.defaultdict(lambda: [0, 0, None])
    for side, labels, other in ((0, gone, eco), (1, added, base)):
        for label in labels:
            if present(label, *other):
                continue
            entry = changes[label[:2]]
            entry[side] += 1
            entry[2] = entry[2] or label
    return changes


def run(args, say):
    names = kit_layer_names(args.layers)
    unknown = [name for name in args.allow if not any(is_allowed(known, [name]) for known in names.values())]
    if unknown:
        raise CheckError(f"--allow names no kit layer: {' '.join(unknown)}")
    base = load(args.base, args.top)
    eco = load(args.eco, args.top)
    if abs(base[0].dbu - eco[0].dbu) > 1e-12:
        raise CheckError(f"database units differ ({base[0].dbu} against {eco[0].dbu} um)")
    dbu = base[0].dbu
    loaded = time.time()
    say(f"base {args.base} ({base[1].name})")
    say(f"eco  {args.eco} ({eco[1].name})")
    say(f"allowed {' '.join(args.allow)}")

    store = db.DeepShapeStore()
    store.threads = args.threads
    failures = []
    changed = []
    rows = []
    keys = sorted(key for key in set(base[2]) | set(eco[2]) if has_content(base, key) or has_content(eco, key))
    if not keys:
        raise CheckError("neither top cell holds a shape")
    for key in keys:
        if key not in names:
            failures.append(f"layer {key[0]}/{key[1]} has no name in {args.layers}")
        count, unit, area, box = compare_shapes(base, eco, key, store)
        if count:
            plural = "s" if count > 1 else ""
            rows.append((key, "shapes", f"{count} {unit}{plural}, {area * dbu * dbu:.4f} um2", box.to_dtype(dbu)))

    shapes_done = time.time()
    for key, (gone, added, example) in sorted(compare_labels(base, eco).items()):
        where = f"'{example[2]}' at {example[3] * dbu:.3f},{example[4] * dbu:.3f}"
        rows.append((key, "labels", f"{gone} only in base, {added} only in eco, e.g. {where}", None))

    if rows:
        say("")
        say(f"{'layer':<22} {'gds':>7}  {'kind':<6} difference")
    for key, kind, detail, box in rows:
        name = names.get(key, "unnamed")
        within = f" within {box}" if box else ""
        say(f"{name:<22} {key[0]:>3}/{key[1]:<3}  {kind:<6} {detail}{within}")
        if name not in changed:
            changed.append(name)
        if key in names and not is_allowed(name, args.allow):
            failures.append(f"{name} ({key[0]}/{key[1]}) differs and is not an allowed layer")
    say("")
    say(f"{len(keys)} layers compared, shapes in {shapes_done - loaded:.0f} s, labels in {time.time() - shapes_done:.0f} s")
    return failures, changed


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--top", help="top cell, by default the one top cell of each file")
    parser.add_argument("--allow", nargs="*", default=METAL_ECO_LAYERS,
                        help="layers that may differ, a bare name (Metal2) covering every purpose")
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
    try:
        failures, changed = run(args, say)
    except CheckError as error:
        failures, changed = [str(error)], []
    except Exception as error:
        failures, changed = [f"{type(error).__name__}: {error}"], []
    say(f"run time {time.time() - start:.0f} s")
    for failure in failures:
        say(f"FAIL: {failure}")
    if not failures:
        say(f"PASS: changed layers {' '.join(changed)}" if changed else "PASS: no layer changed")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
