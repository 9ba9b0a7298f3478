"""Floorplan and scan targets of both levels, held to their placed databases."""
import argparse
import collections
import fnmatch
import os
import sys
import traceback

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
from verdicts import pending_rows  # noqa: E402

KEEPOUT_UM = 20.0
LOADED = {}
LOWEST_OPEN_LEVEL = 6

# Port edges of the top
TOP_EDGES = [
    ("fe_*", "west"),
    ("tr_*", "south"), ("rp_*", "south"), ("itp_ready", "south"),
    ("scan_*", "south"), ("clk", "south"), ("rst_n", "south"),
    ("pv_*", "east"), ("s_axi_*", "east"), ("axi_clk", "east"), ("axi_rst_n", "east"),
]


class Report:
    """Items by name; a failure listed as open in the pending file does not fail the check."""

    def __init__(self, pending):
        self.pending = pending
        self.used = set()
        self.passed = 0
        self.failed = 0
        self.open = 0

    def item(self, name, ok, detail):
        key = "floorplan." + name.replace(" ", ".")
        rows = [row for row in self.pending if fnmatch.fnmatchcase(key, row)]
        if ok:
            self.passed += 1
            verdict = "PASS"
        elif rows and name != "check":
            self.open += 1
            self.used.update(rows)
            verdict = "OPEN"
        else:
            self.failed += 1
            verdict = "FAIL"
        print(f"{verdict} {name}: {detail}")

    def close(self):
        for row in sorted(set(self.pending) - self.used):
            self.item("pending", False, f"row {row} covers nothing that fails")


def load(path):
    if path in LOADED:
        return LOADED[path].getChip().getBlock()
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        raise RuntimeError(f"{path} holds no design")
    LOADED[path] = db
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1


def level_of(layer):
    """Routing level of a layer; a cut layer counts as the metal below it."""
    if layer.getRoutingLevel() > 0:
        return layer.getRoutingLevel()
    lower = layer.getLowerLayer()
    return lower.getRoutingLevel() if lower else 0


def swire_shapes(block):
    """(net, level, box) of every special wire and of each layer of its vias."""
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    for layer in (via.getBottomLayer(), via.getTopLayer()):
                        yield net, level_of(layer), sbox
                else:
                    yield net, level_of(sbox.getTechLayer()), sbox


def wire_shapes(block):
    """(net, level, (x1, y1, x2, y2)) of each segment and via of signal wires."""
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        point = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                          odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                point = None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                values = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
                x, y = values[0], values[1]
                if point is not None and layer is not None:
                    yield net, level_of(layer), (min(point[0], x), min(point[1], y),
                                                 max(point[0], x), max(point[1], y))
                point = (x, y)
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                top = via.getTopLayer()
                if point is not None:
                    for via_layer in (via.getBottomLayer(), top):
                        yield net, level_of(via_layer), (point[0], point[1], point[0], point[1])
                layer = top


def is_buffer(master):
    name = master.getName()
    return name.startswith(("BUF", "INV", "HB")) and len(
        [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]) == 2


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def scan_sinks(net, seen=None):
    """Scan inputs, block scan pins and output ports that a net reaches through buffers."""
    seen = seen if seen is not None else set()
    if net is None or net.getId() in seen:
        return []
    seen.add(net.getId())
    sinks = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.getName().startswith("SDF") and pin == "SI":
            sinks.append(("flop", inst))
        elif master.isBlock() and pin.startswith("scan_in"):
            sinks.append(("block", (inst, pin)))
        elif is_buffer(master):
            sinks += scan_sinks(output_net(inst), seen)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            sinks.append(("port", bterm.getName()))
    return sinks


def clock_root(inst):
    """Port that clocks a flop, traced back through buffers and clock gates."""
    iterm = inst.findITerm("CLK")
    for _ in range(100):
        net = iterm.getNet() if iterm else None
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        if driver.getMaster().getName().startswith("ICG"):
            iterm = driver.findITerm("CLK")
        elif is_buffer(driver.getMaster()):
            iterm = [t for t in driver.getITerms() if t.isInputSignal()][0]
        else:
            return None
    return None


def from_async_port(inst, async_ports):
    """A flop whose D comes from an asynchronous port is a synchronizer's first stage."""
    net = inst.findITerm("D").getNet()
    for _ in range(20):
        if net is None:
            return False
        if any(b.getName() in async_ports for b in net.getBTerms()):
            return True
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0].getInst().getMaster()):
            return False
        net = [t for t in drivers[0].getInst().getITerms() if t.isInputSignal()][0].getNet()
    return False


def trace_chain(block, port):
    """Flops of the chain that starts at an input port, and where it ends."""
    net = block.findBTerm(port).getNet()
    flops = []
    for _ in range(100000):
        sinks = scan_sinks(net)
        if len(sinks) != 1:
            return flops, ("error", f"{len(sinks)} scan loads after {flops[-1].getName() if flops else port}")
        kind, target = sinks[0]
        if kind != "flop":
            return flops, (kind, target)
        flops.append(target)
        net = output_net(target)
    return flops, ("error", "no end")


def check_chains(report, level, block, ports, expected, limit, async_ports):
    """Chains from the given scan_in ports, against {clock: count}."""
    on_chain = set()
    domains = {}
    for port in ports:
        index = port[port.index("["):]
        flops, (kind, target) = trace_chain(block, port)
        for flop in flops:
            on_chain.add(flop.getName())
        clocks = {clock_root(flop) for flop in flops}
        ends_ok = kind == "port" and target == "scan_out" + index
        report.item(f"{level}.chain {port}", ends_ok and len(clocks) == 1 and None not in clocks
                    and 0 < len(flops) <= limit and not from_async_port(flops[-1], async_ports),
                    f"{len(flops)} flops on {sorted(c or 'unknown' for c in clocks)}, ends at {target}"
                    + (", last flop is a synchronizer's first stage" if flops and from_async_port(flops[-1], async_ports) else ""))
        if len(clocks) == 1:
            domain = next(iter(clocks))
            domains[domain] = domains.get(domain, 0) + 1
    report.item(f"{level}.chain_count", domains == expected,
                f"chains per clock {dict(sorted(domains.items()))}, expected {dict(sorted(expected.items()))}")
    scan_flops = [i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDF")]
    missing = [name for name in scan_flops if name not in on_chain]
    report.item(f"{level}.chain_cover", not missing and scan_flops,
                f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on a chain"
                + (f", first missing {missing[:3]}" if missing else ""))


def check_layers(report, level, block, max_signal_level):
    highest_setting = block.getMaxRoutingLayer()
    report.item(f"{level}.routing_setting", 0 < highest_setting <= max_signal_level,
                f"signal routing up to level {highest_setting}, allowed {max_signal_level}")
    high_wires = {net.getName() for net, lvl, _ in wire_shapes(block) if lvl > max_signal_level}
    report.item(f"{level}.signal_wires", not high_wires,
                f"{len(high_wires)} signal nets above level {max_signal_level}"
                + (f", for example {sorted(high_wires)[:3]}" if high_wires else ""))
    high_pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if level_of(box.getTechLayer()) > max_signal_level and bterm.getSigType() not in ("POWER", "GROUND"):
                    high_pins.append(bterm.getName())
    report.item(f"{level}.signal_pins", not high_pins,
                f"{len(high_pins)} signal pins above level {max_signal_level}")
    supply_high = {net.getName() for net, lvl, _ in swire_shapes(block)
                   if lvl > max_signal_level and net.getSigType() not in ("POWER", "GROUND")}
    report.item(f"{level}.special_wires", not supply_high,
                f"special wires above level {max_signal_level} only on supplies"
                + (f", but also {sorted(supply_high)}" if supply_high else ""))


def check_bank(report, path, utilization_setting, chains):
    block = load(path)
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    report.item("bank.outline", 1.9 <= width / height <= 2.1, f"{width:.3f} x {height:.3f} um, {width / height:.2f}:1")

    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    percent = 100.0 * area / (core.dx() * core.dy())
    report.item("bank.utilization", 48.0 <= percent <= 56.0, f"{percent:.1f}% of the core")
    report.item("bank.utilization_setting", 0.48 <= utilization_setting <= 0.56, f"UTILIZATION {utilization_setting}")

    wrong = [f"{i.getName()} {i.getOrient()}" for i in block.getInsts()
             if i.getMaster().getName().startswith("fakeram") and i.getOrient() not in ("R0", "MY")]
    srams = sum(1 for i in block.getInsts() if i.getMaster().getName().startswith("fakeram"))
    report.item("bank.sram_orientation", srams == 5 and not wrong, f"{srams} SRAMs, {len(wrong)} not R0 or MY {wrong[:3]}")

    off_edge = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if box.yMax() != die.yMax() or layer.getDirection() != "VERTICAL":
                    off_edge.append(bterm.getName())
    signals = sum(1 for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND"))
    report.item("bank.port_edge", signals > 0 and not off_edge,
                f"{signals - len(off_edge)} of {signals} signal ports on the north edge on a vertical layer")
    supply_levels = {level_of(box.getTechLayer()) for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")
                     for p in b.getBPins() for box in p.getBoxes()}
    report.item("bank.supply_pins", supply_levels and max(supply_levels) == 6,
                f"supply pins on levels {sorted(supply_levels)}, the highest must be M6")

    check_layers(report, "bank", block, 6)
    ports = sorted((b.getName() for b in block.getBTerms() if b.getName().startswith("scan_in")),
                   key=lambda name: int(name[name.index("[") + 1:-1]))
    check_chains(report, "bank", block, ports, {"clk": chains}, 1000, set())


def check_top(report, path, chains, async_ports):
    block = load(path)
    die = block.getDieArea()
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    width, height = um(block, die.dx()), um(block, die.dy())
    report.item("top.aspect", 2.8 <= width / height <= 3.4, f"die {width:.3f} x {height:.3f} um, {width / height:.2f}:1")

    # Banks
    banks = [i for i in block.getInsts() if i.getMaster().isBlock()]
    names = sorted(i.getName() for i in banks)
    report.item("top.banks", names == [f"u_bank{n}" for n in range(8)], f"{len(banks)} banks {names}")
    row = block.getRows()[0]
    site_w, row_h = row.getSite().getWidth(), row.getSite().getHeight()
    off_grid = [i.getName() for i in banks
                if (i.getBBox().xMin() - core.xMin()) % site_w or (i.getBBox().yMin() - core.yMin()) % row_h]
    unfixed = [i.getName() for i in banks if i.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report.item("top.bank_grid", not off_grid and not unfixed,
                f"{len(banks) - len(off_grid)} banks on the site and row grid, {len(unfixed)} not fixed")
    middle = (die.yMin() + die.yMax()) / 2
    south = sorted((i for i in banks if i.getBBox().yMax() < middle), key=lambda i: i.getBBox().xMin())
    north = sorted((i for i in banks if i.getBBox().yMin() > middle), key=lambda i: i.getBBox().xMin())
    wrong = [f"{i.getName()} {i.getOrient()}" for i in south if i.getOrient() != "R0"]
    wrong += [f"{i.getName()} {i.getOrient()}" for i in north if i.getOrient() != "MX"]
    report.item("top.bank_orientation", len(south) == 4 and len(north) == 4 and not wrong,
                f"{len(south)} south R0, {len(north)} north MX, wrong {wrong}")
    # A mirrored copy is legal only if the abstract declares the symmetry
    masters = {i.getMaster().getName(): i.getMaster() for i in north}
    asymmetric = [name for name, master in masters.items() if not master.getSymmetryX()]
    report.item("top.bank_symmetry", masters and not asymmetric,
                f"LEF of {sorted(masters)} declares SYMMETRY X" if not asymmetric
                else f"LEF of {asymmetric} lacks SYMMETRY X, so MX is not a legal orientation")
    gaps = []
    for bank_row in (south, north):
        for west, east in zip(bank_row, bank_row[1:]):
            gaps.append(um(block, east.getBBox().xMin() - west.getBBox().xMax()))
    report.item("top.channels", gaps and all(0 < g <= 12.0 for g in gaps),
                "channels " + " ".join(f"{g:.3f}" for g in gaps) + " um")
    if south and north:
        spine = um(block, min(i.getBBox().yMin() for i in north) - max(i.getBBox().yMax() for i in south))
        east_strip = um(block, die.xMax() - max(i.getBBox().xMax() for i in banks))
        report.item("top.spine", 40.0 <= spine <= 50.0 and east_strip >= KEEPOUT_UM,
                    f"spine {spine:.3f} um, east strip {east_strip:.3f} um")

    # Bank pins on the spine edge
    facing = []
    for bank in banks:
        box = bank.getBBox()
        edge = box.yMax() if bank in south else box.yMin()
        for iterm in bank.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getBBox()
            if edge not in (pin.yMin(), pin.yMax()):
                facing.append(f"{bank.getName()}/{iterm.getMTerm().getName()}")
    report.item("top.bank_pins", not facing, f"{len(facing)} bank signal pins off the spine edge {facing[:3]}")

    # Keep-out
    size = int(KEEPOUT_UM * dbu)
    box = (die.xMax() - size, die.yMax() - size, die.xMax(), die.yMax())
    rows = [r.getName() for r in block.getRows() if overlaps(r.getBBox(), *box)]
    report.item("top.keepout_rows", not rows, f"{len(rows)} rows in the keep-out {rows[:3]}")
    cells = [i.getName() for i in block.getInsts() if overlaps(i.getBBox(), *box)]
    report.item("top.keepout_cells", not cells, f"{len(cells)} instances in the keep-out {cells[:3]}")
    covered = set()
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if (shape.xMin() <= box[0] and shape.yMin() <= box[1] and shape.xMax() >= box[2] and shape.yMax() >= box[3]):
            covered.add(level_of(shape.getTechLayer()))
    missing = [lvl for lvl in range(1, LOWEST_OPEN_LEVEL) if lvl not in covered]
    report.item("top.keepout_blockages", not missing, f"routing blockages missing on levels {missing}")
    low = set()
    for net, lvl, shape in swire_shapes(block):
        if lvl < LOWEST_OPEN_LEVEL and overlaps(shape, *box):
            low.add(f"{net.getName()} special level {lvl}")
    for net, lvl, (x1, y1, x2, y2) in wire_shapes(block):
        if lvl < LOWEST_OPEN_LEVEL and x1 <= box[2] and x2 >= box[0] and y1 <= box[3] and y2 >= box[1]:
            low.add(f"{net.getName()} level {lvl}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if level_of(shape.getTechLayer()) < LOWEST_OPEN_LEVEL and overlaps(shape, *box):
                    low.add(f"pin {bterm.getName()}")
    report.item("top.keepout_shapes", not low, f"{len(low)} shapes below M6 in the keep-out {sorted(low)[:3]}")

    # Ports
    channels = []
    for west, east in zip(south, south[1:]):
        channels.append(((west.getBBox().xMax() + east.getBBox().xMin()) / 2))
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName().replace("\\", "")
        edges = [edge for pattern, edge in TOP_EDGES if fnmatch.fnmatchcase(name, pattern)]
        if not edges or not bterm.getBPins():
            wrong.append(f"{name} has no edge")
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer()
                side = ("west" if shape.xMin() == die.xMin() else "east" if shape.xMax() == die.xMax()
                        else "south" if shape.yMin() == die.yMin() else "north" if shape.yMax() == die.yMax() else "inside")
                direction = "HORIZONTAL" if side in ("west", "east") else "VERTICAL"
                if side != edges[0] or layer.getDirection() != direction or level_of(layer) > 7:
                    wrong.append(f"{name} {side} {layer.getName()}")
                elif side == "south" and not any(abs(shape.xMin() - c) <= 15 * dbu for c in channels):
                    wrong.append(f"{name} south away from a channel mouth")
    report.item("top.port_edges", not wrong, f"{len(wrong)} ports off their edge, layer or mouth {wrong[:4]}")

    check_layers(report, "top", block, 7)

    # Scan: bank chains pass through, the top's own run between its own ports
    bank_ports = []
    own_ports = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith("scan_in"):
            continue
        sinks = scan_sinks(bterm.getNet())
        if len(sinks) == 1 and sinks[0][0] == "block":
            bank_ports.append((name, sinks[0][1]))
        else:
            own_ports.append(name)
    passing = []
    for name, (bank, pin) in bank_ports:
        index = pin[pin.index("["):]
        out = bank.findITerm("scan_out" + index)
        sinks = scan_sinks(out.getNet() if out else None)
        expected = "scan_out" + name[name.index("["):]
        if sinks != [("port", expected)]:
            passing.append(f"{bank.getName()}/scan_out{index}")
    report.item("top.bank_chains", len(bank_ports) == 48 and not passing,
                f"{len(bank_ports)} bank chains through the top, {len(passing)} not ending at their port {passing[:3]}")
    own_ports.sort(key=lambda n: int(n[n.index("[") + 1:-1]))
    check_chains(report, "top", block, own_ports, chains, 1000, async_ports)


def box_um(block, box):
    return tuple(round(um(block, value), 4) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def text(value):
    if value is None:
        return "none"
    if isinstance(value, tuple):
        return "(" + " ".join(text(part) for part in value) + ")"
    if isinstance(value, float):
        return f"{value:.4f}".rstrip("0").rstrip(".")
    return str(value)


def floorplan_objects(block):
    """Floorplan objects of a level by kind, keyed so that object order does not matter."""
    objects = {"outline": {"die": box_um(block, block.getDieArea()), "core": box_um(block, block.getCoreArea())}}

    pins = {}
    for bterm in block.getBTerms():
        pins[bterm.getName()] = tuple(sorted((box.getTechLayer().getName(),) + box_um(block, box)
                                             for bpin in bterm.getBPins() for box in bpin.getBoxes()))
    objects["pins"] = pins

    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x, y = inst.getLocation()
            macros[inst.getName()] = (inst.getMaster().getName(), round(um(block, x), 4), round(um(block, y), 4),
                                      inst.getOrient(), inst.getPlacementStatus())
    objects["macros"] = macros

    blockages = collections.Counter()
    for blockage in block.getBlockages():
        blockages[("placement",) + box_um(block, blockage.getBBox())
                  + ("soft" if blockage.isSoft() else "hard", blockage.getMaxDensity())] += 1
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        blockages[("routing", shape.getTechLayer().getName()) + box_um(block, shape)] += 1
    objects["blockages"] = blockages

    objects["rows"] = collections.Counter((row.getSite().getName(), row.getOrient()) + box_um(block, row.getBBox())
                                          for row in block.getRows())
    objects["grid"] = collections.Counter((net.getName(), "via" if sbox.isVia() else "wire", level) + box_um(block, sbox)
                                          for net, level, sbox in swire_shapes(block)
                                          if net.getSigType() in ("POWER", "GROUND"))
    return objects


def compare(report, name, noun, here, there, extra=""):
    """Objects against the reference's; an empty level fails too."""
    counted = isinstance(here, collections.Counter)
    absent = 0 if counted else None
    first = next((key for key in sorted(set(here) | set(there))
                  if here.get(key, absent) != there.get(key, absent)), None)
    size = (lambda objects: sum(objects.values())) if counted else len
    detail = f"{size(here)} {noun} compared with the reference's {size(there)}{extra}"
    if first is None:
        detail += ", no difference"
    else:
        detail += (f", first difference {text(first)}: {text(here.get(first, absent))} here,"
                   f" {text(there.get(first, absent))} in the reference")
    report.item(name, first is None and size(here) > 0, detail)


def check_same(report, level, path, reference_path):
    here = floorplan_objects(load(path))
    there = floorplan_objects(load(reference_path))
    rows = here["rows"]
    extent = None
    if rows:
        extent = (min(row[2] for row in rows), min(row[3] for row in rows),
                  max(row[4] for row in rows), max(row[5] for row in rows))
    compare(report, f"{level}.same_outline", "areas", here["outline"], there["outline"])
    compare(report, f"{level}.same_pins", "pins", here["pins"], there["pins"])
    compare(report, f"{level}.same_macros", "macros", here["macros"], there["macros"])
    compare(report, f"{level}.same_blockages", "blockages", here["blockages"], there["blockages"])
    compare(report, f"{level}.same_rows", "rows", rows, there["rows"], f" within {text(extent)} um")
    compare(report, f"{level}.same_grid", "supply shapes by layer", here["grid"], there["grid"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bank-utilization", type=float, required=True)
    parser.add_argument("--bank-chains", type=int, required=True)
    parser.add_argument("--top-chains", required=True, help="clock:count,...")
    parser.add_argument("--top-async-ports", required=True, help="port,...")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--reference-bank")
    parser.add_argument("--reference-top")
    args = parser.parse_args()
    top_chains = {k: int(v) for k, v in (item.split(":") for item in args.top_chains.split(","))}

    report = Report(pending_rows(args.pending, "floorplan."))
    runs = [lambda: check_bank(report, args.bank, args.bank_utilization, args.bank_chains)]
    if args.reference_bank:
        runs.append(lambda: check_same(report, "bank", args.bank, args.reference_bank))
    runs.append(lambda: check_top(report, args.top, top_chains, set(args.top_async_ports.split(","))))
    if args.reference_top:
        runs.append(lambda: check_same(report, "top", args.top, args.reference_top))
    for run in runs:
        try:
            run()
        except Exception:
            traceback.print_exc()
            report.item("check", False, "could not run to the end")
    report.close()
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed, {report.open} open")
    sys.stdout.flush()
    return 1 if report.failed else 0


sys.exit(main())
