#!/usr/bin/env python3
# Read the result of a route ECO pass from its log: exit 0 when the extracted wires show no violation,
# 1 when setup, hold, slew or load is violated, and 2 when the log lacks a figure

import re
import sys


def main():
    log = sys.argv[1]
    text = open(log, encoding="utf-8", errors="replace").read()
    setup = re.findall(r"^worst slack max (\S+)$", text, re.M)
    hold = re.findall(r"^worst slack min (\S+)$", text, re.M)
    electrical = re.findall(r"^Route ECO: (\d+) slew and (\d+) load violations$", text, re.M)
    # The log reports before the repair and again after the route; a finished pass has both
    if len(setup) < 2 or len(hold) < 2 or len(electrical) < 2:
        print(f"eco_result: {log} lacks the figures after the route")
        sys.exit(2)
    try:
        setup_ps, hold_ps = float(setup[-1]), float(hold[-1])
    except ValueError:
        print(f"eco_result: {log} has an unreadable slack: {setup[-1]} {hold[-1]}")
        sys.exit(2)
    slew, load = int(electrical[-1][0]), int(electrical[-1][1])
    print(f"eco_result: {log}: setup {setup_ps:+.1f} ps, hold {hold_ps:+.1f} ps, "
          f"{slew} slew and {load} load violations")
    sys.exit(0 if setup_ps >= 0 and hold_ps >= 0 and slew == 0 and load == 0 else 1)


if __name__ == "__main__":
    main()
