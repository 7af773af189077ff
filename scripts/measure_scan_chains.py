# ==============================================================================
# measure_scan_chains.py : scan chains traced in a final netlist
# ==============================================================================
"""python3 scripts/measure_scan_chains.py NETLIST.v LEVEL JSON [--bank BANK.v]

Follows each chain from tst_scan_in[i] over SI pins and QN outputs to
tst_scan_out[i], through buffers and inverters, and writes each chain's flops
and inversion to JSON for the flush simulation.

The bank has 8 chains. The top has 8 chains of its own (bits 7:0) and bits
39:8 go straight to u_bank0..u_bank3, each of which is traced in BANK.v.
Fails when a chain ends elsewhere, forks, loops, exceeds 500 flops, or when a
scan flop is on no chain or on two."""

import argparse
import json
import sys

import measure_netlist

LIMIT_FLOPS  = 500
OWN_CHAINS   = 8
BANKS        = 4
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")


class TraceError(Exception):
    pass


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
class Graph:
    def __init__(self, module):
        self.module = module
        self.loads  = {}
        for name, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                if pin not in measure_netlist.CELL_OUTPUTS:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = {bit for bit in measure_netlist.port_bits(module, "output") if bit.startswith("tst_scan_out[")}

    def cell(self, name):
        return self.module.instances[name][0]

    def is_scan_flop(self, name):
        kit = measure_netlist.kit_cell(self.cell(name))
        return kit is not None and kit[0].startswith("SDF")

    def is_pass_through(self, name):
        kit = measure_netlist.kit_cell(self.cell(name))
        return kit is not None and kit[0].startswith(PASS_THROUGH)

    # Scan ends reached from a net over buffers and inverters: (kind, where, inverted)
    def ends(self, net):
        found = []
        stack = [(net, 0)]
        seen  = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append(("port", net, inverted))
            for name, pin in self.loads.get(net, []):
                if self.is_scan_flop(name) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif self.is_pass_through(name) and pin == "A":
                    invert = measure_netlist.kit_cell(self.cell(name))[0].startswith(("INV", "CKINV"))
                    out = self.module.instances[name][1].get("Y")
                    if out is not None:
                        stack.append((out, inverted ^ invert))
                elif not measure_netlist.kit_cell(self.cell(name)) and pin.startswith("tst_scan_in["):
                    found.append(("block", f"{name}.{pin}", inverted))
        return found


# ------------------------------------------------------------------------------
# One chain, from an input port net to the next block pin or output port
# ------------------------------------------------------------------------------
def follow(graph, start, owner):
    flops = []
    inverted = 0
    net = start
    while True:
        ends = graph.ends(net)
        if len(ends) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _ in ends) or "nothing"
            raise TraceError(f"{owner}: net {net} reaches {where}")
        kind, name, flip = ends[0]
        inverted ^= flip
        if kind != "flop":
            return flops, inverted, kind, name
        if name in flops:
            raise TraceError(f"{owner}: loop at {name}")
        flops.append(name)
        inverted ^= 1
        net = graph.module.instances[name][1].get("QN")
        if net is None:
            raise TraceError(f"{owner}: {name} has no QN connection")
        if len(flops) > 100000:
            raise TraceError(f"{owner}: no end")


def trace_own(graph, bit):
    flops, inverted, kind, name = follow(graph, f"tst_scan_in[{bit}]", f"chain {bit}")
    if kind != "port" or name != f"tst_scan_out[{bit}]":
        raise TraceError(f"chain {bit} ends at {kind} {name}, not tst_scan_out[{bit}]")
    return {"flops": flops, "inverted": inverted}


def trace_through(graph, bit, bank_chains):
    bank, lane = divmod(bit - OWN_CHAINS, OWN_CHAINS)
    owner = f"chain {bit}"
    before, inverted_in, kind, name = follow(graph, f"tst_scan_in[{bit}]", owner)
    want = f"u_bank{bank}.tst_scan_in[{lane}]"
    if kind != "block" or name != want:
        raise TraceError(f"{owner} reaches {kind} {name}, not {want}")
    out_net = graph.module.instances[f"u_bank{bank}"][1].get(f"tst_scan_out[{lane}]")
    if out_net is None:
        raise TraceError(f"{owner}: u_bank{bank}.tst_scan_out[{lane}] is not connected")
    after, inverted_out, kind, name = follow(graph, out_net, owner)
    if kind != "port" or name != f"tst_scan_out[{bit}]":
        raise TraceError(f"{owner} leaves u_bank{bank} to {kind} {name}, not tst_scan_out[{bit}]")
    if before or after:
        raise TraceError(f"{owner}: {len(before) + len(after)} top flops on a bank's chain")
    inner = bank_chains[lane]
    return {"flops": [f"u_bank{bank}.{flop}" for flop in inner["flops"]],
            "inverted": inverted_in ^ inner["inverted"] ^ inverted_out,
            "bank": bank}


# ------------------------------------------------------------------------------
# A level
# ------------------------------------------------------------------------------
def trace_level(path, level, bank_chains=None):
    modules = measure_netlist.read([path])
    if level not in modules:
        raise TraceError(f"{path} has no module {level}")
    graph = Graph(modules[level])
    total = OWN_CHAINS if bank_chains is None else OWN_CHAINS * (1 + BANKS)

    chains = []
    for bit in range(total):
        if bit < OWN_CHAINS:
            chains.append(trace_own(graph, bit))
        else:
            chains.append(trace_through(graph, bit, bank_chains))

    scan_flops = [name for name in graph.module.instances if graph.is_scan_flop(name)]
    on_chain = {}
    for index, chain in enumerate(chains[:OWN_CHAINS]):
        for flop in chain["flops"]:
            on_chain.setdefault(flop, []).append(index)
    missing = [flop for flop in scan_flops if flop not in on_chain]
    doubled = [flop for flop, where in on_chain.items() if len(where) > 1]
    if missing or doubled:
        raise TraceError(f"{len(missing)} scan flops on no chain (first {missing[:3]}), {len(doubled)} on two")
    return chains, len(scan_flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("level")
    parser.add_argument("json")
    parser.add_argument("--bank")
    args = parser.parse_args()
    name = f"scan_chain_flops_{args.level}"

    try:
        bank_chains = None
        if args.bank:
            bank_chains, _ = trace_level(args.bank, "dbp_bank")
        chains, scan_flops = trace_level(args.netlist, args.level, bank_chains)
    except (OSError, measure_netlist.NetlistError, TraceError) as error:
        print(f"MEASURE {name} - flops {LIMIT_FLOPS} FAIL ({error})")
        return 1

    for bit, chain in enumerate(chains):
        where = f"through u_bank{chain['bank']}" if "bank" in chain else "own"
        print(f"INFO chain {bit}: {len(chain['flops'])} flops, {where}, inverted {chain['inverted']}")
    print(f"INFO {scan_flops} scan flops in {args.level}, each on exactly one of its {OWN_CHAINS} own chains")

    with open(args.json, "w") as handle:
        json.dump({"level": args.level, "chains": chains}, handle)

    longest = max(len(chain["flops"]) for chain in chains)
    verdict = "PASS" if longest <= LIMIT_FLOPS else "FAIL"
    print(f"MEASURE {name} {longest} flops {LIMIT_FLOPS} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
