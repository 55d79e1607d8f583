Top routed with repair after global routing, chains led by the banks
====================================================================

The bank and the top were built again from an empty build folder with
``make top-final`` at 8 threads, from commit 3ea3314, and the top was signed
off with ``make signoff-top``. Two changes separate this run from
top-route-2.

* Each top chain now starts with its bank's chain and ends with the top
  segment. The banks' scan inputs stay on the scan input ports, as in the
  synthesized netlist, and each bank chain enters its top segment through a
  gate with ``scan_en``.
* The global route stage repairs slew, load, setup and hold on the routed
  wires, as trial J of top-route-2 proposed.

The bank was rebuilt from the same sources and signed off again
(``make signoff-bank``): SIGNOFF PASS, setup +39.7 ps and hold +12.5 ps, the
figures of bank-route-3.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - top-route-2
     - top-route-3
   * - Placed cells (top only), SLVT share
     - 54,039, 8.8%
     - 54,557, 8.7%
   * - Placed setup WNS / TNS (SS, ideal clocks)
     - -7.9 ps / -0.16 ns
     - -23.3 ps / -0.20 ns
   * - Hold buffers after the tree
     - 4,343
     - 5,081
   * - Global route overflow, wire
     - 0, 886.5 mm
     - 0 after 13 extra rounds, 915.5 mm
   * - Repair after global routing
     - none
     - 348 buffers on 199 nets for slew and load, 491 setup endpoints to
       +0.1 ps (estimate), 103 hold buffers in 55 minutes
   * - Detailed route
     - 0 violations in 44 minutes
     - 0 violations after the 5th pass, 57 minutes (38,501 after the first)

The worst placed path runs from ``home_ready`` to the completion queue's
stored entries (-23.3 ps). The 16 top segments hold 608 or 609 flops each,
with 17 lockup latches, and the floorplan check passes.

The flow's estimate after its repair, +0.1 ps, is far from what extraction
gives. The extracted wires of the same database, timed with the flow's own
constraints, gave -259.8 ps and a TNS of -15.3 ns (trial K below), and the
sign-off run -296 ps. The estimate's layer resistances and capacitances need
to be brought to the extraction's before the flow's repair can close the top.

Sign-off
--------

``signoff run signoff/snoop_filter.toml -j 8 --record`` ended SIGNOFF FAIL,
with 19 checks passed, equiv, rtl, structure and exceptions failed, and size,
IR, slack, clocks, electrical and goals open::

   FAIL  structure  fail drivers: 16 nets with drivers that can fight ...: scan_out[0], ...
   FAIL  equiv      fail pending/*: nothing fails under the pending row snoop_filter:equiv: remove the row
   FAIL  rtl        fail pending/*: nothing fails under the pending row snoop_filter:rtl: remove the row
   FAIL  exceptions fail reasons: 1 of 50 exceptions have no reason ...: set_false_path at constraints/snoop_filter_shift.sdc:92

* Equivalence with the synthesized netlist and the comparison with the RTL
  now pass. They failed only because their pending rows were still listed,
  and the rows are removed.
* Structure: the bank chains' outputs stayed on nets named after the
  ``scan_out`` ports when the stitch moved the ports to the chain ends, and the
  written netlist joins a net to the port of the same name. The stitch now
  renames such a net. That change came after this layout, which keeps the
  miss.
* Exceptions: the shift constraints were edited while this run was in
  progress (see below), and the run reports a line that held the resets' hold
  exception before the edit. That exception has its reason four lines above
  it, as in the other modes, whose identical lines passed. The constraints are
  back as the run began, and the early sign-off run of the CI build, which
  judges exceptions, passes on them.
* Slack at SS: setup -296 ps from ``req_payload[191]`` into the ingress
  request registers (391 of 20,421 endpoints, TNS -16.7 ns), output setup
  -195 ps at ``snp_payload[60]``. Hold -9 ps at FF (3 endpoints, staging).
  Hold in shift -311 ps at SS, 18 endpoints, all functional crossings from
  the ring clock's frame registers to core-clock registers at their D pins.
  The scan outputs no longer miss in the functional modes.
* Electrical: 276 pins over the 0.32 ns slew limit at SS (worst 0.891 ns),
  1 pin over the load limit (57.6 fF against 46.1 fF).
* Clocks: the TAP clock's slew reaches 166.2 ps at TT at 31 pins, against 60.
  The tree builder spread the TAP clock's 68 register sinks over 267 um, with
  an average sink wire of 160 um and no leaf buffers. The core clock's port
  registers sit up to 73 ps from the mean arrival at SS (227 of 1,245 over
  62.5 ps), at the completion queue's payload registers.
* IR: 5.50% on VDD at the staging register file and 3.48% on VSS at bank 0.
* Size: 48,429 logic cells against 48,000. Goals: 498 lookups per bank per
  1,000 cycles against 500.

Power came out at 156.3 mW and the mutants at 27 of 30 and 15 of 20.

Hold in shift
-------------

In shift the core and ring clocks are timed as one, and the ring tree's
latency is about 250 ps below the core tree's. The 18 misses are functional
crossings into core registers whose D pins capture nothing in shift, because
every scan flop takes its scan input then. A false path on the hold check
from one clock through the flops' D pins to the other was tried in the shift
constraints, and the early sign-off run rejected it::

   fail paths: 2 of 52 exceptions match no path in any mode: set_false_path at constraints/snoop_filter_shift.sdc:35, ...

The timer does not take an endpoint's D pin as a point to pass through, so
the exception must name the endpoints instead, or the flow must give these
crossings hold buffers. It was withdrawn, and the misses stay open. The
constraints were edited while the sign-off run above was in progress, which
is why that run reports its exceptions check against a line that moved.

Trial K: repair on the extracted top
------------------------------------

``flow/common/route_eco.tcl`` repairs the routed database on its extracted
wires and routes the changed nets again. It was run on a copy of this run's
filled route, at 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After repair (extracted wires, before rerouting)
   * - Setup WNS / TNS (flow constraints, SS)
     - -259.8 ps / -15.3 ns
     - -24.6 ps, one endpoint (``home_payload[9]``)
   * - Slew and load violations found
     - 302 and 7
     - repaired by 216 buffers and 38 resized cells
   * - Hold
     - -12.4 ps
     - 18 hold buffers
   * - Long clock wires split
     -
     - 64 buffers on 39 nets

It changed 643 cells and took the wires off 1,403 nets. Its detailed route
then reported 1.55 million violations at 40% of its first pass, and the trial
was stopped. The likely cause is that the script calls ``detailed_route``
without the options that the flow's own stage passes, and that the
incremental global route gave guides to every net, not only the changed ones.
It was not found before the end of this run, so the ECO stage is in the flow
but not yet part of ``top-final``, and no figure of the routed ECO exists.

Gate-level runs and what was not checked
----------------------------------------

The project's own gate-level runs were started on this layout after the
sign-off run:

* ``make mbist-gate``: PASS. MBIST through the TAP read all 18 macros as
  expected, and the run with a planted macro fault failed as it must.
* ``make scan-flush``: stopped. The scan trace read the bank chains (4 chains,
  1,406 flops) and then refused the top netlist on the same two-driver nets
  that the structure check found (``net scan_out[3] has two drivers``).
* ``make reset-x``: stopped for the same reason, when Icarus compiled the top
  netlist.

Flat timing across the hierarchy and the measured-figures script were not
run.
