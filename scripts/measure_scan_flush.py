# ==============================================================================
# measure_scan_flush.py : shift flush of every chain on a final netlist
# ==============================================================================
"""python3 scripts/measure_scan_flush.py LEVEL CHAINS.json OUT_DIR NETLIST.v [NETLIST.v ...]

Builds the netlists in Verilator with the kit's cell models, holds
tst_scan_mode = tst_scan_en = 1 and tst_mbist_mode = 0, shifts a
pseudo-random pattern into every chain at 10 ns and checks each output
against the input delayed by the traced chain length, inverted where the
chain inverts (ASAP7's SDFH has QN only). A spare flop that a metal fix
stitched into a chain (a plain DFFHQN behind a spare 2:1 select, listed by
the trace under spare_flops) is shifted through like any other flop: the
select passes its scan input unchanged while tst_scan_en is 1, and the
flop's QN inverts as the SDFH's does, so the trace's length and inversion
hold for it too. A watcher bound into every macro model counts edges and
changes at which ce_in, we_in, ren_in or wen_in is 1.

The harness, the cell models and the build stay in OUT_DIR."""

import json
import os
import re
import shutil
import subprocess
import sys

import measure_cells
import measure_netlist

THREADS      = int(os.environ.get("MEASURE_THREADS", "3"))
CHECK_CYCLES = 256
HALF_PERIOD  = 5
MACROS_BANK  = 5
MACRO_MODELS = ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeregfile_128x64.sv"]


class FlushError(Exception):
    pass


# ------------------------------------------------------------------------------
# Harness
# ------------------------------------------------------------------------------
WATCH = """\
module flush_enable_watch (
  input logic clk,
  input logic enable_a,
  input logic enable_b
);
  int edges      = 0;
  int violations = 0;

  always @(posedge clk) begin
    edges++;
    if (enable_a || enable_b) violations++;
  end

  always @(enable_a or enable_b) begin
    if (enable_a || enable_b) violations++;
  end

  final $display("WATCH %m edges %0d violations %0d", edges, violations);
endmodule

bind fakeram_256x64     flush_enable_watch u_watch (.clk(clk),  .enable_a(ce_in),  .enable_b(we_in));
bind fakeregfile_128x64 flush_enable_watch u_watch (.clk(wclk), .enable_a(ren_in), .enable_b(wen_in));
"""


def harness(path, level, module, chains):
    lengths  = [len(chain["flops"]) for chain in chains]
    inverted = [chain["inverted"] for chain in chains]
    count    = len(chains)
    cycles   = max(lengths) + CHECK_CYCLES

    connections = []
    for name, (kind, bounds) in module.ports.items():
        if name == "mesh_clk":
            connections.append(".mesh_clk(mesh_clk)")
        elif name == "tst_scan_in":
            connections.append(".tst_scan_in(scan_in)")
        elif name == "tst_scan_out":
            connections.append(".tst_scan_out(scan_out)")
        elif name in ("tst_scan_mode", "tst_scan_en", "mesh_rst_n"):
            connections.append(f".{name}(1'b1)")
        elif kind == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")

    def array(values):
        return ", ".join(str(value) for value in values)

    text = f"""\
module flush_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{array(lengths)}}};
  localparam bit INVERT [CHAINS] = '{{{array(inverted)}}};

  logic              mesh_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [31:0]       lfsr     = 32'h1357_9BDF;
  int                checks   = 0;
  int                errors   = 0;

  {level} dut ({', '.join(connections)});

  always #{HALF_PERIOD} mesh_clk = ~mesh_clk;

  initial begin
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr       = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
        scan_in[c] = lfsr[0];
      end
      sent[t] = scan_in;
      @(posedge mesh_clk);
      @(negedge mesh_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t + 1 >= LENGTH[c] && t + 1 < LENGTH[c] + {CHECK_CYCLES}) begin
          checks++;
          if (scan_out[c] !== (sent[t + 1 - LENGTH[c]][c] ^ INVERT[c])) begin
            if (errors < 10) $display("MISMATCH chain %0d cycle %0d", c, t);
            errors++;
          end
        end
      end
    end
    $display("FLUSH chains %0d cycles %0d checks %0d errors %0d", CHAINS, CYCLES, checks, errors);
    $finish;
  end
endmodule

{WATCH}"""
    with open(path, "w") as handle:
        handle.write(text)
    return cycles


# ------------------------------------------------------------------------------
# Build, run, judge
# ------------------------------------------------------------------------------
def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        raise FlushError(f"{command[0]} exited {result.returncode}, see {log}")


def flush(level, chains_path, out, netlists):
    os.makedirs(out, exist_ok=True)
    with open(chains_path) as handle:
        chains = json.load(handle)["chains"]
    modules = measure_netlist.read(netlists)
    if level not in modules:
        raise FlushError(f"no module {level} in the netlists")
    banks = sum(1 for cell, _ in modules[level].instances.values() if cell == "dbp_bank")
    macros_wanted = MACROS_BANK * (banks if level != "dbp_bank" else 1)

    bench  = os.path.join(out, "flush_tb.sv")
    models = measure_cells.write(os.path.join(out, "cells.v"))
    harness(bench, level, modules[level], chains)

    # From an empty folder: the compiler's own make judges by dates and can
    # keep an archive of an earlier netlist.
    sources = models + MACRO_MODELS + netlists + [bench]
    shutil.rmtree(os.path.join(out, "obj"), ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "--x-assign", "unique", "--x-initial", "unique",
         "--top-module", "flush_tb", "--Mdir", os.path.join(out, "obj"), "-o", "flush"] + sources,
        os.path.join(out, "build.log"))
    log = os.path.join(out, "run.log")
    run([os.path.join(out, "obj", "flush"), "+verilator+rand+reset+2", "+verilator+seed+1"], log)

    with open(log) as handle:
        text = handle.read()
    summary = re.search(r"FLUSH chains (\d+) cycles (\d+) checks (\d+) errors (\d+)", text)
    watches = re.findall(r"WATCH \S+ edges (\d+) violations (\d+)", text)
    if not summary:
        raise FlushError(f"no FLUSH line in {log}")
    chain_count, cycles, checks, errors = (int(value) for value in summary.groups())
    if chain_count != len(chains) or checks != len(chains) * CHECK_CYCLES:
        raise FlushError(f"{checks} checks over {chain_count} chains, expected {len(chains) * CHECK_CYCLES}")
    if len(watches) != macros_wanted:
        raise FlushError(f"{len(watches)} macro watchers reported, expected {macros_wanted}")
    if any(int(edges) == 0 for edges, _ in watches):
        raise FlushError("a macro clock saw no edge in shift")
    violations = sum(int(bad) for _, bad in watches)
    print(f"INFO {level}: {chain_count} chains shifted {cycles} cycles at {2 * HALF_PERIOD} ns, "
          f"{checks} output bits checked, {errors} wrong")
    print(f"INFO {len(watches)} macros watched at every clock edge and enable change, "
          f"{violations} times an enable was 1")
    spares = [(index, flop) for index, chain in enumerate(chains) for flop in chain.get("spare_flops", [])]
    if spares:
        print(f"INFO {len(spares)} stitched spare flops shifted through: "
              + ", ".join(f"{flop} (chain {index})" for index, flop in spares))
    return errors + violations


def main():
    level, chains_path, out = sys.argv[1:4]
    netlists = sys.argv[4:]
    name = f"scan_flush_faults_{level}"
    try:
        faults = flush(level, chains_path, out, netlists)
    except (OSError, ValueError, KeyError, subprocess.TimeoutExpired,
            measure_netlist.NetlistError, FlushError) as error:
        print(f"MEASURE {name} - faults 0 FAIL ({error})")
        return 1
    verdict = "PASS" if faults == 0 else "FAIL"
    print(f"MEASURE {name} {faults} faults 0 {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
