#!/usr/bin/env python3
"""Copy of a bank netlist with one chain link cut at the middle of a chain."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("chain", type=int)
parser.add_argument("out")
parser.add_argument("--float", action="store_true", help="leave the scan input open instead of tying it low")
args = parser.parse_args()

# Middle flop of the chain, as the report names it
flops = []
inside = False
for line in open(args.chains):
    if line.startswith("chain "):
        inside = line.split()[1] == str(args.chain)
    elif inside:
        flops.append(line.strip().replace("\\[", "[").replace("\\]", "]"))
flop = flops[len(flops) // 2]

text = open(args.netlist).read()
instance = re.search(rf"^\s*SDF\w+\s+\\?{re.escape(flop)}\s*\(", text, re.M)
if not instance:
    raise SystemExit(f"broken_chain: no scan flop {flop} in {args.netlist}")
start = instance.start()
end = text.index(";", start)
statement = text[start:end]
cut = re.sub(r"\.SI\([^()]*\)", ".SI()" if args.float else ".SI(1'b0)", statement)
if cut == statement:
    raise SystemExit(f"broken_chain: {flop} has no SI connection")
with open(args.out, "w") as handle:
    handle.write(text[:start] + cut + text[end:])
print(f"broken_chain: SI of {flop} {'left open' if args.float else 'tied low'}")
