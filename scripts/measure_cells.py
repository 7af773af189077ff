# ==============================================================================
# measure_cells.py : ASAP7 cell models for netlist simulation
# ==============================================================================
"""Writes one file of cell models for Verilator under a build folder.

Combinational cells are the kit's Verilog (RVT), with LVT and SLVT twins as
wrappers. Sequential cells get small models written here from the Liberty
functions: the kit's flops sample through continuous-assigned 'delayed_'
nets, which in a zero-delay simulation lets a flop see its neighbour's new
value at the same edge, so a shift register collapses."""

import os
import re

STDCELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_MODELS  = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
SEQ_MODEL   = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
VTS         = ("R", "L", "SL")

# ------------------------------------------------------------------------------
# Sequential cells by family: ports and body, from the Liberty functions
# ------------------------------------------------------------------------------
SEQUENTIAL = [
    (r"SDFH",   "QN, D, SE, SI, CLK", "output logic QN; input logic D, SE, SI, CLK;",
     "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFL",   "QN, D, SE, SI, CLK", "output logic QN; input logic D, SE, SI, CLK;",
     "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"DFFHQN", "QN, D, CLK", "output logic QN; input logic D, CLK;",
     "always @(posedge CLK) QN <= ~D;"),
    (r"DFFHQx", "Q, D, CLK", "output logic Q; input logic D, CLK;",
     "always @(posedge CLK) Q <= D;"),
    (r"DFFLQN", "QN, D, CLK", "output logic QN; input logic D, CLK;",
     "always @(negedge CLK) QN <= ~D;"),
    (r"DFFLQx", "Q, D, CLK", "output logic Q; input logic D, CLK;",
     "always @(negedge CLK) Q <= D;"),
    (r"DHL",    "Q, D, CLK", "output logic Q; input logic D, CLK;",
     "always_latch if (CLK) Q = D;"),
    (r"DLL",    "Q, D, CLK", "output logic Q; input logic D, CLK;",
     "always_latch if (!CLK) Q = D;"),
    (r"ICG",    "GCLK, ENA, SE, CLK", "output logic GCLK; input logic ENA, SE, CLK;",
     "logic open_q; always_latch if (!CLK) open_q = ENA | SE; assign GCLK = CLK & open_q;"),
]


def write(path, given=()):
    lines = ["// ASAP7 cell models for netlist simulation (generated)"]

    defined = set()
    for name in given:
        with open(name) as handle:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

    combinational = {}
    for name in KIT_MODELS:
        with open(os.path.join(STDCELL_DIR, name)) as handle:
            text = handle.read()
        pattern = r"^module\s+(\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;(.*?)^endmodule"
        for match in re.finditer(pattern, text, re.S | re.M):
            ports = [p.strip() for p in (match.group(3) or "").split(",") if p.strip()]
            decls = re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(4), re.M)
            combinational[match.group(1)] = (ports, decls)

    for base, (ports, decls) in sorted(combinational.items()):
        for vt in VTS[1:]:
            lines.append(f"module {base}_ASAP7_75t_{vt} ({', '.join(ports)});")
            lines += [f"  {kind} {names};" for kind, names in decls]
            if ports:
                lines.append(f"  {base}_ASAP7_75t_R u_cell (.*);")
            lines.append("endmodule")

    with open(os.path.join(STDCELL_DIR, SEQ_MODEL)) as handle:
        sequential = re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", handle.read(), re.M)
    for base in sequential:
        family = next((entry for entry in SEQUENTIAL if base.startswith(entry[0])), None)
        if family is None:
            continue
        _, ports, decls, body = family
        for vt in VTS:
            cell = f"{base}_ASAP7_75t_{vt}"
            if cell in defined:
                continue
            if f"{base}_ASAP7_75t_R" in defined:
                body = f"{base}_ASAP7_75t_R u_cell (.*);"
            lines += [f"module {cell} ({ports});", f"  {decls}", f"  {body}", "endmodule"]

    text = "\n".join(lines) + "\n"
    if not os.path.exists(path) or open(path).read() != text:
        with open(path, "w") as handle:
            handle.write(text)
    return [os.path.join(STDCELL_DIR, name) for name in KIT_MODELS] + list(given) + [path]
