#!/usr/bin/env python3
# Measured figures against the slice targets

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

REQUIREMENTS = "Evanescent-SF requirements"
SPECIFICATION = "Snoop filter slice specification"
BANK_COPIES = 4
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (\S+)$")
PROGRESS_LINE = re.compile(r"^(layout_figures: .*|\[(INFO|WARNING) \w+-\d+\].*|OpenROAD .*|Features .*|This program .*|Components of .*)$")


class Table:
    def __init__(self):
        self.rows = []
        self.missing = []

    def add(self, name, value, unit, target, source, passed=None):
        if value is None:
            status = "MISSING"
        elif passed is None:
            status = "INFO"
        else:
            status = "PASS" if passed else "MISS"
        shown = "" if value is None else f"{value:.4g}" if isinstance(value, float) else str(value)
        self.rows.append({"figure": name, "value": shown, "unit": unit, "target": target, "status": status, "source": source})
        print(f"figures: {status:7} {name} = {shown or '-'} {unit} (target {target})", flush=True)


def fail(message):
    sys.exit(f"figures: FAIL {message}")


def read_layout(path, table):
    """FIGURE lines of layout_figures.py; any other line but progress is an error."""
    if not Path(path).is_file():
        table.missing.append(str(path))
        return {}
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = FIGURE_LINE.match(line)
        if match:
            figures[match[1]] = match[2]
        elif line.strip() and not PROGRESS_LINE.match(line):
            fail(f"{path}:{number}: cannot read '{line}'")
    if "layout_figures: done" not in Path(path).read_text():
        fail(f"{path} ends before 'layout_figures: done'")
    return figures


def number(figures, name, path):
    if name not in figures:
        fail(f"{path} has no figure {name}")
    value = float(figures[name])
    if math.isnan(value):
        fail(f"{path}: {name} is not a number")
    return value


def read_report(path, table, needed):
    """Figures of a sign-off report.json; a report without a needed figure is an error."""
    if not Path(path).is_file():
        table.missing.append(str(path))
        return None
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path} cannot be read: {error}")
    # A run that stopped short, or a run of other checks, gives no figures
    lost = [name for name in needed if name not in figures]
    if lost:
        table.missing.append(f"{path} (no {', '.join(lost)})")
        return None
    return {name: float(value) for name, value in figures.items() if isinstance(value, (int, float))}


def cell_power(figures):
    """Standard-cell power in mW: the whole less macros and pads."""
    if figures is None:
        return None
    cells = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    rest = figures["power_mw"] - figures["macro_power_mw"] - figures.get("pad_power_mw", 0.0)
    if abs(cells - rest) > 0.01 * max(abs(rest), 1e-6) + 1e-6:
        fail(f"standard-cell power {cells:.4g} mW disagrees with the whole less macros, {rest:.4g} mW")
    return cells


def ratio(part, whole):
    return None if part is None or whole is None else 100 * part / whole


def main():
    parser = argparse.ArgumentParser(description="Measured figures of the slice against its targets.")
    parser.add_argument("--layout-bank", required=True)
    parser.add_argument("--layout-top", required=True)
    parser.add_argument("--power", required=True, help="folder of the power runs LEVEL_RUN/report.json")
    parser.add_argument("--bank-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="replace a measured layout figure, to see the check fail")
    arguments = parser.parse_args()
    table = Table()

    # Read the layout figures of both levels
    layout = {}
    for level, path in (("bank", arguments.layout_bank), ("top", arguments.layout_top)):
        print(f"figures: reading {path}", flush=True)
        layout[level] = read_layout(path, table)
    for setting in arguments.set:
        name, _, value = setting.partition("=")
        level = name.split("_", 1)[0]
        if name not in layout.get(level, {}):
            fail(f"--set {name}: no such measured figure")
        print(f"figures: {name} set to {value} in place of {layout[level][name]}")
        layout[level][name] = value

    def figure(level, name):
        return number(layout[level], f"{level}_{name}", f"layout figures of the {level}") if layout[level] else None

    # Threshold flavours
    section = f"{REQUIREMENTS}, section Targets"
    for level in ("bank", "top"):
        share = figure(level, "slvt_pct")
        table.add(f"{level}_slvt_share", share, "% of cells", "at most 28", section, share is not None and share <= 28.0)
    if layout["bank"] and layout["top"]:
        slvt = figure("top", "cells_SL") + BANK_COPIES * figure("bank", "cells_SL")
        cells = figure("top", "cells") + BANK_COPIES * figure("bank", "cells")
        share = 100 * slvt / cells
    else:
        share = None
    table.add("slice_slvt_share", share, "% of cells", "at most 28", section, share is not None and share <= 28.0)

    # Idle power against full load, standard cells only
    power = {}
    for level in ("bank", "top"):
        for run in ("workload", "idle", "mbist"):
            needed = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
            needed += ["ir_drop_pct"] if run != "idle" else []
            power[level, run] = read_report(Path(arguments.power) / f"{level}_{run}" / "report.json", table, needed)
    cells = {key: cell_power(figures) for key, figures in power.items()}
    for level in ("bank", "top"):
        table.add(f"{level}_cell_power_workload", cells[level, "workload"], "mW", "recorded",
                  "workload run, steady-state window")
        table.add(f"{level}_cell_power_idle", cells[level, "idle"], "mW", "recorded", "idle run, idle window")
        share = ratio(cells[level, "idle"], cells[level, "workload"])
        table.add(f"{level}_idle_power_share", share, "% of full load", "at most 15", section, share is not None and share <= 15.0)
    if all(cells[level, run] is not None for level in ("bank", "top") for run in ("workload", "idle")):
        share = ratio(cells["top", "idle"] + BANK_COPIES * cells["bank", "idle"],
                      cells["top", "workload"] + BANK_COPIES * cells["bank", "workload"])
    else:
        share = None
    table.add("slice_idle_power_share", share, "% of full load", "at most 15", section, share is not None and share <= 15.0)

    # Scan connection wire against all routed wire
    for level in ("bank", "top"):
        share = figure(level, "scan_wire_pct")
        table.add(f"{level}_scan_wire_share", share, "% of routed wire", "at most 3", section, share is not None and share <= 3.0)
    if layout["bank"] and layout["top"]:
        scan = figure("top", "scan_wire_um") + BANK_COPIES * figure("bank", "scan_wire_um")
        wire = figure("top", "wire_um") + BANK_COPIES * figure("bank", "wire_um")
        share = 100 * scan / wire
    else:
        share = None
    table.add("slice_scan_wire_share", share, "% of routed wire", "at most 3", section, share is not None and share <= 3.0)

    # Partition outline and channels
    section = f"{REQUIREMENTS}, section Floorplan"
    value = figure("bank", "floorplan_utilization_pct")
    table.add("bank_utilization", value, "%", "54 (53 to 55)", section, value is not None and 53.0 <= value <= 55.0)
    value = figure("bank", "final_utilization_pct")
    table.add("bank_routed_utilization", value, "%", "recorded", "routed database, fill and decap left out")
    value = figure("bank", "aspect")
    table.add("bank_aspect", value, "height/width", "1.6 (1.58 to 1.62)", section, value is not None and 1.58 <= value <= 1.62)
    value = figure("top", "channel_max_um")
    table.add("top_channel_width", value, "um", "at most 12", section, value is not None and value <= 12.0)

    # Clock skew and insertion delay
    signoff = {level: read_report(Path(folder) / "report.json", table, ["clock_skew_ns", "clock_latency_ns", "ir_drop_pct"])
               for level, folder in (("bank", arguments.bank_signoff), ("top", arguments.top_signoff))}
    for level in ("bank", "top"):
        for name, label in (("clock_skew_ns", "clock_skew"), ("clock_latency_ns", "clock_insertion")):
            value = None if signoff[level] is None else 1000 * signoff[level][name]
            table.add(f"{level}_{label}", value, "ps", "recorded", f"sign-off report of the {level}, worst mode and corner")

    # IR drop at full-rate lookups and concurrent MBIST
    shares = {"bank": 0.4, "top": 2.0}
    worst = {}
    for level in ("bank", "top"):
        drops = []
        for run, label in (("workload", "full-rate lookups, steady-state window"), ("mbist", "concurrent MBIST, whole run")):
            value = None if power[level, run] is None else power[level, run]["ir_drop_pct"]
            table.add(f"{level}_ir_drop_{run}", value, "% of supply", "recorded", label)
            drops.append(value)
        value = None if signoff[level] is None else signoff[level]["ir_drop_pct"]
        table.add(f"{level}_ir_drop_signoff", value, "% of supply", "recorded", "sign-off workload, whole run")
        drops.append(value)
        # A drop over the share is a miss even while another run is still missing
        known = [drop for drop in drops if drop is not None]
        worst[level] = None if None in drops else max(drops)
        shown = max(known) if known and (worst[level] is not None or max(known) > shares[level]) else None
        table.add(f"{level}_ir_drop", shown, "% of supply", f"at most {shares[level]}",
                  f"{SPECIFICATION}, Clock and power plan", shown is not None and shown <= shares[level])
    value = None if None in worst.values() else 1.25 * (worst["bank"] + worst["top"])
    table.add("slice_ir_drop", value, "% at 1.25 times load", "at most 3", f"{REQUIREMENTS}, section Targets",
              value is not None and value <= 3.0)

    # Write the table
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(table.rows[0]))
        writer.writeheader()
        writer.writerows(table.rows)
    print(f"figures: wrote {out}")
    missed = [row["figure"] for row in table.rows if row["status"] == "MISS"]
    if table.missing:
        print(f"figures: missing inputs: {', '.join(sorted(set(table.missing)))}")
    if missed or table.missing:
        fail(f"{len(missed)} targets missed ({', '.join(missed) or 'none'}), {len(set(table.missing))} inputs missing")
    print(f"figures: PASS, {sum(row['status'] == 'PASS' for row in table.rows)} targets met")


if __name__ == "__main__":
    main()
