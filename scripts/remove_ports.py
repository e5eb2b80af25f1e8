#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="flat Verilog netlist as the layout tool writes it")
parser.add_argument("output", help="copy of the netlist without the ports")
parser.add_argument("--top", required=True, help="module whose ports are removed")
parser.add_argument("--port", action="append", required=True, help="output port to remove")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# MODULE HEADER
header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit(f"{args.netlist}: no module {args.top}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in args.port if port not in names]
if missing:
    sys.exit(f"{args.netlist}: {args.top} has no port {', '.join(missing)}")
kept = [name for name in names if name not in args.port]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

# DECLARATIONS
# A removed output stays as a wire, because the pins and assigns of the netlist still name it.
body_start = header.start(1) + len(",\n    ".join(kept))
for port in args.port:
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    found = declaration.search(text, body_start)
    if not found:
        sys.exit(f"{args.netlist}: {port} is not declared as an output of {args.top}")
    wire = f"{found.group(1)}wire{found.group(2) or ''} {port};"
    text = text[:found.start()] + wire + text[found.end():]

with open(args.output, "w") as handle:
    handle.write(text)
print(f"{args.output}: {args.top} without {', '.join(args.port)}")
