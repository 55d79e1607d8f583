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

The picture shows the routed top of top-route-13, built before the repairs
described below: the four banks in blue, the two register files low in the
spine near its ends, scan flops in orange.

## Targets and results

The RTL was changed after the freeze to mend faults found at the ports and
against the requirements: one MBIST_START started MBIST twice, a ring access
answered across a core reset returned the value from before it,
`ring_out_valid` stayed high into a ring reset, parked reads and waiting
ingress registers were served out of turn, reads and evictions shared one
round-robin pointer, a pairing walk took every bank slot, a victim's
BACK_INVAL left after later snoops of its channel, an ECC injection was lost
to the bank's next lookup of its set, the bank's lookup assertion failed on a
legal read, and the scan chains entered the banks without a lockup latch. Each
behavioural repair has a testbench case that fails on the RTL before it
(bench-4), and the scan trace now requires the entry latch and was seen to
fail without it (top-place-4).

The bank was laid out again from its repaired RTL (bank-route-4) and ends
SIGNOFF PASS in every mode. The top has not yet been laid out from the
repaired RTL. Its layout of top-route-13 and the layout figures marked
"before the repairs" below were built from the RTL of commit 8cb18cd and do
not hold for the current RTL, so the top's sign-off on the current RTL is
still to run. The repaired top synthesized to 47,915 logic cells in
top-place-4 (commit 717ddba) and to 47,400 in the CI build of commit 36db696,
whose staging change is small, so the synthesis alone moves the count by
several hundred cells.

The arbiter's repair costs throughput. With all ten requesters served in
turn, as the specification requires, the workload figure is 488 lookups per
bank per 1,000 cycles against 498 before the repairs, which served waiting
ingress registers first at the cost of starving the others. The pending goals
row gives the figures.

The mutants row is a `tool:` row. Three of the seven control survivors only
change a clock gate's enable, which the mutant check replaces when its proof
shows no output change, but these proofs end without a result under their
20 s CPU limit, which the configuration's patience does not raise. `make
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
run record. Commit 8cb18cd forms the completion queue's next count and
pointers ahead of `home_ready` for the placed timing, and `make equiv-queue`
proves the queue equal to its form at the freeze. The repairs above follow
from the failing cases of bench-4 and are listed there with their commits.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells per bank | about 24,000 | 15,468 synthesized at WAYS 8 (26,086 synthesized at 12) | bank-route-4, bank-synthesis-ways |
| Cells in the top | about 16,000 (32,000 locked, 48,000 allowed) | 47,915 logic cells synthesized (47,400 in the CI build of commit 36db696); before the repairs 47,894, and 76,256 after the route ECO | top-place-4, top-route-13 |
| Lookups per bank per 1,000 cycles | at least 500 | 488 (498 before the repairs) | bench-4 |
| Request to snoop port | at most 14 cycles | 13 | bench-4 |
| Pairing change per bank | at most 600 cycles | 554 | bench-4 |
| Bank setup / hold slack, every mode | 0 or better | +92.7 ps / +11.6 ps | bank-route-4 |
| Top setup / hold slack, every mode | 0 or better | before the repairs: +11.8 ps / +7.8 ps (flat across the hierarchy: +4.6 ps / +3.4 ps) | top-route-13 |
| Top placed setup WNS | -62 ps or better | +6.8 ps (ideal clocks; +5.5 ps before the repairs) | top-place-4 |
| SLVT share of cells | at most 28% | before the repairs: 12.1% bank, 7.4% top, 9.6% slice | top-route-13 (bank of bank-route-3) |
| Bank outline | 1.6:1 at 54% | 1.607:1 at 53.9% | bank-route-4 |
| Channels between banks | at most 12 um | before the repairs: 8.1 um | top-route-13 |
| Scan chains | 16, balanced within 2% | before the repairs: 16 of 947 to 949 flops (bank chain and top segment) | top-route-13 |
| core_clk skew at the ports | at most 62.5 ps | bank: 51.5 ps at SS; top before the repairs: 40.2 ps at SS | bank-route-4, top-route-13 |
| Static IR drop | 0.4% bank, 2.0% top, 3% slice at 1.25 times the load | 0.22% bank; before the repairs 1.54% top and 2.20% slice | bank-route-4, top-route-13 |
| Idle power | at most 15% of full load | before the repairs: standard cells 4.8% bank, 9.7% top, 7.7% slice | top-route-13 |
| Scan wire | at most 3% of routed wire | before the repairs: 2.09% bank, 2.27% top, 2.20% slice | top-route-13 |
| Line / branch coverage | at least 90% | 99.3% / 97.8% | bench-4 |
| Mutants caught | 26 of 30 general, 14 of 20 control | top 27 and 13 (the seven control survivors trace the same ports as the RTL in all twelve runs); bank 28 and 17 | bench-4, bank-route-4 |
| Sign-off, every level and mode | SIGNOFF PASS | bank: SIGNOFF PASS; top: not run on the repaired RTL (before the repairs SIGNOFF OPEN, mutants and goals pending) | bank-route-4, top-route-13 |

`signoff/pending` lists every open item with its figure. The largest are the
control mutants, the workload throughput, and WAYS (12 comes nearest the
planned bank size but needs a second bank floorplan and 26 macros against the
18 of the requirements). Weaknesses found and not mended are listed in bench-4.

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
