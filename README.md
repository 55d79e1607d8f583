# Snoop filter slice

This repository holds one slice of an inclusive snoop filter for an eight-core
cluster whose cores run split or as lockstep pairs. The slice tracks every line
held in the cores' private L2 caches in four directory banks (256 sets, 8 ways,
SEC-DED protected entries in single-port SRAM macros), sends the snoops, grants
and back-invalidations that keep the L2s coherent, and reports each read's
result to the home agent. It is implemented in ASAP7 at 800 MHz (SS, 0.63 V,
100 C) as a top level `snoop_filter` with four hardened copies of one bank
partition `filter_bank`. The design is not signed off.

![Routed top level: four banks in a row over the spine](runs/images/snoop_filter_routed_13.png)

The picture shows the routed top of top-route-13 (RTL of commit 8cb18cd): the
four banks in blue, the two register files low in the spine near its ends,
scan flops in orange.

## Targets and results

The bank is laid out from the current RTL (bank-route-4) and ends SIGNOFF
PASS in every mode. The top's layout from the current RTL (top-route-14)
has been routed with no violation and repaired by both passes of the route
ECO (setup +0.0 ps, hold +10.1 ps on the flow's own extraction), and its
stream-out, views and sign-off are still to run. The last complete layout, top-route-13, was built
from commit 8cb18cd, so the figures marked "top-route-13" below hold for that
layout only.

The workload run gives 499 lookups per bank per 1,000 cycles at the bench's
seed, and 498.2 to 499.7 over seeds 1 to 40 (`make workload-seeds`), against
the goal of 500. The run fails below 498. Each pair of banks issues at most
one read per issue cycle, and the workload asks half reads, so the read turn
runs at its limit and every lost slot is a bank that holds only reads while
its partner takes the turn (top-arbiter-turns). The figure depends on the
traffic: with 256 private lines per channel in place of the specified 64, the
lowest bank takes 495 to 498 whatever the arbiter's early-grant limit
(top-early-limit).

The mutants row is a `tool:` row. Three of the seven control survivors only
change a clock gate's enable, which the mutant check replaces when its proof
shows no output change, but these proofs end without a result under their
20 s CPU limit, which the configuration's patience does not raise (signoff
1.6d, bench-6). `make
survivors` stands in: hand-made copies of all seven survivors trace every
output port the same as the unmodified RTL in every sample of the twelve runs
(`tests/mutant_survivors.rst`). This covers those runs only and proves nothing
about other inputs.

The top of top-route-13 was built by `make top-final` at 12 threads, from the
flow of commits 7aa25b8 (synthesis to detailed routing) and 56aa5e4 (route
ECO, stream-out and views). Its route ECO scripts (`make top-eco`) stay in the
flow and will serve the top's next layout.

The RTL was frozen at commit 12709af. An RTL change after it needs a reason
from a report, a review finding or a failing test, named in its commit and
run record (bench-4 and bench-5 list the failing cases and their commits).
`make equiv-queue` proves the completion queue equal to its form at the
freeze.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells per bank | about 24,000 | 15,468 synthesized at WAYS 8 (26,086 synthesized at 12) | bank-route-4, bank-synthesis-ways |
| Cells in the top | about 16,000 (32,000 locked, 48,000 allowed) | 47,272 logic cells synthesized; top-route-13: 76,256 after the route ECO | top-route-14, top-route-13 |
| Lookups per bank per 1,000 cycles | at least 500 (floor 498) | 499 at the bench's seed, 498.2 to 499.7 over seeds 1 to 40 | bench-6, top-early-limit |
| Request to snoop port | at most 14 cycles | 13 | bench-6 |
| Pairing change per bank | at most 600 cycles | 559 | bench-6 |
| Bank setup / hold slack, every mode | 0 or better | +92.7 ps / +11.6 ps | bank-route-4 |
| Top setup / hold slack, every mode | 0 or better | top-route-13: +11.8 ps / +7.8 ps (flat across the hierarchy: +4.6 ps / +3.4 ps) | top-route-13 |
| Top placed setup WNS | -62 ps or better | +43.9 ps (ideal clocks) | top-route-14 |
| SLVT share of cells | at most 28% | top-route-13: 12.1% bank, 7.4% top, 9.6% slice | top-route-13 (bank of bank-route-3) |
| Bank outline | 1.6:1 at 54% | 1.607:1 at 53.9% | bank-route-4 |
| Channels between banks | at most 12 um | 8.1 um | top-route-14 |
| Scan chains | 16, balanced within 2% | top segments of 605 or 606 flops; top-route-13: 16 of 947 to 949 flops (bank chain and top segment) | top-route-14, top-route-13 |
| core_clk skew at the ports | at most 62.5 ps | bank: 51.5 ps at SS; top-route-13: 40.2 ps at SS | bank-route-4, top-route-13 |
| Static IR drop | 0.4% bank, 2.0% top, 3% slice at 1.25 times the load | 0.22% bank; top-route-13: 1.54% top and 2.20% slice | bank-route-4, top-route-13 |
| Idle power | at most 15% of full load | top-route-13: standard cells 4.8% bank, 9.7% top, 7.7% slice | top-route-13 |
| Scan wire | at most 3% of routed wire | top-route-13: 2.09% bank, 2.27% top, 2.20% slice | top-route-13 |
| Line / branch coverage | at least 90% | 99.3% / 97.9% | bench-6 |
| Mutants caught | 26 of 30 general, 14 of 20 control | top 28 and 13 (the seven control survivors trace the same ports as the RTL in all twelve runs); bank 28 and 17 | bench-6, bank-route-4 |
| Sign-off, every level and mode | SIGNOFF PASS | bank: SIGNOFF PASS on the current RTL and bench; top: not run on the current RTL (top-route-13: SIGNOFF OPEN, mutants and goals pending) | top-route-14 (bank of bank-route-4), top-route-13 |

`signoff/pending` lists every open item with its figure. The largest are the
top's layout, the control mutants, the workload throughput, and WAYS (12 comes nearest the
planned bank size but needs a second bank floorplan and 26 macros against the
18 of the requirements). Weaknesses found and not mended are listed in bench-4, bench-5 and bench-6.

## What you need

- OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, Yosys with
  `read_slang`, Verilator and Icarus Verilog.
- The `signoff` command, which is the project's sign-off. Only its
  `SIGNOFF PASS` counts as signed off.
- `rumur` (Debian package) for `make model`, and `python3-pytest` for the
  reference model's tests.

## How to build and test

The test command of every landing is `bash .ci/run`, which installs its
packages and runs `make ci` in two streams side by side, whose lines are
tagged `[rtl]` and `[flow]`. The first runs the locked limits, the reference
model's tests, and the testbench with its line and branch coverage and
mutants through `signoff`. The second runs the port traces of the control
mutant survivors, the bank through global placement with the floorplan
check, the bank's timing views, the top's synthesis, and the early sign-off
checks of both levels. `make ci` fails when either stream fails.

| Command | What it does |
|---|---|
| `make bench` | testbench, line and branch coverage, and mutants through `signoff` |
| `make survivors` | port traces of hand-made copies of the seven control mutant survivors against the unmodified RTL over the twelve runs (`survivors-bad` must fail) |
| `make model` | the two Murphi protocol models (outside CI) |
| `make workload-seeds` | the workload run at seeds 1 to 40, each held to the floor of 498 lookups per bank per 1,000 cycles (outside CI; `workload-seeds-bad` must fail on a copy of the RTL with an early-grant limit of 3) |
| `make bank-final` | bank to GDS with its views, one corner a session |
| `make top-final` | top to GDS with the banks' layout, and its views, after the route ECO |
| `make top-eco` | repair of slew, load, setup (threshold swaps and sizing only) and hold on the routed top's extracted wires, with stronger drivers for slow data and clock nets, and the changed nets routed again; a second pass on the first one's extracted wires also delays early clock-gated groups of core_clk port registers and splits a slow clock net |
| `make signoff` | both levels to GDS, sign-off of both, and the checks below |
| `make scan-flush`, `make mbist-gate`, `make reset-x` | gate-level scan flush of all chains, MBIST through the TAP, four-state reset run |
| `make flat-timing`, `make figures` | flat timing of both levels in every mode, and the measured figures |
| `make early` | early sign-off of both levels |
| `make handoff` | the hand-off package in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, one SDC per mode with its references resolved, scan chain tables, IR reports and documents, listed with their digests in `MANIFEST.txt` (`handoff-bad` must refuse a package without chain tables) |
| `make equiv-queue` | proof that the completion queue equals its form at the RTL freeze (`equiv-queue-bad` must fail) |

The flow's placement and routing repeat exactly only at a fixed thread count.
`FLOW_THREADS` sets it (8 by default). The recorded top was built with
`make top-final FLOW_THREADS=12`, route ECO included, and a second such build
from top-route-12's filled route gave the same netlist and DEF (handoff-1).

Each of the project's own checks has a `-bad` target that must fail on a
planted fault. The flow reruns a stage when the content of its inputs changes
(`scripts/stage_stamp.py`), so a kept `build/` is reused safely.

Build results go to `build/`.

## Documents

`doc/specification.rst` is the specification with its floorplan and clocking,
`doc/interface.rst` specifies the ports and registers, `doc/design_review.rst`
keeps the review table, `doc/integration.rst` has the notes for chip
integration, and `doc/protocol_models.rst` describes the protocol models.
