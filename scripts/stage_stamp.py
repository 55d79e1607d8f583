#!/usr/bin/env python3
# Flow stage stamps by content

import hashlib
import json
import os
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Inputs of each stage, in flow order; a change reruns that stage and every later one
# Stage 6f is the final ECO after the route ECO's two passes, which it keeps
# Stage 7 is the views: its change removes only the views and keeps a signed-off layout's bytes
COMMON = ["flow/common/asap7.mk"]
STAGES = {
    "bank": [
        ("1", COMMON + ["rtl/sf_pkg.sv", "rtl/common/*.sv", "rtl/bank/*.sv", "flow/common/synth.tcl",
                        "constraints/filter_bank_flow.sdc", "flow/filter_bank/config.mk"]),
        ("2", ["flow/common/floorplan.py", "flow/common/scan_swap.tcl", "flow/common/scan_clock.tcl",
               "flow/filter_bank/*.tcl"]),
        ("3", ["flow/common/scan_stitch.tcl", "flow/common/post_place.tcl"]),
        ("4", ["flow/common/pre_cts.tcl", "flow/common/post_cts.tcl"]),
        ("5", []),
        ("6", []),
        ("7", ["flow/common/write_views.tcl"]),
    ],
    "top": [
        ("1", COMMON + ["rtl/sf_pkg.sv", "rtl/common/*.sv", "rtl/top/*.sv", "rtl/bank/*.sv", "rtl/macros/*.v",
                        "flow/common/synth.tcl", "flow/snoop_filter/synth.tcl", "constraints/snoop_filter_flow.sdc",
                        "flow/snoop_filter/config.mk"]),
        ("2", ["flow/common/floorplan.py", "flow/common/scan_swap.tcl", "flow/common/scan_clock.tcl",
               "flow/snoop_filter/*.tcl", "@bank/filter_bank.lef", "@bank/filter_bank_slow.lib",
               "@bank/filter_bank_fast.lib", "@bank/filter_bank_latency_slow.txt"]),
        ("3", ["flow/common/scan_stitch.tcl", "flow/common/scan_order.tcl", "flow/common/post_place.tcl"]),
        ("4", ["flow/common/pre_cts.tcl", "flow/common/post_cts.tcl"]),
        ("5", []),
        ("6", ["@bank/6_final.gds", "flow/common/route_eco.tcl", "flow/common/slew_eco.tcl",
               "flow/common/skew_eco.tcl",
               "scripts/eco_result.py"]),
        ("6f", ["flow/common/final_eco.tcl"]),
        ("7", ["flow/common/write_views.tcl"]),
    ],
}


# Stages inside stage 6 that run after the route ECO, with the result names that each one's change removes
LATE_STAGES = {"6f": ("6_0_eco3", "6_1_", "6_final")}


def digest(patterns, bank_results):
    sha = hashlib.sha256()
    for pattern in patterns:
        if pattern.startswith("@bank/"):
            files = [bank_results / pattern[6:]]
        else:
            files = sorted(ROOT.glob(pattern))
            if not files:
                sys.exit(f"stage_stamp: nothing matches {pattern}")
        for path in files:
            sha.update(str(path.name).encode())
            sha.update(path.read_bytes() if path.exists() else b"missing")
    return sha.hexdigest()


def main():
    level, work, bank_work = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    design = "filter_bank" if level == "bank" else "snoop_filter"
    results = work / "results" / "asap7" / design / "base"
    bank_results = bank_work / "results" / "asap7" / "filter_bank" / "base"
    stamp_file = work / "stage_stamps.json"
    old = json.loads(stamp_file.read_text()) if stamp_file.exists() else {}
    new = {stage: digest(patterns, bank_results) for stage, patterns in STAGES[level]}
    changed = next((stage for stage, _ in STAGES[level] if old.get(stage) != new[stage]), None)
    if changed is None:
        print(f"stage_stamp: {level} inputs unchanged")
        refresh(results)
        return
    removed = 0
    if results.exists():
        for path in results.iterdir():
            if changed in LATE_STAGES:
                # A late stage removes only its own results, those after it and the views
                gone = path.name.startswith(LATE_STAGES[changed]) or path.name.startswith(f"{design}_")
            else:
                gone = path.name[0].isdigit() and path.name[0] >= changed or path.name.startswith(f"{design}_") \
                    or path.name in ("route.guide", "updated_clks.sdc")
            if gone:
                path.unlink()
                removed += 1
    refresh(results)
    work.mkdir(parents=True, exist_ok=True)
    stamp_file.write_text(json.dumps(new, indent=1))
    print(f"stage_stamp: {level} inputs changed from stage {changed}, {removed} results removed")


def refresh(results):
    # Date the kept results after their sources in flow order, then the logs, so that make reruns only what
    # was removed
    if not results.exists():
        return
    logs = results.parents[3] / "logs" / results.parts[-3] / results.parts[-2] / results.parts[-1]
    kept = sorted((path for path in results.iterdir() if path.is_file()),
                  key=lambda path: (path.name[0].isdigit(), path.name))
    if logs.exists():
        kept += sorted(path for path in logs.iterdir() if path.is_file())
    now = time.time()
    for index, path in enumerate(kept):
        os.utime(path, (now + index * 0.01, now + index * 0.01))


if __name__ == "__main__":
    main()
