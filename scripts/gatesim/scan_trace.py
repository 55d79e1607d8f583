#!/usr/bin/env python3
# Scan chain trace through the gate netlists

import argparse
import json
import math
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

SCAN_FLOP = "SDFH"
LOCKUP_LATCH = "DLL"
CLOCK_GATE = "ICG"

# Shift timing in half cycles: rising edges at even times, falling edges at odd times.
# The testbench drives scan_in 0.6 ahead of a rising edge and samples 1.2 after it.
DRIVE_TIME = -0.6
SAMPLE_OFFSET = 1.2


class Level:
    def __init__(self, name, module, cells, modules):
        self.name = name
        self.module = module
        self.connectivity = netlist.Connectivity(module, cells, modules)
        self.cells = cells

    def cell_kind(self, instance):
        cell = self.cells.get(instance.cell)
        return cell.kind() if cell else "macro"

    def flops(self):
        return [instance for instance in self.module.instances.values() if instance.cell.startswith(SCAN_FLOP)]

    def back_to_port(self, bit, through_gates):
        """Follow a net back through buffers, inverters (and clock gates) to a port, counting inversions."""
        seen = set()
        inversions = 0
        while bit is not None and not bit.startswith("1'b") and bit not in seen:
            seen.add(bit)
            driver = self.connectivity.driver.get(bit)
            if driver is None:
                return ("undriven", bit, inversions)
            kind, first, second = driver
            if kind == "port":
                return ("port", second, inversions)
            if kind == "assign":
                bit = first
                continue
            cell_kind = self.cell_kind(first)
            if cell_kind in ("buffer", "inverter"):
                inversions += cell_kind == "inverter"
                bit = self.connectivity.net(first, self.cells[first.cell].inputs()[0])
            elif through_gates and first.cell.startswith(CLOCK_GATE) and second == "GCLK":
                bit = self.connectivity.net(first, "CLK")
            else:
                return ("instance", f"{first.name} ({first.cell}).{second}", inversions)
        return ("constant", bit, inversions)

    def from_scan_enable(self, bit):
        return self.back_to_port(bit, False)[:2] == ("port", "scan_en")


class Tracer:
    def __init__(self, bank, top):
        self.bank = bank
        self.top = top
        self.errors = []
        self.bank_chains = {}

    def error(self, text):
        self.errors.append(text)
        print(f"scan trace: ERROR {text}", flush=True)

    def walk(self, level, bit):
        """Walk a chain backwards from a net to a scan input port or to a partition's scan output pin."""
        elements = []
        seen = set()
        connectivity = level.connectivity
        while True:
            if bit is None:
                return elements, ("unconnected", elements[-1]["name"] if elements else "?")
            if bit.startswith("1'b"):
                return elements, ("constant", bit)
            if bit in seen:
                return elements, ("loop", bit)
            seen.add(bit)
            driver = connectivity.driver.get(bit)
            if driver is None:
                return elements, ("undriven", bit)
            kind, first, second = driver
            if kind == "port":
                return elements, ("port", second)
            if kind == "assign":
                bit = first
                continue
            instance, pin = first, second
            element = {"name": instance.name, "instance": instance, "level": level.name}
            cell_kind = level.cell_kind(instance)
            if instance.cell.startswith(SCAN_FLOP) and pin == "QN":
                element["kind"] = "flop"
                bit = connectivity.net(instance, "SI")
            elif instance.cell.startswith(LOCKUP_LATCH) and pin == "Q":
                element["kind"] = "latch"
                bit = connectivity.net(instance, "D")
            elif cell_kind in ("buffer", "inverter"):
                element["kind"] = cell_kind
                bit = connectivity.net(instance, level.cells[instance.cell].inputs()[0])
            elif cell_kind == "and":
                # A gate that scan_en opens passes the other input in shift
                first_pin, second_pin = level.cells[instance.cell].inputs()
                if level.from_scan_enable(connectivity.net(instance, second_pin)):
                    bit = connectivity.net(instance, first_pin)
                elif level.from_scan_enable(connectivity.net(instance, first_pin)):
                    bit = connectivity.net(instance, second_pin)
                else:
                    return elements, ("instance", f"{instance.name} ({instance.cell}) pin {pin}, not opened by scan_en")
                element["kind"] = "gate"
            elif self.bank and instance.cell == self.bank.module.name and pin.startswith("scan_out["):
                return elements, ("partition", instance, int(pin[9:-1]))
            else:
                return elements, ("instance", f"{instance.name} ({instance.cell}) pin {pin}")
            elements.append(element)

    def bank_chain(self, index):
        """Chain index of the bank netlist, from its scan_in pin to its scan_out pin."""
        if index not in self.bank_chains:
            elements, end = self.walk(self.bank, f"scan_out[{index}]")
            elements.reverse()
            if end != ("port", f"scan_in[{index}]"):
                self.error(f"bank chain {index} does not start at scan_in[{index}]: it ends at {describe(end)}")
            self.bank_chains[index] = elements
        return self.bank_chains[index]

    def top_chain(self, index):
        """Top chain index: top segments and bank chains, in shift order."""
        pieces = []
        bit = f"scan_out[{index}]"
        while True:
            elements, end = self.walk(self.top, bit)
            pieces.append(elements)
            if end[0] != "partition":
                break
            instance, bank_index = end[1], end[2]
            pieces.append([dict(element, name=f"{instance.name}/{element['name']}", owner=instance.name)
                           for element in reversed(self.bank_chain(bank_index))])
            bit = self.top.connectivity.net(instance, f"scan_in[{bank_index}]")
        if end != ("port", f"scan_in[{index}]"):
            self.error(f"top chain {index} does not start at scan_in[{index}]: it ends at {describe(end)}")
        chain = [element for piece in pieces for element in piece]
        chain.reverse()
        return chain

    def clock_of(self, element):
        """Clock port that reaches a flop or latch, with ~ for an inverted clock."""
        level = self.bank if element["level"] == "bank" else self.top
        end = level.back_to_port(level.connectivity.net(element["instance"], "CLK"), True)
        inversions = end[2]
        if end[0] == "port" and element.get("owner"):
            owner = self.top.module.instances[element["owner"]]
            end = self.top.back_to_port(self.top.connectivity.net(owner, end[1]), True)
            inversions += end[2]
        if end[0] != "port":
            return f"{end[0]}:{end[1]}"
        return end[1] + ("~" if inversions % 2 else "")


def describe(end):
    if end[0] == "partition":
        return f"scan_out[{end[2]}] of {end[1].name}"
    return f"{end[0]} {end[1]}"


def shift_length(tracer, chain):
    """Cycles from scan_in to scan_out in shift, with every clock in phase, as the flush sees it.

    A flop takes its input at its first edge strictly after the input changes, and a latch passes it
    at once while open or at its opening edge, so a latch opening on the edge of the next flop costs
    that flop a cycle, as its hold time does in silicon.
    """
    time = DRIVE_TIME
    for element in chain:
        if element["kind"] not in ("flop", "latch"):
            continue
        falling = tracer.clock_of(element).endswith("~")
        if element["kind"] == "flop":
            edge = 1 if falling else 0
            time = math.floor((time - edge) / 2) * 2 + 2 + edge
        else:
            opening = 0 if falling else 1
            phase = (time - opening) % 2
            if phase >= 1:
                time += 2 - phase
    return math.ceil((time - SAMPLE_OFFSET) / 2) + 1


def summarize(tracer, chain):
    flops = [element for element in chain if element["kind"] == "flop"]
    inverters = sum(element["kind"] == "inverter" for element in chain)
    return {
        "flops": len(flops),
        "shift": shift_length(tracer, chain),
        "parity": (len(flops) + inverters) % 2,
        "latches": sum(element["kind"] == "latch" for element in chain),
        "top_flops": sum(element["level"] == "top" for element in flops),
        "bank_flops": sum(element["level"] == "bank" for element in flops),
    }


def check_lockups(tracer, number, chain):
    """A lockup latch must separate flops on different clocks or partitions, lead into a partition and close every
    chain."""
    missing = []
    previous = None
    latch_since = False
    latch = None
    for element in chain:
        if element["kind"] == "latch":
            latch_since = True
            latch = element
            if previous is not None and tracer.clock_of(element) != tracer.clock_of(previous):
                missing.append(f"latch {element['name']} on {tracer.clock_of(element)} after a flop on "
                               f"{tracer.clock_of(previous)}")
            continue
        if element["kind"] != "flop":
            continue

        # A chain that enters a partition at its first flop needs a latch ahead of it
        if previous is None and element.get("owner") and not latch_since:
            missing.append(f"no latch ahead of {element['name']}, where the chain enters {element['owner']}")

        # A latch that opens on the edge the next flop captures on leaves that flop no hold margin
        if latch is not None and tracer.clock_of(latch).endswith("~") != tracer.clock_of(element).endswith("~"):
            missing.append(f"latch {latch['name']} opens on the edge that {element['name']} captures on")
        latch = None
        if previous is not None and not latch_since:
            before = tracer.clock_of(previous)
            after = tracer.clock_of(element)
            if before != after and before != after + "~":
                missing.append(f"clock change {before} to {after} at {previous['name']} -> {element['name']}")
            elif previous.get("owner") != element.get("owner"):
                missing.append(f"partition crossing {previous['name']} -> {element['name']}")
        previous = element
        latch_since = False
    if previous is not None and not latch_since:
        missing.append(f"no latch after the last flop {previous['name']} before scan_out[{number}]")
    return missing


def check_scan_enable(level):
    """Every scan flop and clock gate must take its scan enable from the scan_en port."""
    wrong = []
    for instance in level.module.instances.values():
        if instance.cell.startswith((SCAN_FLOP, CLOCK_GATE)):
            end = level.back_to_port(level.connectivity.net(instance, "SE"), False)
            if end[:2] != ("port", "scan_en") or end[2] % 2:
                wrong.append(f"{instance.name}.SE comes from {end[0]} {end[1]}")
    return wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="bank partition netlist")
    parser.add_argument("--top", help="top netlist; without it the bank is traced alone")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--out", required=True, help="chain table for the simulation")
    parser.add_argument("--relax", nargs="*", default=[], choices=["lockups", "joins"],
                        help="report these rules without failing, for netlists ahead of their final form")
    arguments = parser.parse_args()

    print("scan trace: reading the cell views", flush=True)
    cells = netlist.read_liberty(arguments.liberty)
    for path in arguments.macros:
        cells.update(netlist.read_module_ports(path))

    print(f"scan trace: reading {arguments.bank}", flush=True)
    bank_modules = netlist.read_netlist(arguments.bank)
    if "filter_bank" not in bank_modules:
        sys.exit("scan trace: ERROR no module filter_bank in the bank netlist")
    bank = Level("bank", bank_modules["filter_bank"], cells, {})
    top = None
    if arguments.top:
        print(f"scan trace: reading {arguments.top}", flush=True)
        top_modules = netlist.read_netlist(arguments.top)
        if "snoop_filter" not in top_modules:
            sys.exit("scan trace: ERROR no module snoop_filter in the top netlist")
        top = Level("top", top_modules["snoop_filter"], cells, {"filter_bank": bank.module})

    tracer = Tracer(bank, top)
    levels = [bank] + ([top] if top else [])
    for level in levels:
        if level.connectivity.unknown:
            tracer.error(f"{level.name} netlist has cells without a view: {sorted(level.connectivity.unknown)}")

    # Trace every chain
    chain_count = 16 if top else 4
    chains = []
    figures = []
    for number in range(chain_count):
        chain = tracer.top_chain(number) if top else tracer.bank_chain(number)
        chains.append(chain)
        figures.append(summarize(tracer, chain))
        line = figures[-1]
        print(f"scan trace: chain {number:2d} flops {line['flops']:5d} (top {line['top_flops']}, bank {line['bank_flops']}) "
              f"shift {line['shift']} parity {line['parity']} latches {line['latches']}", flush=True)

    # Every scan flop on exactly one chain
    expected = [instance.name for instance in (top or bank).flops()]
    if top:
        for owner in (instance for instance in top.module.instances.values() if instance.cell == "filter_bank"):
            expected += [f"{owner.name}/{instance.name}" for instance in bank.flops()]
    seen = Counter(element["name"] for chain in chains for element in chain if element["kind"] == "flop")
    twice = [name for name, count in seen.items() if count > 1]
    own = [name for name in expected if seen[name] == 0 and "/" not in name]
    partitions = [name for name in expected if seen[name] == 0 and "/" in name]
    print(f"scan trace: {len(expected)} scan flops, {sum(seen.values())} on chains, "
          f"{len(own) + len(partitions)} on none, {len(twice)} on more than one", flush=True)
    if twice:
        tracer.error(f"{len(twice)} flops on more than one chain, for example {twice[:5]}")
    if own:
        tracer.error(f"{len(own)} {'top' if top else 'bank'} flops on no chain, for example {own[:5]}")
    if partitions and "joins" in arguments.relax:
        print(f"scan trace: RELAXED {len(partitions)} bank flops on no chain", flush=True)
    elif partitions:
        tracer.error(f"{len(partitions)} bank flops on no chain, for example {partitions[:5]}")

    # Top chain k runs through chain k mod 4 of bank k div 4
    if top:
        for number, chain in enumerate(chains):
            owners = {element.get("owner") for element in chain if element["kind"] == "flop"} - {None}
            if owners != {f"u_bank_{number // 4}"}:
                text = f"top chain {number} passes banks {sorted(owners)}, expected u_bank_{number // 4}"
                if "joins" in arguments.relax:
                    print(f"scan trace: RELAXED {text}", flush=True)
                else:
                    tracer.error(text)

    # Lockup latches
    faults = [(number, text) for number, chain in enumerate(chains) for text in check_lockups(tracer, number, chain)]
    for number, text in faults[:20]:
        if "lockups" in arguments.relax:
            print(f"scan trace: RELAXED chain {number}: {text}", flush=True)
        else:
            tracer.error(f"chain {number}: {text}")
    print(f"scan trace: {len(faults)} lockup latch faults", flush=True)
    if faults and "lockups" not in arguments.relax:
        tracer.error(f"{len(faults)} lockup latch faults in all")

    # Scan enable of flops and clock gates
    for level in levels:
        wrong = check_scan_enable(level)
        print(f"scan trace: {level.name} scan enable faults {len(wrong)}", flush=True)
        for text in wrong[:10]:
            tracer.error(text)

    # Clocks and balance
    clocks = Counter(tracer.clock_of(element) for chain in chains for element in chain if element["kind"] == "flop")
    print("scan trace: clocks of chained flops: " + ", ".join(f"{name} {count}" for name, count in sorted(clocks.items())),
          flush=True)
    lengths = [line["flops"] for line in figures]
    if max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        print(f"scan trace: flops per chain {min(lengths)} to {max(lengths)}, spread {100 * spread:.2f}%", flush=True)

    # Write the table for the simulation, and the order for the negative tests
    output = Path(arguments.out)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(f"{number} {line['shift']} {line['parity']} {line['flops']}\n"
                              for number, line in enumerate(figures)))
    order = {number: [[element["kind"], element["name"]] for element in chain if element["kind"] in ("flop", "latch")]
             for number, chain in enumerate(chains)}
    output.with_suffix(".json").write_text(json.dumps(order, indent=1))

    if tracer.errors:
        print(f"scan trace: FAIL with {len(tracer.errors)} errors", flush=True)
        sys.exit(1)
    relaxed = f" with rules relaxed: {' '.join(arguments.relax)}" if arguments.relax else ""
    print(f"scan trace: PASS, {chain_count} chains, {sum(lengths)} flops{relaxed}", flush=True)


if __name__ == "__main__":
    main()
