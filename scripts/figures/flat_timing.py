#!/usr/bin/env python3
# Flat timing across the slice hierarchy

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
BANKS = ["u_bank_0", "u_bank_1", "u_bank_2", "u_bank_3"]
SLACK_LINE = re.compile(r"^SLACK (\w+) (\w+) (setup|hold) (-?[\d.]+|-?inf|nan) (-?[\d.]+|-?inf|nan)$")
CROSS_LINE = re.compile(r"^CROSS (\w+) (\w+) (setup|hold) (-?[\d.]+) (\S+) (\S+)$")
ANNOTATION_LINE = re.compile(r"^ANNOTATION (\w+) (\w+) (\d+) (\d+)$")
# Unloaded drivers (unread inputs, dummy clock loads) have no parasitics, but a wrong -path leaves thousands.
UNANNOTATED_SHARE = 0.02
CLOCK_LINE = re.compile(r"^CLOCK (\w+) (\w+) (\w+) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
# A slack this large means that no path was timed.
NO_PATH_NS = 1e6


def fail(message):
    sys.exit(f"flat_timing: FAIL {message}")


def need(path, what):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        fail(f"{what} is missing: {path}")
    return Path(path)


def session(arguments):
    libraries = need(arguments.libs, f"library list of {arguments.corner}")
    for library in libraries.read_text().split():
        need(library, "Liberty file")
    bank_netlist = need(Path(arguments.bank_signoff) / "layout" / "final.v", "bank netlist")
    top_netlist = need(Path(arguments.top_signoff) / "layout" / "final.v", "top netlist")
    bank_spef = need(Path(arguments.bank_signoff) / "parasitics" / f"{arguments.corner}.spef", "bank parasitics")
    top_spef = need(Path(arguments.top_signoff) / "parasitics" / f"{arguments.corner}.spef", "top parasitics")
    sdc = need(ROOT / "constraints" / f"snoop_filter_{arguments.mode}.sdc", "mode constraints")

    # Run one mode at one corner
    log = Path(arguments.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, FLAT_MODE=arguments.mode, FLAT_CORNER=arguments.corner, FLAT_BANKS=" ".join(BANKS),
                       FLAT_LIBS=str(libraries), FLAT_BANK_NETLIST=str(bank_netlist), FLAT_TOP_NETLIST=str(top_netlist),
                       FLAT_BANK_SPEF=str(bank_spef), FLAT_TOP_SPEF=str(top_spef), FLAT_SDC=str(sdc))
    print(f"flat_timing: {arguments.mode} at {arguments.corner}, log {log}", flush=True)
    started = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-threads", str(arguments.threads), "-no_init", "-no_splash", "-exit", str(SCRIPT)],
                                cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or "flat_timing: done" not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        fail(f"sta stopped in {arguments.mode} at {arguments.corner}: {errors[-1] if errors else 'see ' + str(log)}")
    print(f"flat_timing: {arguments.mode} at {arguments.corner} done in {time.time() - started:.0f} s", flush=True)


def parse_log(path, mode, corner):
    slacks, crossings, clocks = {}, [], []
    for number, line in enumerate(need(path, f"log of {mode} at {corner}").read_text().splitlines(), 1):
        if line.startswith("SLACK"):
            match = SLACK_LINE.match(line)
            if not match or (match[1], match[2]) != (mode, corner):
                fail(f"{path}:{number}: cannot read '{line}'")
            slacks[match[3]] = (float(match[4]), float(match[5]))
        elif line.startswith("CROSS"):
            match = CROSS_LINE.match(line)
            if not match or (match[1], match[2]) != (mode, corner):
                fail(f"{path}:{number}: cannot read '{line}'")
            crossings.append((match[3], float(match[4]), match[5], match[6]))
        elif line.startswith("ANNOTATION"):
            match = ANNOTATION_LINE.match(line)
            if not match or (match[1], match[2]) != (mode, corner):
                fail(f"{path}:{number}: cannot read '{line}'")
            if int(match[3]) > UNANNOTATED_SHARE * int(match[4]):
                fail(f"{path}: {match[3]} drivers of {match[4]} cells have no parasitics; the SPEF does not fit the netlist")
            slacks["annotated"] = True
        elif line.startswith("CLOCK"):
            match = CLOCK_LINE.match(line)
            if not match or (match[1], match[2]) != (mode, corner):
                fail(f"{path}:{number}: cannot read '{line}'")
            clocks.append((match[3], int(match[4]), float(match[5]), float(match[6]), float(match[7])))
        elif line.startswith("Error"):
            fail(f"{path}:{number}: {line}")
    if "annotated" not in slacks:
        fail(f"{path} gives no parasitic annotation")
    for check in ("setup", "hold"):
        if check not in slacks:
            fail(f"{path} has no {check} slack")
        if not abs(slacks[check][0]) < NO_PATH_NS:
            fail(f"{path}: no {check} path is timed in {mode} at {corner}")
    if not clocks:
        fail(f"{path} gives no clock arrival")
    return slacks, crossings, clocks


def signoff_figures(folder, level):
    report = need(Path(folder) / "report.json", f"sign-off report of the {level}")
    try:
        figures = json.loads(report.read_text())["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{report} cannot be read: {error}")
    return report, figures


def report(arguments):
    out = Path(arguments.out)
    top_report, top_figures = signoff_figures(arguments.top_signoff, "top")
    bank_report, bank_figures = signoff_figures(arguments.bank_signoff, "bank")
    rows, crossings, clocks, missed = [], [], [], []
    for mode in arguments.modes:
        for corner in arguments.corners:
            slacks, found, arrivals = parse_log(out / f"{mode}_{corner}.log", mode, corner)
            crossings += [(mode, corner, *entry) for entry in found]
            clocks += [(mode, corner, *entry) for entry in arrivals]
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in top_figures:
                    fail(f"{top_report} has no figure {key}")
                wns, tns = slacks[check]
                top = float(top_figures[key])
                bank = bank_figures.get(key)
                rows.append({"mode": mode, "corner": corner, "check": check,
                             "flat_wns_ps": round(1000 * wns, 1), "flat_tns_ps": round(1000 * tns, 1),
                             "top_signoff_ps": round(1000 * top, 1), "flat_minus_top_ps": round(1000 * (wns - top), 1),
                             "bank_signoff_ps": "" if bank is None else round(1000 * float(bank), 1),
                             "status": "PASS" if wns >= 0 else "MISS"})
                if wns < 0:
                    missed.append(f"{check} in {mode} at {corner}: {1000 * wns:.1f} ps")

    # Write the table and the crossing paths
    with open(out / "flat_timing.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    lines = [f"Flat timing of snoop_filter with {', '.join(BANKS)} from {arguments.bank_signoff} and {arguments.top_signoff}",
             f"Compared with the figures of {top_report} and {bank_report}.", "",
             f"{'mode':8} {'corner':6} {'check':5} {'flat WNS':>9} {'flat TNS':>11} {'top alone':>9} {'flat-top':>9} {'bank alone':>10}  status"]
    for row in rows:
        lines.append(f"{row['mode']:8} {row['corner']:6} {row['check']:5} {row['flat_wns_ps']:9.1f} {row['flat_tns_ps']:11.1f} "
                     f"{row['top_signoff_ps']:9.1f} {row['flat_minus_top_ps']:9.1f} {str(row['bank_signoff_ps']):>10}  {row['status']}")
    lines += ["", "Slack in ps. Arrival of core_clk at the registers of each level, in ps:",
              f"{'mode':8} {'corner':6} {'level':8} {'pins':>6} {'mean':>7} {'least':>7} {'most':>7} {'skew':>6}"]
    for mode, corner, level, count, mean, least, most in clocks:
        lines.append(f"{mode:8} {corner:6} {level:8} {count:6} {1000 * mean:7.1f} {1000 * least:7.1f} {1000 * most:7.1f} "
                     f"{1000 * (most - least):6.1f}")
    lines += ["", "Worst paths across a bank boundary:"]
    for mode, corner, check, slack, start, end in crossings:
        lines.append(f"{mode:8} {corner:6} {check:5} {1000 * slack:9.1f}  {start} -> {end}")
    (out / "flat_timing.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:len(rows) + 4]))
    print(f"flat_timing: wrote {out / 'flat_timing.txt'} and {out / 'flat_timing.csv'}")
    if missed:
        fail(f"{len(missed)} of {len(rows)} checks below zero: {'; '.join(missed)}")
    print(f"flat_timing: PASS, {len(rows)} checks at or above zero")


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the slice in OpenSTA, one mode and corner a session.")
    parser.add_argument("--bank-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("session")
    one.add_argument("mode")
    one.add_argument("corner")
    one.add_argument("--libs", required=True)
    one.add_argument("--log", required=True)
    one.add_argument("--threads", type=int, default=2)
    table = commands.add_parser("report")
    table.add_argument("--out", required=True)
    table.add_argument("--modes", nargs="+", required=True)
    table.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()
    session(arguments) if arguments.command == "session" else report(arguments)


if __name__ == "__main__":
    main()
