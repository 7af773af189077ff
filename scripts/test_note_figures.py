# ==============================================================================
# test_note_figures.py : test note tables from sign-off and measure runs
# ==============================================================================
#
#   python3 scripts/test_note_figures.py --bank-run build/signoff/dbp_bank_full
#       --top-run build/signoff/lenham_dbp_eco_full --measure build/measure_eco
#       --grade-bank-run build/signoff/dbp_bank_1g2_full
#       --grade-top-run build/signoff/lenham_dbp_1g2_full
#       --grade-measure build/measure_1g2 --grade-title TITLE --note doc/test.rst
#
#   ... --release-only instead of the four --grade options keeps the grade's
#   block of the note as it stands
#
# Reads both levels' whole sign-off runs (report.json, the bench run logs,
# layout/final.v, the design check's command line) and one measurement run
# of those two runs (MEASURE/summary.txt and the chain and flush logs beside
# it), once for the release and once for the speed grade, and rewrites every
# table of the note that stands between a pair of comment lines
#
#     .. generated: NAME begin
#     .. generated: NAME end
#
# The block 'grade' is a whole section: the grade's tables, each under a
# heading of its own.
#
# Each block opens with a sentence naming the run that gave its figures:
# folder, commit and command. The command is read from the run: the
# configuration is the file in signoff/ whose name (its 'name' key, or the
# file's name) report.json gives, and --out is the folder named in the
# design check's command line. A missing file, figure, bench line or log
# line, a run that is not whole, a configuration that the run does not name
# or that no file or more than one has, two runs of different bank layouts,
# or a measurement that failed measure-pair, names other runs or is older
# than either run stops it before the note is touched, and every such fault
# is printed.

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

LEVELS    = ("dbp_bank", "lenham_dbp")
MODES     = ("func", "shift", "mbist")
CORNERS   = ("SS", "TT", "FF")
MACROS    = ("u_ctr_ram", "u_sig_ram0", "u_sig_ram1", "u_blm_ram0", "u_blm_ram1")
BANKS     = 4
BANK_BITS = 8
GENERATOR = "``scripts/test_note_figures.py``"
SEARCH    = 200   # commits searched for the run's sources


CONFIGURATION_DIR = Path("signoff")             # the sign-off configurations, from the project's root
COMMAND_LINE      = Path("design/build.log.cmd")  # the design check's command line, kept by every whole run


class Fault(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"no file {path}")
    return path


def sha256_bytes(data):
    return hashlib.sha256(data).hexdigest()


def git(*arguments, binary=False):
    result = subprocess.run(["git", *arguments], capture_output=True)
    if result.returncode != 0:
        raise Fault(f"git {' '.join(arguments[:2])}: {result.stderr.decode().strip()[:120]}")
    return result.stdout if binary else result.stdout.decode().strip()


# ------------------------------------------------------------------------------
# Sign-off configurations
# ------------------------------------------------------------------------------
def read_configurations():
    """Each sign-off configuration by the name that signoff gives its runs.

    A configuration is a file of signoff/ with a 'design' key (a limits file
    has none and is only included); its name is its 'name' key, else the
    file's name. Returns {name: [(path, design), ...]}."""
    found = {}
    paths = sorted(CONFIGURATION_DIR.glob("*.toml"))
    if not paths:
        raise Fault(f"no configuration in {CONFIGURATION_DIR}/ (the generator runs from the project's root)")
    for path in paths:
        try:
            settings = tomllib.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise Fault(f"{path} is not TOML: {error}") from error
        if "design" not in settings:
            continue
        name = settings.get("name", path.stem)
        if "$" in name:
            raise Fault(f"{path}: its name '{name}' takes variables, which a run does not record")
        found.setdefault(name, []).append((path, settings["design"]))
    return found


def as_given(root, folder):
    """A folder that a tool's command line names, as the project names it.

    signoff writes resolved paths: a folder under a link of the project's
    root (build/ links outside the checkout) is given through that link."""
    root, folder = Path(root), Path(folder)
    if folder.is_relative_to(root):
        return folder.relative_to(root)
    if root.is_dir():
        for entry in sorted(root.iterdir()):
            if entry.is_symlink() and folder.is_relative_to(entry.resolve()):
                return entry.relative_to(root) / folder.relative_to(entry.resolve())
    return folder


# ------------------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------------------
class Run:
    """One whole sign-off run: its report, its folder, its configuration and its sources' commit."""

    def __init__(self, level, folder, configurations):
        self.level = level
        self.folder = Path(folder)
        path = self.folder / "report.json"
        if not path.is_file():
            raise Fault(f"no file {path} (a run still in progress has none)")
        try:
            self.report = json.loads(path.read_text())
        except ValueError as error:
            raise Fault(f"{path} is not JSON: {error}") from error
        if self.report.get("top") != level:
            raise Fault(f"{path} is a run of the top {self.report.get('top')}, not of {level}")
        if self.report.get("not_run"):
            raise Fault(f"{path} is not a whole run: {', '.join(self.report['not_run'])} not run")
        self.name, self.configuration = self.read_configuration(path, configurations)
        self.root, self.out = self.read_out()
        self.mtime = path.stat().st_mtime
        self.commit, self.changed = source_commit(self.report.get("inputs", {}))

    def read_configuration(self, path, configurations):
        """The configuration named by the report: one file of signoff/, whose design the run read."""
        name = self.report.get("name")
        if not isinstance(name, str) or not name:
            raise Fault(f"{path} names no configuration (no 'name'), so the command that made the run is not known")
        matches = configurations.get(name, [])
        if len(matches) != 1:
            held = "no file" if not matches else ", ".join(str(match[0]) for match in matches)
            raise Fault(f"{path} is a run of the configuration '{name}', which {held} in "
                        f"{CONFIGURATION_DIR}/ has as its name")
        configuration, design = matches[0]
        if design not in self.report.get("inputs", {}):
            raise Fault(f"{path}: {configuration} names the design {design}, which the run did not read")
        return name, configuration

    def read_out(self):
        """The project's root and the --out folder of the run, from the design check's command line."""
        path = self.folder / COMMAND_LINE
        if not path.is_file():
            raise Fault(f"no file {path}, so the run's --out is not known")
        found = re.match(r"cd (\S+) && \S*verilator .*? --Mdir (\S+)/design/obj\s", path.read_text())
        if not found:
            raise Fault(f"{path} is not 'cd ROOT && verilator ... --Mdir OUT/design/obj', "
                        "so the run's --out is not known")
        return found.group(1), as_given(found.group(1), found.group(2))

    def figure(self, name):
        figures = self.report.get("figures", {})
        if name not in figures:
            raise Fault(f"{self.folder}/report.json: no figure {name}")
        return figures[name]

    def items(self, check):
        checks = self.report.get("checks", {})
        if check not in checks:
            raise Fault(f"{self.folder}/report.json: no check {check}")
        return {item["name"]: item for item in checks[check].get("items", [])}

    def item(self, check, name):
        items = self.items(check)
        if name not in items:
            raise Fault(f"{self.folder}/report.json: no item {check}:{name}")
        return items[name]

    def command(self):
        """The command as far as the run records it; the thread count (-j) is not recorded."""
        flags = " --release" if self.report.get("release") else ""
        notes = self.report.get("checks", {}).get("record", {}).get("notes", [])
        if any("written to runs/signoff.csv" in note for note in notes):
            flags += " --record"
        return f"signoff run {self.configuration}{flags} --out {self.out}"

    def title(self):
        if self.name == self.level:
            return f"``{self.name}``"
        return f"``{self.name}`` (level ``{self.level}``)"

    def source(self):
        changed = ""
        if self.changed:
            changed = ", with " + ", ".join(f"``{path}``" for path in self.changed) + " not as committed"
        return (f"the whole sign-off run of {self.title()} in ``{self.folder}`` "
                f"(``{self.command()}``, SIGNOFF {self.report.get('verdict')}, "
                f"sources as last changed in commit ``{self.commit}``{changed})")

    def bench_log(self, run_name):
        return need(self.folder / "bench" / f"run.{run_name}.log").read_text()


def source_commit(inputs):
    """The commit that gave the run's tracked inputs their content, by SHA-256.

    The report lists the SHA-256 of every input. Of the commits searched on
    this branch, the newest with the fewest differing tracked inputs is
    taken, and then followed back while the inputs stay as they are in it:
    the commit named is the one that last changed them, so that later
    commits that change no input leave the name as it is. The files that
    differ from it are returned with it."""
    tracked = set(git("ls-files").splitlines())
    wanted = sorted(path for path in inputs if path in tracked)
    if not wanted:
        raise Fault("the report lists no input that git tracks")
    blobs = {}
    history = []
    for commit in git("rev-list", "--first-parent", "-n", str(SEARCH), "HEAD").splitlines():
        present = {}
        for line in git("ls-tree", "-r", commit, "--", *wanted).splitlines():
            meta, path = line.split("\t", 1)
            present[path] = meta.split()[2]
        differing = []
        for path in wanted:
            blob = present.get(path)
            if blob is not None and blob not in blobs:
                blobs[blob] = sha256_bytes(git("cat-file", "blob", blob, binary=True))
            if blob is None or blobs[blob] != inputs[path]:
                differing.append(path)
        history.append((commit, present, differing))
    fewest = min(len(differing) for _, _, differing in history)
    first = next(index for index, entry in enumerate(history) if len(entry[2]) == fewest)
    last = first
    while last + 1 < len(history) and history[last + 1][1] == history[first][1]:
        last += 1
    return history[last][0][:7], history[first][2]


def bank_gds(run):
    keys = [key for key in run.report.get("inputs", {}) if key.endswith("/dbp_bank.gds")]
    if len(keys) != 1:
        raise Fault(f"{run.folder}/report.json lists {len(keys)} bank GDS inputs, expected 1")
    return run.report["inputs"][keys[0]]


# ------------------------------------------------------------------------------
# Measurement run
# ------------------------------------------------------------------------------
class Measure:
    """summary.txt of 'make measure' and the chain and flush logs it names."""

    TARGETS = {"chains-bank": "chains_bank.log", "chains-top": "chains_top.log",
               "flush-bank": "flush_bank.log", "flush-top": "flush_top.log"}

    def __init__(self, folder, runs):
        self.folder = Path(folder)
        path = need(self.folder / "summary.txt")
        text = path.read_text()
        self.mtime = path.stat().st_mtime
        self.fields = {}
        for key in ("commit", "changed", "command", "written", "dbp_bank", "lenham_dbp"):
            found = re.search(rf"^{key} +(.+)$", text, re.M)
            if not found:
                raise Fault(f"{path}: no line '{key}'")
            self.fields[key] = found.group(1).strip()
        pair = re.search(r"^pair +MEASURE layout_pair \S+ mismatches 0 (\S+)", text, re.M)
        if not pair or pair.group(1) != "PASS":
            raise Fault(f"{path}: no passing measure-pair line, so the two runs are not known to be one pair")

        # The measurement read these two runs, and neither was run again since
        root = self.root()
        for level, run in runs.items():
            named = self.fields[level].split()[0]
            if os.path.realpath(root / named) != os.path.realpath(run.folder):
                raise Fault(f"{path} measured {named} in {root}, not {run.folder}")
            if run.mtime > self.mtime:
                raise Fault(f"{run.folder}/report.json is newer than {path}: the run was made again "
                            "after the measurement")

        # Each log is the one summarised, and was written after both runs
        self.lines = {}
        for target, log in self.TARGETS.items():
            found = re.search(rf"^{target} +(MEASURE .+)$", text, re.M)
            if not found:
                raise Fault(f"{path}: no MEASURE line of measure-{target}")
            self.lines[target] = found.group(1)
            log_path = need(self.folder / log)
            logged = re.findall(r"^MEASURE .+$", log_path.read_text(), re.M)
            if logged != [found.group(1)]:
                raise Fault(f"{log_path} is not the log that {path} summarises")
            newest = max(runs.values(), key=lambda run: run.mtime)
            if log_path.stat().st_mtime < newest.mtime:
                raise Fault(f"{log_path} is older than {newest.folder}/report.json: it measured an earlier layout")

    def root(self):
        """The project's root that the measurement ran in, which its relative
        run folders start from: the folder read less the command's
        MEASURE_OUT, when it ends in it; else the current folder."""
        found = re.search(r"\bMEASURE_OUT=(\S+)", self.fields["command"])
        if found and not Path(found.group(1)).is_absolute():
            out = Path(found.group(1)).parts
            if self.folder.parts[-len(out):] == out:
                return Path(*self.folder.parts[:-len(out)]) if len(self.folder.parts) > len(out) else Path(".")
        return Path(".")

    def log(self, target):
        return need(self.folder / self.TARGETS[target]).read_text()

    def source(self):
        changed = self.fields["changed"].split(" (")[0]
        changed = "" if changed == "none" else f", with {changed} not as committed"
        return (f"the measurement in ``{self.folder}`` (``{self.fields['command']}``, "
                f"commit ``{self.fields['commit'][:7]}``{changed}, written {self.fields['written']})")


def measure_value(line):
    """'MEASURE name value unit limit verdict' -> (value, verdict)."""
    words = line.split()
    if len(words) < 6 or words[2] == "-":
        raise Fault(f"no figure in '{line}'")
    return words[2], words[5]


# ------------------------------------------------------------------------------
# Final netlists: clock gates and the net on their SE pins
# ------------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN      = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN   = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def read_netlist(path):
    """Clock gates, scan flops, and the driver of each buffer or inverter output."""
    text = need(path).read_text()
    drivers = {}
    gates = []
    flops = []
    instances = []
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = dict(PIN.findall(body))
        name = name.lstrip("\\")
        instances.append((cell, name))
        if cell.startswith("ICG"):
            gates.append((name, pins))
        elif cell.startswith("SDF"):
            flops.append((name, pins))
        elif cell.startswith(("BUF", "HB", "INV")) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = (cell.startswith("INV"), pins["A"])
    for target, source in ASSIGN.findall(text):
        drivers[target] = (False, source)
    if not instances:
        raise Fault(f"{path}: no cell instance")
    return gates, flops, drivers, instances


def trace_se(path, cells, drivers):
    """Each cell's SE back through buffers and inverters: the stages passed."""
    stages = []
    for name, pins in cells:
        net = pins.get("SE")
        inverted = False
        count = 0
        while net in drivers and count < 100:
            flip, net = drivers[net]
            inverted ^= flip
            count += 1
        if net != "tst_scan_en" or inverted:
            polarity = "inverted " if inverted else ""
            raise Fault(f"{path}: SE of {name} comes from {polarity}{net}, not from tst_scan_en")
        stages.append(count)
    return stages


def gate_names(gates):
    """Instance names without the kit cell, indices folded into ranges."""
    groups = {}
    for name, _ in gates:
        name = re.sub(r"\.u_icg$", "", name)
        key = re.sub(r"\[(\d+)\]", "[#]", name)
        groups.setdefault(key, []).extend(int(index) for index in re.findall(r"\[(\d+)\]", name))
    names = []
    for key, indices in sorted(groups.items()):
        if indices:
            key = key.replace("[#]", f"[{min(indices)}:{max(indices)}]")
        names.append(f"``{key}``")
    return names


# ------------------------------------------------------------------------------
# RST output
# ------------------------------------------------------------------------------
def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def wrap(text, width=78):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line]


def preface(*sources):
    """The sentence above a table: its generator and the runs it read."""
    return wrap(f"Generated by {GENERATOR} from " + " and ".join(sources) + ".") + [""]


def ps(value_ns):
    return f"{1000.0 * value_ns:+.1f}"


def count(value):
    return f"{int(round(value)):,}"


def slack_item(run, kinds, mode, corner):
    """The worst of the named slack items: (value in ns, path text)."""
    worst = None
    for kind in kinds:
        item = run.item("slack", f"{kind}/{mode}/{corner}")
        found = re.match(r"\s*(-?[\d.]+) ns \([^)]*\), (.+)$", item["text"])
        if not found:
            raise Fault(f"{run.folder}/report.json: slack:{kind}/{mode}/{corner} reads '{item['text'][:60]}'")
        value = float(found.group(1))
        if worst is None or value < worst[0]:
            worst = (value, found.group(2))
    return worst


def path_text(path):
    return f"``{path}``"


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def table_sources(context):
    rows = []
    for level in LEVELS:
        run = context.runs[level]
        changed = ", ".join(f"``{path}``" for path in run.changed) or "none"
        rows.append([f"Sign-off, {run.title()}", f"``{run.folder}``",
                     f"SIGNOFF {run.report.get('verdict')}, signoff {run.report.get('version')}"
                     + (", release run" if run.report.get("release") else ""),
                     f"``{run.commit}``; not as committed: {changed}", f"``{run.command()}``"])
    measure = context.measure
    rows.append(["Measurement, both levels", f"``{measure.folder}``",
                 f"written {measure.fields['written']}", f"``{measure.fields['commit'][:7]}``; not as committed: "
                 f"{measure.fields['changed'].split(' (')[0]}", f"``{measure.fields['command']}``"])
    lines = wrap(f"Generated by {GENERATOR}. The sign-off reports record no commit. The commit named for a "
                 "run is the one on this branch that last changed the files whose SHA-256 the report lists "
                 "for its inputs (RTL, bench, constraints and design file); files that the run read as no "
                 "commit holds them are listed. A run's command is read from the run: the configuration "
                 "is the file whose name the report gives, ``--release`` and ``--record`` are the report's, "
                 "and ``--out`` is the folder of the design check's command line; the thread count is not "
                 "recorded. The measurement names the commit checked out when it ran, with the files that "
                 "differed from it.") + [""]
    return lines + list_table(["Source", "Folder", "Verdict", "Commit", "Command"], rows, [16, 20, 18, 20, 26])


def chain_lengths(text, log):
    chains = [(int(bit), int(flops), where, int(inverted)) for bit, flops, where, inverted in
              re.findall(r"^INFO chain (\d+): (\d+) flops, (own|through u_bank\d), inverted (\d)$", text, re.M)]
    if not chains:
        raise Fault(f"{log}: no chain line")
    if [chain[0] for chain in chains] != list(range(len(chains))):
        raise Fault(f"{log}: chain numbers are not 0 to {len(chains) - 1} in order")
    return chains


def chain_row(label, chains, port_bits, bank_bits):
    flops = [chain[1] for chain in chains]
    bits = [chain[0] for chain in chains]
    top = f"[{max(bits)}:{min(bits)}]" if port_bits else ""
    return [label, str(len(chains)), top, bank_bits, f"{min(flops)} to {max(flops)}", f"{sum(flops):,}",
            str(sum(chain[3] for chain in chains))]


def table_chains(context):
    measure = context.measure
    bank = chain_lengths(measure.log("chains-bank"), measure.folder / "chains_bank.log")
    top = chain_lengths(measure.log("chains-top"), measure.folder / "chains_top.log")
    if len(bank) != BANK_BITS or len(top) != BANK_BITS * (BANKS + 1):
        raise Fault(f"{measure.folder}: {len(bank)} bank chains and {len(top)} top chains, "
                    f"expected {BANK_BITS} and {BANK_BITS * (BANKS + 1)}")
    rows = [chain_row("``dbp_bank``", bank, False, "[7:0]")]
    rows[0][2] = "none (bank level)"
    rows.append(chain_row("``lenham_dbp``, own logic", [c for c in top if c[2] == "own"], True, "none"))
    for index in range(BANKS):
        through = [c for c in top if c[2] == f"through u_bank{index}"]
        if [c[0] for c in through] != list(range(BANK_BITS * (index + 1), BANK_BITS * (index + 2))):
            raise Fault(f"{measure.folder}/chains_top.log: u_bank{index}'s chains are not top bits "
                        f"{BANK_BITS * (index + 2) - 1} to {BANK_BITS * (index + 1)}")
        rows.append(chain_row(f"``lenham_dbp``, through ``u_bank{index}``", through, True, "[7:0]"))
    longest = {}
    for target in ("chains-bank", "chains-top"):
        longest[target] = measure_value(measure.lines[target])
    lines = preface(measure.source())
    lines += list_table(["Chains", "Count", "``tst_scan_in`` / ``tst_scan_out`` bits at the top",
                         "Bank port bits", "Flops a chain", "Scan flops", "Inverting chains"],
                        rows, [24, 8, 16, 12, 14, 12, 14])
    lines += [""] + wrap(f"Longest chain: {longest['chains-bank'][0]} flops in the bank and "
                         f"{longest['chains-top'][0]} at the top, against the limit of 500 "
                         f"(measure-chains-bank {longest['chains-bank'][1]}, "
                         f"measure-chains-top {longest['chains-top'][1]}).")
    return lines


def flush_row(label, text, log, line):
    shifted = re.search(r"^INFO \w+: (\d+) chains shifted (\d+) cycles at ([\d.]+) ns, (\d+) output bits checked, "
                        r"(\d+) wrong$", text, re.M)
    watched = re.search(r"^INFO (\d+) macros watched at every clock edge and enable change, "
                        r"(\d+) times an enable was 1$", text, re.M)
    if not (shifted and watched):
        raise Fault(f"{log}: no line of shifted chains or watched macros")
    chains, cycles, period, bits, wrong = shifted.groups()
    faults, verdict = measure_value(line)
    return [label, chains, f"{int(cycles):,} at {float(period):g} ns", f"{int(bits):,}", wrong,
            f"{watched.group(1)}, enable at 1: {watched.group(2)}", f"{faults}, {verdict}"], float(period)


def table_flush(context):
    measure = context.measure
    rows = []
    periods = []
    for level, target in (("dbp_bank", "flush-bank"), ("lenham_dbp", "flush-top")):
        row, period = flush_row(f"``{level}``", measure.log(target), measure.folder / measure.TARGETS[target],
                                measure.lines[target])
        rows.append(row)
        periods.append(period)
    lines = preface(measure.source())
    lines += list_table(["Level", "Chains", "Cycles shifted", "Output bits checked", "Wrong bits",
                         "Macros watched", "Faults, verdict"], rows, [14, 10, 16, 14, 10, 20, 16])
    longest = max(int(measure_value(measure.lines[target])[0]) for target in ("chains-bank", "chains-top"))
    lines += [""] + wrap(f"At {periods[0]:g} ns a shift cycle, the longest chain of {longest} flops loads in "
                         f"{longest * periods[0] / 1000.0:.2f} us.")
    return lines


def table_shift(context):
    rows = []
    for level in LEVELS:
        run = context.runs[level]
        for corner in ("SS", "FF"):
            setup = run.figure(f"setup_slack_shift_{corner}_ns")
            hold = run.figure(f"hold_slack_shift_{corner}_ns")
            _, setup_path = slack_item(run, ("setup", "output_setup"), "shift", corner)
            _, hold_path = slack_item(run, ("hold", "output_hold"), "shift", corner)
            rows.append([f"``{level}``", corner, ps(setup), path_text(setup_path), ps(hold), path_text(hold_path)])
    lines = preface(*(context.runs[level].source() for level in LEVELS))
    return lines + list_table(["Level", "Corner", "Setup slack (ps)", "Worst setup path", "Hold slack (ps)",
                               "Worst hold path"], rows, [12, 8, 10, 30, 10, 30])


def table_slack(context):
    rows = []
    for level in LEVELS:
        run = context.runs[level]
        for mode in MODES:
            for corner in CORNERS:
                rows.append([f"``{level}``", mode, corner, ps(run.figure(f"setup_slack_{mode}_{corner}_ns")),
                             ps(run.figure(f"hold_slack_{mode}_{corner}_ns"))])
    lines = preface(*(context.runs[level].source() for level in LEVELS))
    return lines + list_table(["Level", "Mode", "Corner", "Worst setup slack (ps)", "Worst hold slack (ps)"],
                              rows, [20, 14, 14, 26, 26])


def bench_result(run, name):
    results = [run.item("bench", f"run/{name}")["status"]]
    for netlist in ("synth", "final"):
        results.append(run.item("gatesim", f"{netlist}/{name}")["status"])
    return " / ".join(results)


def stuck_bits(run, name):
    """MBIST_FAIL bits that a run +mbist_stuck=u_bankN.MACRO or u_bank.MACRO expects."""
    target = re.search(r"mbist_stuck=u_bank(\d?)\.(\w+)$", name)
    if not target or target.group(2) not in MACROS:
        raise Fault(f"{run.folder}/report.json: {name} names no bank macro")
    banks = [int(target.group(1))] if target.group(1) else list(range(BANKS))
    return [5 * bank + MACROS.index(target.group(2)) for bank in banks]


def table_mbist(context):
    columns = []
    stuck_names = []
    for level in LEVELS:
        run = context.runs[level]
        register = re.search(r"^INFO MBIST_CYCLES (\d+), pin-to-done (\d+) cycles$",
                             run.bench_log("test=mbist_boot"), re.M)
        in_traffic = re.search(r"^INFO memory test done after (\d+) cycles, (\d+) notices held$",
                               run.bench_log("test=mbist_traffic"), re.M)
        if not register or not in_traffic:
            raise Fault(f"{run.folder}/bench: no MBIST_CYCLES line in mbist_boot or no done line in mbist_traffic")
        stuck = [name[len("run/"):] for name in run.items("bench") if name.startswith("run/test=mbist_stuck,")]
        if not stuck:
            raise Fault(f"{run.folder}/report.json: no mbist_stuck run")
        column = {
            "pin": count(run.figure("bench_mbist_cycles")),
            "max": count(run.figure("bench_max_mbist_cycles")),
            "register": f"{int(register.group(1)):,}",
            "traffic": f"{int(in_traffic.group(1)):,} cycles, {in_traffic.group(2)} notices held",
            "boot": bench_result(run, "test=mbist_boot"),
            "traffic_run": bench_result(run, "test=mbist_traffic"),
        }
        for name in stuck:
            bits = stuck_bits(run, name)
            mask = sum(1 << bit for bit in bits)
            column[name] = (f"bit{'s' if len(bits) > 1 else ''} {', '.join(str(bit) for bit in bits)} "
                            f"(0x{mask:05X}) expected; "
                            f"{bench_result(run, name)}")
            if name not in stuck_names:
                stuck_names.append(name)
        columns.append(column)
    labels = [("pin", "Test length, end of reset to ``tst_mbist_done`` rising, pin high through reset "
                      "(``FIGURE mbist_cycles``, run ``mbist_boot``)"),
              ("max", "Longest test over all bench runs, against the budget of 20,000 cycles"),
              ("register", "``MBIST_CYCLES`` read after that test"),
              ("traffic", "Pin rising in traffic to ``tst_mbist_done``, run ``mbist_traffic``"),
              ("boot", "Run ``mbist_boot``: RTL / synthesized / final netlist"),
              ("traffic_run", "Run ``mbist_traffic``: RTL / synthesized / final netlist")]
    for name in stuck_names:
        macro = name.split("mbist_stuck=")[1]
        labels.append((name, f"Run ``mbist_stuck`` with ``{macro}`` stuck: ``MBIST_FAIL``; "
                             "RTL / synthesized / final netlist"))
    rows = []
    for key, label in labels:
        rows.append([label] + [column.get(key, "not among this run's bench runs") for column in columns])
    lines = preface(*(context.runs[level].source() for level in LEVELS))
    lines += list_table(["Figure", "Bench in the ``dbp_bank`` run", "Bench in the ``lenham_dbp`` run"],
                        rows, [44, 28, 28])
    return lines + [""] + wrap("A macro written ``u_bank.NAME`` is stuck in all four banks.")


def table_gates(context):
    netlists = {}
    for level in LEVELS:
        path = context.runs[level].folder / "layout" / "final.v"
        netlists[level] = (path, *read_netlist(path))
    top_path, _, _, _, top_instances = netlists["lenham_dbp"]
    banks = sorted(name for cell, name in top_instances if cell == "dbp_bank")
    if len(banks) != BANKS:
        raise Fault(f"{top_path}: {len(banks)} dbp_bank instances, expected {BANKS}")
    labels = {"dbp_bank": f"``dbp_bank``, in each of {', '.join(f'``{name}``' for name in banks)}",
              "lenham_dbp": "``lenham_dbp``, spine"}
    rows = []
    for level in LEVELS:
        path, gates, flops, drivers, _ = netlists[level]
        if not gates or not flops:
            raise Fault(f"{path}: {len(gates)} clock gates and {len(flops)} scan flops")
        stages = trace_se(path, gates + flops, drivers)
        rows.append([labels[level], str(len(gates)), ", ".join(gate_names(gates)),
                     f"``tst_scan_en``, not inverted, at all {len(gates)} gates and all {len(flops):,} scan "
                     f"flops, through 0 to {max(stages)} buffers and inverters"])
    lines = preface(*(context.runs[level].source() for level in LEVELS))
    return lines + list_table(["Level", "Gates", "Gate instances", "``SE`` traced to"], rows, [16, 8, 50, 26])


TABLES = {
    "sources": table_sources, "chains": table_chains, "flush": table_flush, "shift-timing": table_shift,
    "mbist-bench": table_mbist, "slack": table_slack, "gates": table_gates,
}


# ------------------------------------------------------------------------------
# Context: one pair of runs and its measurement, read once, held to one bank
# layout
# ------------------------------------------------------------------------------
class Context:
    def __init__(self, folders, measure, configurations, faults):
        self.runs = {}
        for level, folder in zip(LEVELS, folders):
            try:
                self.runs[level] = Run(level, folder, configurations)
            except Fault as fault:
                faults.append(str(fault))
        self.measure = None
        if len(self.runs) == len(LEVELS):
            try:
                if bank_gds(self.runs["dbp_bank"]) != bank_gds(self.runs["lenham_dbp"]):
                    faults.append(f"{folders[1]} judged another bank GDS than {folders[0]}")
                self.measure = Measure(measure, self.runs)
            except Fault as fault:
                faults.append(str(fault))

    def tables(self, faults):
        """Every table that this pair gives, by block name."""
        tables = {}
        needs_measure = ("sources", "chains", "flush")
        for name, make in TABLES.items():
            if len(self.runs) != len(LEVELS) or (name in needs_measure and self.measure is None):
                continue
            try:
                tables[name] = make(self)
            except Fault as fault:
                faults.append(f"table {name}: {fault}")
        return tables


# ------------------------------------------------------------------------------
# Speed grade: one section, its tables in the order of the release's
# ------------------------------------------------------------------------------
GRADE = "grade"
GRADE_HEADINGS = {
    "sources": "Runs", "chains": "Chains", "shift-timing": "Shift timing", "flush": "Flush",
    "mbist-bench": "Memory test length and bench results", "slack": "Slack by mode",
    "gates": "Clock gates in test",
}


def underline(title, mark):
    return [title, mark * len(title), ""]


def grade_section(title, names, tables, number, places):
    """The grade's section: its heading, and each table under the heading
    that names the section where the release's table stands."""
    configurations = " and ".join(f"``{name}``" for name in names)
    lines = underline(f"{number} {title}", "=")
    lines += wrap(f"Generated by {GENERATOR} as a whole, from the whole sign-off runs of {configurations} "
                  "and their measurement. Each table is the one of the release in the section named "
                  "beside it, from the grade's runs.") + [""]
    for index, name in enumerate(places, 1):
        lines += underline(f"{number}.{index} {GRADE_HEADINGS[name]} (as section {places[name]})", "-")
        lines += tables[name] + [""]
    return lines[:-1]


# ------------------------------------------------------------------------------
# Note
# ------------------------------------------------------------------------------
MARK    = re.compile(r"^\.\. generated: (\S+) (begin|end)$")
HEADING = re.compile(r"^(\d+)(\.\d+)* \S")


def read_blocks(lines):
    """Each block's begin and end line, and the section numbers before it."""
    blocks = {}
    sections = []
    inside = None
    for index, line in enumerate(lines):
        found = MARK.match(line)
        below = lines[index + 1] if index + 1 < len(lines) else ""
        if not inside and HEADING.match(line) and re.fullmatch(r"([=-])\1{2,}", below):
            sections.append((line.split()[0], below[0]))
        elif found and found.group(2) == "begin":
            if inside:
                raise Fault(f"note: {found.group(1)} begins inside {inside}")
            inside = found.group(1)
            if inside in blocks:
                raise Fault(f"note: {inside} stands twice")
            blocks[inside] = {"begin": index, "sections": list(sections)}
        elif found:
            if found.group(1) != inside:
                raise Fault(f"note: {found.group(1)} ends outside its block")
            blocks[inside]["end"] = index
            inside = None
    if inside:
        raise Fault(f"note: {inside} never ends")
    return blocks, sections


def rewrite(text, blocks, grade):
    """The note with each block's lines replaced.

    grade is None to keep the grade's block as it stands, or (title,
    configuration names, tables) to write it as the section after the last
    one before it."""
    lines = text.splitlines()
    found, sections = read_blocks(lines)
    for name in found:
        if name not in blocks and name != GRADE:
            raise Fault(f"note: no table {name} in this script")
    missing = sorted(set(blocks) - set(found))
    if grade and GRADE not in found:
        missing.append(GRADE)
    if missing:
        raise Fault(f"note: no place for the tables {missing}")
    new = {name: blocks[name] for name in blocks}
    if grade:
        title, names, tables = grade
        chapters = [number for number, mark in found[GRADE]["sections"] if mark == "="]
        number = int(chapters[-1]) + 1 if chapters else 1
        later = [section for section, mark in sections[len(found[GRADE]["sections"]):] if mark == "="]
        if later:
            raise Fault(f"note: the {GRADE} block stands before section {later[0]}; "
                        "it is a section of its own and goes after the last one")
        places = {}
        for name in sorted(blocks, key=lambda name: found[name]["begin"]):
            places[name] = found[name]["sections"][-1][0] if found[name]["sections"] else "none"
        new[GRADE] = grade_section(title, names, tables, number, places)
    out = []
    index = 0
    for name, block in sorted(found.items(), key=lambda item: item[1]["begin"]):
        out += lines[index:block["begin"] + 1]
        if name in new:
            out += [""] + new[name] + [""]
        else:
            out += lines[block["begin"] + 1:block["end"]]
        index = block["end"]
    out += lines[index:]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Refresh the test note's tables from the sign-off and measure runs.")
    parser.add_argument("--bank-run", required=True, type=Path)
    parser.add_argument("--top-run", required=True, type=Path)
    parser.add_argument("--measure", required=True, type=Path)
    parser.add_argument("--grade-bank-run", type=Path)
    parser.add_argument("--grade-top-run", type=Path)
    parser.add_argument("--grade-measure", type=Path)
    parser.add_argument("--grade-title")
    parser.add_argument("--release-only", action="store_true",
                        help="keep the grade's block as it stands; no --grade option")
    parser.add_argument("--note", required=True, type=Path)
    arguments = parser.parse_args()
    grade_options = (arguments.grade_bank_run, arguments.grade_top_run, arguments.grade_measure,
                     arguments.grade_title)
    if arguments.release_only and any(option is not None for option in grade_options):
        parser.error("--release-only takes no --grade option")
    if not arguments.release_only and any(option is None for option in grade_options):
        parser.error("the grade's --grade-bank-run, --grade-top-run, --grade-measure and --grade-title "
                     "are all needed, or --release-only")

    faults = []
    try:
        configurations = read_configurations()
    except Fault as fault:
        faults.append(str(fault))
        configurations = {}
    release = Context((arguments.bank_run, arguments.top_run), arguments.measure, configurations, faults)
    blocks = release.tables(faults)
    grade = None
    if not arguments.release_only:
        grade_faults = []
        pair = Context((arguments.grade_bank_run, arguments.grade_top_run), arguments.grade_measure,
                       configurations, grade_faults)
        for level, run in pair.runs.items():
            released = release.runs.get(level)
            if released and os.path.realpath(run.folder) == os.path.realpath(released.folder):
                grade_faults.append(f"{run.folder} is the release's run of {level}, not the grade's")
        tables = pair.tables(grade_faults)
        faults += [f"grade: {fault}" for fault in grade_faults]
        grade = (arguments.grade_title, [run.name for run in pair.runs.values()], tables)
    if not faults:
        try:
            text = rewrite(need(arguments.note).read_text(), blocks, grade)
        except Fault as fault:
            faults.append(str(fault))
    if faults:
        for fault in faults:
            print(f"test_note_figures: FAULT {fault}")
        print(f"test_note_figures: {arguments.note} left as it was ({len(faults)} faults)")
        return 1
    arguments.note.write_text(text)
    print(f"test_note_figures: {arguments.note}: {len(blocks)} tables from {arguments.bank_run}, "
          f"{arguments.top_run} and {arguments.measure}")
    if grade:
        print(f"test_note_figures: {arguments.note}: section {GRADE} with {len(grade[2])} tables from "
              f"{arguments.grade_bank_run}, {arguments.grade_top_run} and {arguments.grade_measure}")
    else:
        print(f"test_note_figures: {arguments.note}: block {GRADE} kept as it stood (--release-only)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
