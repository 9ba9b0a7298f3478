"""Flat timing of musette_itp with its eight banks, in both modes at both corners."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

SKEW_LIMIT_PS = 100.0
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")

# Physical-only cells
# They have no Liberty view, so the netlists are read without them and the
# link can then refuse any other cell that has none.
PHYSICAL_ONLY = re.compile(r"^\s+(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s+\(\);\s*$")

# Warnings that a session may give
# axi_clk is divided outside the block and enters on its own port, so the
# timer finds no path from clk to it and takes the port as the source. In
# shift the session sets the clock gates' SE pins to 0 against the held scan
# enable, which the timer notes.
ALLOWED_WARNINGS = (
    re.compile(r"Warning 1062: generated clock axi_clk source pin axi_clk missing paths from master clock clk\."),
    re.compile(r"Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin \S+/SE\."),
)

REPORT_KEYS = ("mode", "corner", "banks", "unannotated_drivers", "clock_gates", "registers",
               "unclocked_registers", "end") + tuple(
    f"{check}_{scope}_{figure}" for check in ("setup", "hold") for scope in ("internal", "ports")
    for figure in ("wns_ps", "tns_ps", "failing"))
LISTS = ("clock", "level", "sram", "unclocked", "unannotated", "reference", "port_hold")


def strip_netlist(source, target):
    removed = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if PHYSICAL_ONLY.match(line):
                removed += 1
            else:
                out.write(line)
    return removed


def run_session(args, mode, corner, netlists):
    stem = os.path.join(args.out, f"{mode}_{corner}")
    for name in (stem + ".txt", stem + "_paths.txt"):
        if os.path.exists(name):
            os.remove(name)
    env = dict(os.environ)
    env.update({
        "FLOW_DIR": os.path.abspath(args.flow_dir),
        "FLOW_CORNERS": corner,
        "SIGNOFF_MODE": mode,
        "BANK_NETLIST": netlists[0],
        "TOP_NETLIST": netlists[1],
        "BANK_SPEF": os.path.abspath(args.bank_spef.format(corner=corner)),
        "TOP_SPEF": os.path.abspath(args.top_spef.format(corner=corner)),
        "SDC_FILE": os.path.abspath(args.sdc),
        "REPORT": stem + ".txt",
        "PATHS": stem + "_paths.txt",
    })
    command = [args.sta, "-no_init", "-threads", str(args.threads), "-exit", SCRIPT]
    with open(stem + ".log", "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    return mode, corner, code


def read_report(path):
    figures = {}
    clocks = {}
    levels = {}
    srams = []
    references = {}
    port_holds = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            pairs = dict(zip(fields[2::2], fields[3::2]))
            if fields[0] == "clock":
                clocks[fields[1]] = pairs
            elif fields[0] == "level":
                levels.setdefault(pairs["clock"], []).append((fields[1], pairs))
            elif fields[0] == "sram":
                srams.append((fields[1], pairs))
            elif fields[0] == "reference":
                references[fields[1]] = pairs
            elif fields[0] == "port_hold":
                port_holds.append((fields[1], pairs))
            elif fields[0] in REPORT_KEYS and len(fields) <= 2:
                figures[fields[0]] = fields[1] if len(fields) > 1 else ""
            elif fields[0] not in LISTS:
                raise ValueError(f"{path} has an unknown line: {line.strip()}")
    missing = [key for key in REPORT_KEYS if key not in figures]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    if not references:
        raise ValueError(f"{path} names no register that the port delays count from")
    if not port_holds:
        raise ValueError(f"{path} gives no hold figure of an input")
    return figures, clocks, levels, srams, references, port_holds


def log_faults(path):
    faults = []
    with open(path) as handle:
        for line in handle:
            if any(allowed.match(line) for allowed in ALLOWED_WARNINGS):
                continue
            if re.match(r"\s*(Warning|Error)", line):
                faults.append(line.strip())
    return faults


class Summary:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def item(self, ok, name, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name} {detail}")
        if not ok:
            self.failed += 1

    def note(self, name, detail):
        self.lines.append(f"INFO {name} {detail}")


def judge(summary, mode, corner, figures, clocks, levels, srams, references, port_holds):
    tag = f"{mode}.{corner}"
    summary.item(figures["banks"] == "8", f"flat.banks.{tag}", f"{figures['banks']} itp_bank copies")
    summary.item(figures["unannotated_drivers"] == "0", f"flat.parasitics.{tag}",
                 f"{figures['unannotated_drivers']} drivers with loads but no parasitics")

    # The registers that the port delays count from, picked with every clock
    # gate's SE pin at 0
    for clock, pairs in sorted(references.items()):
        summary.note(f"flat.reference.{tag}.{clock}", f"{pairs['pin']} ({figures['clock_gates']} clock gates "
                     f"with SE at 0)")

    # The inputs with the least hold slack, and the hold that each needs
    for port, pairs in sorted(port_holds, key=lambda item: float(item[1]["slack_ps"]))[:10]:
        summary.note(f"flat.port_hold.{tag}.{port}", f"{float(pairs['slack_ps']):+.1f} ps from the flat mean, "
                     f"needs {float(pairs['needed_ps']):.1f} ps after the {pairs['clock']} edge at its pin "
                     f"({pairs['endpoint']})")

    # Slack inside and across the levels, judged, and at the ports, reported
    for check in ("setup", "hold"):
        for scope in ("internal", "ports"):
            wns = figures[f"{check}_{scope}_wns_ps"]
            tns = float(figures[f"{check}_{scope}_tns_ps"])
            failing = int(figures[f"{check}_{scope}_failing"])
            name = f"flat.{check}.{tag}" if scope == "internal" else f"flat.{check}_ports.{tag}"
            if wns == "none":
                detail = "no timed endpoint"
                ok = False
            else:
                detail = f"WNS {float(wns):.1f} ps, TNS {tns:.1f} ps, {failing} failing endpoints"
                ok = float(wns) >= 0 and failing == 0
            if scope == "internal":
                summary.item(ok, name, detail)
            else:
                summary.note(name, detail + " (delays from the flat mean arrival, judged by sign-off at the top)")

    # Flat skew
    unclocked = int(figures["unclocked_registers"])
    summary.item(unclocked == 0, f"flat.clocked.{tag}",
                 f"{unclocked} of {figures['registers']} registers reached by no clock edge")
    if not clocks:
        summary.item(False, f"flat.skew.{tag}", "no clock reaches a register")
    for clock, values in sorted(clocks.items()):
        count = int(values["registers"])
        if not count:
            summary.item(False, f"flat.skew.{tag}.{clock}", "no register on this clock")
            continue
        spread = float(values["spread_ps"])
        summary.item(spread <= SKEW_LIMIT_PS, f"flat.skew.{tag}.{clock}",
                     f"{spread:.1f} ps (limit {SKEW_LIMIT_PS:g}) over {count} registers, "
                     f"{float(values['earliest_ps']):.1f} ps at {values['earliest']} to "
                     f"{float(values['latest_ps']):.1f} ps at {values['latest']}")
        means = ", ".join(f"{level} {float(pairs['mean_ps']):.1f}" for level, pairs in sorted(levels.get(clock, [])))
        summary.note(f"flat.levels.{tag}.{clock}", f"mean arrival in ps: {means}")

    # SRAM clock pins
    unclocked = [name for name, pairs in srams if "offset_ps" not in pairs]
    summary.item(bool(srams) and not unclocked, f"flat.srams.{tag}",
                 f"{len(srams)} SRAM clock pins, {len(unclocked)} reached by no clock edge")
    offsets = [float(pairs["offset_ps"]) for name, pairs in srams if "offset_ps" in pairs]
    if offsets:
        summary.note(f"flat.srams.{tag}", f"SRAM clock pins {min(offsets):+.1f} to {max(offsets):+.1f} ps "
                     f"from their clock's register mean")


def check(args, summary):
    # Inputs
    inputs = [args.bank_netlist, args.top_netlist, args.sdc]
    for corner in args.corners:
        inputs += [args.bank_spef.format(corner=corner), args.top_spef.format(corner=corner)]
    missing = [name for name in inputs if not os.path.isfile(name)]
    for name in missing:
        summary.item(False, "flat.inputs", f"{name} is missing")
    if missing:
        return
    netlists = []
    for source, level in ((args.bank_netlist, "itp_bank"), (args.top_netlist, "musette_itp")):
        target = os.path.abspath(os.path.join(args.out, f"{level}.v"))
        removed = strip_netlist(source, target)
        summary.note(f"flat.netlist.{level}", f"{source}, {removed} physical-only cells left out")
        netlists.append(target)

    # Sessions
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(args, *session, netlists), sessions))

    # Verdicts
    for mode, corner, code in results:
        stem = os.path.join(args.out, f"{mode}_{corner}")
        if code != 0:
            summary.item(False, f"flat.run.{mode}.{corner}", f"sta ended with {code}, see {stem}.log")
            continue
        faults = log_faults(stem + ".log")
        summary.item(not faults, f"flat.log.{mode}.{corner}",
                     f"{len(faults)} warnings or errors" + (f", first: {faults[0]}" if faults else ""))
        try:
            figures, clocks, levels, srams, references, port_holds = read_report(stem + ".txt")
            if (figures["mode"], figures["corner"]) != (mode, corner):
                raise ValueError(f"{stem}.txt holds {figures['mode']} at {figures['corner']}")
            judge(summary, mode, corner, figures, clocks, levels, srams, references, port_holds)
        except (OSError, ValueError, IndexError, KeyError) as error:
            summary.item(False, f"flat.report.{mode}.{corner}", f"{type(error).__name__}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-spef", required=True, help="path with {corner}")
    parser.add_argument("--top-spef", required=True, help="path with {corner}")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    summary_file = os.path.join(args.out, "summary.txt")
    if os.path.exists(summary_file):
        os.remove(summary_file)
    summary = Summary()
    try:
        check(args, summary)
    except Exception as error:
        summary.item(False, "flat.run", f"{type(error).__name__}: {error}")
    with open(summary_file, "w") as handle:
        handle.write("\n".join(summary.lines) + "\n")
    print("\n".join(summary.lines))
    print(f"flat_timing: {summary.failed} failed")
    sys.exit(1 if summary.failed else 0)


main()
