"""Transition at every pin of a level's clock nets, on its final database with extracted parasitics."""
import argparse
import collections
import fnmatch
import os
import re
import subprocess

from verdicts import Summary, pending_rows

LIMIT_PS = 80.0
JUDGED_CORNER = "slow"
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_slew.tcl")
LISTED_NETS = 20
LISTED_PINS = 16

# axi_clk is divided outside the block and enters on its own port, so the
# timer finds no path from clk to it.
ALLOWED_WARNINGS = (
    re.compile(r"\[WARNING STA-1062\] generated clock axi_clk source pin axi_clk missing paths from master clock clk\."),
)
COUNTS = ("clock_nets", "marked_pins", "unmarked_pins", "unconnected_pins", "unannotated_pins")


class Report(Summary):
    """Items of the check; a failure that a pending row names is printed as OPEN and does not fail."""

    def __init__(self, prefix, pending):
        super().__init__(prefix)
        self.pending = pending
        self.used = set()
        self.judged = []

    def judge(self, ok, name, detail):
        key = f"{self.prefix}.{name}"
        self.judged.append(key)
        rows = [row for row in self.pending if fnmatch.fnmatchcase(key, row)]
        if not ok and rows:
            self.used.update(rows)
            self.lines.append(f"OPEN {key} {detail}")
        else:
            self.item(ok, name, detail)

    # A row that matches an item here but none that fails must go
    def close(self):
        for row in self.pending:
            if row not in self.used and any(fnmatch.fnmatchcase(key, row) for key in self.judged):
                self.item(False, "pending", f"row {row} covers nothing that fails")


def run_session(args, corner, stem):
    if os.path.exists(stem + ".txt"):
        os.remove(stem + ".txt")
    env = dict(os.environ)

    # The SDC is read in the flow's mode, with scan_en free, so that no case
    # analysis turns off an arc of the tree.
    env.pop("SIGNOFF_MODE", None)
    env.update({
        "FLOW_DIR": os.path.abspath(args.flow_dir),
        "FLOW_CORNERS": corner,
        "LEVEL": args.level,
        "IN_DB": os.path.abspath(args.db),
        "SDC_FILES": " ".join(os.path.abspath(name) for name in args.sdc),
        "SPEF": os.path.abspath(args.spef.format(corner=corner)),
        "REPORT": stem + ".txt",
    })
    command = [args.openroad, "-no_init", "-threads", str(args.threads), "-exit", SCRIPT]
    with open(stem + ".log", "w") as log:
        try:
            return subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return "time-out"


def log_faults(path):
    faults = []
    with open(path) as handle:
        for line in handle:
            if any(allowed.search(line) for allowed in ALLOWED_WARNINGS):
                continue
            if re.search(r"\[(WARNING|ERROR)|^\s*(Warning|Error)", line):
                faults.append(line.strip())
    return faults


def read_report(path, level, corner):
    pins = []
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "pin" and len(fields) == 6 and fields[2::2] == ["net", "slew_ps"]:
                pins.append((fields[1], fields[3], float(fields[5])))
            elif fields[0] in COUNTS + ("level", "corner") and len(fields) == 2:
                figures[fields[0]] = fields[1]
            elif fields == ["end"]:
                figures["end"] = ""
            else:
                raise ValueError(f"{path} has an unknown line: {line.strip()}")
    missing = [key for key in COUNTS + ("level", "corner", "end") if key not in figures]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    if (figures["level"], figures["corner"]) != (level, corner):
        raise ValueError(f"{path} holds {figures['level']} at {figures['corner']}")
    counts = {key: int(figures[key]) for key in COUNTS}
    if len(pins) != counts["marked_pins"] + counts["unmarked_pins"]:
        raise ValueError(f"{path} lists {len(pins)} pins, not {counts['marked_pins'] + counts['unmarked_pins']}")
    if not pins:
        raise ValueError(f"{path} lists no clock pin")
    return pins, counts


def judge(report, corner, pins, counts):
    report.note(f"pins.{corner}", f"{len(pins)} pins on {counts['clock_nets']} clock nets, "
                f"{counts['unmarked_pins']} of them found by the timer on nets not marked CLOCK, "
                f"{counts['unconnected_pins']} tree outputs without a net left out")
    report.item(counts["unannotated_pins"] == 0, f"parasitics.{corner}",
                f"{counts['unannotated_pins']} of {len(pins)} pins without extracted parasitics")

    name, net, worst = max(pins, key=lambda pin: (pin[2], pin[0]))
    over = [pin for pin in pins if pin[2] > LIMIT_PS]
    by_net = collections.defaultdict(list)
    for pin in over:
        by_net[pin[1]].append(pin)
    nets = f"{len(by_net)} net" + ("" if len(by_net) == 1 else "s")
    detail = f"{worst:.1f} ps (limit {LIMIT_PS:g}) at {name} on {net}, {len(over)} of {len(pins)} pins over on {nets}"
    if corner == JUDGED_CORNER:
        report.judge(not over, corner, detail)
    else:
        report.note(corner, detail + " (not judged)")

    # Nets over the limit, worst first
    sizes = collections.Counter(pin[1] for pin in pins)
    ranked = sorted(by_net.items(), key=lambda item: (-max(pin[2] for pin in item[1]), item[0]))
    for net, net_pins in ranked[:LISTED_NETS]:
        net_pins.sort(key=lambda pin: (-pin[2], pin[0]))
        listed = ", ".join(f"{pin[0]} {pin[2]:.1f} ps" for pin in net_pins[:LISTED_PINS])
        more = f" and {len(net_pins) - LISTED_PINS} more" if len(net_pins) > LISTED_PINS else ""
        report.note(f"{corner}.net", f"{net} {len(net_pins)} of {sizes[net]} pins over ({listed}{more})")
    if len(ranked) > LISTED_NETS:
        report.note(f"{corner}.net", f"{len(ranked) - LISTED_NETS} more nets over, listed in {corner}.txt")


def check(args, report):
    inputs = [args.db, *args.sdc] + [args.spef.format(corner=corner) for corner in args.corners]
    missing = [name for name in inputs if not os.path.isfile(name)]
    for name in missing:
        report.item(False, "inputs", f"{name} is missing")
    if missing:
        return

    for corner in args.corners:
        stem = os.path.join(os.path.abspath(args.out), corner)
        code = run_session(args, corner, stem)
        if code != 0:
            report.item(False, f"session.{corner}", f"openroad ended with {code}, see {stem}.log")
            continue
        faults = log_faults(stem + ".log")
        report.item(not faults, f"log.{corner}",
                    f"{len(faults)} warnings or errors" + (f", first: {faults[0]}" if faults else ""))
        try:
            pins, counts = read_report(stem + ".txt", args.level, corner)
        except (OSError, ValueError, IndexError) as error:
            report.item(False, f"report.{corner}", f"{type(error).__name__}: {error}")
            continue
        judge(report, corner, pins, counts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["itp_bank", "musette_itp"])
    parser.add_argument("--revision", default="a", help="names the items, such as clock_slew.itp_bank_b")
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True, help="path with {corner}")
    parser.add_argument("--sdc", required=True, nargs="+", help="read in this order")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", choices=["slow", "fast"], default=["slow", "fast"])
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    summary = os.path.join(args.out, "summary.txt")
    if os.path.exists(summary):
        os.remove(summary)

    report = Report(f"clock_slew.{args.level}_{args.revision}", pending_rows(args.pending, "clock_slew."))
    if JUDGED_CORNER not in args.corners:
        report.item(False, "corners", f"{' '.join(args.corners)} leaves out the judged corner {JUDGED_CORNER}")
    report.guarded("run", check, args, report)
    report.close()
    report.finish(summary)


main()
