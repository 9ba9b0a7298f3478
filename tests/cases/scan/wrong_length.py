#!/usr/bin/env python3
"""Copy of a chain report whose chain is one flop short."""

import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("chains")
parser.add_argument("chain", type=int)
parser.add_argument("out")
args = parser.parse_args()

lines = open(args.chains).read().splitlines()
header = next(index for index, line in enumerate(lines) if line.startswith(f"chain {args.chain} "))
words = lines[header].split()
words[3] = str(int(words[3]) - 1)
lines[header] = " ".join(words)
last = header + int(words[3]) + 1
del lines[last]
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"wrong_length: chain {args.chain} reported at {words[3]} flops")
