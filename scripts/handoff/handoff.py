#!/usr/bin/env python3
"""Hand-off package of the slice for chip integration"""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MODES = ["func", "shift", "capture", "mbist"]
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
RAILS = ["VDD", "VSS"]


class HandoffError(Exception):
    pass


def say(message):
    print(f"handoff: {message}", flush=True)


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise HandoffError(f"{what} is missing or empty: {path}")
    return path


def sources(arguments):
    top = Path(arguments.top_results)
    bank = Path(arguments.bank_results)
    top_signoff = Path(arguments.top_signoff)
    bank_signoff = Path(arguments.bank_signoff)
    figures = Path(arguments.figures)
    scan = Path(arguments.scan)

    # Layout, abstract and netlists
    files = [
        ("gds/snoop_filter.gds", top / "6_final.gds", "layout of the top with the banks merged"),
        ("lef/snoop_filter.lef", top / "snoop_filter.lef", "abstract of the top"),
        ("netlist/snoop_filter.v", top / "6_final.v", "final netlist of the top"),
        ("netlist/filter_bank.v", bank / "6_final.v", "final netlist of the bank partition"),
    ]

    # Timing views of each corner
    for corner, name in CORNERS.items():
        files.append((f"lib/snoop_filter_{corner}.lib", top / f"snoop_filter_{name}.lib", f"timing view of the top at {corner}"))

    # Parasitics, once where one extraction serves every corner
    for level, signoff in [("snoop_filter", top_signoff), ("filter_bank", bank_signoff)]:
        extracted = {corner: need(signoff / "parasitics" / f"{corner}.spef", f"parasitics of {level} at {corner}")
                     for corner in CORNERS}
        if len({sha256(path) for path in extracted.values()}) == 1:
            files.append((f"spef/{level}.spef", extracted["SS"], f"parasitics of {level}, one extraction for SS, TT and FF"))
        else:
            for corner, path in extracted.items():
                files.append((f"spef/{level}_{corner}.spef", path, f"parasitics of {level} at {corner}"))

    # Test definitions
    files.append(("test/scan_chains.txt", scan / "top_chains.txt", "scan chains: number, length, parity, shift length"))
    files.append(("test/scan_chains.json", scan / "top_chains.json", "scan chains with their flops in order"))

    # Static IR drop of each level at the workload and in MBIST
    for level in ["bank", "top"]:
        for run in ["workload", "mbist"]:
            for rail in RAILS:
                files.append((f"ir/{level}_{run}_{rail}.log", figures / "power" / f"{level}_{run}" / "ir" / f"{rail}.log",
                              f"static IR drop of the {level} on {rail}, {run}"))
    files.append(("ir/figures.csv", figures / "figures.csv", "measured figures, IR drop among them"))

    # Documents
    files.append(("doc/interface.rst", ROOT / "doc" / "interface.rst", "ports, registers, TAP instructions and resets"))
    files.append(("doc/integration.rst", ROOT / "doc" / "integration.rst", "integration notes"))
    return files


def resolve_sdc(arguments, out, work):
    top = Path(arguments.top_results)
    environment = dict(os.environ,
                       HANDOFF_LIBS=str(need(arguments.libs, "Liberty list of SS")),
                       HANDOFF_BANK_LIB=str(need(Path(arguments.bank_results) / "filter_bank_slow.lib", "bank view at SS")),
                       HANDOFF_TOP_NETLIST=str(need(top / "6_final.v", "top netlist")),
                       HANDOFF_TOP_SPEF=str(need(Path(arguments.top_signoff) / "parasitics" / "SS.spef", "top parasitics at SS")))
    written = []
    for mode in MODES:
        sdc = need(ROOT / "constraints" / f"snoop_filter_{mode}.sdc", f"{mode} constraints")
        target = out / "sdc" / f"snoop_filter_{mode}.sdc"
        target.parent.mkdir(parents=True, exist_ok=True)

        # Resolve the constraints, then read the written file back, and time the top at SS with each
        slacks = {}
        for step in ["resolve", "reread"]:
            log = work / f"{mode}_{step}.log"
            environment.update(HANDOFF_MODE=mode, HANDOFF_SDC=str(sdc), HANDOFF_OUT=str(target), HANDOFF_STEP=step)
            with open(log, "w") as stream:
                result = subprocess.run(["sta", "-threads", "1", "-no_init", "-no_splash", "-exit",
                                         str(ROOT / "scripts" / "handoff" / "resolve_sdc.tcl")],
                                        cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
            lines = [line.split() for line in log.read_text().splitlines() if line.startswith(f"SLACK {step} ")]
            if result.returncode != 0 or len(lines) != 1 or len(lines[0]) != 6:
                raise HandoffError(f"the {mode} constraints stopped at step {step}, see {log}")
            slacks[step] = (float(lines[0][3]), float(lines[0][5]))
            if step == "resolve":
                written_text = need(target, f"resolved {mode} constraints").read_text()
                if "create_clock" not in written_text or "source " in written_text:
                    raise HandoffError(f"the resolved {mode} constraints lack a clock or still source a file: {target}")
        if any(abs(left - right) > 0.01 for left, right in zip(slacks["resolve"], slacks["reread"])):
            raise HandoffError(f"the resolved {mode} constraints time the top differently: setup and hold "
                               f"{slacks['resolve']} ps from constraints/, {slacks['reread']} ps from {target}")
        written.append((f"sdc/snoop_filter_{mode}.sdc", target, f"{mode} constraints, references resolved on the final netlist"))
        say(f"resolved the {mode} constraints: setup {slacks['reread'][0]:+.2f} ps, hold {slacks['reread'][1]:+.2f} ps "
            "at SS, the same from both files")
    return written


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--bank-results", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--bank-signoff", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--libs", required=True, help="list of the kit's Liberty files at SS")
    parser.add_argument("--commit", required=True, help="commit of the checkout that builds the package")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", default="build/handoff_work", help="logs of the constraint sessions")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    try:
        # Check every input before anything is written
        files = sources(arguments)
        for _, source, what in files:
            need(source, what)
        say(f"all {len(files)} inputs found")

        if out.exists():
            shutil.rmtree(out)
        out.mkdir(parents=True)
        for name, source, _ in files:
            target = out / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, target)
        say(f"copied {len(files)} files")

        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        files += resolve_sdc(arguments, out, work)

        # List every file with its digest and source
        lines = [f"Hand-off package of snoop_filter, built from commit {arguments.commit} by scripts/handoff/handoff.py",
                 "file  bytes  sha256  content  source"]
        for name, source, what in sorted(files):
            target = out / name
            lines.append(f"{name}  {target.stat().st_size}  {sha256(target)}  {what}  {source}")
        (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
        say(f"PASS, {len(files)} files in {out}, listed in MANIFEST.txt")
        return 0
    except (HandoffError, OSError) as error:
        say(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
