# Snoop filter slice

This repository holds one slice of an inclusive snoop filter for an eight-core
cluster whose cores run split or as lockstep pairs. The slice tracks every line
held in the cores' private L2 caches in four directory banks (256 sets, 8 ways,
SEC-DED protected entries in single-port SRAM macros), sends the snoops, grants
and back-invalidations that keep the L2s coherent, and reports each read's
result to the home agent. It is implemented in ASAP7 at 800 MHz (SS, 0.63 V,
100 C) as a top level `snoop_filter` with four hardened copies of one bank
partition `filter_bank`. The design is not signed off.

![Routed top level: four banks in a row over the spine](runs/images/snoop_filter_routed_14.png)

The picture shows the routed top of top-route-14: the four banks in blue,
the two register files low in the spine near its ends, scan flops in orange
and buffers in green.

## Targets and results

Both levels are laid out from the current RTL: the bank in bank-route-4 and
the top in top-route-14. Sign-off covers every mode and corner. The bank
ends SIGNOFF PASS; the top ends SIGNOFF OPEN, with 27 checks passed and only
the control mutants and the throughput goal open, both on the pending list.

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

The top of top-route-14 was built by `make top-final FLOW_THREADS=12` from a
clean top build: the flow of commit 5440c1c from synthesis through the route
ECO, and of commit 0f28704 for the final ECO (supply pins of kept cells, and
threshold swaps of the clock buffers above late port registers), fill,
stream-out and views. Every ECO script in the tree serves this layout.

The RTL was frozen at commit 12709af. An RTL change after it needs a reason
from a report, a review finding or a failing test, named in its commit and
run record (bench-4 and bench-5 list the failing cases and their commits).
`make equiv-queue` proves the completion queue equal to its form at the
freeze.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells per bank | about 24,000 | 15,468 synthesized at WAYS 8 (26,086 synthesized at 12) | bank-route-4, bank-synthesis-ways |
| Cells in the top | about 16,000 (32,000 locked, 48,000 allowed) | 47,272 logic cells synthesized, 73,211 placed after the final ECO | top-route-14 |
| Lookups per bank per 1,000 cycles | at least 500 (floor 498) | 499 at the bench's seed, 498.2 to 499.7 over seeds 1 to 40 | bench-6, top-early-limit |
| Request to snoop port | at most 14 cycles | 13 | bench-6 |
| Pairing change per bank | at most 600 cycles | 559 | bench-6 |
| Bank setup / hold slack, every mode | 0 or better | +92.7 ps / +11.6 ps | bank-route-4 |
| Top setup / hold slack, every mode | 0 or better | 0.0 ps at SS (the scan entry latches, which borrow time) / +10.6 ps at FF; flat across the hierarchy: -5.8 ps / -0.4 ps, missed | top-route-14 |
| Top placed setup WNS | -62 ps or better | +43.9 ps (ideal clocks) | top-route-14 |
| SLVT share of cells | at most 28% | 10.4% bank, 7.7% top, 9.0% slice | top-route-14 (bank of bank-route-4) |
| Bank outline | 1.6:1 at 54% | 1.607:1 at 53.9% | bank-route-4 |
| Channels between banks | at most 12 um | 8.1 um | top-route-14 |
| Scan chains | 16, balanced within 2% | 16 of 957 to 959 flops (a bank chain of 352 or 353 and a top segment of 605 or 606) | top-route-14 |
| core_clk skew at the ports | at most 62.5 ps | bank: 51.5 ps at SS; top: 49.7 ps at SS, 52.0 ps at FF | bank-route-4, top-route-14 |
| Static IR drop | 0.4% bank, 2.0% top, 3% slice at 1.25 times the load | 0.22% bank, 1.58% top, 2.24% slice | bank-route-4, top-route-14 |
| Idle power | at most 15% of full load | standard cells 4.6% bank, 11.6% top, 8.6% slice | top-route-14 |
| Scan wire | at most 3% of routed wire | 2.30% bank, 2.45% top, 2.38% slice | top-route-14 |
| Line / branch coverage | at least 90% | 99.3% / 97.9% | bench-6 |
| Mutants caught | 26 of 30 general, 14 of 20 control | top 28 and 13 (the seven control survivors trace the same ports as the RTL in all twelve runs); bank 28 and 17 | bench-6, top-route-14, bank-route-4 |
| Sign-off, every level and mode | SIGNOFF PASS | bank: SIGNOFF PASS; top: SIGNOFF OPEN (mutants and goals pending); `make flat-timing` fails 5 of 16 checks | bank-route-4, top-route-14 |

`make flat-timing`, the project's own timing of the slice flat across the
hierarchy, misses on top-route-14: setup -5.8 ps at SS in func and mbist,
from the banks' reset synchronizer in the top into bank 3's root clock gate
enable, and hold -0.4 ps at FF in func, capture and mbist, on a scan hop
inside bank 0 whose clock branches behind the bank's core_clk pin differ
more, flat, than in the bank alone. Sign-off times each level alone, the
top with the banks' timing views, and both paths pass there; the run record
gives both. Neither is mended in this layout.

`signoff/pending` lists every open item with its figure. The largest are the
flat timing, the control mutants, the workload throughput, and WAYS (12 comes nearest the
planned bank size but needs a second bank floorplan and 26 macros against the
18 of the requirements). Weaknesses found and not mended are listed in bench-4, bench-5, bench-6 and top-route-14.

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
| `make top-final` | top to GDS with the banks' layout, and its views, after the route ECO and the final ECO |
| `make top-eco` | repair of slew, load, setup (threshold swaps and sizing only) and hold on the routed top's extracted wires, with stronger drivers for slow data and clock nets, and the changed nets routed again; a second pass on the first one's extracted wires also delays early clock-gated groups of core_clk port registers and splits a slow clock net; a final step connects the supply pins of cells kept from the resizer and swaps the clock buffers above late core_clk port registers to SLVT, moving no cell and no wire |
| `make signoff` | both levels to GDS, sign-off of both, and the checks below |
| `make scan-flush`, `make mbist-gate`, `make reset-x` | gate-level scan flush of all chains, MBIST through the TAP, four-state reset run |
| `make flat-timing`, `make figures` | flat timing of both levels in every mode, and the measured figures |
| `make early` | early sign-off of both levels |
| `make handoff` | the hand-off package in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, one SDC per mode with its references resolved, scan chain tables, IR reports and documents, listed with their digests in `MANIFEST.txt` (`handoff-bad` must refuse a package without chain tables) |
| `make equiv-queue` | proof that the completion queue equals its form at the RTL freeze (`equiv-queue-bad` must fail) |

The flow's placement and routing repeat exactly only at a fixed thread count.
`FLOW_THREADS` sets it (8 by default). The recorded top (top-route-14) was
built with `make top-final FLOW_THREADS=12`, route ECO and final ECO included,
and has been built once. For the layout before it, a second such build from
the same filled route gave the same netlist and DEF (handoff-1).

Each of the project's own checks has a `-bad` target that must fail on a
planted fault. The flow reruns a stage when the content of its inputs changes
(`scripts/stage_stamp.py`), so a kept `build/` is reused safely.

Build results go to `build/`.

## Documents

`doc/specification.rst` is the specification with its floorplan and clocking,
`doc/interface.rst` specifies the ports and registers, `doc/design_review.rst`
keeps the review table, `doc/integration.rst` has the notes for chip
integration, and `doc/protocol_models.rst` describes the protocol models.
