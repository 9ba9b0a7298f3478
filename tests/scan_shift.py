#!/usr/bin/env python3
"""Scan shift simulation through every chain of a final netlist."""

import argparse
import gzip
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan_shift_tb.sv")
SRAM_MODEL = os.path.join(ROOT, "tb", "fakeram7_128x64.sv")
BENCH_PORTS = {"clk", "axi_clk", "rst_n", "axi_rst_n", "scan_en", "scan_in", "scan_out"}
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_GROUPS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                  "OA_{vt}_TT_nldm_211120.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                  "SEQ_{vt}_TT_nldm_220123.lib"]
CHAIN_HEADER = re.compile(r"chain (\d+) length (\d+) scan_in\[(\d+)\] -> scan_out\[(\d+)\] (inverting|non-inverting)")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
MODEL_PORT = re.compile(r"\b(input|output)\b(?:\s+(?:reg|wire|logic))?(?:\s*\[(\d+):(\d+)\])?\s+(\w+)")
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")

# Flop and latch starts, one run each
STARTS = [("zeros", 0), ("ones", 1), ("random", 2)]


class ScanFailure(Exception):
    pass


def unescape(name):
    return name.strip().lstrip("\\").replace("\\[", "[").replace("\\]", "]").strip()


def bits(element, widths):
    element = unescape(element)
    if re.fullmatch(r"\d+'[bdh][0-9a-fA-F]+", element):
        return []
    if element in widths:
        high, low = widths[element]
        return [f"{element}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
    return [element]


def split_concatenation(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return text[1:-1].split(",")
    return [text]


# Netlist reading
class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise ScanFailure(f"no netlist {path}")
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().splitlines()
        self.modules = {}
        self.ports = {}
        self.widths = {}
        self.nets = {}
        self.instances = {}
        self.assigns = {}
        module = None
        header = False
        statement = None
        for number, line in enumerate(self.lines):
            if header:
                header = not line.rstrip().endswith(";")
                continue
            if statement is not None:
                statement[3] += " " + line.strip()
                if line.rstrip().endswith(";"):
                    self.instances[module].append(tuple(statement))
                    statement = None
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1].split("(")[0]
                self.modules[module] = number
                self.ports[module] = {}
                self.widths[module] = {}
                self.nets[module] = set()
                self.instances[module] = []
                self.assigns[module] = []
                header = not line.rstrip().endswith(";")
                continue
            if module is None:
                continue
            if words[0] == "endmodule":
                module = None
                continue
            declaration = DECLARATION.match(line)
            if declaration:
                kind, high, low, name = declaration.groups()
                name = unescape(name)
                self.nets[module].add(name)
                if high is not None:
                    self.widths[module][name] = (int(high), int(low))
                if kind != "wire":
                    self.ports[module][name] = (kind, int(high) - int(low) + 1 if high is not None else 1)
                continue
            if words[0] == "assign":
                target, source = line.split("assign", 1)[1].rstrip(" ;").split("=", 1)
                self.assigns[module].append((target, source))
                continue
            cell = words[0]
            name, rest = line.split(cell, 1)[1].split("(", 1)
            statement = [cell, unescape(name), number, "(" + rest.strip()]
            if line.rstrip().endswith(";"):
                self.instances[module].append(tuple(statement))
                statement = None

    def cells(self, module):
        return {cell for cell, _, _, _ in self.instances[module]}


# Chain reports
def read_chains(path):
    if not os.path.isfile(path):
        raise ScanFailure(f"no chain report {path}")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = CHAIN_HEADER.fullmatch(line)
            if header:
                chain, length, port_in, port_out, kind = header.groups()
                if not int(chain) == int(port_in) == int(port_out):
                    raise ScanFailure(f"{path}:{number}: chain {chain} is not on its own port numbers")
                if int(chain) in chains:
                    raise ScanFailure(f"{path}:{number}: chain {chain} is reported twice")
                current = {"length": int(length), "inverting": kind == "inverting", "flops": []}
                chains[int(chain)] = current
            elif line.startswith("  ") and line.strip() and current is not None:
                current["flops"].append(unescape(line))
            else:
                raise ScanFailure(f"{path}:{number}: unparsed line '{line}'")
    if not chains:
        raise ScanFailure(f"{path}: no chain")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"]:
            raise ScanFailure(f"{path}: chain {chain} lists {len(entry['flops'])} flops for length {entry['length']}")
    return chains


def check_flops(chains, netlist, module):
    cells = {name: cell for cell, name, _, _ in netlist.instances[module]}
    for chain, entry in sorted(chains.items()):
        for flop in entry["flops"]:
            if flop not in cells:
                raise ScanFailure(f"chain {chain}: {netlist.path} has no flop {flop}")
            if not cells[flop].startswith("SDF"):
                raise ScanFailure(f"chain {chain}: {flop} is a {cells[flop]}, not a scan flop")


# Cell models
def liberty_files(cells):
    vts = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if match:
            vts.add(VT_NAMES[match.group(1)])
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    files = [os.path.join(library, "asap7sc7p5t_" + group.format(vt=vt)) for vt in sorted(vts) for group in LIBERTY_GROUPS]
    for path in files:
        if not os.path.isfile(path):
            raise ScanFailure(f"no Liberty file {path}")
    return files


def liberty_cells(files):
    found = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    cell = match.group(1)
                    found[cell] = ""
                elif cell and "clock_gating_integrated_cell" in line:
                    found[cell] = line.split(":")[1].strip(" ;\n")
    return found


# The integrated clock gate is a statetable, which Yosys reads as a cell with
# no function, so it is written here: the latch is open while CLK is low.
CLOCK_GATE_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def write_models(cells, kinds, files, out_dir):
    missing = sorted(cell for cell in cells if cell not in kinds)
    if missing:
        raise ScanFailure(f"no Liberty cell for {', '.join(missing)}")
    gates = sorted(cell for cell in cells if kinds[cell])
    for gate in gates:
        if kinds[gate] != "latch_posedge_precontrol":
            raise ScanFailure(f"{gate} is a {kinds[gate]} clock gate, which has no model here")
    logic = sorted(cell for cell in cells if not kinds[cell])

    script = os.path.join(out_dir, "cells.ys")
    generated = os.path.join(out_dir, "cells_liberty.v")
    log = os.path.join(out_dir, "yosys.log")
    with open(script, "w") as handle:
        for path in files:
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write("select " + " ".join(logic) + "\n")
        handle.write(f"write_verilog -noattr -selected {generated}\n")
    result = subprocess.run(["yosys", "-q", "-l", log, script], capture_output=True, text=True)
    if result.returncode != 0:
        raise ScanFailure(f"yosys failed on the cell models, see {log}")

    # Every output of a logic cell must be driven
    text = open(generated).read()
    for module in re.finditer(r"^module (\S+)\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        name, body = module.group(1), module.group(3)
        for output in re.findall(r"^\s*output (\S+);", body, re.M):
            if not re.search(rf"^\s*assign {re.escape(output)} =", body, re.M):
                raise ScanFailure(f"the Liberty model of {name} leaves {output} undriven")
    models = os.path.join(out_dir, "cells.v")
    with open(models, "w") as handle:
        handle.write("// Generated by tests/scan_shift.py from the kit's Liberty\n")
        handle.write(text)
        for gate in gates:
            handle.write(CLOCK_GATE_MODEL.format(name=gate))
    return models


def model_pins(paths):
    pins = {}
    for path in paths:
        text = open(path).read()
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            pins[module.group(1)] = {name: direction for direction, _, _, name in MODEL_PORT.findall(module.group(2))}
    return pins


# X sources
# A two-state simulator shows no X, so every input pin of every cell and
# every output port must reach exactly one driver: a cell output, an input
# port or a constant.
def check_drivers(netlist, module, pins):
    widths = netlist.widths[module]
    drivers = {}
    for name, (direction, _) in netlist.ports[module].items():
        if direction == "input":
            for bit in bits(name, widths):
                drivers[bit] = drivers.get(bit, 0) + 1
    for cell, name, _, text in netlist.instances[module]:
        connections = dict(CONNECTION.findall(text))
        for pin, direction in pins[cell].items():
            if direction == "output" and pin in connections:
                for element in split_concatenation(connections[pin]):
                    for bit in bits(element, widths):
                        drivers[bit] = drivers.get(bit, 0) + 1
    for target, _ in netlist.assigns[module]:
        for bit in bits(target, widths):
            drivers[bit] = drivers.get(bit, 0) + 1

    faults = [f"{bit} has {count} drivers" for bit, count in sorted(drivers.items()) if count > 1]
    for cell, name, _, text in netlist.instances[module]:
        connections = dict(CONNECTION.findall(text))
        for pin, direction in pins[cell].items():
            if direction != "input":
                continue
            if not connections.get(pin, "").strip():
                faults.append(f"pin {pin} of {name} is not connected")
                continue
            for element in split_concatenation(connections[pin]):
                faults += [f"pin {pin} of {name} is on {bit}, which nothing drives"
                           for bit in bits(element, widths) if bit not in drivers]
    for _, source in netlist.assigns[module]:
        faults += [f"assign from {bit}, which nothing drives" for bit in bits(source, widths) if bit not in drivers]
    for name, (direction, _) in netlist.ports[module].items():
        if direction == "output":
            faults += [f"output {bit} has no driver" for bit in bits(name, widths) if bit not in drivers]
    if faults:
        raise ScanFailure(f"{module}: {len(faults)} X sources, first {faults[0]}")


# Netlist copy without physical-only cells
# Verilator refuses an instance that has a net's name, which the top's clock
# tree padding makes, so such an instance gets another name in the copy.
def write_logic_netlist(netlist, kinds, out_path):
    dropped = set()
    renamed = {}
    for module in netlist.instances:
        kept = []
        for instance in netlist.instances[module]:
            cell, name, number, text = instance
            if cell not in kinds and cell not in netlist.modules and cell != "itp_bank" \
                    and cell != "fakeram7_128x64" and re.fullmatch(r"\(\s*\)\s*;", text):
                dropped.add(number)
                continue
            kept.append(instance)
            if name in netlist.nets[module]:
                other = name + "_cell"
                while other in netlist.nets[module]:
                    other += "_cell"
                renamed[number] = (name, other)
        netlist.instances[module] = kept
    with open(out_path, "w") as handle:
        handle.write(f"// Generated by tests/scan_shift.py from {netlist.path}, without fillers and taps\n")
        for number, line in enumerate(netlist.lines):
            if number in renamed:
                name, other = renamed[number]
                line = re.sub(r"^(\s*\S+\s+\\?)" + re.escape(name) + r"(?=[\s(])", lambda match: match.group(1) + other, line)
            if number not in dropped:
                handle.write(line + "\n")
    if renamed:
        names = sorted(name for name, _ in renamed.values())
        print(f"scan_shift: note: {len(names)} instances of {os.path.basename(netlist.path)} have a net's name "
              f"({names[0]} and others), renamed in the copy")


# Level under test: chains and the instance with its ports
def write_level(module, ports, chains, out_path):
    missing = sorted(BENCH_PORTS - {"axi_clk", "axi_rst_n"} - set(ports))
    if missing:
        raise ScanFailure(f"{module} has no port {', '.join(missing)}")
    count = ports["scan_out"][1]
    if ports["scan_in"][1] != count:
        raise ScanFailure(f"{module} has {ports['scan_in'][1]} scan inputs and {count} scan outputs")
    absent = [str(chain) for chain in range(count) if chain not in chains]
    extra = [str(chain) for chain in chains if chain >= count]
    if absent:
        raise ScanFailure(f"no chain reported on scan_out[{','.join(absent)}]")
    if extra:
        raise ScanFailure(f"chains {','.join(extra)} have no port on {module}")
    longest = max(entry["length"] for entry in chains.values())

    lines = ["// Generated by tests/scan_shift.py", f"localparam int CHAINS = {count};",
             f"localparam int LONGEST = {longest};", "", "logic [CHAINS-1:0] scan_in;", "wire [CHAINS-1:0] scan_out;", "",
             "function automatic int chain_length(input int chain);", "  case (chain)"]
    lines += [f"    {chain}: return {chains[chain]['length']};" for chain in range(count)]
    lines += ["    default: return 0;", "  endcase", "endfunction", "",
              "function automatic bit chain_inverting(input int chain);", "  case (chain)"]
    lines += [f"    {chain}: return 1'b{int(chains[chain]['inverting'])};" for chain in range(count)]
    lines += ["    default: return 1'b0;", "  endcase", "endfunction", "", f"{module} dut ("]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in BENCH_PORTS:
            connections.append(f"  .{name}({name})")
        elif direction == "input":
            connections.append(f"  .{name}({width}'d0)")
        else:
            connections.append(f"  .{name}()")
    lines.append(",\n".join(connections))
    lines += [");", ""]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))
    return count


# A command in a session of its own, so that a time-out also ends the
# compilers that it started
def run(command, log_path, timeout, what):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ScanFailure(f"{what} ran past {timeout} s, see {log_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["itp_bank", "musette_itp"])
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--bank-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--capture-cycles", type=int, default=20)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    bank = Netlist(args.bank_netlist)
    if "itp_bank" not in bank.modules:
        raise ScanFailure(f"{args.bank_netlist} has no module itp_bank")
    bank_chains = read_chains(args.bank_chains)
    check_flops(bank_chains, bank, "itp_bank")
    netlists = [(bank, "itp_bank")]

    # The top's ports 6b to 6b+5 reach the six chains of u_bank<b>
    if args.level == "itp_bank":
        chains = bank_chains
        ports = bank.ports["itp_bank"]
    else:
        if not args.top_netlist or not args.top_chains:
            raise ScanFailure("the top needs its netlist and chain reports")
        top = Netlist(args.top_netlist)
        if "musette_itp" not in top.modules:
            raise ScanFailure(f"{args.top_netlist} has no module musette_itp")
        if "itp_bank" in top.modules:
            raise ScanFailure(f"{args.top_netlist} defines itp_bank itself")
        chains = {}
        for path in args.top_chains:
            for chain, entry in read_chains(path).items():
                if chain in chains:
                    raise ScanFailure(f"{path}: chain {chain} is reported twice")
                chains[chain] = entry
        check_flops(chains, top, "musette_itp")
        banks = [name for cell, name, _, _ in top.instances["musette_itp"] if cell == "itp_bank"]
        if not banks:
            raise ScanFailure(f"{args.top_netlist} has no itp_bank instance")
        for name in banks:
            index = re.fullmatch(r"u_bank(\d+)", name)
            if not index:
                raise ScanFailure(f"bank instance {name} has no number")
            for chain, entry in bank_chains.items():
                port = int(index.group(1)) * len(bank_chains) + chain
                if port in chains:
                    raise ScanFailure(f"scan_out[{port}] is reported at the top and reached through {name}")
                chains[port] = entry
        ports = top.ports["musette_itp"]
        netlists.append((top, "musette_itp"))

    # Cell models and netlist copies
    used = set()
    for netlist, module in netlists:
        used |= netlist.cells(module)
    used -= {"itp_bank", "fakeram7_128x64"}
    files = liberty_files(used)
    kinds = liberty_cells(files)
    sources = []
    used = set()
    for netlist, module in netlists:
        copy = os.path.join(args.out, f"{module}.v")
        write_logic_netlist(netlist, kinds, copy)
        used |= netlist.cells(module)
        sources.append(copy)
    models = write_models(used - {"itp_bank", "fakeram7_128x64"}, kinds, files, args.out)
    pins = model_pins([models, SRAM_MODEL])
    pins["itp_bank"] = {name: direction for name, (direction, _) in bank.ports["itp_bank"].items()}
    for netlist, module in netlists:
        check_drivers(netlist, module, pins)
    count = write_level(args.level, ports, chains, os.path.join(args.out, "scan_level.svh"))
    lengths = sorted({entry["length"] for entry in chains.values()})

    # Build
    # The C++ is compiled without optimization: that halves the build, and
    # the run stays well under a minute.
    build_log = os.path.join(args.out, "build.log")
    optimization = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--x-initial", "unique",
               "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "-MAKEFLAGS", optimization, "--top-module", "scan_shift_tb", "-Mdir", os.path.join(args.out, "obj"),
               "-I" + args.out, models, SRAM_MODEL] + sources + [BENCH]
    if run(command, build_log, args.timeout, "the Verilator build") != 0:
        raise ScanFailure(f"the Verilator build failed, see {build_log}")
    built = time.time()

    # One run for each start
    for name, reset in STARTS:
        run_log = os.path.join(args.out, f"run_{name}.log")
        command = [os.path.join(args.out, "obj", "Vscan_shift_tb"), f"+verilator+rand+reset+{reset}",
                   f"+verilator+seed+{args.seed}", f"+seed={args.seed + reset}", f"+capture_cycles={args.capture_cycles}"]
        status = run(command, run_log, args.timeout, f"the run from {name}")
        output = [line for line in open(run_log).read().splitlines() if not line.startswith("- ")]
        for line in output:
            print(f"{name}: {line}")
        verdicts = [line for line in output if line.startswith("SCAN-SHIFT ")]
        if status != 0 or not verdicts or output[-1] != verdicts[-1] \
                or any(line.split()[1] != "PASS" for line in verdicts):
            raise ScanFailure(f"{args.level} from {name}, see {run_log}")
    print(f"scan_shift: {args.level}, {count} chains of {lengths[0]} to {lengths[-1]} flops, "
          f"built in {built - start:.0f} s, three runs in {time.time() - built:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except ScanFailure as failure:
        print(f"SCAN-SHIFT FAIL {failure}")
        sys.exit(1)
