# ==============================================================================
# spare_reach.py : distance from every standard cell to each kind of spare
# ==============================================================================
"""python3 scripts/spare_reach.py --level bank|top --def FINAL.def --lef CELLS.lef ...
       [--drop-worst-cluster COPY.def] [--unused-only] [--report]

Reads the COMPONENTS of a routed DEF and the cell sizes of the LEFs, and
measures, for every standard cell, the distance from its centre to the
centre of the nearest spare of each kind. Standard cells are all components
but spares (spare_cNN_KIND), macros and hardened blocks (fakeram*,
fakeregfile*, dbp_bank*), TAPCELL*, FILLER* and DECAP*. Kinds: nand2, nor2,
xor2, aoi21, sel (a cluster's sel_ao22 and sel_inv, the farther of the two),
inv1, inv3, buf2, buf4, tiehi, tielo and dff (either flop of a cluster).
The worst cell over all kinds is held to the level's reach: 15 um at the
bank (dbp_bank), 25 um at the top (lenham_dbp, spine cells alone).

Prints the worst per kind, the worst cell and kind, percentiles and a
histogram of each cell's worst kind, and 'MEASURE spare_reach_LEVEL WORST um
LIMIT PASS|FAIL'. Exits 1 on FAIL, and on anything it cannot read: a
missing file, a DEF of another design, a COMPONENTS statement it does not
parse, a count that differs from the section's header, a file that does not
end in END DESIGN, an unplaced cell, a master without a LEF size, no spare,
or a kind that has no spare.

--drop-worst-cluster writes a copy of the DEF without the one cluster whose
removal leaves the farthest cell (all its components, its nets spare_cNN_tie
and spare_cNN_hi, and its pins in every other net), for the self-test; it
then prints the cluster and the worst reach expected without it, and no
verdict.

--unused-only reads the DEF's NETS too and counts only the spares that a
metal fix has left unused; a used spare becomes a standard cell whose reach
is measured. A spare is used when any input (a flop's clock aside, inputs
by the LEFs' pin directions) is off its cluster's tie net spare_cNN_tie, or
its output drives a load: the tie-low, a pin other than its own cluster's
spares' on spare_cNN_tie or an output on another net; the tie-high, an
output off spare_cNN_hi or any other pin on it; any other spare, any other
pin or port on its output's net (the rule of scripts/spare_map.tcl). It
prints the used spares, and the verdict line names the measure
spare_reach_LEVEL_unused.

--report prints the figures and, in place of the verdict, 'REPORT
spare_reach_LEVEL[_unused] WORST um LIMIT (within|beyond the limit; not
judged)', and exits 0; a DEF or LEF it cannot read still fails. Without
--unused-only and --report the measure is release 1.5's."""

import argparse
import math
import re
import sys

LIMITS  = {"bank": 15.0, "top": 25.0}
DESIGNS = {"bank": "dbp_bank", "top": "lenham_dbp"}

SPARE_KINDS = ("nand2", "nor2", "xor2", "aoi21", "sel_ao22", "sel_inv", "inv1", "inv3",
               "buf2", "buf4", "tiehi", "tielo", "dff0", "dff1")

# Reach kinds: the spare kinds that serve one, and how a cluster's distance is
# taken from theirs (max: every one is needed; min: any one serves)
REACH_KINDS = (
    ("nand2", ("nand2",), max),
    ("nor2",  ("nor2",), max),
    ("xor2",  ("xor2",), max),
    ("aoi21", ("aoi21",), max),
    ("sel",   ("sel_ao22", "sel_inv"), max),
    ("inv1",  ("inv1",), max),
    ("inv3",  ("inv3",), max),
    ("buf2",  ("buf2",), max),
    ("buf4",  ("buf4",), max),
    ("tiehi", ("tiehi",), max),
    ("tielo", ("tielo",), max),
    ("dff",   ("dff0", "dff1"), min),
)

LEFT_OUT = ("fakeram", "fakeregfile", "dbp_bank", "TAPCELL", "FILLER", "DECAP")
SPARE    = re.compile(r"^spare_c(\d+)_([a-z0-9_]+)$")
SWAPPED  = ("E", "W", "FE", "FW")
ORIENTS  = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class ReadError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF: cell sizes in um
# ------------------------------------------------------------------------------
def read_sizes(paths, directions=None):
    """{macro: (width, height)}; fills DIRECTIONS, when given, with {macro: {pin: INPUT|OUTPUT|...}}"""
    sizes = {}
    for path in paths:
        macro, pin = None, None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                elif words[0] == "END" and macro is not None and len(words) >= 2 and words[1] == macro:
                    macro = None
                elif words[0] == "SIZE" and macro is not None:
                    if len(words) < 4 or words[2] != "BY":
                        raise ReadError(f"{path}: SIZE of {macro} not read: {line.strip()}")
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif words[0] == "PIN" and macro is not None and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro is not None and pin is not None and directions is not None:
                    directions.setdefault(macro, {})[pin] = words[1].rstrip(";")
    if not sizes:
        raise ReadError("no cell size in the LEFs")
    return sizes


# ------------------------------------------------------------------------------
# DEF: design, units and components
# ------------------------------------------------------------------------------
class Component:
    def __init__(self, name, master, status, x, y, orient, lines):
        self.name   = name
        self.master = master
        self.status = status
        self.x      = x
        self.y      = y
        self.orient = orient
        self.lines  = lines


def parse_component(words, where):
    """One COMPONENTS statement, without its closing ';'."""
    if len(words) < 3 or words[0] != "-":
        raise ReadError(f"{where}: unparsed COMPONENTS statement: {' '.join(words)}")
    name, master = words[1], words[2]
    status, x, y, orient = None, None, None, None
    i = 3
    while i < len(words):
        if words[i] != "+" or i + 1 >= len(words):
            raise ReadError(f"{where}: unparsed COMPONENTS statement: {' '.join(words)}")
        key = words[i + 1]
        i += 2
        if key in ("PLACED", "FIXED", "COVER"):
            if i + 4 >= len(words) or words[i] != "(" or words[i + 3] != ")" or words[i + 4] not in ORIENTS:
                raise ReadError(f"{where}: unparsed placement of {name}: {' '.join(words)}")
            try:
                x, y = int(words[i + 1]), int(words[i + 2])
            except ValueError:
                raise ReadError(f"{where}: unparsed placement of {name}: {' '.join(words)}")
            status, orient = key, words[i + 4]
            i += 5
        elif key == "UNPLACED":
            status = key
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            i += 1
        elif key == "HALO":
            if i < len(words) and words[i] == "SOFT":
                i += 1
            i += 4
        else:
            raise ReadError(f"{where}: unparsed COMPONENTS option + {key} of {name}")
        if i > len(words):
            raise ReadError(f"{where}: unparsed COMPONENTS statement: {' '.join(words)}")
    return name, master, status, x, y, orient


def read_def(path):
    design, units, declared = None, None, None
    components = []
    words, first = [], None
    section = False
    with open(path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines, 1):
        tokens = line.split()
        if not section:
            if tokens[:1] == ["DESIGN"] and len(tokens) >= 2:
                design = tokens[1]
            elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(tokens) >= 4:
                units = int(tokens[3])
            elif tokens[:1] == ["COMPONENTS"]:
                if len(tokens) != 3 or tokens[2] != ";" or not tokens[1].isdigit():
                    raise ReadError(f"{path}:{number}: unparsed COMPONENTS header: {line.strip()}")
                declared = int(tokens[1])
                section = True
            continue
        if tokens[:2] == ["END", "COMPONENTS"]:
            if words:
                raise ReadError(f"{path}:{first}: COMPONENTS statement without ';'")
            section = False
            break
        if not tokens:
            continue
        if not words:
            first = number
        words.extend(tokens)
        if words[-1] == ";" or words[-1].endswith(";"):
            if words[-1] != ";":
                words[-1] = words[-1][:-1]
            else:
                words.pop()
            name, master, status, x, y, orient = parse_component(words, f"{path}:{first}")
            components.append(Component(name, master, status, x, y, orient, (first, number)))
            words = []
    if design is None or units is None:
        raise ReadError(f"{path}: no DESIGN or UNITS line")
    if [line.split() for line in lines if line.strip()][-1:] != [["END", "DESIGN"]]:
        raise ReadError(f"{path}: does not end in END DESIGN (cut short)")
    if declared is None:
        raise ReadError(f"{path}: no COMPONENTS section")
    if section:
        raise ReadError(f"{path}: no END COMPONENTS")
    if len(components) != declared:
        raise ReadError(f"{path}: {len(components)} components read, {declared} declared")
    return design, units, components, lines


# ------------------------------------------------------------------------------
# Cells and spares with their centres in um
# ------------------------------------------------------------------------------
def centre(component, sizes, units):
    if component.status not in ("PLACED", "FIXED", "COVER"):
        raise ReadError(f"{component.name} is not placed")
    if component.master not in sizes:
        raise ReadError(f"no LEF size of {component.master} ({component.name})")
    width, height = sizes[component.master]
    if component.orient in SWAPPED:
        width, height = height, width
    return component.x / units + width / 2.0, component.y / units + height / 2.0


def split(components, sizes, units, used=()):
    """Standard cells and unused spares by cluster; a spare in USED counts as a standard cell"""
    cells, clusters = [], {}
    for component in components:
        match = SPARE.match(component.name)
        if match and component.name in used:
            cells.append((component.name, centre(component, sizes, units)))
        elif match:
            cluster, kind = match.group(1), match.group(2)
            if kind not in SPARE_KINDS:
                raise ReadError(f"{component.name}: spare of an unknown kind")
            clusters.setdefault(cluster, {})[kind] = centre(component, sizes, units)
        elif not component.master.startswith(LEFT_OUT):
            cells.append((component.name, centre(component, sizes, units)))
    if not clusters:
        raise ReadError("no spare in the DEF")
    if not cells:
        raise ReadError("no standard cell in the DEF")
    return cells, clusters


# ------------------------------------------------------------------------------
# Use of each spare, from the DEF's NETS (the rule of scripts/spare_map.tcl)
# ------------------------------------------------------------------------------
CLOCK_PINS = ("CLK",)


def read_nets(lines, path):
    """{net: [(instance or 'PIN', pin)]}, the connections before each net's first '+'"""
    nets = {}
    section, name, pins, connecting = False, None, None, False
    for number, line in enumerate(lines, 1):
        tokens = line.split()
        if not section:
            if tokens[:1] == ["NETS"]:
                section = True
            continue
        if tokens[:2] == ["END", "NETS"]:
            if name is not None:
                raise ReadError(f"{path}:{number}: net {name} without ';'")
            return nets
        if not tokens:
            continue
        if name is None:
            if tokens[0] != "-" or len(tokens) < 2:
                raise ReadError(f"{path}:{number}: unparsed NETS statement: {line.strip()}")
            name, pins, connecting = tokens[1], [], True
            nets[name] = pins
            tokens = tokens[2:]
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token == ";" or token.endswith(";"):
                name = None
                break
            if connecting and token == "(":
                if i + 3 >= len(tokens) or tokens[i + 3] != ")":
                    raise ReadError(f"{path}:{number}: unparsed connection of net {name}: {line.strip()}")
                pins.append((tokens[i + 1], tokens[i + 2]))
                i += 4
                continue
            if token == "+":
                connecting = False
            i += 1
    raise ReadError(f"{path}: no END NETS" if section else f"{path}: no NETS section")


def spare_use(components, nets, directions):
    """{spare instance: [reasons]} for every used spare"""
    masters = {c.name: c.master for c in components if SPARE.match(c.name)}
    on = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in masters:
                on[(inst, pin)] = net
    uses = {}
    for inst, master in masters.items():
        cluster, kind = SPARE.match(inst).groups()
        tag = f"spare_c{cluster}"
        if master not in directions:
            raise ReadError(f"no LEF pins of {master} ({inst})")
        reasons = []
        for pin, direction in sorted(directions[master].items()):
            net = on.get((inst, pin))
            if direction == "INPUT":
                if kind.startswith("dff") and pin in CLOCK_PINS:
                    continue
                if net != f"{tag}_tie":
                    reasons.append(f"{inst}/{pin}: on net {net or '-'}, not {tag}_tie")
            elif direction == "OUTPUT" and net is not None:
                others = [(i, p) for i, p in nets[net] if (i, p) != (inst, pin)]
                if kind == "tielo":
                    if net != f"{tag}_tie":
                        reasons.append(f"{inst}/{pin}: drives {net}, not {tag}_tie")
                    others = [(i, p) for i, p in others if not i.startswith(f"{tag}_")]
                elif kind == "tiehi" and net != f"{tag}_hi":
                    reasons.append(f"{inst}/{pin}: drives {net}, not {tag}_hi")
                if others:
                    reasons.append(f"{inst}/{pin}: output connected to {len(others)} more pins on {net}")
        if reasons:
            uses[inst] = reasons
    return uses


# ------------------------------------------------------------------------------
# Reach: for each cell and kind, the nearest and second nearest cluster
# ------------------------------------------------------------------------------
def reach(cells, clusters):
    """{kind: [(d1, cluster1, d2, cluster2) per cell]}"""
    names = sorted(clusters, key=int)
    result = {}
    for kind, members, take in REACH_KINDS:
        serving = []
        for name in names:
            points = [clusters[name][m] for m in members if m in clusters[name]]
            if take is max and len(points) < len(members):
                continue
            if points:
                serving.append((name, points))
        if not serving:
            raise ReadError(f"no spare of kind {kind}")
        rows = []
        for _, (x, y) in cells:
            d1, c1, d2, c2 = math.inf, None, math.inf, None
            for name, points in serving:
                d = take(math.hypot(x - px, y - py) for px, py in points)
                if d < d1:
                    d1, c1, d2, c2 = d, name, d1, c1
                elif d < d2:
                    d2, c2 = d, name
            rows.append((d1, c1, d2, c2))
        result[kind] = rows
    return result


def worst(cells, table):
    """(distance, kind, cell index, cluster) of the farthest cell over all kinds"""
    best = (-1.0, None, None, None)
    for kind, _, _ in REACH_KINDS:
        for index, (d1, c1, _, _) in enumerate(table[kind]):
            if d1 > best[0]:
                best = (d1, kind, index, c1)
    return best


def worst_without(table, cluster):
    """The farthest cell's distance, kind and index once CLUSTER is gone"""
    best = (-1.0, None, None)
    for kind, _, _ in REACH_KINDS:
        for index, (d1, c1, d2, _) in enumerate(table[kind]):
            d = d2 if c1 == cluster else d1
            if d > best[0]:
                best = (d, kind, index)
    return best


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(math.ceil(share * len(ordered))) - 1)]


# ------------------------------------------------------------------------------
# The self-test's copy: the DEF without one cluster
# ------------------------------------------------------------------------------
def write_without(lines, components, cluster, path):
    tag = f"spare_c{cluster}_"
    drop = set()
    for component in components:
        if component.name.startswith(tag):
            drop.update(range(component.lines[0], component.lines[1] + 1))
    removed = sum(1 for c in components if c.name.startswith(tag))
    reference = re.compile(r"\(\s*" + re.escape(tag) + r"[a-z0-9_]+\s+\S+\s*\)")
    own_net = re.compile(r"^\s*-\s+" + re.escape(tag) + r"(tie|hi)\s")

    out, section, skipping = [], None, False
    nets_dropped = {"NETS": 0, "SPECIALNETS": 0}
    for number, line in enumerate(lines, 1):
        tokens = line.split()
        if tokens[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]) and not section:
            section = tokens[0]
            out.append(line)
            continue
        if tokens[:1] == ["END"] and tokens[1:2] == [section]:
            section = None
        if section == "COMPONENTS" and number in drop:
            continue
        if section in ("NETS", "SPECIALNETS"):
            if own_net.match(line):
                skipping = True
                nets_dropped[section] += 1
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            line = reference.sub("", line)
        out.append(line)

    counts = {"COMPONENTS": removed, **nets_dropped}
    for index, line in enumerate(out):
        tokens = line.split()
        if len(tokens) == 3 and tokens[0] in counts and tokens[2] == ";" and tokens[1].isdigit():
            out[index] = f"{tokens[0]} {int(tokens[1]) - counts[tokens[0]]} ;\n"
    with open(path, "w") as handle:
        handle.writelines(out)
    return removed, nets_dropped["NETS"] + nets_dropped["SPECIALNETS"]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LIMITS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--drop-worst-cluster")
    parser.add_argument("--unused-only", action="store_true")
    parser.add_argument("--report", action="store_true")
    args = parser.parse_args()
    limit = LIMITS[args.level]
    name = f"spare_reach_{args.level}" + ("_unused" if args.unused_only else "")

    try:
        directions = {}
        sizes = read_sizes(args.lef, directions)
        design, units, components, lines = read_def(args.def_path)
        if design != DESIGNS[args.level]:
            raise ReadError(f"{args.def_path} is of {design}, not {DESIGNS[args.level]}")
        uses = spare_use(components, read_nets(lines, args.def_path), directions) if args.unused_only else {}
        cells, clusters = split(components, sizes, units, uses)
        table = reach(cells, clusters)
    except (OSError, ValueError, ReadError) as error:
        print(f"MEASURE {name} - um {limit:g} FAIL ({error})")
        return 1

    print(f"INFO {args.def_path}: {design}, {len(cells)} standard cells, {len(clusters)} spare clusters, "
          f"reach limit {limit:g} um")
    if args.unused_only:
        spares = sum(1 for c in components if SPARE.match(c.name))
        print(f"INFO unused spares only: {len(uses)} of {spares} spares used, counted as standard cells")
        for inst in sorted(uses):
            print(f"INFO used {inst}: {'; '.join(uses[inst])}")

    if args.drop_worst_cluster:
        ranked = sorted(((worst_without(table, c), c) for c in clusters), key=lambda r: (-r[0][0], int(r[1])))
        for (d, kind, index), cluster in ranked[:5]:
            print(f"INFO without spare_c{cluster}: worst {d:.2f} um, {kind} at {cells[index][0]}")
        (d, kind, index), cluster = ranked[0]
        removed, nets = write_without(lines, components, cluster, args.drop_worst_cluster)
        print(f"INFO wrote {args.drop_worst_cluster}: spare_c{cluster} removed ({removed} components, "
              f"{nets} nets), worst expected {d:.2f} um ({kind} at {cells[index][0]}), limit {limit:g} um")
        return 0

    for kind, _, _ in REACH_KINDS:
        rows = table[kind]
        index = max(range(len(rows)), key=lambda i: rows[i][0])
        x, y = cells[index][1]
        print(f"INFO reach {kind:5s} worst {rows[index][0]:6.2f} um, {cells[index][0]} at "
              f"({x:.2f}, {y:.2f}) um, nearest spare_c{rows[index][1]}")

    distance, kind, index, cluster = worst(cells, table)
    x, y = cells[index][1]
    print(f"INFO worst cell {cells[index][0]} at ({x:.2f}, {y:.2f}) um, kind {kind}, "
          f"{distance:.2f} um to spare_c{cluster}")

    # Each cell's farthest kind
    farthest = [max(table[k][i][0] for k, _, _ in REACH_KINDS) for i in range(len(cells))]
    print("INFO farthest kind per cell: p50 {:.2f} um, p90 {:.2f} um, p99 {:.2f} um, max {:.2f} um".format(
        percentile(farthest, 0.50), percentile(farthest, 0.90), percentile(farthest, 0.99), max(farthest)))
    step = 2.5
    edges = [step * i for i in range(int(limit / step) + 1)]
    bins = []
    for low in edges[:-1]:
        count = sum(1 for d in farthest if low <= d < low + step)
        bins.append(f"{low:g}-{low + step:g} {count}")
    bins.append(f">={edges[-1]:g} {sum(1 for d in farthest if d >= edges[-1])}")
    print(f"INFO histogram of cells by farthest kind (um): {', '.join(bins)}")
    over = sum(1 for d in farthest if d > limit)
    print(f"INFO {over} of {len(cells)} cells beyond {limit:g} um of some kind")

    if args.report:
        where = "within" if distance <= limit else "beyond"
        print(f"REPORT {name} {distance:.2f} um {limit:g} ({where} the limit; not judged)")
        return 0
    verdict = "PASS" if distance <= limit else "FAIL"
    print(f"MEASURE {name} {distance:.2f} um {limit:g} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
