# ==============================================================================
# scan_spare_copies.py : bad and good inputs of the spare flop chain trace
# ==============================================================================
"""python3 scripts/scan_spare_copies.py NETLIST.v LEVEL OUT_DIR [--cluster NN]

Writes edited copies of a final netlist in which one spare flop
(spare_cNN_dff0, of the first cluster unless --cluster is given) is taken
as a metal fix takes it, for the self-test of scripts/measure_scan_chains.py:

  loose.v        the flop's D moved off its tie onto a functional net (the D
                 net of a chain flop X), not stitched: the trace must fail
  stitched.v     the flop stitched between X and the next flop Y of one of
                 the longest chains through its cluster's select:
                 sel_ao22 A1 = the functional net, A2 = sel_inv's output,
                 B1 = X's QN, B2 = Y's scan enable net, sel_inv A = the same
                 net, Y = the flop's D; the flop's QN drives Y's SI: the
                 trace must pass with that chain one flop longer
  enable_mode.v  as stitched.v, with B2 and sel_inv's A on tst_scan_mode:
                 the trace must fail
  hold_mode.v    as stitched.v, with sel_inv's A alone on tst_scan_mode:
                 the trace must fail

and OUT_DIR/copies.json with the chain, the flops and the lengths expected.
Only the edited instance statements and the new wire declarations differ
from the netlist; the copies are written by this script, never by hand."""

import argparse
import json
import os
import re
import sys

import measure_netlist
import measure_scan_chains

NEW_NETS = ("spare_fix_hold", "spare_fix_select", "spare_fix_scan")


class CopyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Instance statements in the text
# ------------------------------------------------------------------------------
def statement(text, name):
    """(start, end, head, [(pin, raw expression)]) of instance NAME; head is
    the statement's text up to its opening parenthesis, as the file has it"""
    # A name that is no plain identifier stands escaped, ended by white space
    plain = re.match(r"^[A-Za-z_][\w$]*$", name) is not None
    form = re.escape(name) if plain else re.escape("\\" + name) + r"(?=\s)"
    pattern = re.compile(r"^[ \t]*(\S+)[ \t]+" + form + r"\s*\(", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise CopyError(f"{len(matches)} statements of instance {name}")
    start = matches[0].start()
    end = text.index(");", matches[0].end()) + 2
    body = text[matches[0].end():end - 2]
    pins = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)
    return start, end, text[start:matches[0].end()], pins


def raw_pin(text, name, pin):
    for key, raw in statement(text, name)[3]:
        if key == pin:
            return raw
    raise CopyError(f"{name} has no pin {pin}")


def rewrite(text, name, changes):
    """TEXT with the pins of NAME set as CHANGES gives ({pin: raw}); pins kept in order, new ones after"""
    start, end, head, pins = statement(text, name)
    pins = [(pin, changes.get(pin, raw)) for pin, raw in pins]
    pins += [(pin, raw) for pin, raw in changes.items() if pin not in dict(pins)]
    lines = ",\n    ".join(f".{pin}({raw})" for pin, raw in pins)
    return text[:start] + f"{head}{lines});" + text[end:]


def declare(text, nets):
    """TEXT with a wire declaration of each of NETS before the first one it has"""
    match = re.search(r"^[ \t]*wire\b", text, re.M)
    if match is None:
        raise CopyError("no wire declaration to place the new nets before")
    lines = "".join(f" wire {net};\n" for net in nets)
    return text[:match.start()] + lines + text[match.start():]


# ------------------------------------------------------------------------------
# The choice: chain, link X -> Y, spare cluster
# ------------------------------------------------------------------------------
def choose(path, level, cluster):
    modules = measure_netlist.read([path])
    if level not in modules:
        raise CopyError(f"{path} has no module {level}")
    module = modules[level]
    for net in NEW_NETS:
        if any(net in pins.values() for _, pins in module.instances.values()):
            raise CopyError(f"{path} already has a net {net}")
    graph = measure_scan_chains.Graph(module)
    chains, _ = measure_scan_chains.trace_level(path, level)
    longest = max(len(chain["flops"]) for chain in chains)
    index = next(i for i, chain in enumerate(chains) if len(chain["flops"]) == longest)
    flops = chains[index]["flops"]

    # A link from the middle of the chain where X's QN drives Y's SI directly
    order = sorted(range(len(flops) - 1), key=lambda i: abs(i - len(flops) // 2))
    link = None
    for i in order:
        x, y = flops[i], flops[i + 1]
        xp, yp = module.instances[x][1], module.instances[y][1]
        if xp.get("QN") is not None and xp.get("QN") == yp.get("SI") and graph.enables(yp.get("SE")):
            link = i
            break
    if link is None:
        raise CopyError(f"chain {index}: no link whose QN drives the next SI directly")

    clusters = sorted({int(m.group(1)) for m in (measure_scan_chains.SPARE_FLOP.match(n) for n in module.instances) if m})
    if not clusters:
        raise CopyError(f"{path}: no spare flop")
    number = clusters[0] if cluster is None else cluster
    tag = f"spare_c{number:02d}"
    for kind in ("dff0", "sel_ao22", "sel_inv"):
        if f"{tag}_{kind}" not in module.instances:
            raise CopyError(f"{path}: no {tag}_{kind}")
    return {"chain": index, "length": longest, "chains": len(chains),
            "total": sum(len(chain["flops"]) for chain in chains),
            "x": flops[link], "y": flops[link + 1], "place": link + 2, "tag": tag,
            "flop": f"{tag}_dff0", "select": f"{tag}_sel_ao22", "inverter": f"{tag}_sel_inv"}


# ------------------------------------------------------------------------------
# The copies
# ------------------------------------------------------------------------------
def copies(text, pick):
    x, y = pick["x"], pick["y"]
    data   = raw_pin(text, x, "D")
    scan   = raw_pin(text, x, "QN")
    enable = raw_pin(text, y, "SE")
    hold_net, select_net, scan_net = NEW_NETS

    loose = rewrite(text, pick["flop"], {"D": data})

    def stitched(b2, inverter_in):
        out = declare(text, NEW_NETS)
        out = rewrite(out, pick["select"], {"A1": data, "A2": hold_net, "B1": scan, "B2": b2, "Y": select_net})
        out = rewrite(out, pick["inverter"], {"A": inverter_in, "Y": hold_net})
        out = rewrite(out, pick["flop"], {"D": select_net, "QN": scan_net})
        return rewrite(out, y, {"SI": scan_net})

    return {
        "loose.v":       (loose, "FAIL", f"{pick['flop']}/D on {data}, not stitched"),
        "stitched.v":    (stitched(enable, enable), "PASS",
                          f"{pick['flop']} between {x} and {y}, select enabled by {enable}"),
        "enable_mode.v": (stitched("tst_scan_mode", "tst_scan_mode"), "FAIL",
                          f"as stitched.v, B2 and {pick['inverter']}/A on tst_scan_mode"),
        "hold_mode.v":   (stitched(enable, "tst_scan_mode"), "FAIL",
                          f"as stitched.v, {pick['inverter']}/A alone on tst_scan_mode"),
    }, {"data": data, "scan": scan, "enable": enable}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("level")
    parser.add_argument("out")
    parser.add_argument("--cluster", type=int)
    args = parser.parse_args()
    try:
        pick = choose(args.netlist, args.level, args.cluster)
        with open(args.netlist) as handle:
            text = handle.read()
        written, nets = copies(text, pick)
        os.makedirs(args.out, exist_ok=True)
        header = f"// Generated by scripts/scan_spare_copies.py from {args.netlist}: a self-test copy, not a design.\n"
        for name, (body, _, _) in written.items():
            with open(os.path.join(args.out, name), "w") as handle:
                handle.write(header + body)
    except (OSError, measure_netlist.NetlistError, measure_scan_chains.TraceError, CopyError) as error:
        print(f"FAIL scan_spare_copies: {error}")
        return 1

    pick.update(nets)
    pick["copies"] = {name: {"expect": expect, "change": change} for name, (_, expect, change) in written.items()}
    with open(os.path.join(args.out, "copies.json"), "w") as handle:
        json.dump(pick, handle, indent=1)
    print(f"INFO chain {pick['chain']} ({pick['length']} flops, the first of the longest): "
          f"{pick['flop']} goes in at place {pick['place']}, between {pick['x']} and {pick['y']}")
    for name, (_, expect, change) in written.items():
        print(f"INFO wrote {os.path.join(args.out, name)}: {change}; the trace must {expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
