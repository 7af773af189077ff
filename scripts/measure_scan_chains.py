# ==============================================================================
# measure_scan_chains.py : scan chains traced in a final netlist
# ==============================================================================
"""python3 scripts/measure_scan_chains.py NETLIST.v LEVEL JSON [--bank BANK.v]

Follows each chain from tst_scan_in[i] over SI pins and QN outputs to
tst_scan_out[i], through buffers and inverters, and writes each chain's flops
and inversion to JSON for the flush simulation.

A spare flop (spare_cNN_dffK, a plain DFFHQN with no scan input) joins a
chain through a spare 2:1 select (spare_cNN_sel_ao22, AO22 with A1 the
functional data, A2 the select inverter's output, B1 the scan data, B2 the
enable). The trace follows a chain net into a select's B1 only where the
select is a scan select: B2 on a net of the scan-enable tree (port
tst_scan_en through buffers, or an even number of inverters) and A2 driven by
an inverter whose input is on that tree. It then follows the select's output
over buffers and inverters to exactly one spare flop's D and goes on from
that flop's QN. A chain net that reaches the B1 of a select whose enable is
anything else (tst_scan_mode, a functional net, an inverted scan enable)
fails the trace.

The bank has 8 chains. The top has 8 chains of its own (bits 7:0) and bits
39:8 go straight to u_bank0..u_bank3, each of which is traced in BANK.v.
Fails when a chain ends elsewhere, forks, loops, exceeds 500 flops, when a
scan flop is on no chain or on two, when a spare flop is on two chains, or
when a spare flop whose D is off its cluster's tie net (spare_cNN_tie) is on
no chain."""

import argparse
import json
import re
import sys

import measure_netlist

LIMIT_FLOPS  = 500
OWN_CHAINS   = 8
BANKS        = 4
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")
INVERTING    = ("INV", "CKINV")
SCAN_ENABLE  = "tst_scan_en"
SPARE_FLOP   = re.compile(r"^spare_c(\d+)_dff\d+$")
SPARE_SELECT = re.compile(r"^spare_c(\d+)_sel_ao22$")


class TraceError(Exception):
    pass


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
class Graph:
    def __init__(self, module):
        self.module = module
        self.loads  = {}
        self.driver = {}
        for name, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                if pin not in measure_netlist.CELL_OUTPUTS:
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    self.driver[net] = (name, pin)
        self.outputs = {bit for bit in measure_netlist.port_bits(module, "output") if bit.startswith("tst_scan_out[")}
        self.scan_enable = self.enable_tree()
        self.selects = []

    def cell(self, name):
        return self.module.instances[name][0]

    def base(self, name):
        kit = measure_netlist.kit_cell(self.cell(name))
        return kit[0] if kit is not None else None

    def is_scan_flop(self, name):
        base = self.base(name)
        return base is not None and base.startswith("SDF")

    def is_spare_flop(self, name):
        base = self.base(name)
        return SPARE_FLOP.match(name) is not None and base is not None and base.startswith("DFF")

    def is_pass_through(self, name):
        base = self.base(name)
        return base is not None and base.startswith(PASS_THROUGH)

    def is_inverter(self, name):
        base = self.base(name)
        return base is not None and base.startswith(INVERTING)

    # Nets of the scan-enable tree: {net: inversions from port tst_scan_en}
    def enable_tree(self):
        tree  = {}
        stack = [(SCAN_ENABLE, 0)] if SCAN_ENABLE in measure_netlist.port_bits(self.module, "input") else []
        while stack:
            net, inverted = stack.pop()
            if net in tree:
                continue
            tree[net] = inverted
            for name, pin in self.loads.get(net, []):
                if self.is_pass_through(name) and pin == "A":
                    out = self.module.instances[name][1].get("Y")
                    if out is not None:
                        stack.append((out, inverted ^ self.is_inverter(name)))
        return tree

    def enables(self, net):
        return self.scan_enable.get(net) == 0

    # A spare select reached at B1: its spare flop and the inversion from
    # Y to that flop's D, or TraceError when it is no scan select
    def select(self, name):
        pins = self.module.instances[name][1]
        enable = pins.get("B2")
        if not self.enables(enable):
            raise TraceError(f"select {name}: scan data on B1, but its enable B2 is on {enable or 'nothing'}, "
                             f"not a net of the {SCAN_ENABLE} tree")
        hold = pins.get("A2")
        inverter, _ = self.driver.get(hold, (None, None))
        if inverter is None or not self.is_inverter(inverter):
            raise TraceError(f"select {name}: A2 on {hold or 'nothing'}, not driven by an inverter "
                             f"of the scan enable")
        inverter_in = self.module.instances[inverter][1].get("A")
        if not self.enables(inverter_in):
            raise TraceError(f"select {name}: its inverter {inverter} takes {inverter_in or 'nothing'}, "
                             f"not a net of the {SCAN_ENABLE} tree")
        out = pins.get("Y")
        if out is None:
            raise TraceError(f"select {name}: output Y open")
        found = []
        stack = [(out, 0)]
        seen  = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append((f"port {net}", None, inverted))
            for load, pin in self.loads.get(net, []):
                base = self.base(load) or ""
                if self.is_pass_through(load) and pin == "A":
                    after = self.module.instances[load][1].get("Y")
                    if after is not None:
                        stack.append((after, inverted ^ self.is_inverter(load)))
                elif (pin == "D" and base.startswith(("DFF", "SDF"))) or (pin == "SI" and base.startswith("SDF")):
                    found.append((f"{load}/{pin}", load if pin == "D" else None, inverted))
        if len(found) != 1 or found[0][1] is None or not self.is_spare_flop(found[0][1]):
            where = ", ".join(text for text, _, _ in found) or "no flop"
            raise TraceError(f"select {name}: output reaches {where}, not one spare flop's D")
        _, flop, inverted = found[0]
        self.selects.append({"select": name, "flop": flop, "enable": enable,
                             "inverter": inverter, "inverter_in": inverter_in})
        return flop, inverted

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
                elif SPARE_SELECT.match(name) and pin == "B1":
                    flop, flip = self.select(name)
                    found.append(("flop", flop, inverted ^ flip))
                elif self.is_pass_through(name) and pin == "A":
                    out = self.module.instances[name][1].get("Y")
                    if out is not None:
                        stack.append((out, inverted ^ self.is_inverter(name)))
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
    chain = {"flops": [f"u_bank{bank}.{flop}" for flop in inner["flops"]],
             "inverted": inverted_in ^ inner["inverted"] ^ inverted_out,
             "bank": bank}
    if "spare_flops" in inner:
        chain["spare_flops"] = [f"u_bank{bank}.{flop}" for flop in inner["spare_flops"]]
    return chain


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

    # Spare flops: on a chain, or with their data on their own cluster's tie
    spares = sorted(name for name in graph.module.instances if graph.is_spare_flop(name))
    stitched, tied, loose = [], [], []
    for flop in spares:
        cluster = SPARE_FLOP.match(flop).group(1)
        data = graph.module.instances[flop][1].get("D")
        if flop in on_chain:
            stitched.append(flop)
        elif data == f"spare_c{cluster}_tie":
            tied.append(flop)
        else:
            loose.append(f"{flop} (D on {data or 'nothing'})")
    if loose:
        raise TraceError(f"{len(loose)} spare flops with data off their tie on no chain: {', '.join(loose[:5])}")
    for select in graph.selects:
        index = on_chain[select["flop"]][0]
        chain = chains[index]["flops"]
        position = chain.index(select["flop"])
        before = chain[position - 1] if position > 0 else f"tst_scan_in[{index}]"
        chains[index].setdefault("spare_flops", []).append(select["flop"])
        print(f"INFO spare flop {select['flop']} on chain {index} at place {position + 1} after {before}, "
              f"select {select['select']} enabled by {select['enable']}, hold inverter {select['inverter']} "
              f"from {select['inverter_in']}")
    counts = {"scan": len(scan_flops), "spare": len(spares), "stitched": len(stitched), "tied": len(tied)}
    return chains, counts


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
            bank_chains, bank_counts = trace_level(args.bank, "dbp_bank")
        chains, counts = trace_level(args.netlist, args.level, bank_chains)
    except (OSError, measure_netlist.NetlistError, TraceError) as error:
        print(f"MEASURE {name} - flops {LIMIT_FLOPS} FAIL ({error})")
        return 1

    for bit, chain in enumerate(chains):
        where = f"through u_bank{chain['bank']}" if "bank" in chain else "own"
        print(f"INFO chain {bit}: {len(chain['flops'])} flops, {where}, inverted {chain['inverted']}")
    print(f"INFO {counts['scan']} scan flops in {args.level}, each on exactly one of its {OWN_CHAINS} own chains")
    print(f"INFO {counts['spare']} spare flops in {args.level}: {counts['stitched']} on a chain through a scan "
          f"select, {counts['tied']} with data on their tie")
    if args.bank:
        print(f"INFO {bank_counts['spare']} spare flops in dbp_bank: {bank_counts['stitched']} on a chain through a "
              f"scan select, {bank_counts['tied']} with data on their tie")

    with open(args.json, "w") as handle:
        json.dump({"level": args.level, "chains": chains}, handle)

    longest = max(len(chain["flops"]) for chain in chains)
    verdict = "PASS" if longest <= LIMIT_FLOPS else "FAIL"
    print(f"MEASURE {name} {longest} flops {LIMIT_FLOPS} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
