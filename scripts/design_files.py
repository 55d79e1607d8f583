#!/usr/bin/env python3
"""Write design.json and designs/filter_bank.json from the RTL and bench folders."""

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def sources(folder, pattern="*.sv"):
    return sorted(str(path.relative_to(ROOT)) for path in (ROOT / folder).glob(pattern))


# Collect RTL in compile order
package = ["rtl/sf_pkg.sv"]
common = sources("rtl/common")
bank = sources("rtl/bank")
top = sources("rtl/top")
bench_package = ["tb/sf_tb_pkg.sv"]
bench = [name for name in sources("tb") if name not in bench_package]

plusargs = [
    "+test=workload",
    "+test=idle",
    "+test=pairing",
    "+test=races",
    "+test=ecc",
    "+test=credits",
    "+test=reset_core",
    "+test=reset_ring",
    "+test=reset_tap",
    "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11",
    "+test=mbist",
    "+test=stress",
]

clocks = [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tap_tck", "period_ns": 40.0, "target_ns": 40.0},
]

top_design = {
    "top": "snoop_filter",
    "files": package + common + bank + top,
    "inc": [],
    "clocks": clocks,
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [
        {"port": "ring_rst_n", "active": "low", "sync": False},
        {"port": "tap_trst_n", "active": "low", "sync": False},
    ],
    "bench": {
        "top": "snoop_filter_tb",
        "files": bench_package + bench,
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": plusargs,
    },
    "spec": "doc/specification.rst",
    "model": "model/snoop_filter_model.py",
    "macros": ["filter_bank", "fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64"],
    "platform": "asap7",
    "flow": {"config": "flow/snoop_filter/config.mk", "sdc": ["constraints/snoop_filter_flow.sdc"]},
    "goal": {"figure": "bench_bank_lookups_per_kcycle", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

# Test the bank where it stands in the top
bank_design = dict(top_design)
bank_design.update({
    "top": "filter_bank",
    "files": package + common + bank,
    "clocks": [clocks[0]],
    "reset": {"port": "bank_reset", "active": "high", "sync": True},
    "more_resets": [],
    "bench": {
        "top": "snoop_filter_tb",
        "files": top + bench_package + bench,
        "inc": [],
        "instance": "dut.u_bank_0",
        "data": [],
        "seconds": 40,
        "plusargs": plusargs,
    },
    "macros": ["fakeram_256x128"],
    "flow": {"config": "flow/filter_bank/config.mk", "sdc": ["constraints/filter_bank_flow.sdc"]},
    "goal": None,
})

(ROOT / "designs").mkdir(exist_ok=True)
for path, design in (("design.json", top_design), ("designs/filter_bank.json", bank_design)):
    text = json.dumps(design, indent=2) + "\n"
    (ROOT / path).write_text(text)
    print(f"design_files: wrote {path} ({len(design['files'])} RTL files)", file=sys.stderr)
