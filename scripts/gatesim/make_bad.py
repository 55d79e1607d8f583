#!/usr/bin/env python3
# Broken netlist copies for the negative scan tests

import argparse
import json
import re
import sys
from pathlib import Path


def instance_span(text, name):
    """Start and end of the instance statement with this name."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        pattern = re.compile(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", re.M)
    else:
        pattern = re.compile(r"^\s*\w+\s+\\" + re.escape(name) + r"\s+\(", re.M)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"make bad: ERROR instance {name} not found")
    end = text.index(";", match.end())
    return match.start(), end


def pin_text(text, span, pin):
    """Start, end and connection text of a pin inside an instance statement."""
    body = text[span[0]:span[1]]
    match = re.search(r"\." + pin + r"\s*\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)", body)
    if match is None:
        sys.exit(f"make bad: ERROR pin {pin} not found in {body[:80]!r}")
    return span[0] + match.start(1), span[0] + match.end(1), match.group(1)


def replace(text, edits):
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text


def top_flop_runs(order):
    """Positions of three flops in a row within the top's own part of a chain."""
    for index in range(len(order) - 2):
        window = order[index:index + 3]
        if all(kind == "flop" and "/" not in name for kind, name in window):
            yield index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="order of the good netlist, as the trace wrote it")
    parser.add_argument("--mode", choices=["cut", "swap", "entry"], required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--other", type=int, default=2, help="second chain of a swap")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    order = json.loads(Path(arguments.chains).read_text())

    if arguments.mode == "cut":
        # Feed a flop from the flop two places ahead, so the flop between drops off the chain
        runs = list(top_flop_runs(order[str(arguments.chain)]))
        if not runs:
            sys.exit(f"make bad: ERROR no three top flops in a row on chain {arguments.chain}")
        index = runs[len(runs) // 2]
        first, skipped, fed = (order[str(arguments.chain)][index + offset][1] for offset in range(3))
        qn = pin_text(text, instance_span(text, first), "QN")[2]
        start, end, _ = pin_text(text, instance_span(text, fed), "SI")
        text = replace(text, [(start, end, qn)])
        print(f"make bad: chain {arguments.chain} cut, {fed}.SI now from {first}.QN, {skipped} left off")
    elif arguments.mode == "entry":
        # Feed the bank from the scan input port past the chain's entry latch
        latches = [name for kind, name in order[str(arguments.chain)] if kind == "latch" and "/" not in name]
        if not latches:
            sys.exit(f"make bad: ERROR no top latch on chain {arguments.chain}")
        latch = latches[0]
        span = instance_span(text, latch)
        d_start, d_end, d_net = pin_text(text, span, "D")
        q_start, q_end, q_net = pin_text(text, span, "Q")
        loads = [match.start() for match in re.finditer(re.escape(q_net.strip()) + r"(?=[\s),])", text)
                 if not q_start <= match.start() < q_end]
        if not loads:
            sys.exit(f"make bad: ERROR the output of {latch} has no load")
        edits = [(start, start + len(q_net.strip()), d_net.strip()) for start in loads]
        text = replace(text, edits)
        print(f"make bad: chain {arguments.chain} enters its bank from {d_net.strip()}, past {latch}")
    else:
        # Swap the scan inputs of two flops on different chains
        flops_a = [name for kind, name in order[str(arguments.chain)] if kind == "flop"]
        flops_b = [name for kind, name in order[str(arguments.other)] if kind == "flop"]
        flop_a = flops_a[len(flops_a) // 4]
        flop_b = flops_b[len(flops_b) // 2]
        start_a, end_a, si_a = pin_text(text, instance_span(text, flop_a), "SI")
        start_b, end_b, si_b = pin_text(text, instance_span(text, flop_b), "SI")
        text = replace(text, [(start_a, end_a, si_b), (start_b, end_b, si_a)])
        print(f"make bad: scan inputs of {flop_a} (chain {arguments.chain}) and {flop_b} (chain {arguments.other}) swapped")

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
