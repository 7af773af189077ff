# ==============================================================================
# measure_power.py : idle over full-load standard-cell power of a bank
# ==============================================================================
"""python3 scripts/measure_power.py OUT_DIR BANK_NETLIST.v BANK_DEF BANK_SPEF

Two gate-level windows on the bank's final netlist, which stands for all four
banks under the top's RTL:

- full load: the top bench's workload run (+test=workload), inside its steady
  window of one request and one notice a cycle; a probe bound into the bench
  stops the run a set number of cycles into that window.
- idle: a harness written here (the bench has no idle window): reset, the
  initialisation and the eight credits, 200 quiet cycles, then clock running
  with no request, notice or register access.

Verilator's SAIF counts from time 0, so each window is the difference of two
runs that stop at its start and at its end. openroad then gives u_bank0's
standard-cell power per window (measure_power.tcl) with the bank's
parasitics, TT Liberty and the func SDC. Fails under 95% of pins annotated."""

import glob
import json
import os
import re
import subprocess
import sys

import measure_cells
import measure_netlist

LIMIT_PCT     = 15.0
MIN_ANNOTATED = 95.0
THREADS       = 3
PERIOD_PS     = 909
SETTLE        = 1000
WINDOW        = 4000
IDLE_SETTLE   = 200
SCOPE         = {"full": "lenham_dbp_tb/dut/u_bank0", "idle": "power_idle_tb/dut/u_bank0"}
PLATFORM      = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
MACROS        = ["fakeram_256x64", "fakeregfile_128x64"]
KIT_RELEASES  = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                 ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")]


class PowerError(Exception):
    pass


# ------------------------------------------------------------------------------
# Harness sources
# ------------------------------------------------------------------------------
PROBE = """\
module power_probe (
  input logic clk,
  input logic window
);
  string  saif;
  longint stop   = 0;
  longint cycles = 0;

  initial begin
    if (!$value$plusargs("power_saif=%s", saif)) $fatal(1, "no +power_saif");
    if (!$value$plusargs("power_stop=%d", stop)) $fatal(1, "no +power_stop");
    $dumpfile(saif);
    $dumpvars;
  end

  always @(posedge clk) begin
    if (window) begin
      cycles++;
      if (cycles == stop) begin
        $display("POWER_STOP %0d %0.3f", cycles, $realtime);
        $finish;
      end
    end
  end
endmodule

bind lenham_dbp_tb power_probe u_power_probe (.clk(mesh_clk), .window(window_on));
"""

IDLE = """\
module power_idle_tb;
  logic        mesh_clk   = 1'b0;
  logic        mesh_rst_n = 1'b0;
  logic        ntc_credit;
  string       saif;
  longint      stop    = 0;
  longint      cycles  = 0;
  int          credits = 0;
  bit          quiet   = 1'b0;

  lenham_dbp dut (
    .mesh_clk       (mesh_clk),
    .mesh_rst_n     (mesh_rst_n),
    .req_valid      (1'b0),
    .req_ready      (),
    .req_addr       (40'd0),
    .req_pc         (16'd0),
    .req_tag        (6'd0),
    .pred_valid     (),
    .pred_tag       (),
    .pred_code      (),
    .ntc_valid      (1'b0),
    .ntc_evict      (1'b0),
    .ntc_addr       (40'd0),
    .ntc_pc         (16'd0),
    .ntc_idx        (13'd0),
    .ntc_credit     (ntc_credit),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'b010),
    .ahb_hready     (1'b1),
    .ahb_hwdata     (32'd0),
    .ahb_hreadyout  (),
    .ahb_hresp      (),
    .ahb_hrdata     (),
    .tst_scan_mode  (1'b0),
    .tst_scan_en    (1'b0),
    .tst_mbist_mode (1'b0),
    .tst_scan_in    (40'd0),
    .tst_scan_out   (),
    .tst_mbist_done (),
    .tst_mbist_pass ()
  );

  // 909 ps in whole picoseconds
  always begin
    #0.454 mesh_clk = 1'b1;
    #0.455 mesh_clk = 1'b0;
  end

  initial begin
    if (!$value$plusargs("power_saif=%s", saif)) $fatal(1, "no +power_saif");
    if (!$value$plusargs("power_stop=%d", stop)) $fatal(1, "no +power_stop");
    $dumpfile(saif);
    $dumpvars;
    repeat (8) @(posedge mesh_clk);
    mesh_rst_n <= 1'b1;
    while (credits < 8) begin
      @(posedge mesh_clk);
      if (ntc_credit) credits++;
      if ($realtime > 5000.0) $fatal(1, "no credits after 5 us");
    end
    repeat (IDLE_SETTLE) @(posedge mesh_clk);
    quiet = 1'b1;
  end

  always @(posedge mesh_clk) begin
    if (quiet) begin
      cycles++;
      if (cycles == stop) begin
        $display("POWER_STOP %0d %0.3f", cycles, $realtime);
        $finish;
      end
    end
  end
endmodule
""".replace("IDLE_SETTLE", str(IDLE_SETTLE))


# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------
def run(command, log, cwd=None, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env, timeout=3600)
    if result.returncode != 0:
        raise PowerError(f"{os.path.basename(command[0])} exited {result.returncode}, see {log}")


def build(out, name, top, sources):
    binary = os.path.join(out, name, name)
    stamp  = os.path.join(out, f"{name}_sources.txt")
    listed = "\n".join(f"{os.path.abspath(source)} {os.path.getmtime(source)}" for source in sources)
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == listed:
        return binary
    run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
         "-j", str(THREADS), "--build-jobs", str(THREADS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTITOP", "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique",
         "--top-module", top, "--Mdir", os.path.join(out, name), "-o", name] + sources,
        os.path.join(out, f"{name}_build.log"))
    with open(stamp, "w") as handle:
        handle.write(listed)
    return binary


def simulate(out, binary, plusargs, stop, tag):
    saif = os.path.join(out, f"{tag}.saif")
    log  = os.path.join(out, f"{tag}.log")
    run([binary, "+verilator+seed+1", "+verilator+rand+reset+2", f"+power_saif={saif}", f"+power_stop={stop}"] + plusargs,
        log, cwd=os.getcwd())
    with open(log) as handle:
        match = re.search(r"POWER_STOP (\d+) ([\d.]+)", handle.read())
    if not match or int(match.group(1)) != stop:
        raise PowerError(f"{tag}: the run did not stop at window cycle {stop}, see {log}")
    return saif, float(match.group(2))


# ------------------------------------------------------------------------------
# SAIF difference: the window between two runs of one stimulus
# ------------------------------------------------------------------------------
RECORD = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)")


def saif_window(early, late, path, scope):
    """Writes the window's SAIF of SCOPE (a/b/c) and the instances above it."""
    with open(early) as handle:
        first = handle.read().splitlines()
    with open(late) as handle:
        second = handle.read().splitlines()
    if len(first) != len(second) or len(first) < 10:
        raise PowerError(f"{early} and {late} differ in structure")
    want  = scope.split("/")
    lines = []
    stack = []
    start = end = None
    records = 0
    for a, b in zip(first, second):
        text = a.strip()
        names = [name for name, _ in stack if name != "(NET"]
        inside = names[:len(want)] == want
        if text.startswith("(DURATION"):
            start = int(re.search(r"\d+", a).group())
            end   = int(re.search(r"\d+", b).group())
            lines.append(f"(DURATION {end - start})")
        elif text.startswith("(INSTANCE"):
            chain = names + [text.split()[1]]
            keep  = chain == want[:len(chain)] or chain[:len(want)] == want
            stack.append((chain[-1], keep))
            if keep:
                lines.append(a)
        elif text == "(NET":
            stack.append(("(NET", inside))
            if inside:
                lines.append(a)
        elif text == ")" and stack:
            if stack.pop()[1]:
                lines.append(a)
        elif RECORD.search(a):
            if not inside:
                continue
            ma, mb = RECORD.search(a), RECORD.search(b)
            if mb is None or a[:ma.start()] != b[:mb.start()]:
                raise PowerError(f"SAIF records differ: {a!r} / {b!r}")
            delta = [int(y) - int(x) for x, y in zip(ma.groups(), mb.groups())]
            if min(delta) < 0:
                raise PowerError(f"SAIF counts fall: {a!r} / {b!r}")
            lines.append(a[:ma.start()] + "(T0 %d) (T1 %d) (TZ %d) (TX %d) (TB %d) (TC %d)" % tuple(delta) + a[ma.end():])
            records += 1
        else:
            if a != b:
                raise PowerError(f"SAIF lines differ: {a!r} / {b!r}")
            if not stack:
                lines.append(a)
    if start is None or end <= start:
        raise PowerError("no DURATION in the SAIF files")
    if records == 0:
        raise PowerError(f"no record under {scope} in the SAIF files")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Net records onto cell pins
# ------------------------------------------------------------------------------
# openroad's read_saif annotates pins, not nets, and Verilator inlines most
# cell models, so the cells' own records are few. Each net record of the
# bank's scope is copied onto every cell pin that the netlist puts on it.
def saif_on_pins(window, netlist, path, scope):
    modules = measure_netlist.read([netlist])
    if "dbp_bank" not in modules:
        raise PowerError(f"no module dbp_bank in {netlist}")
    with open(window) as handle:
        lines = handle.read().splitlines()

    depth  = len(scope.split("/"))
    stack  = []
    header = []
    nets   = {}
    ports  = []
    for line in lines:
        text = line.strip()
        if text.startswith("(INSTANCE"):
            stack.append(text.split()[1])
            continue
        if text == ")":
            if stack and stack[-1] == "(NET":
                stack.pop()
            elif stack:
                stack.pop()
            continue
        if text == "(NET":
            stack.append("(NET")
            continue
        if not stack:
            if text and text != ")":
                header.append(line)
            continue
        record = RECORD.search(line)
        level = len([name for name in stack if name != "(NET"])
        if record and level == depth:
            name = text[1:record.start() - (len(line) - len(line.lstrip()))].strip().replace("\\", "")
            nets[name] = record.group(0)
            ports.append(line)
    if not nets:
        raise PowerError(f"no net record at {scope} in {window}")

    out = list(header)
    for index, name in enumerate(scope.split("/")):
        out.append(" " * (index + 1) + f"(INSTANCE {name}")
    out.append("  (NET")
    out += ports
    out.append("  )")
    annotated = 0
    for inst, (cell, pins) in modules["dbp_bank"].instances.items():
        records = []
        for pin, net in pins.items():
            if net in nets:
                pin_name = pin.replace("[", "\\[").replace("]", "\\]")
                records.append(f"    ({pin_name} {nets[net]})")
        if records:
            annotated += len(records)
            out += [f"  (INSTANCE {inst}", "   (NET"] + records + ["   )", "  )"]
    out += [")"] * (len(scope.split("/")) + 1)
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")

    # The same figures by net, per clock period, for the clock pins
    duration = int(re.search(r"\(DURATION (\d+)\)", "\n".join(header)).group(1))
    with open(path.replace(".saif", "_nets.tcl"), "w") as handle:
        for name, record in nets.items():
            t0, t1, _, _, _, tc = (int(value) for value in RECORD.match(record).groups())
            duty = t1 / (t0 + t1) if t0 + t1 else 0.0
            handle.write(f"dict set ::measure_nets {{{name}}} {{{tc * PERIOD_PS / duration:.6g} {duty:.6g}}}\n")
    return annotated


# ------------------------------------------------------------------------------
# Power of one window
# ------------------------------------------------------------------------------
def power(out, tag, saif, bank_def, bank_spef):
    libs = [os.path.join(PLATFORM, "lib/NLDM", f"asap7sc7p5t_{family}_{vt}_TT_nldm_{release}")
            for vt in ("RVT", "LVT", "SLVT") for family, release in KIT_RELEASES]
    libs += [os.path.join("build/lib", f"{macro}.lib") for macro in MACROS]
    lefs = [os.path.join(PLATFORM, "lef/asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(PLATFORM, f"lef/{macro}.lef") for macro in MACROS]
    env = dict(os.environ, MEASURE_LIBS=" ".join(libs), MEASURE_LEFS=" ".join(lefs), MEASURE_DEF=bank_def,
               MEASURE_SPEF=bank_spef, MEASURE_SDC="constraints/dbp_bank.sdc", MEASURE_SAIF=saif, MEASURE_NETS=saif.replace(".saif", "_nets.tcl"),
               MEASURE_SCOPE=SCOPE[tag], SIGNOFF_MODE="func")
    log = os.path.join(out, f"{tag}_power.log")
    run(["openroad", "-no_init", "-exit", "-threads", "1", "scripts/measure_power.tcl"], log, env=env)
    with open(log) as handle:
        match = re.search(r"POWER stdcell_mw ([\d.]+) macro_mw ([\d.]+) annotated_pct ([\d.]+) pins (\d+) clock_pins (\d+)",
                          handle.read())
    if not match:
        raise PowerError(f"no POWER line in {log}")
    stdcell, macro, annotated, pins, clocks = float(match[1]), float(match[2]), float(match[3]), int(match[4]), int(match[5])
    print(f"INFO {tag}: u_bank0 standard cells {stdcell:.3f} mW, macros {macro:.3f} mW (views without power), "
          f"{annotated:.1f}% of {pins} pins annotated ({clocks} clock pins from their nets)")
    if annotated < MIN_ANNOTATED:
        raise PowerError(f"{tag}: {annotated:.1f}% of pins annotated, under {MIN_ANNOTATED:g}%")
    return stdcell


def measure(out, netlist, bank_def, bank_spef):
    os.makedirs(out, exist_ok=True)
    for name, text in (("power_probe.sv", PROBE), ("power_idle_tb.sv", IDLE)):
        path = os.path.join(out, name)
        if not os.path.exists(path) or open(path).read() != text:
            with open(path, "w") as handle:
                handle.write(text)
    models = measure_cells.write(os.path.join(out, "cells.v"))

    with open("designs/lenham_dbp.json") as handle:
        top_rtl = [path for path in json.load(handle)["files"] if not path.startswith("rtl/bank/")]
    macro_models = [f"tb/macros/{macro}.sv" for macro in MACROS]
    common = models + macro_models + [netlist] + top_rtl

    bench = build(out, "full", "lenham_dbp_tb", common + ["tb/dbp_model_pkg.sv", "tb/lenham_dbp_tb.sv",
                                                          os.path.join(out, "power_probe.sv")])
    idle  = build(out, "idle", "power_idle_tb", common + [os.path.join(out, "power_idle_tb.sv")])

    results = {}
    for tag, binary, plusargs in (("full", bench, ["+test=workload", "+period_ns=0.909"]), ("idle", idle, [])):
        early, t0 = simulate(out, binary, plusargs, SETTLE, f"{tag}_start")
        late,  t1 = simulate(out, binary, plusargs, SETTLE + WINDOW, f"{tag}_end")
        window = os.path.join(out, f"{tag}_window.saif")
        saif_window(early, late, window, SCOPE[tag])
        pins = os.path.join(out, f"{tag}_pins.saif")
        saif_on_pins(window, netlist, pins, SCOPE[tag])
        print(f"INFO {tag}: window {t0:.3f} to {t1:.3f} ns ({WINDOW} cycles at 0.909 ns)")
        results[tag] = power(out, tag, pins, bank_def, bank_spef)
    return results


def main():
    out, netlist, bank_def, bank_spef = sys.argv[1:5]
    name = "idle_power_share_dbp_bank"
    try:
        results = measure(out, netlist, bank_def, bank_spef)
        if results["full"] <= 0:
            raise PowerError("no full-load power")
    except (OSError, ValueError, KeyError, subprocess.TimeoutExpired, measure_netlist.NetlistError,
            PowerError) as error:
        print(f"MEASURE {name} - % {LIMIT_PCT:g} FAIL ({error})")
        return 1
    share = 100.0 * results["idle"] / results["full"]
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"MEASURE {name} {share:.2f} % {LIMIT_PCT:g} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
