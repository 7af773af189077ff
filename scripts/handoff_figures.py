# ==============================================================================
# handoff_figures.py : integration note tables from the release run
# ==============================================================================
#
#   $PYTHON_EXE scripts/handoff_figures.py --handoff build/handoff
#       --bank-run build/signoff/dbp_bank_full --top-run build/signoff/lenham_dbp_full
#       --doc doc/integration.rst
#
# Reads the hand-off folder (LEF, Liberty, netlists, SDC, GDS, manifest) and
# the two whole sign-off runs, and rewrites every table of the note that
# stands between a pair of comment lines
#
#     .. generated: NAME begin
#     .. generated: NAME end
#
# Every NAME in the note must be one that this script makes, and the other
# way round. A missing file, figure or report section, a line it can't
# parse, or a sign-off run of another layout than the hand-off's stops it
# before the note is touched.

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db

LEVELS   = ("dbp_bank", "lenham_dbp")
CORNERS  = ("SS", "TT", "FF")
MODES    = ("func", "shift", "mbist")
EDGES    = ("south", "north", "west", "east")
CLOCK    = "mesh_clk"
SLEW_PS  = 20.0
ORIENTS  = {"r0": "R0", "m90": "MY", "m0": "MX", "r180": "R180"}
MIRRORED = {"MY": {"east": "west", "west": "east"}, "MX": {"north": "south", "south": "north"},
            "R180": {"east": "west", "west": "east", "north": "south", "south": "north"}}


class Fault(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"no file {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lef(path):
    """Macro size, pins (direction, use, shapes) and obstruction layers."""
    macro = {"pins": {}, "obs": {}}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif key == "USE" and section == "pin":
            pin["use"] = words[1].lower()
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError as error:
                raise Fault(f"{path}:{number}: unreadable RECT") from error
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(box)
        elif key == "END" and len(words) > 1 and words[1] in macro["pins"]:
            section = None
    if "size" not in macro or not macro["pins"]:
        raise Fault(f"{path}: no SIZE or no PIN")
    return macro


def edge_of(box, size, tolerance=0.1):
    x0, y0, x1, y1 = box
    width, height = size
    if y0 <= tolerance:
        return "south"
    if y1 >= height - tolerance:
        return "north"
    if x0 <= tolerance:
        return "west"
    if x1 >= width - tolerance:
        return "east"
    return "inside"


def read_liberty_tables(path):
    """Templates' first index, and the clock tree path tables of the clock pin."""
    text = need(path).read_text()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        found = re.search(r'index_1\("([^"]+)"\)', body)
        if found:
            templates[name] = [float(value) for value in found.group(1).split(",")]
    paths = {}
    for side in ("min", "max"):
        found = re.search(rf"timing_type : {side}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]+)\"\)",
                          text)
        if not found:
            raise Fault(f"{path}: no {side}_clock_tree_path arc")
        index = templates.get(found.group(1))
        values = [float(value) for value in found.group(2).split(",")]
        if not index or len(index) != len(values):
            raise Fault(f"{path}: {side}_clock_tree_path table does not match its template")
        paths[side] = interpolate(index, values, SLEW_PS)
    return paths


def interpolate(index, values, at):
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= at <= high:
            return first + (second - first) * (at - low) / (high - low)
    raise Fault(f"{at} lies outside the table index {index}")


def read_run(folder):
    report = json.loads(need(Path(folder) / "report.json").read_text())
    return report


def figure(report, name):
    figures = report.get("figures", {})
    if name not in figures:
        raise Fault(f"sign-off run {report.get('name')}: no figure {name}")
    return figures[name]


def read_sdc_delays(path):
    """{(kind, side): [(delay_ps, ports)]} of the set_input/output_delay lines."""
    text = need(path).read_text().replace("\\\n", " ")
    delays = {}
    for line in text.splitlines():
        line = re.sub(r"\s+", " ", line).strip()
        found = re.match(r"set_(input|output)_delay .*-(max|min) (\S+)\s+\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]",
                         line)
        if found:
            kind, side, value, braced, single = found.groups()
            delays.setdefault((kind, side), []).append((float(value), (braced or single).split()))
        elif line.startswith(("set_input_delay", "set_output_delay")):
            raise Fault(f"{path}: unparsed line '{line[:60]}'")
    period = re.search(r"create_clock .*-period (\S+)", text)
    setup = re.search(r"set_clock_uncertainty -setup (\S+)", text)
    reference = re.search(r"-reference_pin\s+\[get_pins \{([^}]*)\}\]", text)
    if not (period and setup and delays):
        raise Fault(f"{path}: no clock, setup uncertainty or port delay")
    return {"delays": delays, "period": float(period.group(1)), "setup": float(setup.group(1)),
            "reference": reference.group(1) if reference else "the clock port"}


def count_cells(netlist, pattern):
    regex = re.compile(pattern)
    return sum(1 for line in need(netlist).open() if regex.match(line))


# ------------------------------------------------------------------------------
# RST output
# ------------------------------------------------------------------------------
def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def ps(value_ns):
    return f"{1000.0 * value_ns:.1f}"


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def table_sources(context):
    manifest = need(context.handoff / "MANIFEST.txt").read_text()
    commit = re.search(r"at commit (\S+?)\. ", manifest)
    layouts = re.findall(r"^  (\w+): final DEF (\S+), sha256 (\w{12})", manifest, re.M)
    if not commit or len(layouts) != len(LEVELS):
        raise Fault("MANIFEST.txt: no commit line or not one final DEF a level")
    rows = [["Hand-off views", f"``{context.handoff}``", f"``make handoff`` at commit ``{commit.group(1)}``"]]
    for level, path, digest in layouts:
        rows.append([f"Layout, ``{level}``", f"``{path}``", f"final DEF, SHA-256 ``{digest}...``"])
    for level in LEVELS:
        report = context.runs[level]
        rows.append([f"Sign-off, ``{level}``", f"``{context.run_folders[level]}``",
                     f"SIGNOFF {report['verdict']}, signoff {report['version']}, whole run of that layout"])
    lines = list_table(["Source", "Folder or file", "Run"], rows, [22, 40, 38])
    # The flows' and the ECO's own build folders; any other is a copy
    trial = [path for _, path, _ in layouts if not path.startswith(("build/flow/", "build/eco/flow/"))]
    if trial:
        lines += ["", "These figures come from a trial hand-off: ``make handoff`` run on copies of",
                  f"the routed databases (``{trial[0].rsplit('/', 2)[0]}``), not the release run from a",
                  "clean checkout. The sign-off runs judged layouts of the same content."]
    return lines


def table_views(context):
    rows = []
    for level in LEVELS:
        for path in sorted((context.handoff / level).iterdir()):
            size = path.stat().st_size
            text = f"{size / 2**20:.1f} MiB" if size >= 2**20 else f"{size / 2**10:.0f} KiB"
            rows.append([f"``{level}/{path.name}``", text])
    return list_table(["View", "Size"], rows, [60, 40])


def table_pins(context):
    rows = []
    for level in LEVELS:
        lef = context.lefs[level]
        groups = {edge: {} for edge in EDGES + ("inside",)}
        layers = {edge: set() for edge in groups}
        for name, pin in sorted(lef["pins"].items()):
            if pin["use"] in ("power", "ground"):
                continue
            if not pin["shapes"]:
                raise Fault(f"{level}.lef: pin {name} has no shape")
            layer, box = pin["shapes"][0]
            edge = edge_of(box, lef["size"])
            prefix = name.split("[")[0]
            prefix = prefix.split("_")[0] + "_*" if "_" in prefix else prefix
            groups[edge][prefix] = groups[edge].get(prefix, 0) + 1
            layers[edge].update(shape[0] for shape in pin["shapes"])
        for edge, counted in groups.items():
            if not counted:
                continue
            total = sum(counted.values())
            text = ", ".join(f"``{prefix}`` {count}" for prefix, count in sorted(counted.items()))
            rows.append([f"``{level}``", edge, str(total), text, ", ".join(sorted(layers[edge]))])
    return list_table(["Level", "Edge", "Pins", "Groups", "Layers"], rows, [14, 10, 8, 54, 14])


def table_clock_entry(context):
    rows = []
    for level in LEVELS:
        lef = context.lefs[level]
        pin = lef["pins"].get(CLOCK)
        if pin is None:
            raise Fault(f"{level}.lef: no pin {CLOCK}")
        layer, box = pin["shapes"][0]
        edge = edge_of(box, lef["size"])
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        rows.append([f"``{level}``", edge, layer, f"({centre[0]:.3f}, {centre[1]:.3f})",
                     f"{lef['size'][0]:.3f} x {lef['size'][1]:.3f}"])
    return list_table(["Level", "Edge", "Layer", "Pin centre (um)", "Outline (um)"], rows, [18, 12, 10, 30, 30])


def table_insertion(context):
    rows = []
    for level in LEVELS:
        for corner in CORNERS:
            mean = figure(context.runs[level], f"clock_arrival_{CLOCK}_func_{corner}_ns")
            model = context.clock_paths[level][corner]
            rows.append([f"``{level}``", corner, ps(mean), f"{model['min']:.1f}", f"{model['max']:.1f}"])
    return list_table(["Level", "Corner", "Mean register clock arrival, sign-off (ps)",
                       f"Model clock tree path min, {SLEW_PS:.0f} ps slew (ps)",
                       f"Model clock tree path max (ps)"], rows, [14, 10, 28, 26, 22])


def table_gates(context):
    rows = []
    for level in LEVELS:
        netlist = context.handoff / level / f"{level}.v"
        gates = count_cells(netlist, r"\s*ICG\w+\s")
        flops = count_cells(netlist, r"\s*(DFF|SDF)\w+\s")
        skew = figure(context.runs[level], "clock_skew_ns")
        if level == "dbp_bank":
            root = "yes" if count_cells(netlist, r".*\bu_root_gate") else "no"
        else:
            root = "yes" if count_cells(netlist, r".*\.pwr_wake\(") else "no"
        rows.append([f"``{level}``", str(gates), str(flops), root, ps(skew)])
    return list_table(["Level", "Clock gate cells", "Flip-flops",
                       "Bank root gate (``u_root_gate``) or ``pwr_wake`` to the banks",
                       "Register clock skew, sign-off (ps)"], rows, [16, 16, 16, 28, 24])


def toml_bound(entries, port, mode, kind):
    """The sign-off limit (ps) on the delay of a port in a mode, first entry that matches."""
    for entry in entries:
        if f"{kind}_ns" not in entry or mode not in entry.get("modes", MODES):
            continue
        if port in entry["name"] or "*" in entry["name"]:
            return f"{1000.0 * entry[f'{kind}_ns'][1]:.0f}"
    raise Fault(f"signoff/dbp_bank.toml: no {kind} budget for {port} in {mode}")


def table_budgets(context):
    entries = context.config.get("timing", {}).get("port", [])
    if not entries:
        raise Fault("signoff/dbp_bank.toml: no [[timing.port]]")
    rows = []
    for mode in MODES:
        sdc = context.sdcs[("dbp_bank", mode)]
        inside_budget = sdc["period"] - sdc["setup"]
        for kind in ("input", "output"):
            for delay, ports in sdc["delays"].get((kind, "max"), []):
                names = sorted({port.split("[")[0] for port in ports})
                text = ", ".join(f"``{name}``" for name in names)
                bound = toml_bound(entries, names[0], mode, kind)
                rows.append([mode, kind, text, bound, f"{delay:.0f}", f"{inside_budget - delay:.0f}"])
    return list_table(["Mode", "Side", "Bank ports", "Sign-off bound outside (ps)", "SDC outside the bank (ps)",
                       "Inside the bank (ps)"], rows, [8, 8, 42, 14, 14, 14])


def table_top_budgets(context):
    rows = []
    sdc = context.sdcs[("lenham_dbp", "func")]
    for kind in ("input", "output"):
        for delay, ports in sdc["delays"].get((kind, "max"), []):
            names = sorted({port.split("[")[0] for port in ports})
            rows.append([kind, ", ".join(f"``{name}``" for name in names), f"{delay:.0f}",
                         f"{sdc['period'] - sdc['setup'] - delay:.0f}"])
    return list_table(["Side", "Block ports", "Outside the block (ps)", "Inside the block (ps)"],
                      rows, [10, 54, 18, 18])


def table_references(context):
    rows = []
    for level in LEVELS:
        for mode in MODES:
            rows.append([f"``{level}``", mode, f"``{context.sdcs[(level, mode)]['reference']}``"])
    return list_table(["Level", "Mode", "Reference pin of the port delays"], rows, [16, 10, 74])


def table_supply(context):
    rows = []
    for level in LEVELS:
        lef = context.lefs[level]
        for name, pin in sorted(lef["pins"].items()):
            if pin["use"] not in ("power", "ground"):
                continue
            by_layer = {}
            for layer, box in pin["shapes"]:
                by_layer.setdefault(layer, []).append(box)
            for layer, boxes in sorted(by_layer.items()):
                width = max(min(box[2] - box[0], box[3] - box[1]) for box in boxes)
                long = max(max(box[2] - box[0], box[3] - box[1]) for box in boxes)
                rows.append([f"``{level}``", name, layer, str(len(boxes)), f"{width:.3f}", f"{long:.2f}"])
    return list_table(["Level", "Net", "Layer", "Shapes", "Widest short side (um)", "Longest (um)"],
                      rows, [16, 10, 10, 12, 26, 26])


def table_bumps(context):
    sources = context.top_config.get("power", {}).get("sources", {})
    if not sources:
        raise Fault("signoff/lenham_dbp.toml: no [power] sources")
    rows = []
    for net, points in sorted(sources.items()):
        layers = sorted({point[0] for point in points})
        xs = sorted({point[1] for point in points})
        ys = sorted({point[2] for point in points})
        rows.append([net, ", ".join(layers), str(len(points)), ", ".join(f"{x:g}" for x in xs),
                     ", ".join(f"{y:g}" for y in ys)])
    return list_table(["Net", "Layer", "Bumps", "x (um)", "y (um)"], rows, [10, 10, 10, 30, 40])


def table_ir(context):
    rows = []
    for level in LEVELS:
        check = context.runs[level].get("checks", {}).get("ir")
        if not check or not check.get("items"):
            raise Fault(f"sign-off run {level}: no ir check items")
        for item in check["items"]:
            found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)", item.get("text", ""))
            if not found:
                raise Fault(f"sign-off run {level}: unparsed ir item '{item.get('text')}'")
            drop, limit, millivolts, where = found.groups()
            rows.append([f"``{level}``", item["name"].split("/")[-1], f"{float(drop):.2f}", limit,
                         millivolts, where, check["status"]])
    return list_table(["Level", "Net", "Drop (%)", "Limit (%)", "Drop (mV)", "Worst point", "Check"],
                      rows, [14, 8, 10, 10, 10, 36, 12])


def table_obstructions(context):
    rows = []
    for level in LEVELS:
        lef = context.lefs[level]
        width, height = lef["size"]
        whole = [layer for layer, boxes in lef["obs"].items()
                 if any(box[0] <= 0.001 and box[1] <= 0.001 and box[2] >= width - 0.001 and box[3] >= height - 0.001
                        for box in boxes)]
        partial = [layer for layer in lef["obs"] if layer not in whole]
        metals = sorted((layer for layer in whole if re.fullmatch(r"M\d", layer)), key=lambda name: int(name[1:]))
        others = sorted(layer for layer in whole if not re.fullmatch(r"M\d", layer))
        rows.append([f"``{level}``", ", ".join(metals) or "none", ", ".join(others) or "none",
                     ", ".join(sorted(partial)) or "none"])
    return list_table(["Level", "Metals blocked over the whole outline", "Other layers, whole outline",
                       "Layers blocked in part"], rows, [16, 34, 30, 20])


def table_banks(context):
    layout = context.top_gds
    top = layout.top_cell()
    bank = layout.cell("dbp_bank")
    if bank is None:
        raise Fault("top GDS: no dbp_bank cell")
    width, height = context.lefs["dbp_bank"]["size"]
    die_width = context.lefs["lenham_dbp"]["size"][0]
    bank_lef = context.lefs["dbp_bank"]
    drawn = edge_of(bank_lef["pins"][CLOCK]["shapes"][0][1], bank_lef["size"])
    rows = []
    for instance in top.each_inst():
        if instance.cell_index != bank.cell_index():
            continue
        code = instance.trans.to_s().split()[0]
        if code not in ORIENTS:
            raise Fault(f"top GDS: dbp_bank placed with transformation {code}")
        # The LEF outline as placed
        outline = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        rows.append((outline.left, outline.bottom, ORIENTS[code]))
    if len(rows) != 4:
        raise Fault(f"top GDS: {len(rows)} placements of dbp_bank, not 4")
    table = []
    for left, bottom, orient in sorted(rows, key=lambda row: (row[1], row[0])):
        side = "west" if left + width / 2 < die_width / 2 else "east"
        level = "south" if bottom < height / 2 else "north"
        table.append([f"{level}-{side}", f"({left:.3f}, {bottom:.3f})", orient,
                      MIRRORED.get(orient, {}).get(drawn, drawn)])
    return list_table(["Place", "Lower-left corner of the outline (um)", "Orientation", "Pin edge"],
                      table, [22, 38, 18, 22])


def table_slack(context):
    rows = []
    for level in LEVELS:
        for corner in CORNERS:
            report = context.runs[level]
            rows.append([f"``{level}``", corner, ps(figure(report, f"setup_slack_func_{corner}_ns")),
                         ps(figure(report, f"hold_slack_func_{corner}_ns"))])
    return list_table(["Level", "Corner", "Setup slack, func (ps)", "Hold slack, func (ps)"], rows, [20, 16, 32, 32])


TABLES = {
    "sources": table_sources, "views": table_views, "pins": table_pins, "clock-entry": table_clock_entry,
    "insertion": table_insertion, "gates": table_gates, "bank-budgets": table_budgets,
    "top-budgets": table_top_budgets, "references": table_references, "supply": table_supply,
    "bumps": table_bumps, "ir": table_ir, "obstructions": table_obstructions, "banks": table_banks, "slack": table_slack,
}


# ------------------------------------------------------------------------------
# Context: everything read once, and the runs held to the hand-off GDS
# ------------------------------------------------------------------------------
class Context:
    def __init__(self, arguments):
        self.handoff = arguments.handoff
        self.run_folders = {"dbp_bank": arguments.bank_run, "lenham_dbp": arguments.top_run}
        self.runs = {level: read_run(folder) for level, folder in self.run_folders.items()}
        self.lefs = {level: read_lef(self.handoff / level / f"{level}.lef") for level in LEVELS}
        self.clock_paths = {level: {corner: read_liberty_tables(self.handoff / level / f"{level}_{corner}.lib")
                                    for corner in CORNERS} for level in LEVELS}
        self.sdcs = {(level, mode): read_sdc_delays(self.handoff / level / f"{level}_{mode}.sdc")
                     for level in LEVELS for mode in MODES}
        self.config = tomllib.loads(need("signoff/dbp_bank.toml").read_text())
        self.top_config = tomllib.loads(need("signoff/lenham_dbp_eco.toml").read_text())
        self.top_gds = db.Layout()
        self.top_gds.read(str(need(self.handoff / "lenham_dbp" / "lenham_dbp.gds")))

        # The runs must have judged the layouts that the views come from.
        manifest = need(self.handoff / "MANIFEST.txt").read_text()
        for level in LEVELS:
            report = self.runs[level]
            if report.get("not_run"):
                raise Fault(f"sign-off run {self.run_folders[level]} is not a whole run")
            layout = re.search(rf"^  {level}: final DEF (\S+), sha256 (\w+)$", manifest, re.M)
            if not layout:
                raise Fault(f"MANIFEST.txt: no final DEF of {level}")
            # The DEF that the manifest names, as the run read it; the ECO's
            # run also reads the release DEF, its [frozen] start.
            judged = report.get("inputs", {}).get(layout.group(1))
            if judged != layout.group(2):
                raise Fault(f"sign-off run {self.run_folders[level]} judged another layout than the hand-off's {level}")


# ------------------------------------------------------------------------------
# Note
# ------------------------------------------------------------------------------
MARK = re.compile(r"^\.\. generated: (\S+) (begin|end)$")


def rewrite(text, blocks):
    out = []
    seen = []
    inside = None
    for line in text.splitlines():
        found = MARK.match(line)
        if found and found.group(2) == "begin":
            if inside:
                raise Fault(f"note: {found.group(1)} begins inside {inside}")
            inside = found.group(1)
            if inside not in blocks:
                raise Fault(f"note: no table {inside} in this script")
            seen.append(inside)
            out += [line, ""] + blocks[inside] + [""]
        elif found:
            if found.group(1) != inside:
                raise Fault(f"note: {found.group(1)} ends outside its block")
            inside = None
            out.append(line)
        elif not inside:
            out.append(line)
    if inside:
        raise Fault(f"note: {inside} never ends")
    missing = sorted(set(blocks) - set(seen))
    if missing:
        raise Fault(f"note: no place for the tables {missing}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Refresh the integration note's tables from the release run.")
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--bank-run", required=True, type=Path)
    parser.add_argument("--top-run", required=True, type=Path)
    parser.add_argument("--doc", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        context = Context(arguments)
        blocks = {name: make(context) for name, make in TABLES.items()}
        text = rewrite(need(arguments.doc).read_text(), blocks)
    except Fault as fault:
        print(f"handoff_figures: FAULT {fault}")
        return 1
    arguments.doc.write_text(text)
    print(f"handoff_figures: {arguments.doc}: {len(blocks)} tables from {arguments.handoff}, "
          f"{arguments.bank_run} and {arguments.top_run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
