#!/usr/bin/env python3
"""Vector generator for the top-level testbench of musette_itp."""

import argparse
import json
import os
import re
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCENARIO_DIR = os.path.join(ROOT, "tests", "cases", "scenarios")
VECTOR_DIR = os.path.join(ROOT, "tests", "cases", "vectors")
sys.path.insert(0, os.path.join(ROOT, "model"))

from itp_model import ItpModel  # noqa: E402

# Line layout, in the order the testbench reads it
INPUTS = [
    ("rst_n", 1), ("axi_rst_n", 1),
    ("fe_req_valid", 1), ("fe_req_pc", 47), ("fe_req_priv", 2), ("fe_req_id", 6),
    ("tr_valid", 1), ("tr_id", 6), ("tr_pc", 47), ("tr_priv", 2), ("tr_target", 46),
    ("rp_valid", 1), ("rp_id", 6), ("rp_fix", 1), ("rp_target", 46),
    ("pv_valid", 1), ("pv_level", 2),
    ("s_axi_awvalid", 1), ("s_axi_awaddr", 12),
    ("s_axi_wvalid", 1), ("s_axi_wdata", 32), ("s_axi_wstrb", 4),
    ("s_axi_bready", 1),
    ("s_axi_arvalid", 1), ("s_axi_araddr", 12),
    ("s_axi_rready", 1),
]
OUTPUTS = [
    ("itp_ready", 1), ("fe_req_ready", 1),
    ("fe_rsp_valid", 1), ("fe_rsp_id", 6), ("fe_rsp_hit", 1), ("fe_rsp_target", 46),
    ("fe_rsp_conf", 2),
    ("s_axi_awready", 1), ("s_axi_wready", 1),
    ("s_axi_bvalid", 1), ("s_axi_bresp", 2),
    ("s_axi_arready", 1),
    ("s_axi_rvalid", 1), ("s_axi_rdata", 32), ("s_axi_rresp", 2),
]
FIELDS = len(INPUTS) + len(OUTPUTS) + 2
AXI_INPUTS = [name for name, _ in INPUTS if name.startswith("s_axi_")]
OUTPUT_BIT = {name: index for index, (name, _) in enumerate(OUTPUTS)}

# Payloads that the specification defines only while their valid is high
PAYLOAD_OF = {
    "s_axi_bvalid": ["s_axi_bresp"],
    "s_axi_rvalid": ["s_axi_rdata", "s_axi_rresp"],
}

# Registers
REGISTERS = {
    "ID": 0x000, "CTRL": 0x004, "STATUS": 0x008, "EVENTS": 0x00C, "CMD": 0x010,
    "LOOKUPS": 0x020, "HITS": 0x024, "HELD": 0x028, "TRAININGS": 0x02C,
    "REPAIRS": 0x030, "BYPASSED": 0x034, "NOSPACE": 0x038,
}

# Workload window reads. The marker field of a line carries a read's code in bits 2:0 when
# its address moves at the next edge, and in bits 5:3 when its data does.
FIGURE_CODES = {("LOOKUPS", "start"): 1, ("BYPASSED", "start"): 2, ("TRAININGS", "start"): 3,
                ("LOOKUPS", "end"): 4, ("BYPASSED", "end"): 5, ("TRAININGS", "end"): 6}

INITIAL_CORE_RESET = 4
INITIAL_AXI_RESET = 3
COMPARE_FROM = 4
BETWEEN_RESET = 4
MAX_LINES = 16384


class ScenarioError(Exception):
    pass


def pc_in_bank(bank, row, high):
    """A branch address in a chosen bank and history row, with tag bits from high."""
    low = (bank ^ row ^ (row >> 3)) & 7
    pc = (high << 11) | ((row & 0x7F) << 4) | (low << 1)
    assert ItpModel.bank_of(pc) == bank
    return pc


def quiet_pc(bank, row, high):
    """As pc_in_bank, with bits 11 and 12 chosen so that the path bits are zero."""
    pc = pc_in_bank(bank, row, high)
    bits = ItpModel.path_bits(pc)
    pc ^= ((bits & 1) << 11) | ((bits >> 1) << 12)
    assert ItpModel.path_bits(pc) == 0 and ItpModel.bank_of(pc) == bank
    return pc


def random_target(rng):
    return rng.randrange(1 << 46) & ~0x1


def silent_target(rng):
    """A target that folds to zero, so that it leaves a target history at zero."""
    target = random_target(rng)
    return target ^ (ItpModel.fold8(target) << 8)


def loud_target(rng):
    """A target whose fold has a nonzero bit in each nibble."""
    while True:
        target = random_target(rng)
        fold = ItpModel.fold8(target)
        if fold & 0x0F and fold & 0xF0:
            return target


def twin_target(rng, target):
    """A target that differs from target in most bits but folds the same."""
    twin = ~target & ((1 << 46) - 2)
    twin ^= (ItpModel.fold8(twin) ^ ItpModel.fold8(target)) << (8 * rng.randrange(1, 5))
    assert ItpModel.fold8(twin) == ItpModel.fold8(target)
    return twin


def older_or_same(a, b, newest):
    """True when ID a is at least as old as ID b, ages counted back from newest."""
    return (newest - a) % 64 >= (newest - b) % 64


class Flight:
    def __init__(self, ident, pc, priv, edge):
        self.ident = ident
        self.pc = pc
        self.priv = priv
        self.edge = edge
        self.response = None
        self.response_edge = None


class Tracker:
    """Fetch and retire bookkeeping that traffic generators and legality checks use."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.order = []
        self.flights = {}

    def oldest_trainable(self, edge):
        if not self.order:
            return None
        flight = self.flights[self.order[0]]
        if flight.response_edge is None or flight.response_edge >= edge:
            return None
        return flight

    def apply(self, edge, inputs, before, after, core_live):
        if not core_live:
            self.clear()
            return
        beats = before["itp_ready"] == 1
        repaired = beats and inputs["rp_valid"] == 1
        if repaired:
            rp_id = inputs["rp_id"]
            if rp_id in self.order:
                cut = self.order.index(rp_id) + 1
            else:
                cut = 0
            for ident in self.order[cut:]:
                del self.flights[ident]
            self.order = self.order[:cut]
        if beats and inputs["tr_valid"] == 1 and inputs["tr_id"] in self.order:
            cut = self.order.index(inputs["tr_id"]) + 1
            for ident in self.order[:cut]:
                del self.flights[ident]
            self.order = self.order[cut:]
        if inputs["fe_req_valid"] == 1 and before["fe_req_ready"] == 1 and not repaired:
            ident = inputs["fe_req_id"]
            self.flights[ident] = Flight(ident, inputs["fe_req_pc"], inputs["fe_req_priv"], edge)
            self.order.append(ident)
        if after["fe_rsp_valid"] == 1:
            flight = self.flights.get(after["fe_rsp_id"])
            if flight is not None and flight.response is None and flight.edge + 6 == edge:
                flight.response = (after["fe_rsp_hit"], after["fe_rsp_target"], after["fe_rsp_conf"])
                flight.response_edge = edge


class AxiTransfer:
    def __init__(self, kind, addr, data=0, strb=0xF, start=0, read_code=0):
        self.kind = kind
        self.addr = addr
        self.data = data
        self.strb = strb
        self.start = start
        self.read_code = read_code
        self.address_edge = None
        self.data_edge = None
        self.value = None


class AxiMaster:
    """AXI4-Lite master on axi_clk, with one queue per request channel."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.aw_queue = []
        self.w_queue = []
        self.ar_queue = []
        self.addresses_taken = 0
        self.data_taken = 0
        self.responses = 0
        self.reads_open = 0
        self.rready_pattern = "1"
        self.bready_pattern = "1"
        self.rready_step = 0
        self.bready_step = 0
        self.completed_reads = []

    def set_pattern(self, channel, pattern):
        if not pattern or any(bit not in "01" for bit in pattern):
            raise ScenarioError("ready pattern must be a string of 0 and 1: %r" % pattern)
        if channel == "r":
            self.rready_pattern = pattern
            self.rready_step = 0
        else:
            self.bready_pattern = pattern
            self.bready_step = 0

    def idle(self):
        writes_open = min(self.addresses_taken, self.data_taken) - self.responses
        return not (self.aw_queue or self.w_queue or self.ar_queue or writes_open or self.reads_open)

    def drive(self, edge, in_reset):
        """AXI inputs for the axi_clk cycle that ends at edge (an axi_clk edge)."""
        values = {name: 0 for name in AXI_INPUTS}
        if in_reset:
            return values
        if self.aw_queue and self.aw_queue[0].start <= edge:
            values["s_axi_awvalid"] = 1
            values["s_axi_awaddr"] = self.aw_queue[0].addr
        if self.w_queue and self.w_queue[0].start <= edge:
            values["s_axi_wvalid"] = 1
            values["s_axi_wdata"] = self.w_queue[0].data
            values["s_axi_wstrb"] = self.w_queue[0].strb
        if self.ar_queue and self.ar_queue[0].start <= edge:
            values["s_axi_arvalid"] = 1
            values["s_axi_araddr"] = self.ar_queue[0].addr
        pattern = self.rready_pattern
        values["s_axi_rready"] = int(pattern[self.rready_step % len(pattern)])
        pattern = self.bready_pattern
        values["s_axi_bready"] = int(pattern[self.bready_step % len(pattern)])
        return values

    def edge(self, edge, inputs, before):
        """Handshakes at an axi_clk edge; returns the reads whose address and data moved."""
        address_done = None
        data_done = None
        self.rready_step += 1
        self.bready_step += 1
        if inputs["s_axi_awvalid"] and before["s_axi_awready"]:
            self.aw_queue.pop(0)
            self.addresses_taken += 1
        if inputs["s_axi_wvalid"] and before["s_axi_wready"]:
            self.w_queue.pop(0)
            self.data_taken += 1
        if inputs["s_axi_bready"] and before["s_axi_bvalid"]:
            self.responses += 1
        if inputs["s_axi_arvalid"] and before["s_axi_arready"]:
            transfer = self.ar_queue.pop(0)
            transfer.address_edge = edge
            self.reads_open += 1
            self.completed_reads.append(transfer)
            address_done = transfer
        if inputs["s_axi_rready"] and before["s_axi_rvalid"]:
            self.reads_open -= 1
            pending = [t for t in self.completed_reads if t.data_edge is None]
            if pending:
                transfer = pending[0]
                transfer.data_edge = edge
                transfer.value = (before["s_axi_rdata"], before["s_axi_rresp"])
                data_done = transfer
        return address_done, data_done

    def drop_open(self):
        """The slave drops every transfer in progress at its reset, and so does the master:
        a write whose address or data alone was taken loses its other half."""
        self.reads_open = 0
        for transfer in self.completed_reads:
            if transfer.data_edge is None:
                transfer.data_edge = -1
        while self.addresses_taken > self.data_taken and self.w_queue:
            self.w_queue.pop(0)
            self.data_taken += 1
        while self.data_taken > self.addresses_taken and self.aw_queue:
            self.aw_queue.pop(0)
            self.addresses_taken += 1
        self.addresses_taken = self.data_taken = self.responses = 0


class Player:
    """Drives the model one clk edge at a time and records one vector line per edge."""

    def __init__(self, shb_depth):
        self.model = ItpModel(shb_depth=shb_depth)
        self.lines = []
        self.notes = {}
        self.tracker = Tracker()
        self.axi = AxiMaster()
        self.rst_low = INITIAL_CORE_RESET
        self.axi_rst_low = 2 * INITIAL_AXI_RESET
        self.core_samples = []
        self.axi_samples = []
        self.axi_values = None
        self.axi_reset_wait = 0
        self.transfers = 0
        self.hits = 0

    # State seen by generators
    @property
    def edge(self):
        return len(self.lines)

    @property
    def out(self):
        return self.model.outputs()

    def note(self, text):
        self.notes.setdefault(self.edge, []).append(text)

    def core_in_reset(self, edge):
        """The cycle that starts at this edge has the core domain in reset."""
        return edge >= 2 and self.core_samples[edge - 2] == 0

    def axi_in_reset(self, edge):
        if edge % 2:
            edge -= 1
        index = edge // 2
        return index >= 2 and self.axi_samples[index - 2] == 0

    # Stimulus
    def core_reset(self, edges):
        self.rst_low = edges

    def axi_reset(self, axi_edges):
        """axi_rst_n low for this many axi_clk edges, from the next axi_clk cycle."""
        self.axi_reset_wait = axi_edges

    def axi_read(self, addr, start=None, read_code=0):
        transfer = AxiTransfer("read", addr, start=self.edge if start is None else start,
                               read_code=read_code)
        self.axi.ar_queue.append(transfer)
        return transfer

    def axi_write(self, addr, data, strb=0xF, start=None, address=True, data_phase=True):
        begin = self.edge if start is None else start
        if address:
            self.axi.aw_queue.append(AxiTransfer("write", addr, data, strb, begin))
        if data_phase:
            self.axi.w_queue.append(AxiTransfer("write", addr, data, strb, begin))

    def step(self, lookup=None, train=None, repair=None, priv=None):
        """One clk edge with these beats. Returns True when the lookup was transferred."""
        edge = self.edge
        if edge >= MAX_LINES:
            raise ScenarioError("run exceeds %d cycles" % MAX_LINES)
        axi_edge = edge % 2 == 0
        before = self.model.outputs()
        inputs = {name: 0 for name, _ in INPUTS}

        # Resets
        inputs["rst_n"] = 0 if self.rst_low > 0 else 1
        self.rst_low = max(0, self.rst_low - 1)
        if not axi_edge and self.axi_reset_wait:
            self.axi_rst_low = 2 * self.axi_reset_wait
            self.axi_reset_wait = 0
        inputs["axi_rst_n"] = 0 if self.axi_rst_low > 0 else 1
        self.axi_rst_low = max(0, self.axi_rst_low - 1)

        # The master keeps its valids low from axi_rst_n falling until the slave's reset ends,
        # so that nothing meets the slave at the edge at which its reset acts
        sample = edge + (1 if not axi_edge else 0)
        master_reset = inputs["axi_rst_n"] == 0 or self.axi_in_reset(sample)
        if master_reset:
            self.axi.drop_open()

        # Beats
        if lookup is not None:
            pc, level = lookup[0], lookup[1]
            ident = (self.model.newest_id + 1) % 64
            if len(lookup) > 2 and lookup[2] is not None:
                ident = lookup[2]
            inputs.update(fe_req_valid=1, fe_req_pc=pc, fe_req_priv=level, fe_req_id=ident)
        if train is not None:
            inputs.update(tr_valid=1, tr_id=train[0], tr_pc=train[1], tr_priv=train[2], tr_target=train[3])
        if repair is not None:
            inputs.update(rp_valid=1, rp_id=repair[0], rp_fix=repair[1], rp_target=repair[2])
        if priv is not None:
            inputs.update(pv_valid=1, pv_level=priv)

        # AXI inputs change only after an axi_clk edge
        if edge == 0 or not axi_edge:
            self.axi_values = self.axi.drive(sample, master_reset)
        inputs.update(self.axi_values)

        marker_previous = 0
        if axi_edge:
            address_done, data_done = self.axi.edge(edge, inputs, before)
            if address_done is not None and address_done.read_code:
                marker_previous |= address_done.read_code
            if data_done is not None and data_done.read_code:
                marker_previous |= data_done.read_code << 3

        self.core_samples.append(inputs["rst_n"])
        if axi_edge:
            self.axi_samples.append(inputs["axi_rst_n"])
        # A lookup at the edge of a repair is transferred, then cancelled
        transferred = lookup is not None and before["fe_req_ready"] == 1
        self.transfers += int(transferred)

        self.model.edge(dict(inputs), axi_edge)
        after = self.model.outputs()
        self.hits += after["fe_rsp_valid"] & after["fe_rsp_hit"]
        self.tracker.apply(edge, inputs, before, after, not self.core_in_reset(edge))

        # Compare mask
        mask = 0
        if edge >= COMPARE_FROM:
            axi_reset = self.axi_in_reset(edge)
            for name, _ in OUTPUTS:
                mask |= 1 << OUTPUT_BIT[name]
            for valid, payload in PAYLOAD_OF.items():
                if after[valid] == 0 and not (axi_reset and valid.startswith("s_axi_")):
                    for name in payload:
                        mask &= ~(1 << OUTPUT_BIT[name])

        if marker_previous:
            if not self.lines or self.lines[-1][-1] & marker_previous:
                raise ScenarioError("figure markers collide at edge %d" % edge)
            self.lines[-1][-1] |= marker_previous
        line = [inputs[name] for name, _ in INPUTS] + [after[name] for name, _ in OUTPUTS] + [mask, 0]
        self.lines.append(line)
        return transferred

    def idle(self, cycles=1):
        for _ in range(cycles):
            self.step()

    def wait_ready(self, limit=400):
        """Steps until the first edge at which itp_ready is high; returns that edge."""
        for _ in range(limit):
            if self.model.outputs()["itp_ready"] == 1 and self.rst_low == 0:
                return self.edge
            self.step()
        raise ScenarioError("itp_ready stays low")

    def drain(self, limit=2000):
        """Steps until the AXI master is idle and the last response is out."""
        for _ in range(limit):
            if self.axi.idle():
                break
            self.step()
        else:
            raise ScenarioError("AXI transfers do not complete")
        self.idle(8)

    def write(self, path, command, title):
        with open(path, "w") as handle:
            handle.write("// Generated by %s; do not edit\n" % command)
            handle.write("// %s\n" % title)
            handle.write("// Cycles and fields per cycle\n")
            handle.write("%x %x\n" % (len(self.lines), FIELDS))
            handle.write("// " + " ".join(name for name, _ in INPUTS + OUTPUTS) + " mask marker\n")
            for index, line in enumerate(self.lines):
                for text in self.notes.get(index, []):
                    handle.write("// %s\n" % text)
                handle.write(" ".join("%x" % value for value in line) + "\n")


# Scenario files

# Scenario commands and their argument counts
ARGUMENT_COUNTS = {
    "lookup": (2, 3), "train": (4, 4), "repair": (3, 3), "priv": (1, 1),
    "axi_write": (2, 3), "axi_read": (1, 1), "axi_aw": (1, 1), "axi_w": (1, 2),
    "axi_rready": (1, 1), "axi_bready": (1, 1),
    "core_reset": (1, 1), "axi_reset": (1, 1), "expect": (1, 99),
}


def parse_number(text):
    return int(text, 0)


def parse_scenario(path):
    """Reads one scenario file into a list of (cycle, command, arguments, line number)."""
    beats = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            where = "%s:%d" % (os.path.basename(path), number)
            if len(words) < 2:
                raise ScenarioError("%s: expected '<cycle> <command> ...'" % where)
            try:
                cycle = parse_number(words[0])
            except ValueError:
                raise ScenarioError("%s: bad cycle %r" % (where, words[0]))
            command, arguments = words[1], words[2:]
            if command not in ARGUMENT_COUNTS:
                raise ScenarioError("%s: unknown command %r" % (where, command))
            low, high = ARGUMENT_COUNTS[command]
            if not low <= len(arguments) <= high:
                raise ScenarioError("%s: %s takes %d to %d arguments" % (where, command, low, high))
            if cycle < 0:
                raise ScenarioError("%s: negative cycle" % where)
            if command == "expect":
                values = []
                for item in arguments:
                    if "=" not in item:
                        raise ScenarioError("%s: expect needs field=value, got %r" % (where, item))
                    field, value = item.split("=", 1)
                    values.append((field, parse_number(value)))
                arguments = values
            elif command in ("axi_rready", "axi_bready"):
                arguments = [arguments[0]]
            else:
                try:
                    arguments = [parse_number(word) for word in arguments]
                except ValueError:
                    raise ScenarioError("%s: bad number in %r" % (where, text))
            beats.append((cycle, command, arguments, where))
    if not beats:
        raise ScenarioError("%s: no beats" % path)
    return beats


def check_expect(player, arguments, where):
    before = player.model.outputs()
    for field, value in arguments:
        if field in before:
            seen = before[field]
        elif field in player.model.stats:
            seen = player.model.stats[field]
        elif field in ("newest_id", "retired_id"):
            seen = getattr(player.model, field)
        else:
            raise ScenarioError("%s: unknown expect field %r" % (where, field))
        if seen != value:
            raise ScenarioError("%s: expected %s=%d, model gives %d" % (where, field, value, seen))


def check_training(player, train, where, repair=None):
    model = player.model
    ident = train[0]
    newest = model.newest_id if repair is None else repair[0]
    if not older_or_same(model.retired_id, ident, newest):
        raise ScenarioError("%s: tr_id %d is not between retired %d and newest %d"
                            % (where, ident, model.retired_id, newest))
    flight = player.tracker.flights.get(ident)
    if ident != model.retired_id and (flight is None or flight.response_edge is None):
        raise ScenarioError("%s: training of ID %d before its response" % (where, ident))


def check_repair(player, repair, where):
    model = player.model
    ident, fix = repair[0], repair[1]
    if not older_or_same(model.retired_id, ident, model.newest_id):
        raise ScenarioError("%s: rp_id %d is not between retired %d and newest %d"
                            % (where, ident, model.retired_id, model.newest_id))
    if fix:
        flight = player.tracker.flights.get(ident)
        if flight is None or flight.response_edge is None:
            raise ScenarioError("%s: rp_fix for ID %d before its response" % (where, ident))


def play_file(player, path, name):
    """Plays one scenario file, cycle 0 being the first edge with itp_ready high."""
    beats = parse_scenario(path)
    start = player.wait_ready()
    player.note("scenario %s, cycle 0" % name)
    last = max(beat[0] for beat in beats)
    by_cycle = {}
    for beat in beats:
        by_cycle.setdefault(beat[0], []).append(beat)
    pending = []
    cycle = 0
    while cycle <= last or pending:
        if cycle > last + 1000:
            raise ScenarioError("%s: lookups still wait for fe_req_ready at cycle %d" % (name, cycle))
        train = repair = priv = None
        for _, command, arguments, where in by_cycle.get(cycle, []):
            if command == "lookup":
                pending.append((arguments, where))
            elif command == "train":
                if train is not None:
                    raise ScenarioError("%s: two trainings in one cycle" % where)
                train = tuple(arguments)
            elif command == "repair":
                if repair is not None:
                    raise ScenarioError("%s: two repairs in one cycle" % where)
                repair = tuple(arguments)
            elif command == "priv":
                if priv is not None:
                    raise ScenarioError("%s: two privilege beats in one cycle" % where)
                priv = arguments[0]
            elif command == "axi_write":
                player.axi_write(arguments[0], arguments[1], arguments[2] if len(arguments) > 2 else 0xF)
            elif command == "axi_aw":
                player.axi_write(arguments[0], 0, data_phase=False)
            elif command == "axi_w":
                player.axi_write(0, arguments[0], arguments[1] if len(arguments) > 1 else 0xF, address=False)
            elif command == "axi_read":
                player.axi_read(arguments[0])
            elif command == "axi_rready":
                player.axi.set_pattern("r", arguments[0])
            elif command == "axi_bready":
                player.axi.set_pattern("b", arguments[0])
            elif command == "core_reset":
                player.core_reset(arguments[0])
            elif command == "axi_reset":
                player.axi_reset(arguments[0])
            elif command == "expect":
                check_expect(player, arguments, where)

        # Stimulus rules of the specification
        if player.out["itp_ready"]:
            if repair is not None:
                check_repair(player, repair, "%s cycle %d" % (name, cycle))
            if train is not None:
                check_training(player, train, "%s cycle %d" % (name, cycle), repair)
        lookup = None
        if pending:
            arguments, where = pending[0]
            lookup = tuple(arguments)
            expected = (player.model.newest_id + 1) % 64
            if len(lookup) == 3 and player.out["fe_req_ready"] and repair is None and lookup[2] != expected:
                raise ScenarioError("%s: lookup ID %d out of sequence, fetch allocates %d"
                                    % (where, lookup[2], expected))
        if player.step(lookup=lookup, train=train, repair=repair, priv=priv):
            pending.pop(0)
        cycle += 1
    player.drain()
    player.axi.set_pattern("r", "1")
    player.axi.set_pattern("b", "1")
    return start


# Programmatic traffic

class Branches:
    """Branch addresses with repeating target patterns, so that the predictor learns."""

    def __init__(self, rng, banks, per_bank, level_count=1):
        self.pcs = []
        self.patterns = {}
        self.count = {}
        for bank in banks:
            for index in range(per_bank):
                row = rng.randrange(128)
                pc = pc_in_bank(bank, row, rng.randrange(1 << 36))
                length = rng.choice([1, 1, 2, 3, 4])
                self.patterns[pc] = [rng.randrange(1 << 46) & ~0x1 for _ in range(length)]
                self.pcs.append(pc)
        self.by_bank = {}
        for pc in self.pcs:
            self.by_bank.setdefault(ItpModel.bank_of(pc), []).append(pc)

    def target(self, pc, key=None):
        key = pc if key is None else key
        pattern = self.patterns[pc]
        index = self.count.get(key, 0)
        self.count[key] = index + 1
        return pattern[index % len(pattern)]


def read_window(player, when):
    for name in ("LOOKUPS", "BYPASSED", "TRAININGS"):
        player.axi_read(REGISTERS[name], read_code=FIGURE_CODES[(name, when)])


def figure_check(player):
    """Checks the spacing of the window reads and gives the model's figures."""
    reads = {t.read_code: t for t in player.axi.completed_reads if t.read_code}
    if sorted(reads) != [1, 2, 3, 4, 5, 6]:
        raise ScenarioError("workload window reads incomplete")
    windows = [reads[code + 3].address_edge - reads[code].address_edge for code in (1, 2, 3)]
    if len(set(windows)) != 1:
        raise ScenarioError("workload window reads are not evenly spaced: %s" % windows)
    window = windows[0]
    delta = [(reads[code + 3].value[0] - reads[code].value[0]) % (1 << 32) for code in (1, 2, 3)]
    lookup = (delta[0] - delta[1]) * 100 // window
    train = delta[2] * 100 // window
    return window, lookup, train


def program_workload(player, rng):
    """Lookups and trainings at one per cycle, each phase of lookups in one bank and its
    trainings one phase later, so that the two always fall in different banks."""
    phase = 40
    warm = 2 * phase + 8
    window = 1600
    order = [0, 5, 2, 7, 4, 1, 6, 3]
    branches = Branches(rng, range(8), 3)
    player.wait_ready()
    player.note("workload, lookup phase %d cycles" % phase)
    cycle = 0
    stop = warm + window + 60
    while cycle < stop or player.tracker.order:
        lookup = train = None
        if cycle < stop:
            bank = order[(cycle // phase) % 8]
            choices = branches.by_bank[bank]
            lookup = (choices[cycle % len(choices)], 0)
        flight = player.tracker.oldest_trainable(player.edge)
        if flight is not None and (cycle >= stop or player.edge - flight.edge >= phase):
            train = (flight.ident, flight.pc, flight.priv, branches.target(flight.pc))
        if cycle == warm:
            read_window(player, "start")
        if cycle == warm + window:
            read_window(player, "end")
            player.axi_read(REGISTERS["NOSPACE"])
            player.axi_read(REGISTERS["HITS"])
            player.axi_read(REGISTERS["EVENTS"])
        if lookup is not None and not player.out["fe_req_ready"]:
            raise ScenarioError("workload: fe_req_ready low at cycle %d" % cycle)
        player.step(lookup=lookup, train=train)
        cycle += 1
    player.drain()
    window, lookup_rate, train_rate = figure_check(player)
    return "window %d cycles, model figures lookup_rate_pct %d train_rate_pct %d" % (
        window, lookup_rate, train_rate)


def program_wrap(player, rng):
    """IDs around the ring several times, with 63 in flight and ready freed by training and
    by flushes."""
    branches = Branches(rng, range(8), 2)
    player.wait_ready()
    player.note("wrap")
    waiting = None
    loop = [rng.choice(branches.pcs) for _ in range(5)]
    position = [0]

    def next_lookup():
        position[0] += 1
        return (loop[position[0] % len(loop)], 0)

    # Fill to 63 in flight and hold a lookup waiting
    while True:
        if waiting is None:
            waiting = next_lookup()
        if player.step(lookup=waiting):
            waiting = None
        if not player.out["fe_req_ready"] and len(player.tracker.order) == 63:
            break
    player.axi_read(REGISTERS["STATUS"])
    for _ in range(20):
        waiting = waiting or next_lookup()
        if player.step(lookup=waiting):
            raise ScenarioError("wrap: lookup taken with 63 in flight")
    player.axi_read(REGISTERS["STATUS"])

    # Free one ID at a time, then sustained, then bursts of training
    plan = [(3, 60), (1, 200), (5, 40), (1, 60)]
    for spacing, length in plan:
        for index in range(length):
            train = None
            flight = player.tracker.oldest_trainable(player.edge)
            if flight is not None and index % spacing == 0:
                train = (flight.ident, flight.pc, flight.priv, branches.target(flight.pc))
            waiting = waiting or next_lookup()
            if player.step(lookup=waiting, train=train):
                waiting = None
    player.axi_read(REGISTERS["STATUS"])

    # Repair at 63 in flight frees IDs, and fetch goes on from rp_id plus 1
    while len(player.tracker.order) < 63:
        waiting = waiting or next_lookup()
        if player.step(lookup=waiting):
            waiting = None
    waiting = waiting or next_lookup()
    for _ in range(8):
        if player.step(lookup=waiting):
            raise ScenarioError("wrap: lookup taken with 63 in flight")
    target = player.tracker.order[20]
    if player.step(lookup=waiting, repair=(target, 0, 0)):
        raise ScenarioError("wrap: lookup taken at the repair's edge with 63 in flight")
    for index in range(150):
        train = None
        flight = player.tracker.oldest_trainable(player.edge)
        if flight is not None and index % 2 == 0:
            train = (flight.ident, flight.pc, flight.priv, branches.target(flight.pc))
        waiting = waiting or next_lookup()
        if player.step(lookup=waiting, train=train):
            waiting = None

    # Retire everything
    while player.tracker.order:
        flight = player.tracker.oldest_trainable(player.edge)
        train = None
        if flight is not None:
            train = (flight.ident, flight.pc, flight.priv, branches.target(flight.pc))
        player.step(train=train)

    # Flushes to the newest retired ID at 63 in flight, two and three edges after the
    # last lookup, whose ID is then one below rp_id. The last lookup goes to each bank.
    for bank in range(8):
        for delay in (2, 3):
            while len(player.tracker.order) < 61:
                player.step(lookup=(rng.choice(branches.pcs), 0))
            player.step(lookup=(branches.by_bank[(bank + 3) % 8][0], 0))
            player.step(lookup=(branches.by_bank[bank][0], 0))
            if len(player.tracker.order) != 63:
                raise ScenarioError("wrap: flush case without 63 in flight")
            player.idle(delay - 1)
            repair = (player.model.retired_id, 0, 0)
            check_repair(player, repair, "wrap flush")
            player.step(repair=repair)
            player.idle(4)
    player.axi_read(REGISTERS["STATUS"])
    player.axi_read(REGISTERS["LOOKUPS"])
    player.axi_read(REGISTERS["TRAININGS"])
    player.drain()
    return "lookups %d hits %d" % (player.transfers, player.hits)


def program_random(player, rng, banks=(0, 1, 1, 2, 3, 3, 3, 4, 5, 6, 7, 7), repair_rate=0.012,
                   resets=False):
    """Random lookups, trainings, repairs, privilege changes and register accesses."""
    branches = Branches(rng, banks, 2)
    player.wait_ready()
    player.note("random")
    level = 0
    pv_due = None
    waiting = None
    loop_left = []
    length = 2600
    addresses = list(REGISTERS.values()) + [0x014, 0x03C, 0x040, 0x100, 0xFFC]
    for cycle in range(length):
        out = player.out
        lookup = train = repair = priv = None

        # Privilege changes of fetch, with the privilege beat before, with or after
        if rng.random() < 0.008:
            level = rng.choice([0, 0, 1, 1, 3])
            pv_due = cycle + rng.randrange(-2, 4)
        if pv_due is not None and cycle >= pv_due:
            priv = level
            pv_due = None

        # Lookups follow loops of a few branches, so that histories repeat and hit
        if not loop_left:
            body = [rng.choice(branches.pcs) for _ in range(rng.randrange(2, 7))]
            loop_left = body * rng.randrange(4, 16)
        if waiting is None and rng.random() < 0.75:
            waiting = (loop_left.pop(0), level)
        lookup = waiting

        # Training, oldest first, after its response
        flight = player.tracker.oldest_trainable(player.edge)
        busy = len(player.tracker.order)
        if flight is not None and rng.random() < (0.95 if busy > 48 else 0.6):
            train = (flight.ident, flight.pc, flight.priv, branches.target(flight.pc))

        # Repairs to an ID in flight or to the newest retired one
        if rng.random() < repair_rate and out["itp_ready"]:
            model = player.model
            choices = list(player.tracker.order) + [model.retired_id]
            ident = rng.choice(choices)
            flight_named = player.tracker.flights.get(ident)
            fix = 0
            fixed = 0
            if flight_named is not None and flight_named.response_edge is not None and rng.random() < 0.5:
                fix = 1
                fixed = branches.patterns[flight_named.pc][0] ^ 0x40
            repair = (ident, fix, fixed)
            if train is not None:
                order = player.tracker.order
                named = order.index(ident) if ident in order else -1
                if order.index(train[0]) > named or rng.random() < 0.5:
                    train = None

        # Register traffic
        if rng.random() < 0.03:
            choice = rng.random()
            if choice < 0.55:
                player.axi_read(rng.choice(addresses) | rng.choice([0, 0, 1, 2, 3]))
            elif choice < 0.7:
                player.axi_write(REGISTERS["CTRL"], rng.choice([1, 1, 1, 0, 0xFFFFFFFE, 0xFFFFFFFF]),
                                 rng.choice([0xF, 0x1, 0xE]))
            elif choice < 0.8:
                player.axi_write(REGISTERS["EVENTS"], rng.randrange(16), rng.choice([0xF, 0x1, 0x2]))
            elif choice < 0.87:
                player.axi_write(REGISTERS["CMD"], 1, rng.choice([0xF, 0x1, 0x8]))
            else:
                player.axi_write(rng.choice(addresses), rng.randrange(1 << 32), rng.randrange(16))
        if rng.random() < 0.01:
            player.axi.set_pattern("r", rng.choice(["1", "01", "0001", "10", "0000001"]))
            player.axi.set_pattern("b", rng.choice(["1", "01", "0011", "10", "0000001"]))
        if cycle == length - 200:
            player.axi_write(REGISTERS["CTRL"], 1)

        # One reset of each domain in mid-traffic
        if resets and cycle == length // 3:
            player.core_reset(rng.randrange(1, 6))
        if resets and cycle == 2 * length // 3:
            player.axi_reset(rng.randrange(1, 4))

        if player.step(lookup=lookup, train=train, repair=repair, priv=priv):
            waiting = None
    player.axi.set_pattern("r", "1")
    player.axi.set_pattern("b", "1")
    for name in ("LOOKUPS", "HITS", "HELD", "TRAININGS", "REPAIRS", "BYPASSED", "NOSPACE", "EVENTS", "STATUS"):
        player.axi_read(REGISTERS[name])
    player.drain()
    return "lookups %d hits %d" % (player.transfers, player.hits)


def program_random_banks(player, rng):
    """Random traffic crowded into two banks, with more repairs and a reset of each domain."""
    return program_random(player, rng, banks=(2, 2, 2, 6, 6, 6, 6), repair_rate=0.03, resets=True)


# Steady loops

class LoopFetch:
    """Fetch along a fixed loop of branches, so that path and target histories repeat and
    a trained predictor hits. Every lookup position has one right target. Retire trains in
    ID order, a mispredict may be repaired with rp_fix, other repairs redirect fetch after
    any ID in flight or after the newest retired one, and fetch goes on after rp_id."""

    def __init__(self, player, rng, body, target_of):
        self.player = player
        self.rng = rng
        self.body = body
        self.target_of = target_of
        self.position = 0
        self.positions = {}
        self.pending = None
        self.fetched = False
        self.repairs = 0
        self.fixes = 0

    def right_target(self, ident):
        return self.target_of(self.positions[ident])

    def pick_repair(self, recent):
        """The newest retired ID now and then, else mostly one of the four newest."""
        model = self.player.model
        order = self.player.tracker.order
        choice = self.rng.random()
        if choice < 0.05 and model.retired_id in self.positions:
            return model.retired_id
        if not order:
            return None
        if choice < recent:
            return order[-1 - self.rng.randrange(min(4, len(order)))]
        return self.rng.choice(order)

    def step(self, lag=0, repair_rate=0.0, recent=0.5, fix_hit=0.0, fix_miss=0.0, fix_wait=3, gap=0.0,
             fetch=True, train=True):
        player = self.player
        rng = self.rng
        tracker = player.tracker
        order = tracker.order
        edge = player.edge
        where = "loop edge %d" % edge

        # Repair: a mispredict that is due, else one at random
        repair = None
        if self.pending is not None and self.pending[0] <= edge:
            _, ident, target, flight_named = self.pending
            self.pending = None
            if tracker.flights.get(ident) is flight_named:
                repair = (ident, 1, target)
                self.fixes += 1
        if repair is None and fetch and self.fetched and rng.random() < repair_rate:
            ident = self.pick_repair(recent)
            if ident is not None:
                repair = (ident, 0, 0)
        if repair is not None:
            check_repair(player, repair, where)
            self.repairs += 1

        # Training, oldest first, never the ID that waits for its repair
        training = None
        flight = tracker.oldest_trainable(edge)
        held = self.pending is not None and self.pending[3] is flight
        if train and flight is not None and not held and edge - flight.response_edge > lag:
            kept = repair is None or (repair[0] in order
                                      and order.index(flight.ident) <= order.index(repair[0]))
            if kept:
                training = (flight.ident, flight.pc, flight.priv, self.right_target(flight.ident))
                check_training(player, training, where, repair)

        # Lookup. One at a repair's edge is cancelled and sent again.
        lookup = None
        if fetch and (repair is not None or rng.random() >= gap):
            lookup = (self.body[self.position % len(self.body)], 0)
        ident = (player.model.newest_id + 1) % 64
        taken = player.step(lookup=lookup, train=training, repair=repair)
        if repair is not None:
            self.position = self.positions[repair[0]] + 1
            self.fetched = False
        elif taken:
            self.positions[ident] = self.position
            self.position += 1
            self.fetched = True

        # A wrong response may be repaired a few cycles later
        out = player.out
        if out["fe_rsp_valid"] and self.pending is None:
            answered = tracker.flights.get(out["fe_rsp_id"])
            if answered is not None and answered.response_edge == edge:
                right = self.right_target(answered.ident)
                wrong = not out["fe_rsp_hit"] or out["fe_rsp_target"] != right
                chance = fix_hit if out["fe_rsp_hit"] else fix_miss
                if wrong and rng.random() < chance:
                    self.pending = (player.edge + rng.randrange(fix_wait), answered.ident, right, answered)

    def run(self, cycles, **options):
        for _ in range(cycles):
            self.step(**options)

    def iterations(self, count, **options):
        stop = self.position + count * len(self.body)
        while self.position < stop:
            self.step(**options)

    def finish(self, lag=0):
        """Stops fetch and trains every lookup in flight."""
        while self.pending is not None or self.player.tracker.order:
            self.step(lag=lag, fetch=False)


def pattern_targets(body, patterns):
    """Right targets by position, each branch's pattern stepping once per pass of the loop."""

    def target_of(position):
        pattern = patterns[body[position % len(body)]]
        return pattern[(position // len(body)) % len(pattern)]

    return target_of


def loop_summary(name, player, loop, start, counts):
    stats = player.model.stats
    return "%s: %d cycles, lookups %d hits %d repairs %d (rp_fix %d)" % (
        name, player.edge - start, stats["LOOKUPS"] - counts["LOOKUPS"], stats["HITS"] - counts["HITS"],
        loop.repairs, loop.fixes)


def part_loop_repairs(player, rng):
    """Steady loops over all banks with repairs after mispredicts and at random IDs. The
    first loop makes every bank mispredict once per pass and repairs it with rp_fix, and
    the next lookup of the same branch indexes with the fixed history. The second retires
    at once, so that histories come from the update queue. In the third every bank has
    branches on rows that differ in each row bit, histories come back from the history
    SRAM, and repairs name each ID in turn."""
    player.wait_ready()
    start = player.edge
    counts = player.model.stats
    notes = []

    # Mispredict in every bank. The first lookup of each pair alternates between two
    # targets that fold alike, so that its context never changes and it always hits
    # with the other target. Its rp_fix then decides the second lookup. A bank takes
    # three entries in one pass and two in the next, so that the fixed entry steps
    # through every position of an SHB of 11 or 16 entries with both targets.
    player.note("loop_repairs: rp_fix in every bank")
    first_pass = []
    second_pass = []
    twins = {}
    patterns = {}
    for bank in range(8):
        pair = pc_in_bank(bank, rng.randrange(128), rng.randrange(1 << 36))
        other = pc_in_bank(bank, rng.randrange(128), rng.randrange(1 << 36))
        target = random_target(rng)
        twins[bank] = [target, twin_target(rng, target)]
        patterns[other] = [random_target(rng)]
        first_pass += [pair, pair, other]
        second_pass += [pair, pair]
    body = first_pass + second_pass
    firsts = set(range(0, len(first_pass), 3)) | set(range(len(first_pass), len(body), 2))

    def paired_target(position):
        index = position % len(body)
        pc = body[index]
        bank = ItpModel.bank_of(pc)
        if pc in patterns:
            return patterns[pc][0]
        if index in firsts:
            return twins[bank][(position // len(body)) % 2]
        return twins[bank][0]

    loop = LoopFetch(player, rng, body, paired_target)
    loop.iterations(19, lag=10, fix_hit=1.0, fix_miss=1.0, fix_wait=1)
    loop.finish()
    notes.append(loop_summary("rp_fix", player, loop, start, counts))

    # One branch per bank, retired as soon as possible: the next lookup of a branch comes
    # eight cycles later and finds its last training still in the update queue
    start = player.edge
    counts = player.model.stats
    player.note("loop_repairs: short loop, retired at once")
    patterns = {}
    body = []
    for bank in range(8):
        pc = pc_in_bank(bank, rng.randrange(128), rng.randrange(1 << 36))
        patterns[pc] = [random_target(rng) for _ in range(rng.choice([1, 2, 3]))]
        body.append(pc)
    rng.shuffle(body)
    loop = LoopFetch(player, rng, body, pattern_targets(body, patterns))
    loop.run(500, repair_rate=0.02)
    loop.finish()
    notes.append(loop_summary("quick retire", player, loop, start, counts))

    # Long loop
    start = player.edge
    counts = player.model.stats
    player.note("loop_repairs: long loop")
    patterns = {}
    body = []
    for bank in range(8):
        base = rng.randrange(128)
        for bit in range(-1, 7):
            row = base if bit < 0 else base ^ (1 << bit)
            pc = pc_in_bank(bank, row, rng.randrange(1 << 36))
            patterns[pc] = [random_target(rng) for _ in range(rng.choice([1, 1, 2, 3]))]
            body.append(pc)

    # A body length prime to 64 gives every ID every position and path in turn
    for bank in rng.sample(range(8), 7):
        pc = pc_in_bank(bank, rng.randrange(128), rng.randrange(1 << 36))
        patterns[pc] = [random_target(rng)]
        body.append(pc)
    rng.shuffle(body)
    loop = LoopFetch(player, rng, body, pattern_targets(body, patterns))
    loop.iterations(6, lag=1)
    loop.run(1500, lag=2, repair_rate=0.35, recent=0.9, fix_hit=0.8, fix_miss=0.1, gap=0.05)
    loop.finish()
    notes.append(loop_summary("long loop", player, loop, start, counts))
    player.drain()
    return "; ".join(notes)


def part_reset_entries(player, rng):
    """Core resets of one to three edges with unretired SHB entries of every bank and a
    lookup at every edge around the reset, PRED_EN written to 0 just before. After each
    reset the same branches take targets that fold to zero, so a hit needs a zero history
    and every stale entry gone. Their path bits are zero, so the first pass after the
    reset reads the very sets and rows that the first pass before it trained."""
    player.wait_ready()
    notes = []
    for edges in (1, 2, 3):
        start = player.edge
        player.note("reset_entries: core reset of %d edges" % edges)
        body = [quiet_pc(bank, row, rng.randrange(1 << 36))
                for bank in range(8) for row in rng.sample(range(128), 2)]
        fillers = [pc_in_bank(bank, rng.randrange(128), rng.randrange(1 << 36)) for bank in range(8)]
        loud = {pc: [loud_target(rng)] for pc in body}
        silent = {pc: [silent_target(rng)] for pc in body}

        # Histories of every branch, then two unretired lookups of each
        loop = LoopFetch(player, rng, body, pattern_targets(body, loud))
        loop.iterations(7)
        loop.finish()
        loop.iterations(2, train=False)

        # PRED_EN off, and lookups at every edge through the reset
        player.axi_write(REGISTERS["CTRL"], 0)
        index = 0
        while player.model.pred_en:
            player.step(lookup=(fillers[index % 8], 0))
            index += 1
        player.core_reset(edges)
        for _ in range(edges + 4):
            player.step(lookup=(fillers[index % 8], 0))
            index += 1
        for _ in range(200):
            if player.step(lookup=(body[0], 0)):
                break
        else:
            raise ScenarioError("reset_entries: no lookup taken after the reset")
        player.axi_read(REGISTERS["STATUS"])
        player.axi_read(REGISTERS["LOOKUPS"])
        player.axi_read(REGISTERS["CTRL"])

        # The same branches from a clean predictor, with no training in the first pass, so
        # that every branch searches its bank's SHB before a training retires anything
        loop = LoopFetch(player, rng, body, pattern_targets(body, silent))
        loop.positions[player.model.newest_id] = 0
        loop.position = 1
        loop.iterations(1, lag=len(body))
        loop.iterations(5, lag=3)
        loop.finish()
        player.idle(4)
        stats = player.model.stats
        notes.append("reset of %d edges: %d cycles, lookups %d hits %d" % (
            edges, player.edge - start, stats["LOOKUPS"], stats["HITS"]))
    player.drain()
    return "; ".join(notes)


def part_hold_sweep(player, rng):
    """Privilege raises, each followed by a few held lookups and a repair to one of them
    that is not the newest, until the repair has named every ID. The repair restores the
    held count of its checkpoint, and the hold then lasts exactly the lookups that remain
    to reach eight, which HELD counts."""
    player.wait_ready()
    start = player.edge
    branches = [pc_in_bank(bank, rng.randrange(128), rng.randrange(1 << 36)) for bank in range(8)]
    targets = {pc: random_target(rng) for pc in branches}
    uncovered = set(range(64))
    position = [0]

    def step(level=None, repair=None):
        training = None
        flight = player.tracker.oldest_trainable(player.edge)
        if flight is not None and (repair is None
                                   or older_or_same(flight.ident, repair[0], player.model.newest_id)):
            training = (flight.ident, flight.pc, flight.priv, targets[flight.pc])
        lookup = None
        if level is not None:
            lookup = (branches[position[0] % 8], level)
        ident = (player.model.newest_id + 1) % 64
        taken = player.step(lookup=lookup, train=training, repair=repair)
        if taken and lookup is not None and repair is None:
            position[0] += 1
            return ident
        return None

    episodes = 0
    while uncovered:
        episodes += 1
        if episodes > 200:
            raise ScenarioError("hold_sweep: IDs left unrepaired: %s" % sorted(uncovered))
        level = 1 + episodes % 3

        # Raise and a few held lookups
        held = []
        count = rng.randrange(3, 7)
        while len(held) < count:
            ident = step(level)
            if ident is not None:
                held.append(ident)
        choices = [ident for ident in held[:-1] if ident in uncovered] or held[:-1]
        named = rng.choice(choices)
        uncovered.discard(named)
        for _ in range(rng.randrange(3)):
            step()
        repair = (named, 0, 0)
        check_repair(player, repair, "hold_sweep")
        step(repair=repair)

        # The rest of the hold, then back to level 0
        while player.model.hold:
            step(level)
        step(level)
        step(0)
    while player.tracker.order:
        step()
    player.axi_read(REGISTERS["HELD"])
    player.axi_read(REGISTERS["STATUS"])
    player.drain()
    stats = player.model.stats
    return "%d episodes in %d cycles, held %d" % (episodes, player.edge - start, stats["HELD"])


def part_table_sets(player, rng):
    """Every bank fills all four ways of the sets 0, 1, 2, 4, 8, 16, 32 and 64, whose
    numbers differ from 0 in each single bit, and reads them back, so that two sets that
    shared an SRAM row would lose an entry. A fifth branch then replaces the way of least
    confidence, a different one in each set. After a core reset one entry of each set is
    looked up again and must miss, so that a row left out of the initialization walk
    would show. Path bits and target folds are zero, so each set is the branch's row."""
    player.wait_ready()
    start = player.edge
    rows = [0] + [1 << bit for bit in range(7)]
    owners = {(bank, row): [quiet_pc(bank, row, rng.randrange(1 << 36)) for _ in range(4)]
              for bank in range(8) for row in rows}
    targets = {pc: silent_target(rng) for group in owners.values() for pc in group}

    def play(lookups):
        waiting = list(lookups)
        while waiting or player.tracker.order:
            training = None
            flight = player.tracker.oldest_trainable(player.edge)
            if flight is not None:
                training = (flight.ident, flight.pc, flight.priv, targets[flight.pc])
            lookup = (waiting[0], 0) if waiting else None
            if player.step(lookup=lookup, train=training) and lookup is not None:
                waiting.pop(0)
        player.idle(8)

    # Ways 0 to 3 in turn, each set's next owner long after the last one's write
    sweep = [owners[(bank, row)][way] for way in range(4) for row in rows for bank in range(8)]
    play(sweep)
    play(sweep)

    # Set j then has confidence 2 below way j mod 4 and 1 from there up, so that a fifth
    # branch replaces way j mod 4, which the read back then misses
    play([owners[(bank, row)][way] for index, row in enumerate(rows) for way in range(index % 4)
          for bank in range(8)])
    newcomers = [quiet_pc(bank, row, rng.randrange(1 << 36)) for row in rows for bank in range(8)]
    targets.update((pc, silent_target(rng)) for pc in newcomers)
    play(newcomers)
    play(sweep)

    # After a reset every set reads invalid
    player.idle(2)
    player.core_reset(BETWEEN_RESET)
    player.idle(BETWEEN_RESET)
    player.wait_ready()
    play([owners[(bank, row)][index % 4] for index, row in enumerate(rows) for bank in range(8)])
    player.drain()
    stats = player.model.stats
    return "%d cycles, lookups after the reset %d hits %d" % (
        player.edge - start, stats["LOOKUPS"], stats["HITS"])


def part_queue_forwarding(player, rng):
    """Writes forwarded from behind the queue's wrap in every bank, then a stream in which
    two banks at a time take a lookup every other cycle, from eight branches each. Path
    bits are zero throughout. Six branches share one history row and one tagged set, and
    their targets fold to zero, so every lookup of them reads that set with the same tag.
    The queue hovers at its threshold, so writes to one set and way wait in it together
    and forward, from every slot and to every way. The other two branches have rows of
    their own and targets that leave a history, which lookups then often find in the
    queue. Spaced lookups of each branch read the sets back at the end."""
    player.wait_ready()
    notes = [forward_behind_wrap(player, rng)]
    for pair in ((0, 5), (1, 4), (2, 7), (3, 6)):
        start = player.edge
        counts = player.model.stats
        player.note("queue_forwarding: banks %d and %d" % pair)
        family = {}
        choices = {}
        for bank in pair:
            shared, first, second = rng.sample(range(128), 3)
            family[bank] = [quiet_pc(bank, shared, rng.randrange(1 << 36)) for _ in range(6)]
            for pc in family[bank]:
                choices[pc] = [silent_target(rng), silent_target(rng)]
            for row in (first, second):
                pc = quiet_pc(bank, row, rng.randrange(1 << 36))
                choices[pc] = [loud_target(rng)] * 2
                family[bank].append(pc)
        right = {}
        recent = {bank: [] for bank in pair}

        def pick(bank):
            if recent[bank] and rng.random() < 0.6:
                return rng.choice(recent[bank][-2:])
            return rng.choice(family[bank])

        def step(lookup, lag):
            tracker = player.tracker
            training = None
            flight = tracker.oldest_trainable(player.edge)
            if flight is not None and player.edge - flight.response_edge > lag:
                training = (flight.ident, flight.pc, flight.priv, right[flight.ident])
            ident = (player.model.newest_id + 1) % 64
            if player.step(lookup=lookup, train=training) and lookup is not None:
                pc = lookup[0]
                right[ident] = choices[pc][0] if rng.random() < 0.75 else choices[pc][1]

        # Stream
        for cycle in range(300):
            lookup = None
            if rng.random() < 0.85:
                bank = pair[cycle % 2]
                lookup = (pick(bank), 0)
                recent[bank].append(lookup[0])
            step(lookup, rng.randrange(3))
        while player.tracker.order:
            step(None, 0)
        player.idle(12)

        # Read back
        for bank in pair:
            for pc in family[bank]:
                step((pc, 0), 0)
                player.idle(2)
        while player.tracker.order:
            step(None, 0)
        player.idle(12)
        stats = {name: value - counts[name] for name, value in player.model.stats.items()}
        notes.append("banks %d and %d: %d cycles, lookups %d hits %d bypassed %d" % (
            pair + (player.edge - start, stats["LOOKUPS"], stats["HITS"], stats["BYPASSED"])))
    player.drain()
    return "; ".join(notes)


def forward_behind_wrap(player, rng):
    """Every bank forwards a queued write to each way from behind the queue's wrap. Four
    branches of a bank take the ways 0 to 3 of one set in turn. A group then looks up one
    of them, three other branches of the bank and the first again, with more lookups of
    the bank in between so that the queue never drains, and the first write waits at the
    head of the queue when the second lookup searches it and reads the set. A group
    leaves 9, 11 or 14 writes in its bank, so that the waiting write takes slots 4, 5 and
    6 in turn, each with the tail wrapped past it. Path bits are zero throughout. The
    four branches alternate between two targets that fold alike, so that their histories
    settle at four equal folds, and their rows are chosen so that these histories index
    the one set. The other branches have targets that fold to zero."""
    start = player.edge
    counts = player.model.stats
    right = {}
    appends = dict.fromkeys(range(8), 0)
    owners = {}
    others = {}
    targets = {}
    for bank in range(8):
        shared = rng.randrange(128)
        taken = {shared}
        owners[bank] = []
        while len(owners[bank]) < 4:
            target = loud_target(rng)
            fold = ItpModel.fold8(target)
            row = shared ^ ItpModel.set_of(0, fold * 0x01010101, 0)
            if row in taken:
                continue
            taken.add(row)
            pc = quiet_pc(bank, row, rng.randrange(1 << 36))
            owners[bank].append(pc)
            targets[pc] = [target, twin_target(rng, target)]
        others[bank] = [quiet_pc(bank, row, rng.randrange(1 << 36))
                        for row in rng.sample(sorted(set(range(128)) - taken), 3)]
        for pc in others[bank]:
            targets[pc] = [silent_target(rng)]

    def play(script):
        """Lookups at set cycles, each trained at the edge after its response."""
        plan = {}
        for cycle, pc, target in script:
            if cycle in plan:
                raise ScenarioError("forward_behind_wrap: two lookups at cycle %d" % cycle)
            plan[cycle] = (pc, target)
        for cycle in range(max(plan) + 1):
            training = None
            flight = player.tracker.oldest_trainable(player.edge)
            if flight is not None:
                training = (flight.ident, flight.pc, flight.priv, right[flight.ident])
                appends[ItpModel.bank_of(flight.pc)] += 1
            lookup = None
            if cycle in plan:
                lookup = (plan[cycle][0], 0)
            ident = (player.model.newest_id + 1) % 64
            if player.step(lookup=lookup, train=training) and lookup is not None:
                right[ident] = plan[cycle][1]
        while player.tracker.order:
            flight = player.tracker.oldest_trainable(player.edge)
            training = None
            if flight is not None:
                training = (flight.ident, flight.pc, flight.priv, right[flight.ident])
                appends[ItpModel.bank_of(flight.pc)] += 1
            player.step(train=training)
        player.idle(12)

    # Histories first, then the owners take the ways in turn, each one after the last
    # one's write. Then writes that put each bank's next group at slot 4.
    play([(32 * settle + 8 * way + bank, owners[bank][way], targets[owners[bank][way]][0])
          for settle in range(5) for way in range(4) for bank in range(8)])
    pads = {bank: (4 - appends[bank]) % 8 for bank in range(8)}
    script = [(8 * index + bank, others[bank][0], targets[others[bank][0]][0])
              for bank in range(8) for index in range(pads[bank])]
    if script:
        play(script)

    # Groups
    script = []
    base = 0
    for round_index in range(12):
        way = round_index // 3
        step_up = round_index % 3 == 2
        for bank in range(8):
            owner = owners[bank][way]
            target = targets[owner][round_index % 2]
            first, second, third = others[bank]
            script.append((base, owner, target))
            for offset, pc in ((1, first), (2, second), (3, third), (4, first), (5, second),
                               (7, third), (9, first)):
                script.append((base + offset, pc, targets[pc][0]))
            script.append((base + 10, owner, target))
            length = 11
            if step_up:
                for offset, pc in ((6, second), (8, third), (11, first), (12, second), (13, third)):
                    script.append((base + offset, pc, targets[pc][0]))
                length = 14
            base += length
    play(script)
    stats = player.model.stats
    return "behind the wrap: %d cycles, lookups %d hits %d bypassed %d" % (
        player.edge - start, stats["LOOKUPS"] - counts["LOOKUPS"], stats["HITS"] - counts["HITS"],
        stats["BYPASSED"] - counts["BYPASSED"])


PROGRAMS = {
    "workload": program_workload,
    "random": program_random,
    "random_banks": program_random_banks,
    "wrap": program_wrap,
}

# Directed runs and their scenario files; every other file plays in the run "scenarios"
RUN_FILES = {
    "same_branch": ["same_branch_distance"],
    "repair": ["repair_flush_retired", "repair_lookup_same_cycle", "repair_fix_training", "repair_edge_queue",
               "repair_drop_upper_slots"],
    "privilege": ["priv_raise_return", "priv_pv_lookup_order", "priv_repair"],
    "queue": ["queue_threshold", "queue_forward_wrapped_tail"],
    "shb": ["shb_full", "train_no_entry"],
    "axi": ["axi_handshakes", "axi_registers"],
    "reset": ["reset_core", "reset_axi"],
}
# Programmed parts that follow a directed run's files
RUN_PARTS = {
    "repair": [part_loop_repairs],
    "privilege": [part_hold_sweep],
    "queue": [part_queue_forwarding],
    "shb": [part_table_sets],
    "reset": [part_reset_entries],
}
CATCH_ALL = "scenarios"
RUN_ORDER = ["workload", "random", "random_banks", "wrap", "same_branch", "repair", "privilege", "queue", "shb",
             "axi", "reset", CATCH_ALL]


def check_run_list():
    """The runs here and the bench's plusargs in both design files must agree."""
    for name in ("design.json", os.path.join("designs", "itp_bank.json")):
        with open(os.path.join(ROOT, name)) as handle:
            plusargs = json.load(handle)["bench"]["plusargs"]
        listed = [entry.split("=", 1)[1] for entry in plusargs]
        if listed != RUN_ORDER:
            raise ScenarioError("%s runs %s differ from the generator's %s" % (name, listed, RUN_ORDER))


def scenario_names():
    if not os.path.isdir(SCENARIO_DIR):
        return []
    return sorted(name[:-4] for name in os.listdir(SCENARIO_DIR) if name.endswith(".txt"))


def run_plan():
    names = scenario_names()
    plan = {}
    listed = set()
    for run, files in RUN_FILES.items():
        for name in files:
            if name not in names:
                raise ScenarioError("run %s needs tests/cases/scenarios/%s.txt" % (run, name))
            listed.add(name)
        plan[run] = list(files)
    plan[CATCH_ALL] = [name for name in names if name not in listed]
    if not plan[CATCH_ALL]:
        raise ScenarioError("run %s has no scenario file" % CATCH_ALL)
    return plan


def rtl_shb_depth():
    """The bank's SHB_DEPTH default, read from its RTL so that the vectors follow it."""
    with open(os.path.join(ROOT, "rtl", "itp_bank.sv")) as handle:
        found = re.findall(r"parameter\s+int\s+SHB_DEPTH\s*=\s*(\d+)", handle.read())
    if len(found) != 1:
        raise ScenarioError("rtl/itp_bank.sv has no single SHB_DEPTH default")
    return int(found[0])


def build_run(run, shb_depth, seed):
    player = Player(shb_depth)
    rng = random.Random("%s-%d" % (run, seed))
    summary = []
    if run in PROGRAMS:
        summary.append(PROGRAMS[run](player, rng))
    else:
        for index, name in enumerate(run_plan()[run]):
            if index:
                player.idle(2)
                player.core_reset(BETWEEN_RESET)
                player.idle(BETWEEN_RESET)
            play_file(player, os.path.join(SCENARIO_DIR, name + ".txt"), name)
            stats = player.model.stats
            summary.append("%s: lookups %d hits %d held %d bypassed %d nospace %d" % (
                name, stats["LOOKUPS"], stats["HITS"], stats["HELD"], stats["BYPASSED"], stats["NOSPACE"]))
        for part in RUN_PARTS.get(run, []):
            player.idle(2)
            player.core_reset(BETWEEN_RESET)
            player.idle(BETWEEN_RESET)
            summary.append("%s: %s" % (part.__name__[5:], part(player, rng)))
    return player, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=VECTOR_DIR, help="folder for RUN.hex")
    parser.add_argument("--runs", default=",".join(RUN_ORDER), help="comma-separated run names")
    parser.add_argument("--shb-depth", type=int, default=rtl_shb_depth())
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--list", action="store_true", help="print runs and their scenarios")
    args = parser.parse_args()

    try:
        check_run_list()
        if args.list:
            plan = run_plan()
            for run in RUN_ORDER:
                parts = [part.__name__[5:] for part in RUN_PARTS.get(run, [])]
                print(run, " ".join(plan.get(run, ["(program)"]) + parts))
            return 0
        os.makedirs(args.out, exist_ok=True)
        command = "tests/gen_vectors.py " + " ".join(
            a if not os.path.isabs(a) else os.path.relpath(a, ROOT) for a in sys.argv[1:])
        for run in args.runs.split(","):
            if run not in RUN_ORDER:
                raise ScenarioError("unknown run %r" % run)
            player, summary = build_run(run, args.shb_depth, args.seed)
            title = "run %s, SHB_DEPTH %d, %d cycles" % (run, args.shb_depth, len(player.lines))
            player.write(os.path.join(args.out, run + ".hex"), command.strip(), title)
            print(title)
            for line in summary:
                print("  " + line)
    except ScenarioError as error:
        print("gen_vectors: error: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
