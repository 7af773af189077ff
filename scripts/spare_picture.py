# ==============================================================================
# spare_picture.py : routed picture of a level with its spare cells marked
# ==============================================================================
"""$PYTHON_EXE scripts/spare_picture.py --level bank|top --def FINAL.def --gds LEVEL.gds
       --lef CELLS.lef ... --png OUT.png [--resolution UM] [--title TEXT]

Draws the level's GDS (routing layers M2 to M9 in muted colours, the die
outline, macros and hardened blocks as outlines with their instance names)
and marks every spare cell of the level's own DEF: an unused spare as a
filled box in one colour, a used one in another with a ring around it, each
cluster in a frame, and the number of each cluster that holds a used spare.
A legend under the die gives the colours and the counts. Use follows the rule
of scripts/spare_map.tcl, read from the DEF's NETS as scripts/spare_reach.py
reads it (an input off the cluster's tie net, or an output with a load). At
the top, the marks are the spine's spares; each bank's spares are in the
bank's own picture.

Prints 'INFO used SPARE' for each used spare, 'INFO wrote PNG: ...' and exits
0; exits 1 with a FAIL line on anything it cannot read or draw."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

import spare_reach

DESIGNS = spare_reach.DESIGNS

# Muted routing colours, so that the marks stand out
ROUTING = [
    ("M2", 20, "#1f3b57"), ("M3", 30, "#4a2233"), ("M4", 40, "#23452a"), ("M5", 50, "#4a4a1f"),
    ("M6", 60, "#3a2d55"), ("M7", 70, "#55391f"), ("M8", 80, "#3a3a3a"), ("M9", 90, "#303f3f"),
]
UNUSED_COLOUR  = "#00e0ff"
USED_COLOUR    = "#ff2060"
FRAME_COLOUR   = "#f0f0f0"
OUTLINE_COLOUR = "#9a9a9a"
TEXT_COLOUR    = "#ffffff"

# Marker layers, above any layer of the kit's map
LAYER_FRAME, LAYER_UNUSED, LAYER_USED, LAYER_RING, LAYER_OUTLINE, LAYER_TEXT, LAYER_USED_TEXT = \
    (1000, 1001, 1002, 1003, 1004, 1005, 1006)


class PictureError(Exception):
    pass


# ------------------------------------------------------------------------------
# The level: die, spares with their boxes and use, outlined blocks
# ------------------------------------------------------------------------------
def box_of(component, sizes, units):
    if component.status not in ("PLACED", "FIXED", "COVER"):
        raise PictureError(f"{component.name} is not placed")
    if component.master not in sizes:
        raise PictureError(f"no LEF size of {component.master} ({component.name})")
    width, height = sizes[component.master]
    if component.orient in spare_reach.SWAPPED:
        width, height = height, width
    x, y = component.x / units, component.y / units
    return db.DBox(x, y, x + width, y + height)


def die_area(lines, units, path):
    for line in lines:
        tokens = line.split()
        if tokens[:1] == ["DIEAREA"]:
            numbers = [int(t) for t in tokens if t.lstrip("-").isdigit()]
            if len(numbers) != 4:
                raise PictureError(f"{path}: DIEAREA is not one rectangle: {line.strip()}")
            return db.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
    raise PictureError(f"{path}: no DIEAREA")


def read_level(args):
    directions = {}
    sizes = spare_reach.read_sizes(args.lef, directions)
    design, units, components, lines = spare_reach.read_def(args.def_path)
    if design != DESIGNS[args.level]:
        raise PictureError(f"{args.def_path} is of {design}, not {DESIGNS[args.level]}")
    uses = spare_reach.spare_use(components, spare_reach.read_nets(lines, args.def_path), directions)
    spares, blocks = [], []
    for component in components:
        match = spare_reach.SPARE.match(component.name)
        if match:
            spares.append((component.name, match.group(1), box_of(component, sizes, units)))
        elif component.master.startswith(("fakeram", "fakeregfile", "dbp_bank")):
            blocks.append((component.name, box_of(component, sizes, units)))
    if not spares:
        raise PictureError(f"{args.def_path}: no spare")
    return die_area(lines, units, args.def_path), spares, uses, blocks


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
def text_region(text, height, origin, dbu):
    """Text as polygons, HEIGHT um high, its lower left at ORIGIN (um)"""
    generator = db.TextGenerator.default_generator()
    sample = generator.text("A", dbu, 1.0).bbox().height() * dbu
    region = generator.text(text, dbu, height / sample)
    return region.moved(db.Point(int(round(origin.x / dbu)), int(round(origin.y / dbu))))


def layer_node(source, colour, fill=True, width=1):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = width
    return node


def draw(args, die, spares, uses, blocks):
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")   # the macros' empty cells: outlined from the DEF instead
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cells()
    if len(top) != 1 or top[0].name != DESIGNS[args.level]:
        raise PictureError(f"{args.gds}: top cell {[c.name for c in top]}, not {DESIGNS[args.level]}")
    top = top[0]
    dbu = layout.dbu

    def shapes(number):
        return top.shapes(layout.layer(number, 0))

    # Spares, clusters, used rings and cluster numbers
    clusters = {}
    for name, cluster, box in spares:
        shapes(LAYER_USED if name in uses else LAYER_UNUSED).insert(box)
        if name in uses:
            shapes(LAYER_RING).insert(box.enlarged(1.2, 1.2))
        clusters.setdefault(cluster, []).append((name, box))
    label = max(1.0, die.height() / 90.0)
    for cluster, members in sorted(clusters.items()):
        frame = db.DBox()
        for _, box in members:
            frame += box
        shapes(LAYER_FRAME).insert(frame.enlarged(0.6, 0.6))
        if any(name in uses for name, _ in members):
            # The cluster's number right of it, or left where the die ends
            text = text_region(f"c{cluster}", label, db.DPoint(frame.right + 1.6, frame.bottom), dbu)
            if text.bbox().right * dbu > die.right:
                width = text.bbox().width() * dbu
                text = text_region(f"c{cluster}", label, db.DPoint(frame.left - 1.6 - width, frame.bottom), dbu)
            shapes(LAYER_USED_TEXT).insert(text)

    # Macros and blocks
    for name, box in blocks:
        shapes(LAYER_OUTLINE).insert(box)
        shapes(LAYER_TEXT).insert(text_region(name, label, db.DPoint(box.left + 1.0, box.top - 1.0 - label), dbu))
    shapes(LAYER_OUTLINE).insert(die)

    # Legend under the die
    used = sum(1 for name, _, _ in spares if name in uses)
    row = label * 1.8
    left = die.left + 1.0
    y = die.bottom - 2.0 * row
    swatch = db.DBox(left, y, left + label, y + label)
    shapes(LAYER_UNUSED).insert(swatch)
    shapes(LAYER_TEXT).insert(text_region(f"unused spare ({len(spares) - used})", label,
                                          db.DPoint(left + 2 * label, y), dbu))
    y -= row
    swatch = db.DBox(left, y, left + label, y + label)
    shapes(LAYER_USED).insert(swatch)
    shapes(LAYER_RING).insert(swatch.enlarged(0.4 * label, 0.4 * label))
    shapes(LAYER_TEXT).insert(text_region(f"used spare ({used}), cNN its cluster", label,
                                          db.DPoint(left + 2 * label, y), dbu))
    y -= row
    shapes(LAYER_FRAME).insert(db.DBox(left, y, left + label, y + label))
    shapes(LAYER_TEXT).insert(text_region(f"spare cluster ({len(clusters)})", label,
                                          db.DPoint(left + 2 * label, y), dbu))
    y -= row
    title = args.title or f"{DESIGNS[args.level]}: spares from {os.path.basename(args.def_path)}"
    shapes(LAYER_TEXT).insert(text_region(title, label, db.DPoint(left, y), dbu))
    y -= row
    shapes(LAYER_TEXT).insert(text_region("generated by scripts/spare_picture.py", 0.7 * label, db.DPoint(left, y), dbu))
    bottom = y - label

    # Layers: routing dim, then outlines and marks on top
    view.clear_layers()
    for name, number, colour in ROUTING:
        if args.level == "bank" and number > 60:
            continue
        view.insert_layer(view.end_layers(), layer_node(f"{number}/0@1", colour))
    view.insert_layer(view.end_layers(), layer_node(f"{LAYER_OUTLINE}/0@1", OUTLINE_COLOUR, fill=False, width=2))
    view.insert_layer(view.end_layers(), layer_node(f"{LAYER_FRAME}/0@1", FRAME_COLOUR, fill=False, width=1))
    view.insert_layer(view.end_layers(), layer_node(f"{LAYER_UNUSED}/0@1", UNUSED_COLOUR))
    view.insert_layer(view.end_layers(), layer_node(f"{LAYER_USED}/0@1", USED_COLOUR))
    view.insert_layer(view.end_layers(), layer_node(f"{LAYER_RING}/0@1", USED_COLOUR, fill=False, width=3))
    view.insert_layer(view.end_layers(), layer_node(f"{LAYER_TEXT}/0@1", TEXT_COLOUR))
    view.insert_layer(view.end_layers(), layer_node(f"{LAYER_USED_TEXT}/0@1", USED_COLOUR))
    view.max_hier()

    target = db.DBox(die.left - 1.0, bottom, die.right + 1.0, die.top + 1.0)
    width = int(round(target.width() / args.resolution))
    height = int(round(target.height() / args.resolution))
    view.save_image_with_options(args.png, width, height, 0, 1, 0, target, False)
    if not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
        raise PictureError(f"no picture written to {args.png}")
    return width, height, used, len(clusters)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(DESIGNS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--resolution", type=float, default=0.1, help="um a pixel")
    parser.add_argument("--title")
    args = parser.parse_args()
    try:
        if not os.path.isfile(args.gds):
            raise PictureError(f"no file {args.gds}")
        die, spares, uses, blocks = read_level(args)
        for name in sorted(uses):
            print(f"INFO used {name}: {'; '.join(uses[name])}")
        if os.path.exists(args.png):
            os.remove(args.png)
        width, height, used, clusters = draw(args, die, spares, uses, blocks)
    except (OSError, ValueError, RuntimeError, spare_reach.ReadError, PictureError) as error:
        print(f"FAIL spare_picture: {error}")
        return 1
    print(f"INFO wrote {args.png}: {width} x {height} pixels at {args.resolution:g} um, "
          f"{len(spares)} spares in {clusters} clusters, {used} used, {len(spares) - used} unused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
