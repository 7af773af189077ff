#!/usr/bin/env python3
# ==============================================================================
# drop_scan_outputs.py : netlist copy without its scan-out ports
# ==============================================================================
"""Copy a flat netlist with the scan-out port turned into an internal wire.

The reference for the equivalence proof is written without the scan outputs,
since the RTL ties them low and the flow stitches the chains to them.

    drop_scan_outputs.py TOP IN.v OUT.v [PORT]
"""
import re
import sys


def main():
    top, source, target = sys.argv[1:4]
    port = sys.argv[4] if len(sys.argv) > 4 else "tst_scan_out"
    text = open(source).read()

    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"module {top} not found in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"port {port} not found in module {top}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port} in {source}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
