#!/usr/bin/env python3
# Sign-off results table

import csv
import json
import subprocess
import sys
from pathlib import Path

FIGURES = ("setup_wns_ns", "hold_wns_ns", "setup_tns_ns", "power_mw", "ir_drop_pct", "placed_cells",
           "utilisation_pct", "router_violations", "drc_violations", "clock_skew_ns", "clock_latency_ns")


def main():
    output = Path(sys.argv[1])
    folders = [Path(folder) for folder in sys.argv[2:]]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    rows = []
    for folder in folders:
        report_path = folder / "report.json"
        if not report_path.exists():
            sys.exit(f"signoff_csv: no report in {folder}")
        report = json.loads(report_path.read_text())
        print(f"signoff_csv: {report['name']} {report['verdict']}")
        rows.append({"level": report["name"], "check": "verdict", "status": report["verdict"],
                     "figures": "", "commit": commit})
        for name, check in report["checks"].items():
            failed = [item["name"] for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
            figures = "; ".join(f"{key}={value}" for key, value in sorted(check.get("figures", {}).items())
                                if not isinstance(value, (dict, list)))
            rows.append({"level": report["name"], "check": name, "status": check["status"],
                         "figures": figures if len(figures) < 400 else figures[:400],
                         "commit": commit, "failed_items": " ".join(failed[:12])})
    with output.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, ["level", "check", "status", "failed_items", "figures", "commit"])
        writer.writeheader()
        writer.writerows(rows)
    print(f"signoff_csv: {len(rows)} rows in {output}")


if __name__ == "__main__":
    main()
