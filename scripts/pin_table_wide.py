#!/usr/bin/env python3
"""pin_table_wide.py : the pin tables of the integration note's section on
release 1.7 (the wide tile slot), from the wide layouts.

    python3 scripts/pin_table_wide.py top DEF TABLE > ROWS
    python3 scripts/pin_table_wide.py bank LEF > ROWS

    python3 scripts/pin_table_wide.py top build/flow/top_wide/8_final.def \
        flow/top/pins_release_1_2.txt
    python3 scripts/pin_table_wide.py bank build/flow/bank_wide/abstract/dbp_bank.lef

Each form writes RST list-tables to stdout, which the note holds as written
after a comment that names this script, and a summary of what it read and
checked to stderr. It writes no file.

top: the signal pins of the wide top's final DEF, one row a port: its edge,
layer, the x range of its pins' centres and its pin count, the south edge
first, each edge from west to east. TABLE is release 1.2's pin table
(scripts/pin_table.py), from which the floorplan placed the pins: the
script checks that the DEF holds the same pins on the same layers and
edges, all moved east by one distance and, at the north edge, down by the
change of die height, and prints that distance.

bank: the bank abstract's signal pins, one row a name group (the prefix
before the first '_'), south to north: pins on M4 and on M6, the y range of
their centres, and the count; then its supply pins, one row a net and
layer: shapes, the widest short side and the longest side.

Either form stops with a message on a file without the sections it reads
(DEF: UNITS, DIEAREA, PINS; LEF: SIZE, PIN), a signal pin with other than
one shape, and, for top, a pin off the south and north die edges or not
where release 1.2's table and one move put it.
"""

import re
import sys

TOLERANCE = 0.0005    # um; DEF and LEF units here are 0.001 um


def fail(reason):
    sys.exit(f"pin_table_wide: {reason}")


def list_table(widths, header, rows):
    """An RST list-table, as the note writes its tables."""
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return "\n".join(lines)


def span(low, high):
    return f"{low:.3f} to {high:.3f}" if high > low else f"{low:.3f}"


# ------------------------------------------------------------------------------
# top: the DEF's pins against release 1.2's table
# ------------------------------------------------------------------------------
def read_def(path):
    """The die (width, height) and each signal pin's layer and box, in um."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no UNITS, DIEAREA from the origin, or PINS section")
    scale = float(units.group(1))
    pins = {}
    for entry in section.group(1).split(";")[:-1]:
        head = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not head or "+ USE SIGNAL" not in entry:
            continue
        name = head.group(1)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", entry)
        if len(shapes) != 1 or not place:
            fail(f"pin {name}: {len(shapes)} shapes and {'a' if place else 'no'} placement in orientation N")
        layer, x0, y0, x1, y1 = shapes[0]
        px, py = int(place.group(1)), int(place.group(2))
        box = [(px + int(x0)) / scale, (py + int(y0)) / scale, (px + int(x1)) / scale, (py + int(y1)) / scale]
        pins[name] = (layer, box)
    if not pins:
        fail(f"{path} has no signal pin")
    return (int(die.group(1)) / scale, int(die.group(2)) / scale), pins


def read_table(path):
    """Release 1.2's pins: name -> (layer, box)."""
    pins = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, layer, *box = line.split()
        pins[name] = (layer, [float(value) for value in box])
    return pins


def edge_of(box, die_h):
    if box[1] <= 0.0:
        return "south"
    if box[3] >= die_h:
        return "north"
    fail(f"a pin at y {box[1]:.3f} to {box[3]:.3f} um lies on neither the south nor the north edge")


def check_moves(pins, old, die_h):
    """One east move for every pin, and the north edge's move down."""
    if set(pins) != set(old):
        fail(f"pins differ from release 1.2's table: {sorted(set(pins) ^ set(old))[:5]}")
    old_h = max(box[3] for _, box in old.values())
    north_dy = die_h - old_h
    moves = set()
    for name, (layer, box) in pins.items():
        old_layer, old_box = old[name]
        edge = edge_of(box, die_h)
        dy = north_dy if edge == "north" else 0.0
        if layer != old_layer or edge != edge_of(old_box, old_h):
            fail(f"pin {name}: {layer} on the {edge} edge, release 1.2's table has {old_layer} on another")
        if abs((box[1] - old_box[1]) - dy) > TOLERANCE or abs((box[3] - old_box[3]) - dy) > TOLERANCE:
            fail(f"pin {name}: moved {box[1] - old_box[1]:.3f} um in y, the edge moved {dy:.3f} um")
        moves.add(round(box[0] - old_box[0], 3))
        moves.add(round(box[2] - old_box[2], 3))
    if len(moves) != 1:
        fail(f"pins moved by different distances in x: {sorted(moves)[:5]} um")
    return moves.pop(), north_dy


def top(def_path, table_path):
    (die_w, die_h), pins = read_def(def_path)
    dx, north_dy = check_moves(pins, read_table(table_path), die_h)

    ports = {}
    for name, (layer, box) in pins.items():
        key = (edge_of(box, die_h), name.split("[")[0], layer)
        ports.setdefault(key, []).append((box[0] + box[2]) / 2)
    if len({port for _, port, _ in ports}) != len(ports):
        fail("a port has pins on two edges or layers")
    order = {"south": 0, "north": 1}
    rows = sorted(ports.items(), key=lambda item: (order[item[0][0]], min(item[1]), item[0][1]))
    print(list_table([12, 30, 10, 34, 14], ["Edge", "Port", "Layer", "Pin centres, x (um)", "Pins"],
                     [[edge, f"``{port}``", layer, span(min(xs), max(xs)), str(len(xs))]
                      for (edge, port, layer), xs in rows]))

    print(f"pin_table_wide: die {die_w:.3f} x {die_h:.3f} um; {len(pins)} signal pins in {len(rows)} ports; "
          f"every pin at release 1.2's place moved {dx:.3f} um east, the north edge's {-north_dy:.3f} um down",
          file=sys.stderr)
    for edge in ("south", "north"):
        boxes = [box for _, box in pins.values() if edge_of(box, die_h) == edge]
        centres = sorted((box[0] + box[2]) / 2 for box in boxes)
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        shapes = sorted({f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f}" for box in boxes})
        print(f"pin_table_wide: {edge}: {len(boxes)} pins, centres x {centres[0]:.3f} to {centres[-1]:.3f} um, "
              f"y {min(box[1] for box in boxes):.3f} to {max(box[3] for box in boxes):.3f} um, "
              f"steps {', '.join(f'{step:.3f}' for step in steps)} um, shapes {', '.join(shapes)} um",
              file=sys.stderr)


# ------------------------------------------------------------------------------
# bank: the abstract's pins
# ------------------------------------------------------------------------------
def read_lef(path):
    """The macro's size and each pin's use and shapes (layer, x0, y0, x1, y1)."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\S+) ;", body)
        shapes, layer = [], None
        for line in body.splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, *[float(value) for value in found.groups()]))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        fail(f"{path} has no pin")
    return (float(size.group(1)), float(size.group(2))), pins


def bank(lef_path):
    (width, height), pins = read_lef(lef_path)
    groups = {}
    edges = set()
    for name, (use, shapes) in pins.items():
        if use != "SIGNAL":
            continue
        if len(shapes) != 1:
            fail(f"pin {name}: {len(shapes)} shapes, not one")
        layer, x0, y0, x1, y1 = shapes[0]
        edges.add("east" if abs(x1 - width) < TOLERANCE else "not east")
        groups.setdefault(name.split("_")[0], []).append(((y0 + y1) / 2, layer))
    rows = sorted(groups.items(), key=lambda item: min(item[1]))
    print(list_table([16, 14, 14, 40, 16], ["Group", "On M4", "On M6", "Pin centres, y (um)", "Pins"],
                     [[f"``{group}_*``", str(sum(1 for _, layer in members if layer == "M4")),
                       str(sum(1 for _, layer in members if layer == "M6")),
                       span(min(members)[0], max(members)[0]), str(len(members))] for group, members in rows]))
    print("")

    supply = {}
    for name, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            for layer, x0, y0, x1, y1 in shapes:
                supply.setdefault((name, layer), []).append((min(x1 - x0, y1 - y0), max(x1 - x0, y1 - y0)))
    print(list_table([16, 12, 14, 30, 28], ["Net", "Layer", "Shapes", "Widest short side (um)", "Longest (um)"],
                     [[net, layer, str(len(sides)), f"{max(s for s, _ in sides):.3f}", f"{max(l for _, l in sides):.3f}"]
                      for (net, layer), sides in sorted(supply.items())]))

    for net in sorted({net for net, _ in supply}):
        straps = sorted(y0 for layer, x0, y0, x1, y1 in pins[net][1] if layer == "M6" and x1 - x0 > width - TOLERANCE)
        steps = sorted({round(b - a, 3) for a, b in zip(straps, straps[1:])})
        print(f"pin_table_wide: {net}: {len(straps)} M6 straps across the width, lowest edge at y {straps[0]:.3f} um, "
              f"steps {', '.join(f'{step:.3f}' for step in steps)} um", file=sys.stderr)
    count = sum(len(members) for members in groups.values())
    centres = sorted(y for members in groups.values() for y, _ in members)
    print(f"pin_table_wide: {lef_path}: size {width:.3f} x {height:.3f} um; {count} signal pins, "
          f"edges {', '.join(sorted(edges))}, centres y {centres[0]:.3f} to {centres[-1]:.3f} um; "
          f"supply nets {', '.join(sorted({net for net, _ in supply}))}", file=sys.stderr)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "top":
        top(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "bank":
        bank(sys.argv[2])
    else:
        fail("usage: pin_table_wide.py top DEF TABLE, or pin_table_wide.py bank LEF")


if __name__ == "__main__":
    main()
