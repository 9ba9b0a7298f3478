"""Writes a level's design description with a speed grade's clocks."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("period_ps", type=float)
parser.add_argument("out")
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)

# axi_clk is clk divided by 2
for clock in design["clocks"]:
    period_ns = args.period_ps / 1000 * (2 if clock["port"] == "axi_clk" else 1)
    clock["period_ns"] = period_ns
    clock["target_ns"] = period_ns

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
