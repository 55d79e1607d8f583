Hand-off package of the recorded top
====================================

This run built the package for chip integration from the layout of
top-route-13 with ``make handoff`` at commit ad815c1. The build folder's top
results had been removed, so they were made again first: ``make top-final``
at 12 threads in a copy of top-route-12's build folder, as top-route-13 was
made. The stage stamps kept synthesis to the filled route and reran both
passes of the route ECO, fill, stream-out and views (about 85 minutes). The
second pass again gave 294 registers 10 ps more hold, with 236 new or resized
cells and 474 nets routed again. The final netlist and DEF are byte for byte
those that the sign-off run of top-route-13 exported, so the route ECO repeats
exactly at this thread count and the sign-off of top-route-13 stands for this
layout.

Package
-------

``build/handoff/`` holds 26 files (370 MB), and ``MANIFEST.txt`` lists each
with its size, SHA-256 digest and source.

.. list-table::
   :header-rows: 1

   * - Folder
     - Content
   * - ``gds``, ``lef``
     - layout with the banks merged, abstract of the top
   * - ``lib``
     - timing views of the top at SS, TT and FF
   * - ``netlist``
     - final netlists of the top and the bank
   * - ``spef``
     - one extraction of each level, which sign-off uses for all three
       corners (its corner files are equal)
   * - ``sdc``
     - one file per mode, with the port budgets resolved to register clock
       pins of the final netlist
   * - ``test``
     - the 16 scan chains (947 to 949 flops) with their order and parity
   * - ``ir``
     - static drop of each level on both rails, at the workload and in MBIST,
       and the measured figures of top-route-13
   * - ``doc``
     - interface specification and integration notes

The constraints in ``constraints/`` compute their port budgets with the
sign-off command's mean-arrival helper, which an integrator may not have.
Each mode's file is therefore written out again by OpenSTA on the final
netlist, and the top is timed at SS with the bank's slow view and the
sign-off extraction, once with each file. Both give the same worst slack::

   handoff: resolved the func constraints: setup +11.75 ps, hold +29.39 ps at SS, the same from both files
   handoff: resolved the shift constraints: setup +289.09 ps, hold +26.18 ps at SS, the same from both files
   handoff: resolved the capture constraints: setup +11.75 ps, hold +29.39 ps at SS, the same from both files
   handoff: resolved the mbist constraints: setup +11.75 ps, hold +29.39 ps at SS, the same from both files
   handoff: PASS, 26 files in build/handoff, listed in MANIFEST.txt

Setup and hold in func match the sign-off report of top-route-13 (+11.8 ps
and +29.4 ps at SS). Shift hold reads +26.2 ps in this session, as in flat
timing, against +29.4 ps in sign-off, which this comparison does not explain.
A resolved func file with ``home_ready``'s budget raised from 680 to 800 ps,
read back in the same way, gave setup -92.87 ps, so the comparison sees such a
change. ``make handoff-bad`` refuses a package without the chain tables, as it
must.

Not checked
-----------

The resolved files were compared by worst slack only, not path by path. The
package's figures table was written before the figures script cited the
requirements by section name, and keeps the section numbers. The GDS was not
compared with the GDS of top-route-13, which this build folder no longer held.
