# ==============================================================================
# mask_list.py : the mask layers in which two GDS files of a level differ
# ==============================================================================
"""$PYTHON_EXE scripts/mask_list.py --old OLD.gds --new NEW.gds --map LAYERMAP
       --allow NAME [NAME ...] [--name LEVEL]

Compares the flattened top cells of two GDS files layer by layer
(layer/datatype) and lists every layer whose geometry or texts differ, with
the polygons removed (in OLD, not in NEW) and added (in NEW, not in OLD) by a
geometric XOR, their areas, and the texts removed and added. Fails unless
every differing layer is named in --allow.

Layer names come from the kit's layer map, read where it lies: a stream
layer map (lines 'NAME PURPOSE LAYER DATATYPE', as the kit's
asap7_TechLib.layermap) or a KLayout .lyp. A layer of purpose 'drawing' is
named NAME (M1, V1), any other NAME.PURPOSE (M1.pin, M1.label); a layer
that the map does not name is 'L/D (not in the map)' and never allowed.
--allow takes these names, or L/D numbers; a name that the map does not know
is an error.

Exact and fast: each layer is first compared by the hierarchy. A digest of
a cell on a layer covers its own shapes on the layer and, for each child
cell with content on the layer, the child's digest and the placements of
its instances. Where the top cells' digests are equal the flattened layers
are equal. Elsewhere the places that can differ are found by walking both
hierarchies (shapes and instances present in one file only, and the places
of child cells whose own content differs); the flattened shapes of both
files are cut to those places and XORed there, and the texts compared as
multisets, in tiles of 25 um. Polygons are counted per tile, so a polygon
that crosses a tile's edge counts in each tile; areas are exact. A layer
whose hierarchy differs but whose XOR and texts are empty is reported as
equal geometry.

Prints a table of the differing layers and 'MEASURE mask_list_LEVEL N
layers 0 PASS|FAIL', N the number of differing layers outside --allow; exits
1 on FAIL and on anything it cannot read (a missing file, no single top
cell, different database units, an unknown --allow name)."""

import argparse
import hashlib
import os
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db


class MaskError(Exception):
    pass


# ------------------------------------------------------------------------------
# Layer map
# ------------------------------------------------------------------------------
def read_map(path):
    """{(layer, datatype): name}"""
    names = {}
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".lyp"):
        for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
            name = re.search(r"<name>(.*?)</name>", block, re.S)
            source = re.search(r"<source>\s*(\d+)/(\d+)", block)
            if not name or not source or not name.group(1).strip():
                continue
            words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1)).split()
            words = [w for w in words if w != "-" and not re.match(r"^\d+/\d+$", w)]
            if words:
                names[(int(source.group(1)), int(source.group(2)))] = canonical(words[0], words[1] if len(words) > 1 else "drawing")
    else:
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 4 and not words[0].startswith("#") and words[2].isdigit() and words[3].isdigit():
                names[(int(words[2]), int(words[3]))] = canonical(words[0], words[1])
    if not names:
        raise MaskError(f"no layer read from the map {path}")
    return names


def canonical(name, purpose):
    return name if purpose.lower() == "drawing" else f"{name}.{purpose.lower()}"


def layer_name(names, key):
    return names.get(key, f"{key[0]}/{key[1]} (not in the map)")


def allowed_keys(names, tokens):
    by_name = {name.lower(): key for key, name in names.items()}
    keys = set()
    for token in tokens:
        number = re.match(r"^(\d+)/(\d+)$", token)
        if number:
            keys.add((int(number.group(1)), int(number.group(2))))
        elif token.lower() in by_name:
            keys.add(by_name[token.lower()])
        else:
            raise MaskError(f"--allow {token}: no such layer in the map")
    return keys


# ------------------------------------------------------------------------------
# Hierarchical digests
# ------------------------------------------------------------------------------
def shape_text(shape):
    """A shape's geometry as text, without its properties"""
    return str(shape).split(" props=")[0]


def placement(instance):
    """An instance's placement as text (array included), without the cell"""
    array = instance.cell_inst
    trans = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if array.is_regular_array():
        return f"{trans} a={array.a} b={array.b} na={array.na} nb={array.nb}"
    return trans


class Side:
    """One file: its layout, top cell, layer indexes and digests"""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise MaskError(f"no file {path}")
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise MaskError(f"{path}: {len(tops)} top cells")
        self.top = tops[0]
        self.index = {}
        for li in self.layout.layer_indexes():
            info = self.layout.get_info(li)
            self.index[(info.layer, info.datatype)] = li
        # {cell: {child name: [(placement, instance)]}}, each list sorted, and
        # {cell: {child name: digest of its placements}}
        self.children = {}
        self.placements = {}
        for cell in self.layout.each_cell():
            groups = defaultdict(list)
            for instance in cell.each_inst():
                groups[self.layout.cell(instance.cell_index).name].append((placement(instance), instance))
            for group in groups.values():
                group.sort(key=lambda item: item[0])
            self.children[cell.cell_index()] = dict(groups)
            self.placements[cell.cell_index()] = {
                child: hashlib.sha256("\n".join(p for p, _ in group).encode()).hexdigest()
                for child, group in groups.items()}
        self.digests = {}
        self.shapes = {}

    def cell(self, name):
        return self.layout.cell(name)

    def layer(self, key):
        return self.index.get(key)

    def own(self, cell, key):
        li = self.layer(key)
        if cell is None or li is None:
            return []
        memo = (cell.cell_index(), key)
        if memo not in self.shapes:
            self.shapes[memo] = sorted(shape_text(shape) for shape in cell.shapes(li).each())
        return self.shapes[memo]

    def digest(self, cell, key):
        """sha256 of CELL's content on layer KEY, or None when it has none"""
        memo = (cell.cell_index(), key)
        if memo in self.digests:
            return self.digests[memo]
        own = self.own(cell, key)
        parts = []
        for child_name in sorted(self.children[cell.cell_index()]):
            child = self.digest(self.cell(child_name), key)
            if child is not None:
                parts.append(f"{child_name} {child} {self.placements[cell.cell_index()][child_name]}")
        if not own and not parts:
            result = None
        else:
            result = hashlib.sha256(("\n".join(own) + "\n--\n" + "\n".join(parts)).encode()).hexdigest()
        self.digests[memo] = result
        return result


# ------------------------------------------------------------------------------
# Where two hierarchies can differ on a layer: a region in the old file's
# database units, in the coordinates of the cell
# ------------------------------------------------------------------------------
def places(old, new, name, key, memo):
    if (name, key) in memo:
        return memo[(name, key)]
    cell_old, cell_new = old.cell(name), new.cell(name)
    region = db.Region()

    # Own shapes in one file only
    shapes_old = Counter(old.own(cell_old, key)) if cell_old else Counter()
    shapes_new = Counter(new.own(cell_new, key)) if cell_new else Counter()
    for side, cell, only in ((old, cell_old, shapes_old - shapes_new), (new, cell_new, shapes_new - shapes_old)):
        if only and cell is not None:
            for shape in cell.shapes(side.layer(key)).each():
                if shape_text(shape) in only:
                    region.insert(shape.bbox().enlarged(1, 1))

    # Instances: placements in one file only, and the places of a child whose
    # content differs under each placement both files share
    groups_old = old.children[cell_old.cell_index()] if cell_old else {}
    groups_new = new.children[cell_new.cell_index()] if cell_new else {}
    for child_name in sorted(set(groups_old) | set(groups_new)):
        child_old, child_new = old.cell(child_name), new.cell(child_name)
        digest_old = old.digest(child_old, key) if child_old else None
        digest_new = new.digest(child_new, key) if child_new else None
        if digest_old is None and digest_new is None:
            continue
        list_old = groups_old.get(child_name, [])
        list_new = groups_new.get(child_name, [])
        count_old = Counter(p for p, _ in list_old)
        count_new = Counter(p for p, _ in list_new)
        common = count_old & count_new
        for side, items, child, only in ((old, list_old, child_old, count_old - count_new),
                                         (new, list_new, child_new, count_new - count_old)):
            li = side.layer(key)
            if not only or li is None or child is None or side.digest(child, key) is None:
                continue
            left = Counter(only)
            for text, instance in items:
                if left[text] > 0:
                    left[text] -= 1
                    region.insert(instance.cell_inst.bbox_per_layer(side.layout, li).enlarged(1, 1))
        if common and digest_old != digest_new:
            inner = places(old, new, child_name, key, memo)
            if not inner.is_empty():
                left = Counter(common)
                for text, instance in list_old:
                    if left[text] > 0:
                        left[text] -= 1
                        for trans in instance.cell_inst.each_cplx_trans():
                            region += inner.transformed(trans)
    region.merge()
    memo[(name, key)] = region
    return region


# ------------------------------------------------------------------------------
# Flat comparison inside the places, tile by tile
# ------------------------------------------------------------------------------
TILE_UM = 25.0


def flat(side, key, window):
    """The flattened shapes of SIDE on layer KEY cut to WINDOW, and its texts inside it"""
    li = side.layer(key)
    if li is None:
        return db.Region(), Counter()
    box = window.bbox()
    shapes = db.Region(side.top.begin_shapes_rec_touching(li, box)) & window
    texts = Counter()
    for text in db.Texts(side.top.begin_shapes_rec_touching(li, box)).interacting(window).each():
        texts[(text.string, text.x, text.y)] += 1
    return shapes, texts


def compare_layer(old, new, key, memo):
    region = places(old, new, old.top.name, key, memo)
    result = {"removed": 0, "removed_area": 0, "added": 0, "added_area": 0, "texts_removed": 0, "texts_added": 0}
    if region.is_empty():
        return result
    # Tiles of TILE_UM over the places, so that a few shapes or a whole
    # layer both take a bounded number of flat operations
    tile = int(round(TILE_UM / old.layout.dbu))
    frame = region.bbox()
    for x in range(frame.left, frame.right, tile):
        for y in range(frame.bottom, frame.top, tile):
            window = region & db.Region(db.Box(x, y, min(x + tile, frame.right), min(y + tile, frame.top)))
            if window.is_empty():
                continue
            shapes_old, texts_old = flat(old, key, window)
            shapes_new, texts_new = flat(new, key, window)
            removed = shapes_old - shapes_new
            added = shapes_new - shapes_old
            result["removed"] += removed.count()
            result["removed_area"] += removed.area()
            result["added"] += added.count()
            result["added_area"] += added.area()
            result["texts_removed"] += sum((texts_old - texts_new).values())
            result["texts_added"] += sum((texts_new - texts_old).values())
    return result


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--allow", nargs="+", required=True)
    parser.add_argument("--name", default="level")
    args = parser.parse_args()
    name = f"mask_list_{args.name}"
    start = time.time()

    try:
        names = read_map(args.map)
        allowed = allowed_keys(names, args.allow)
        old, new = Side(args.old), Side(args.new)
        if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
            raise MaskError(f"database units differ: {old.layout.dbu} and {new.layout.dbu} um")
        if old.top.name != new.top.name:
            raise MaskError(f"top cells differ: {old.top.name} and {new.top.name}")
        keys = sorted(set(old.index) | set(new.index))
        memo, rows, hierarchy_only = {}, [], []
        for key in keys:
            digest_old = old.digest(old.top, key) if old.layer(key) is not None else None
            digest_new = new.digest(new.top, key) if new.layer(key) is not None else None
            if digest_old == digest_new:
                continue
            result = compare_layer(old, new, key, memo)
            if result["removed"] or result["added"] or result["texts_removed"] or result["texts_added"]:
                rows.append((key, result))
            else:
                hierarchy_only.append(key)
    except (OSError, RuntimeError, MaskError) as error:
        print(f"MEASURE {name} - layers 0 FAIL ({error})")
        return 1

    dbu = old.layout.dbu
    print("# Generated by scripts/mask_list.py; do not edit.")
    print(f"INFO {args.old} against {args.new}: top cell {old.top.name}, {len(keys)} layers compared, "
          f"{len(rows)} differ, map {args.map}")
    print(f"INFO allowed: {' '.join(sorted(layer_name(names, k) for k in allowed))}")
    for key in hierarchy_only:
        print(f"INFO {key[0]}/{key[1]} {layer_name(names, key)}: hierarchy differs, geometry and texts equal")
    header = f"{'layer':>8}  {'name':<24} {'removed':>8} {'um2':>10} {'added':>8} {'um2':>10} {'texts -/+':>10}  allowed"
    print(header)
    print("-" * len(header))
    outside = []
    for key, result in rows:
        ok = key in allowed
        if not ok:
            outside.append(layer_name(names, key))
        print(f"{key[0]:>5}/{key[1]:<3} {layer_name(names, key):<24} {result['removed']:>8} "
              f"{result['removed_area'] * dbu * dbu:>10.4f} {result['added']:>8} {result['added_area'] * dbu * dbu:>10.4f} "
              f"{result['texts_removed']:>4}/{result['texts_added']:<5}  {'yes' if ok else 'NO'}")
    if not rows:
        print("(no layer differs)")
    print(f"INFO differing layers: {' '.join(layer_name(names, k) for k, _ in rows) or 'none'}; "
          f"outside the allowed list: {' '.join(outside) or 'none'}; {time.time() - start:.1f} s")
    verdict = "PASS" if not outside else "FAIL"
    print(f"MEASURE {name} {len(outside)} layers 0 {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
