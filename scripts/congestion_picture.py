# ==============================================================================
# congestion_picture.py : placed picture of a level with its congested gcells
# ==============================================================================
"""$PYTHON_EXE scripts/congestion_picture.py --def PLACED.def --lef LEF ...
       --report CONGESTION.rpt [--report-after AFTER.rpt] --title TEXT
       --png OUT.png [--resolution UM]

Draws the die outline, the macros as outlines with their instance names, the
standard cells as filled boxes in a muted colour (placement density), and
every gcell of the global router's congestion report as a filled box in a
strong colour, ringed so that a lone gcell shows at the picture's size; the
gcells of the after-repair report, when given, in a second colour. A legend
under the die gives the colours, the counts and the title. Macros are the
components whose master has CLASS BLOCK in the LEFs; every other component
is drawn as a cell. A gcell is counted once, however many violations name
its bbox.

Refuses bad input: it exits 1 with a FAIL line, and writes no picture, on a
missing file, a DEF that spare_reach.read_def does not read (no DIEAREA, a
count off its header, a file cut short), a component unplaced or without a
LEF size, a DEF with no macro, a report line that is none of the four kinds
of a violation (type, srcs, comment, bbox) or out of their order, a
violation without its bbox or comment, a gcell outside the die, and a
non-empty report in which no bbox is found. An empty report is read as no
congested gcell.

Prints 'INFO wrote PNG: N gcells before, M after' and exits 0."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

import spare_reach

CELL_COLOUR    = "#34506a"
MACRO_COLOUR   = "#d0d0d0"
DIE_COLOUR     = "#8a8a8a"
BEFORE_COLOUR  = "#ff2060"
AFTER_COLOUR   = "#ffd000"
TEXT_COLOUR    = "#ffffff"

# Marker layers of the picture's own layout
LAYER_CELL, LAYER_DIE, LAYER_MACRO, LAYER_BEFORE, LAYER_BEFORE_RING, LAYER_AFTER, LAYER_AFTER_RING, LAYER_TEXT = \
    (1, 2, 3, 4, 5, 6, 7, 8)

RING = 1.2   # um around each congested gcell

NUMBER    = r"(-?\d+(?:\.\d+)?)"
TYPE_LINE = re.compile(r"^violation type: (\S.*)$")
SRCS_LINE = re.compile(r"^srcs:(\s+\S+)*$")
COMMENT   = re.compile(r"^comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BBOX_LINE = re.compile(rf"^bbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer (\S+)$")


class PictureError(Exception):
    pass


# ------------------------------------------------------------------------------
# The congestion report: one bbox for each violation
# ------------------------------------------------------------------------------
def read_report(path, die):
    """[(type, capacity, usage, DBox)]; an empty report is an empty list"""
    if not os.path.isfile(path):
        raise PictureError(f"no file {path}")
    with open(path) as handle:
        lines = handle.readlines()
    violations, current = [], None

    def close(number):
        if current is None:
            return
        if current["box"] is None or current["capacity"] is None:
            raise PictureError(f"{path}:{number}: violation of line {current['line']} without its "
                               f"{'bbox' if current['box'] is None else 'comment'}")
        violations.append((current["type"], current["capacity"], current["usage"], current["box"]))

    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        match = TYPE_LINE.match(text)
        if match:
            close(number)
            current = {"line": number, "type": match.group(1), "capacity": None, "usage": None, "box": None}
            continue
        if current is None:
            raise PictureError(f"{path}:{number}: line before the first violation type: {text}")
        if SRCS_LINE.match(text):
            continue
        match = COMMENT.match(text)
        if match:
            current["capacity"], current["usage"] = int(match.group(1)), int(match.group(2))
            continue
        match = BBOX_LINE.match(text)
        if match and current["box"] is None:
            left, bottom, right, top = (float(match.group(i)) for i in range(1, 5))
            box = db.DBox(left, bottom, right, top)
            if box.empty() or box.width() <= 0 or box.height() <= 0 or not box.inside(die.enlarged(0.01, 0.01)):
                raise PictureError(f"{path}:{number}: gcell outside the die {die}: {text}")
            current["box"] = box
            continue
        raise PictureError(f"{path}:{number}: unparsed report line: {text}")
    close(len(lines))
    if lines and any(line.strip() for line in lines) and not violations:
        raise PictureError(f"{path}: no bbox in a non-empty report")
    return violations


def gcells(violations):
    """The distinct gcell boxes, in the report's order"""
    seen = []
    for _, _, _, box in violations:
        if box not in seen:
            seen.append(box)
    return seen


# ------------------------------------------------------------------------------
# The placement: die, macros and cells
# ------------------------------------------------------------------------------
def read_blocks(paths):
    """Masters of CLASS BLOCK in the LEFs"""
    blocks, macro = set(), None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) >= 2:
                    macro = words[1]
                elif words[:2] == ["CLASS", "BLOCK"] and macro is not None:
                    blocks.add(macro)
    return blocks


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


def read_placement(args):
    for path in [args.def_path] + args.lef:
        if not os.path.isfile(path):
            raise PictureError(f"no file {path}")
    sizes = spare_reach.read_sizes(args.lef)
    blocks = read_blocks(args.lef)
    design, units, components, lines = spare_reach.read_def(args.def_path)
    macros, cells = [], []
    for component in components:
        box = box_of(component, sizes, units)
        if component.master in blocks:
            macros.append((component.name, box))
        else:
            cells.append(box)
    if not macros:
        raise PictureError(f"{args.def_path}: no macro (no component of a CLASS BLOCK master in the LEFs)")
    return design, die_area(lines, units, args.def_path), macros, cells


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
def text_region(text, height, dbu):
    """Text as polygons, HEIGHT um high, its lower left at the origin"""
    generator = db.TextGenerator.default_generator()
    sample = generator.text("A", dbu, 1.0).bbox().height() * dbu
    return generator.text(text, dbu, height / sample)


def placed(region, left, top, dbu):
    """REGION moved so that its upper left corner lies at LEFT, TOP (um)"""
    box = region.bbox()
    return region.moved(db.Point(int(round(left / dbu)) - box.left, int(round(top / dbu)) - box.top))


def layer_node(number, colour, fill=True, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = width
    return node


def draw(args, design, die, macros, cells, before, after):
    layout = db.Layout()
    layout.dbu = 0.001
    dbu = layout.dbu
    top = layout.create_cell(design)

    def shapes(number):
        return top.shapes(layout.layer(number, 0))

    for box in cells:
        shapes(LAYER_CELL).insert(box)
    shapes(LAYER_DIE).insert(die)

    # Macros, each with its name inside, turned upright where the box is narrow
    label = max(1.0, die.height() / 90.0)
    for name, box in macros:
        shapes(LAYER_MACRO).insert(box)
        text = text_region(name, label, dbu)
        if text.bbox().width() * dbu > box.width() - 2.0:
            text = text.transformed(db.Trans(db.Trans.R90))
        shapes(LAYER_TEXT).insert(placed(text, box.left + 1.0, box.top - 1.0, dbu))

    # Congested gcells, each ringed
    def mark(boxes, fill_layer, ring_layer):
        ring = db.Region()
        for box in boxes:
            shapes(fill_layer).insert(box)
            ring.insert(box.enlarged(RING, RING).to_itype(dbu))
        shapes(ring_layer).insert(ring.merged())

    mark(gcells(before), LAYER_BEFORE, LAYER_BEFORE_RING)
    if after is not None:
        mark(gcells(after), LAYER_AFTER, LAYER_AFTER_RING)

    # Legend under the die
    row = label * 1.8
    left = die.left + 1.0
    y = die.bottom - row

    def legend_line(text, swatch_layer=None, ring_layer=None, height=label):
        nonlocal y
        x = left
        if swatch_layer is not None:
            swatch = db.DBox(left, y - label, left + label, y)
            shapes(swatch_layer).insert(swatch)
            if ring_layer is not None:
                shapes(ring_layer).insert(swatch.enlarged(0.4 * label, 0.4 * label))
            x = left + 2.2 * label
        shapes(LAYER_TEXT).insert(placed(text_region(text, height, dbu), x, y, dbu))
        y -= row

    def gcell_text(kind, violations, path):
        boxes = gcells(violations)
        sizes = sorted({f"{box.width():.2f} x {box.height():.2f}" for box in boxes})
        size = f", gcell {' and '.join(sizes)} um" if sizes else ""
        return (f"congested gcell {kind}: {len(boxes)} over the adjusted capacity "
                f"({len(violations)} violation{'' if len(violations) == 1 else 's'}{size}), {os.path.basename(path)}")

    legend_line(gcell_text("before repair", before, args.report), LAYER_BEFORE, LAYER_BEFORE_RING)
    if after is not None:
        legend_line(gcell_text("after repair", after, args.report_after), LAYER_AFTER, LAYER_AFTER_RING)
    legend_line(f"ring: {RING:g} um around each congested gcell, to show it at this size", height=0.8 * label)
    legend_line(f"standard cell ({len(cells)}, taps included), {os.path.basename(args.def_path)}", LAYER_CELL)
    legend_line(f"macro ({len(macros)}), outline and instance name", LAYER_MACRO)
    legend_line(args.title)
    legend_line(f"generated by scripts/congestion_picture.py; die {die.width():g} x {die.height():g} um",
                height=0.7 * label)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    view.insert_layer(view.end_layers(), layer_node(LAYER_CELL, CELL_COLOUR))
    view.insert_layer(view.end_layers(), layer_node(LAYER_DIE, DIE_COLOUR, fill=False, width=2))
    view.insert_layer(view.end_layers(), layer_node(LAYER_MACRO, MACRO_COLOUR, fill=False, width=2))
    view.insert_layer(view.end_layers(), layer_node(LAYER_BEFORE, BEFORE_COLOUR))
    view.insert_layer(view.end_layers(), layer_node(LAYER_BEFORE_RING, BEFORE_COLOUR, fill=False, width=2))
    view.insert_layer(view.end_layers(), layer_node(LAYER_AFTER, AFTER_COLOUR))
    view.insert_layer(view.end_layers(), layer_node(LAYER_AFTER_RING, AFTER_COLOUR, fill=False, width=2))
    view.insert_layer(view.end_layers(), layer_node(LAYER_TEXT, TEXT_COLOUR))
    view.max_hier()

    target = top.dbbox().enlarged(1.0, 1.0)
    width = int(round(target.width() / args.resolution))
    height = int(round(target.height() / args.resolution))
    view.save_image_with_options(args.png, width, height, 0, 1, 0, target, False)
    if not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
        raise PictureError(f"no picture written to {args.png}")
    return width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--report-after")
    parser.add_argument("--title", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--resolution", type=float, default=0.08, help="um a pixel")
    args = parser.parse_args()
    try:
        design, die, macros, cells = read_placement(args)
        before = read_report(args.report, die)
        after = read_report(args.report_after, die) if args.report_after else None
        if os.path.exists(args.png):
            os.remove(args.png)
        width, height = draw(args, design, die, macros, cells, before, after)
    except (OSError, ValueError, RuntimeError, spare_reach.ReadError, PictureError) as error:
        print(f"FAIL congestion_picture: {error}")
        return 1
    after_count = f"{len(gcells(after))} after" if after is not None else "no after-repair report"
    print(f"INFO wrote {args.png}: {len(gcells(before))} gcells before, {after_count} "
          f"({width} x {height} pixels at {args.resolution:g} um, {len(macros)} macros, {len(cells)} cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
