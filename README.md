# Snoop filter slice

This repository holds one slice of an inclusive snoop filter for an eight-core
cluster whose cores run split or as lockstep pairs. The slice tracks every line
held in the cores' private L2 caches in four directory banks (256 sets, 8 ways,
SEC-DED protected entries in single-port SRAM macros), sends the snoops, grants
and back-invalidations that keep the L2s coherent, and reports each read's
result to the home agent. It is implemented in ASAP7 at 800 MHz (SS, 0.63 V,
100 C) as a top level `snoop_filter` with four hardened copies of one bank
partition `filter_bank`. The design is not signed off.

![Placed top level: four banks in a row over the spine](runs/images/snoop_filter_small.png)

The picture shows the placed top (run top-place-2): the four bank abstracts in
blue, the two register-file macros in the spine, scan flops in orange.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/` at
the commits of this landing. Timing is at the slow corner after global placement
with ideal clocks. Nothing has been routed yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells per bank | about 24,000 | 15,550 at WAYS 8 (26,086 at 12) | bank-synthesis-ways |
| Cells in the top | about 16,000 (32,000 locked) | 49,975 | top-place-1 |
| Lookups per bank per 1,000 cycles | at least 500 | 498 | bench-2 |
| Request to snoop port | at most 14 cycles | 13 | bench-1 |
| Pairing change per bank | at most 600 cycles | 535 | bench-1 |
| Placed setup WNS, bank | -62 ps or better | +173.6 ps | bank-place-2 |
| Placed setup WNS, top | -62 ps or better | -113.5 ps | top-place-3 |
| SLVT share of cells | at most 28% | 15.5% bank, 12.4% top | bank-place-2, top-place-3 |
| Bank outline | 1.6:1 at 54% | 1.6:1 at 54.1% | bank-place-2 |
| Channels between banks | at most 12 um | 8 um | top-place-1 |
| Scan chain balance | within 2% | 16 chains of 612 to 613 flops | top-place-1 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | bench-2 |
| Static IR drop | 0.4% bank, 2.0% top | not run | |
| Idle power | at most 15% of full load | not measured | |
| Scan wire | at most 3% of routed wire | not measured | |
| Sign-off, every level and mode | SIGNOFF PASS | early checks only | CI |

`signoff/pending` lists every open item with its figure. The largest are the
top's size and its issue-logic timing, the workload throughput, WAYS (12 comes
nearest the planned size but needs a second bank floorplan), and everything
from the clock tree onwards.

## What you need

- OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, Yosys with
  `read_slang`, Verilator and Icarus Verilog.
- The `signoff` command, which is the project's sign-off. Only its
  `SIGNOFF PASS` counts as signed off.
- `rumur` (Debian package) for `make model`, and `python3-pytest` for the
  reference model's tests.

## How to build and test

The test command of every landing is `bash .ci/run`, which installs its
packages and runs `make ci`: the locked limits, the reference model's tests,
the testbench with its mutants, the bank through global placement with the
floorplan check, the bank's timing views, the top's synthesis, and the early
sign-off checks of both levels.

| Command | What it does |
|---|---|
| `make bench` | testbench and mutants through `signoff` |
| `make model` | the two Murphi protocol models (outside CI) |
| `make bank-place`, `make bank-views` | bank through global placement, then its timing views |
| `make top-place` | top level through global placement, with the bank's abstract |
| `make early` | early sign-off of both levels |

Build results go to `build/`. The flow stages follow make's timestamps, so
after a checkout that keeps an old `build/`, run `make clean` first.

## Documents

`doc/specification.rst` is the specification with its floorplan and clocking,
`doc/interface.rst` specifies the ports and registers, `doc/design_review.rst`
keeps the review table, `doc/integration.rst` has the notes for chip
integration, and `doc/protocol_models.rst` describes the protocol models.
