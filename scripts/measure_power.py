# ==============================================================================
# measure_power.py : idle over full-load standard-cell power, whole block
# ==============================================================================
"""python3 scripts/measure_power.py OUT_DIR BANK_RUN TOP_RUN CLOCK_GATE_MODEL
python3 scripts/measure_power.py --window OUT_DIR BANK_RUN TOP_RUN EARLY.saif LATE.saif

The second form runs the window step alone on two SAIF files of the idle
harness, for the self-test.

DBP_GRADE (1g1, release 1.2, the default; 1g2; or wide, release 1.7) gives
the clock period of both benches and of the constraints that sta reads:
909 ps, 833 ps or 909 ps. Each window must last its cycles at that period.

Two gate-level windows on the top's final netlist with the bank's final
netlist in all four places (BANK_RUN and TOP_RUN are the levels' whole
sign-off runs, or copies of them):

- full load: the top bench's workload run (+test=workload), inside its steady
  window of one request and one notice a cycle; a probe bound into the bench
  stops the run a set number of cycles into that window.
- idle: a harness written here from the top's ports: reset, initialisation,
  the eight credits, the workload's CTRL value written and read back, 200
  quiet cycles, then clock running with no request, notice or register
  access.

Verilator's SAIF counts from time 0, so each window is the difference of two
runs that stop at its start and at its end. Each net's record is put on
the cell pins of that net. sta then links both netlists flat, reads each
level's TT SPEF, makes the clock virtual so that clock pins take their
simulated activity, and gives standard-cell power at TT by level
(measure_power.tcl): the top's own cells and each bank. The verdict is
the whole block's idle over full-load share; each level's share is printed
beside it. A level under 95% of pins annotated, an empty window or a line
that is not read fails."""

import concurrent.futures
import hashlib
import os
import re
import shutil
import subprocess
import sys

import measure_cells
import measure_netlist

LIMIT_PCT     = 15.0
MIN_ANNOTATED = 95.0
MIN_TRAFFIC   = 0.9
PERIODS_PS    = {"1g1": 909, "1g2": 833, "wide": 909}
SETTLE        = 1000
WINDOW        = 10000
IDLE_SETTLE   = 200
CREDITS       = 8
CTRL_ADDR     = 0x004
CTRL_VALUE    = 0x3C1
STATUS_ADDR   = 0x00C
BANKS         = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
LEVELS        = ["top"] + BANKS
BENCHES       = {"full": "lenham_dbp_tb", "idle": "power_idle_tb"}
PLATFORM      = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
MACROS        = ["fakeram_256x64", "fakeregfile_128x64"]
KIT_RELEASES  = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                 ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")]
THREADS       = int(os.environ.get("MEASURE_THREADS", "3"))


class PowerError(Exception):
    pass


def period_ps():
    """The clock period of the grade named by DBP_GRADE, in ps."""
    grade = os.environ.get("DBP_GRADE", "1g1")
    if grade not in PERIODS_PS:
        raise PowerError(f"DBP_GRADE is {grade}, not one of {', '.join(PERIODS_PS)}")
    return PERIODS_PS[grade]


# ------------------------------------------------------------------------------
# Harness sources
# ------------------------------------------------------------------------------
PROBE = """\
module power_probe (
  input logic clk,
  input logic window,
  input logic req_valid,
  input logic req_ready,
  input logic ntc_valid
);
  string  saif;
  longint stop     = 0;
  longint cycles   = 0;
  longint requests = 0;
  longint notices  = 0;

  initial begin
    if (!$value$plusargs("power_saif=%s", saif)) $fatal(1, "no +power_saif");
    if (!$value$plusargs("power_stop=%d", stop)) $fatal(1, "no +power_stop");
    $dumpfile(saif);
    $dumpvars;
  end

  always @(posedge clk) begin
    if (window) begin
      cycles++;
      if (req_valid && req_ready) requests++;
      if (ntc_valid) notices++;
      if (cycles == stop) begin
        $display("POWER_STOP %0d %0.3f requests %0d notices %0d", cycles, $realtime, requests, notices);
        $finish;
      end
    end
  end
endmodule

bind lenham_dbp_tb power_probe u_power_probe (
  .clk       (mesh_clk),
  .window    (window_on),
  .req_valid (req_valid),
  .req_ready (req_ready),
  .ntc_valid (ntc_valid)
);
"""

# Ports the idle harness drives or watches by name
IDLE_DRIVEN  = ["mesh_clk", "mesh_rst_n", "ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize",
                "ahb_hready", "ahb_hwdata"]
IDLE_WATCHED = ["ntc_credit", "pred_valid", "req_ready", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata"]

IDLE_BODY = """\
  string  saif;
  longint stop    = 0;
  longint cycles  = 0;
  longint waited  = 0;
  int     credits = 0;
  bit     quiet   = 1'b0;
  logic [31:0] data;

  assign ahb_hready = ahb_hreadyout;

  // PERIOD_PS ps in whole picoseconds
  always begin
    #HIGH_NS mesh_clk = 1'b1;
    #LOW_NS mesh_clk = 1'b0;
  end

  // Address phase, then the data phase until hreadyout
  task automatic ahb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waits;

    waits = 0;
    @(negedge mesh_clk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
    @(negedge mesh_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > 512) $fatal(1, "AHB data phase at 0x%03h never ends", addr);
      @(negedge mesh_clk);
    end
    if (ahb_hresp !== 1'b0) $fatal(1, "AHB error response at 0x%03h", addr);
    rdata = ahb_hrdata;
  endtask

  initial begin
    if (!$value$plusargs("power_saif=%s", saif)) $fatal(1, "no +power_saif");
    if (!$value$plusargs("power_stop=%d", stop)) $fatal(1, "no +power_stop");
    $dumpfile(saif);
    $dumpvars;
    repeat (8) @(posedge mesh_clk);
    mesh_rst_n <= 1'b1;
    while (credits < CREDITS) begin
      @(posedge mesh_clk);
      if (ntc_credit === 1'b1) credits++;
      waited++;
      if (waited > 5000) $fatal(1, "%0d credits after 5000 cycles", credits);
    end
    ahb_access(1'b1, CTRL_ADDR, CTRL_VALUE, data);
    ahb_access(1'b0, CTRL_ADDR, 32'd0, data);
    if (data !== CTRL_VALUE) $fatal(1, "CTRL reads 0x%08h", data);
    ahb_access(1'b0, STATUS_ADDR, 32'd0, data);
    if (data[0] !== 1'b1 || data[4] !== 1'b1) $fatal(1, "STATUS reads 0x%08h: not initialised", data);
    $display("POWER_IDLE credits %0d CTRL 0x%08h STATUS 0x%08h at %0.3f", credits, CTRL_VALUE, data, $realtime);
    repeat (IDLE_SETTLE) @(posedge mesh_clk);
    quiet = 1'b1;
  end

  // Idle means no credit, prediction or wait in the window
  always @(posedge mesh_clk) begin
    if (quiet) begin
      cycles++;
      if (ntc_credit !== 1'b0 || pred_valid !== 1'b0 || req_ready !== 1'b1 || ahb_hreadyout !== 1'b1) begin
        $fatal(1, "not idle at window cycle %0d", cycles);
      end
      if (cycles == stop) begin
        $display("POWER_STOP %0d %0.3f requests 0 notices 0", cycles, $realtime);
        $finish;
      end
    end
  end
"""


def width(bounds):
    return f"[{bounds[0]}:{bounds[1]}] " if bounds else ""


def idle_harness(top):
    """The idle bench, from the top netlist's ports."""
    ports = top.ports
    missing = [name for name in IDLE_DRIVEN + IDLE_WATCHED if name not in ports]
    if missing:
        raise PowerError(f"the top has no port {', '.join(missing)}")

    lines = ["module power_idle_tb;"]
    starts = {"mesh_clk": "1'b0", "mesh_rst_n": "1'b0", "ahb_hsize": "3'b010"}
    for name in IDLE_DRIVEN + IDLE_WATCHED:
        start = "" if name in IDLE_WATCHED or name == "ahb_hready" else f" = {starts.get(name, chr(39) + '0')}"
        lines.append(f"  logic {width(ports[name][1])}{name}{start};")

    tied = []
    connections = []
    for name, (kind, _) in ports.items():
        if name in IDLE_DRIVEN or name in IDLE_WATCHED:
            connections.append(f"    .{name} ({name})")
        elif kind == "input":
            connections.append(f"    .{name} ('0)")
            tied.append(name)
        else:
            connections.append(f"    .{name} ()")
    lines += ["", "  lenham_dbp dut (", ",\n".join(connections), "  );", ""]

    # The bench's split of the period: the high phase in whole ps, rounded down
    period = period_ps()
    high = period // 2
    body = IDLE_BODY
    for key, value in (("PERIOD_PS", str(period)), ("HIGH_NS", f"{high / 1000:.3f}"),
                       ("LOW_NS", f"{(period - high) / 1000:.3f}"),
                       ("IDLE_SETTLE", str(IDLE_SETTLE)), ("CREDITS", str(CREDITS)),
                       ("CTRL_ADDR", f"12'h{CTRL_ADDR:03X}"), ("CTRL_VALUE", f"32'h{CTRL_VALUE:08X}"),
                       ("STATUS_ADDR", f"12'h{STATUS_ADDR:03X}")):
        body = body.replace(key, value)
    return "\n".join(lines) + "\n" + body + "endmodule\n", tied


# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------
def run(command, log, env=None, timeout=7200):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=timeout)
    if result.returncode != 0:
        raise PowerError(f"{os.path.basename(command[0])} exited {result.returncode}, see {log}")


# One copy of the bank's code serves all four instances, and the cell and
# macro models are not traced: the nets of the netlists carry every figure.
def config(models):
    lines = ["`verilator_config", 'no_inline -module "dbp_bank"']
    lines += [f'tracing_off -file "{os.path.abspath(model)}"' for model in models]
    return "\n".join(lines) + "\n"


# A build is redone when a source's content changes, and from an empty
# folder: the compiler's own make judges by dates and kept a stale archive of
# an earlier netlist (release 1.4's third run simulated release 1.3's top).
def content_sum(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def build(out, name, top, sources, jobs):
    binary = os.path.join(out, name, name)
    stamp  = os.path.join(out, f"{name}_sources.txt")
    listed = "\n".join(f"{os.path.abspath(source)} {content_sum(source)}" for source in sources)
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == listed:
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    shutil.rmtree(os.path.join(out, name), ignore_errors=True)
    run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
         "-j", str(jobs), "--build-jobs", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTITOP", "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique",
         "--top-module", top, "--Mdir", os.path.join(out, name), "-o", name] + sources,
        os.path.join(out, f"{name}_build.log"))
    with open(stamp, "w") as handle:
        handle.write(listed)
    return binary


def simulate(out, binary, plusargs, stop, tag):
    saif = os.path.join(out, f"{tag}.saif")
    log  = os.path.join(out, f"{tag}.log")
    run([binary, "+verilator+seed+1", "+verilator+rand+reset+2", f"+power_saif={saif}", f"+power_stop={stop}"]
        + plusargs, log)
    with open(log) as handle:
        match = re.search(r"POWER_STOP (\d+) ([\d.]+) requests (\d+) notices (\d+)", handle.read())
    if not match or int(match.group(1)) != stop:
        raise PowerError(f"{tag}: the run did not stop at window cycle {stop}, see {log}")
    return saif, float(match.group(2)), int(match.group(3)), int(match.group(4))


# ------------------------------------------------------------------------------
# SAIF difference: the window between two runs of one stimulus
# ------------------------------------------------------------------------------
RECORD = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)")


def saif_window(early, late, scope):
    """Net records of SCOPE (a/b) and below over the window: {path: {net: counts}}."""
    with open(early) as handle:
        first = handle.read().splitlines()
    with open(late) as handle:
        second = handle.read().splitlines()
    if len(first) != len(second) or len(first) < 10:
        raise PowerError(f"{early} and {late} differ in structure")

    want   = scope.split("/")
    stack  = []
    nets   = {}
    start  = end = None
    unit   = None
    for a, b in zip(first, second):
        text = a.strip()
        if text.startswith("(TIMESCALE"):
            match = re.fullmatch(r"\(TIMESCALE\s*(1|10|100)\s*(fs|ps|ns|us)\)", text)
            if not match or a != b:
                raise PowerError(f"SAIF timescale not read: {a!r} / {b!r}")
            unit = int(match[1]) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[match[2]]
        elif text.startswith("(DURATION"):
            start = int(re.search(r"\d+", a).group())
            end   = int(re.search(r"\d+", b).group())
        elif text.startswith("(INSTANCE"):
            stack.append(text.split()[1].replace("\\", ""))
        elif text == "(NET":
            stack.append(None)
        elif text == ")" and stack:
            stack.pop()
        elif RECORD.search(a):
            path = [name for name in stack if name is not None]
            if path[:len(want)] != want:
                continue
            ma, mb = RECORD.search(a), RECORD.search(b)
            if mb is None or a[:ma.start()] != b[:mb.start()]:
                raise PowerError(f"SAIF records differ: {a!r} / {b!r}")
            delta = [int(y) - int(x) for x, y in zip(ma.groups(), mb.groups())]
            if min(delta) < 0:
                raise PowerError(f"SAIF counts fall: {a!r} / {b!r}")
            name = text[1:ma.start() - (len(a) - len(a.lstrip()))].strip().replace("\\", "")
            nets.setdefault("/".join(path[len(want):]), {})[name] = delta
        elif a != b:
            raise PowerError(f"SAIF lines differ: {a!r} / {b!r}")
    if start is None:
        raise PowerError("no DURATION in the SAIF files")
    if unit is None:
        raise PowerError("no TIMESCALE in the SAIF files")
    if end <= start:
        raise PowerError(f"empty window: {early} ends at {start} ps, {late} at {end} ps")
    if not nets:
        raise PowerError(f"no record under {scope} in the SAIF files")
    return end - start, unit, nets


# ------------------------------------------------------------------------------
# Net records onto cell pins
# ------------------------------------------------------------------------------
# sta's read_saif annotates pins, not nets, and Verilator inlines most cell
# models, so the cells' own records are few. Each net record of a level's
# scope is copied onto every cell pin that the netlist puts on that net.
def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def record(counts):
    return "(T0 %d) (T1 %d) (TZ %d) (TX %d) (TB %d) (TC %d)" % tuple(counts)


def cell_records(module, nets, indent):
    out = []
    pins = 0
    for inst, (cell, connections) in module.instances.items():
        if measure_netlist.is_physical(cell):
            continue
        records = [f"{indent}   ({escape(pin)} {record(nets[net])})"
                   for pin, net in connections.items() if net in nets]
        if records:
            pins += len(records)
            out += [f"{indent}(INSTANCE {escape(inst)}", f"{indent} (NET"] + records + [f"{indent} )", f"{indent})"]
    return out, pins


def saif_on_pins(duration, nets, modules, scope, path):
    top, bank = modules["lenham_dbp"], modules["dbp_bank"]
    found = [level for level in [""] + BANKS if nets.get(level)]
    if found != [""] + BANKS:
        missing = sorted(set([""] + BANKS) - set(found))
        raise PowerError(f"no net record for {', '.join(name or 'the top' for name in missing)} under {scope}")

    names = scope.split("/")
    out = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DIVIDER / )', "(TIMESCALE 1ps)",
           f"(DURATION {duration})"]
    out += [f"{' ' * (index + 1)}(INSTANCE {name}" for index, name in enumerate(names)]
    indent = " " * (len(names) + 1)
    lines, pins = cell_records(top, nets[""], indent)
    out += lines
    annotated = {"top": pins}
    for bank_name in BANKS:
        if top.instances.get(bank_name, ("",))[0] != "dbp_bank":
            raise PowerError(f"the top has no dbp_bank {bank_name}")
        lines, pins = cell_records(bank, nets[bank_name], indent + " ")
        out += [f"{indent}(INSTANCE {bank_name}"] + lines + [f"{indent})"]
        annotated[bank_name] = pins
    out += [")"] * (len(names) + 1)
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")

    return annotated


def window(out, tag, early, late, modules):
    """The pin SAIF of one window, which every level must have toggles in."""
    scope = f"{BENCHES[tag]}/dut"
    duration, unit, nets = saif_window(early, late, scope)
    toggles = sum(counts[5] for records in nets.values() for counts in records.values())
    if toggles == 0:
        raise PowerError(f"{tag}: no net toggles in the window")
    pins = os.path.join(out, f"{tag}_pins.saif")
    saif_on_pins(duration, nets, modules, scope, pins)

    # The window is WINDOW cycles of the grade's period, to 0.1%
    lasts_ps, wanted_ps = duration * unit, WINDOW * period_ps()
    if abs(lasts_ps - wanted_ps) > 1e-3 * wanted_ps:
        raise PowerError(f"{tag}: the window lasts {lasts_ps:.0f} ps, not {WINDOW} cycles of {period_ps()} ps "
                         f"(DBP_GRADE {os.environ.get('DBP_GRADE', '1g1')})")
    return pins


# ------------------------------------------------------------------------------
# Power of one window, by level
# ------------------------------------------------------------------------------
POWER_LINE = re.compile(r"^POWER level (\S+) stdcell_mw ([\d.]+) macro_mw ([\d.]+) annotated_pct ([\d.]+) "
                        r"pins (\d+) unknown_pins (\d+)$", re.M)


def power(out, tag, saif, runs):
    libs = [os.path.join(PLATFORM, "lib/NLDM", f"asap7sc7p5t_{family}_{vt}_TT_nldm_{release}")
            for vt in ("RVT", "LVT", "SLVT") for family, release in KIT_RELEASES]
    libs += [os.path.join("build/lib", f"{macro}.lib") for macro in MACROS]
    env = dict(os.environ, MEASURE_LIBS=" ".join(libs),
               MEASURE_TOP_V=runs["top_v"], MEASURE_BANK_V=runs["bank_v"],
               MEASURE_TOP_SPEF=runs["top_spef"], MEASURE_BANK_SPEF=runs["bank_spef"],
               MEASURE_BANKS=" ".join(BANKS), MEASURE_SDC="constraints/lenham_dbp.sdc",
               MEASURE_SAIF=saif,
               MEASURE_SCOPE=f"{BENCHES[tag]}/dut", SIGNOFF_MODE="func")
    log = os.path.join(out, f"{tag}_power.log")
    run(["sta", "-no_init", "-exit", "-threads", "1", "scripts/measure_power.tcl"], log, env=env)
    with open(log) as handle:
        text = handle.read()
    levels = {}
    for match in POWER_LINE.finditer(text):
        levels[match[1]] = {"stdcell": float(match[2]), "macro": float(match[3]), "annotated": float(match[4]),
                            "pins": int(match[5]), "unknown": int(match[6])}
    if sorted(levels) != sorted(LEVELS):
        raise PowerError(f"{log} gives levels {', '.join(sorted(levels)) or 'none'}, expected {', '.join(LEVELS)}")
    for level, figures in levels.items():
        print(f"INFO {tag} {level}: standard cells {figures['stdcell']:.3f} mW, {figures['annotated']:.1f}% of "
              f"{figures['pins']} pins annotated, {figures['unknown']} without activity, "
              f"macros {figures['macro']:.3f} mW (views without power)")
        if figures["annotated"] < MIN_ANNOTATED:
            raise PowerError(f"{tag} {level}: {figures['annotated']:.1f}% of pins annotated, under {MIN_ANNOTATED:g}%")
    return {level: figures["stdcell"] for level, figures in levels.items()}


# ------------------------------------------------------------------------------
# Both windows
# ------------------------------------------------------------------------------
def inputs(bank_run, top_run):
    runs = {"bank_v": f"{bank_run}/layout/final.v", "bank_spef": f"{bank_run}/parasitics/TT.spef",
            "top_v": f"{top_run}/layout/final.v", "top_spef": f"{top_run}/parasitics/TT.spef"}
    for path in runs.values():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise PowerError(f"no file {path}")
    return runs


def measure(out, bank_run, top_run, clock_gate):
    if not 1 <= THREADS <= 4:
        raise PowerError(f"MEASURE_THREADS is {THREADS}, not 1 to 4")
    period_ns = period_ps() / 1000
    print(f"INFO grade {os.environ.get('DBP_GRADE', '1g1')}: clock period {period_ns:.3f} ns in both benches and in sta")
    os.makedirs(out, exist_ok=True)
    runs = inputs(bank_run, top_run)
    if not os.path.isfile(clock_gate):
        raise PowerError(f"no clock gate cell model {clock_gate}")
    modules = measure_netlist.read([runs["bank_v"], runs["top_v"]])
    for name in ("dbp_bank", "lenham_dbp"):
        if name not in modules:
            raise PowerError(f"no module {name} in the netlists")

    idle_text, tied = idle_harness(modules["lenham_dbp"])
    print(f"INFO idle harness ties {len(tied)} other inputs to 0: {' '.join(tied)}")
    models = measure_cells.write(os.path.join(out, "cells.v"), [clock_gate])
    models += [f"tb/macros/{macro}.sv" for macro in MACROS]
    for name, text in (("power_probe.sv", PROBE), ("power_idle_tb.sv", idle_text), ("power.vlt", config(models))):
        path = os.path.join(out, name)
        if not os.path.exists(path) or open(path).read() != text:
            with open(path, "w") as handle:
                handle.write(text)
    common = [os.path.join(out, "power.vlt")] + models + [runs["bank_v"], runs["top_v"]]
    sources = {"full": common + ["tb/dbp_model_pkg.sv", "tb/lenham_dbp_tb.sv", os.path.join(out, "power_probe.sv")],
               "idle": common + [os.path.join(out, "power_idle_tb.sv")]}
    plusargs = {"full": ["+test=workload", f"+period_ns={period_ns:.3f}"], "idle": []}

    # Each bench builds, then runs its two stops, beside the other bench
    jobs = max(1, THREADS // 2)

    def bench_runs(tag):
        binary = build(out, tag, BENCHES[tag], sources[tag], jobs)
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            stops = {point: pool.submit(simulate, out, binary, plusargs[tag], SETTLE + offset, f"{tag}_{point}")
                     for point, offset in (("start", 0), ("end", WINDOW))}
            return {point: future.result() for point, future in stops.items()}

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {tag: pool.submit(bench_runs, tag) for tag in BENCHES}
        runs_done = {tag: future.result() for tag, future in futures.items()}

    results = {}
    for tag in BENCHES:
        early, t0, requests0, notices0 = runs_done[tag]["start"]
        late,  t1, requests1, notices1 = runs_done[tag]["end"]
        requests, notices = requests1 - requests0, notices1 - notices0
        print(f"INFO {tag}: window {t0:.3f} to {t1:.3f} ns ({WINDOW} cycles at {period_ns:.3f} ns), "
              f"{requests} requests and {notices} notices")
        if tag == "full" and min(requests, notices) < MIN_TRAFFIC * WINDOW:
            raise PowerError(f"full-load window carries {requests} requests and {notices} notices in {WINDOW} cycles")
        results[tag] = window(out, tag, early, late, modules)

    with concurrent.futures.ThreadPoolExecutor(max_workers=min(2, THREADS)) as pool:
        futures = {tag: pool.submit(power, out, tag, pins, runs) for tag, pins in results.items()}
        return {tag: future.result() for tag, future in futures.items()}


def report(results):
    for tag in BENCHES:
        results[tag]["lenham_dbp"] = sum(results[tag][level] for level in LEVELS)
    print("INFO standard-cell power at TT (TT Liberty, each level's TT SPEF) with the workload's activity, "
          "idle against the workload's steady window")
    for level in LEVELS + ["lenham_dbp"]:
        full, idle = results["full"][level], results["idle"][level]
        if full <= 0:
            raise PowerError(f"no full-load power in {level}")
        print(f"INFO idle_power_share {level} {100.0 * idle / full:.2f} % (idle {idle:.3f} mW, full load {full:.3f} mW)")
    return 100.0 * results["idle"]["lenham_dbp"] / results["full"]["lenham_dbp"]


def window_only(out, bank_run, top_run, early, late):
    os.makedirs(out, exist_ok=True)
    runs = inputs(bank_run, top_run)
    modules = measure_netlist.read([runs["bank_v"], runs["top_v"]])
    print(f"INFO window written to {window(out, 'idle', early, late, modules)}")


def main():
    name = "idle_power_share_lenham_dbp"
    if len(sys.argv) == 7 and sys.argv[1] == "--window":
        try:
            window_only(*sys.argv[2:7])
        except (OSError, ValueError, KeyError, measure_netlist.NetlistError, PowerError) as error:
            print(f"MEASURE {name} - % {LIMIT_PCT:g} FAIL ({error})")
            return 1
        return 0
    if len(sys.argv) != 5 or not all(sys.argv[1:]):
        print(f"MEASURE {name} - % {LIMIT_PCT:g} FAIL (usage: OUT_DIR BANK_RUN TOP_RUN CLOCK_GATE_MODEL)")
        return 1
    out, bank_run, top_run, clock_gate = sys.argv[1:5]
    try:
        share = report(measure(out, bank_run, top_run, clock_gate))
    except (OSError, ValueError, KeyError, subprocess.TimeoutExpired, measure_netlist.NetlistError,
            PowerError) as error:
        print(f"MEASURE {name} - % {LIMIT_PCT:g} FAIL ({error})")
        return 1
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"MEASURE {name} {share:.2f} % {LIMIT_PCT:g} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
