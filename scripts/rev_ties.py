#!/usr/bin/env python3
"""REVISION's tie cells in a synthesised top netlist (release 1.5).

    rev_ties.py NETLIST.json VALUE

NETLIST.json is the top's netlist as JSON (cells with their types, pin
directions and connections; tools/grade_fn.mk writes it) and VALUE the metal
revision of the RTL in hex. Each bit i of REVISION must keep both its cells,
u_regs.g_rev[i].u_rev_bit.u_tie_hi (TIEHIx1) and u_regs.g_rev[i].u_rev_bit.u_tie_lo
(TIELOx1). The tie that bit i of VALUE selects must drive logic whose cone,
back from the D pin of the read data register u_regs.hrdata_q[i] to the
registers before it, holds that tie: the read takes the tie's net, not a
constant. Nothing may read the other tie's output, which stays open for a
metal change. One line a bit, then "rev-ties: PASS" or "rev-ties: FAIL";
exit 1 on a failure or on a netlist that can't be read.
"""
import json
import sys

BITS = 8
TIE_TYPES = {"hi": "TIEHIx1_ASAP7_75t_R", "lo": "TIELOx1_ASAP7_75t_R"}
TIE_PINS = {"hi": "H", "lo": "L"}


def is_register(cell_type):
    return cell_type.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist = json.load(open(sys.argv[1]))
    value = int(sys.argv[2], 16)
    cells = netlist["modules"]["lenham_dbp"]["cells"]

    # Driver and readers of each net bit
    driver = {}
    readers = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(pin)
            for bit in bits:
                if direction == "output":
                    driver[bit] = name
                elif direction == "input":
                    readers.setdefault(bit, []).append(name)

    def cone(register):
        """Cells back from the register's D pin to the registers before it."""
        seen = set()
        todo = list(cells[register]["connections"]["D"])
        while todo:
            source = driver.get(todo.pop())
            if source is None or source in seen:
                continue
            seen.add(source)
            if not is_register(cells[source]["type"]):
                for pin, bits in cells[source]["connections"].items():
                    if cells[source]["port_directions"].get(pin) == "input":
                        todo.extend(bits)
        return seen

    failures = 0
    found = 0
    for i in range(BITS):
        used = "hi" if (value >> i) & 1 else "lo"
        unused = "lo" if used == "hi" else "hi"
        prefix = "u_regs.g_rev[%d].u_rev_bit.u_tie_" % i
        faults = []
        for kind in ("hi", "lo"):
            cell = cells.get(prefix + kind)
            if cell is None or cell["type"] != TIE_TYPES[kind]:
                faults.append("no %s%s" % (prefix, kind))
            else:
                found += 1
        registers = [name for name in cells if name.startswith("u_regs.hrdata_q[%d]$" % i)]
        if len(registers) != 1:
            faults.append("%d registers u_regs.hrdata_q[%d]" % (len(registers), i))
        if not faults:
            net = cells[prefix + used]["connections"][TIE_PINS[used]][0]
            open_net = cells[prefix + unused]["connections"][TIE_PINS[unused]][0]
            if not readers.get(net):
                faults.append("u_tie_%s drives nothing" % used)
            elif prefix + used not in cone(registers[0]):
                faults.append("u_tie_%s is not in the cone of %s" % (used, registers[0]))
            if readers.get(open_net):
                faults.append("u_tie_%s is read by %s" % (unused, ", ".join(readers[open_net][:3])))
        failures += 1 if faults else 0
        print("rev-ties: bit %d value %d, u_tie_%s reaches u_regs.hrdata_q[%d], u_tie_%s open: %s"
              % (i, (value >> i) & 1, used, i, unused, "; ".join(faults) if faults else "ok"))
    print("rev-ties: %d of %d tie cells, %d of %d bits read from their tie"
          % (found, 2 * BITS, BITS - failures, BITS))
    print("rev-ties: %s" % ("PASS" if failures == 0 else "FAIL"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
