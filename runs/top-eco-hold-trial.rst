Route ECO with 20 ps of hold margin in its second pass (rejected)
=================================================================

On top-route-12, hold at FF passes by 3.9 ps for the top alone and by 1.6 ps
in flat timing, on paths from the banks' result registers into the result
stage, while the route ECO's second pass ended at +8.4 ps by its own timing
with a hold margin of 10 ps. This trial asked whether a larger margin in the
second pass buys hold margin at the top without costing setup.

It ran ``make top-final FLOW_THREADS=12`` in a copy of top-route-12's build
folder, with the committed flow except that ``route_eco.tcl`` used a hold
margin of 20 ps in the pass on extracted wires (10 ps in the first pass, as
committed). The stage stamps removed the results from the route ECO on, so
both passes ran again from the filled route.

.. list-table::
   :header-rows: 1

   * - Figure (the ECO's own timing)
     - top-route-12
     - This trial
   * - First pass: setup / hold / slew violations
     - +1.5 ps / -2.5 ps / 3
     - +1.5 ps / -2.5 ps / 3 (the same)
   * - Second pass: endpoints under the hold margin
     - 38 (10 ps)
     - 927 (20 ps)
   * - Second pass: hold buffers inserted
     - 57
     - 1,110
   * - Second pass: new or resized cells / nets routed again
     - 76 / 157
     - 1,129 / 2,230
   * - After the second pass: setup / hold
     - +10.9 ps / +8.4 ps
     - -18.4 ps / +7.8 ps

The second pass inserted 1,110 hold buffers, and after their routes the
worst setup slack fell to -18.4 ps, while the worst hold slack did not rise
(+7.8 ps). The run was stopped after the second pass's extraction, before
fill, stream-out and sign-off. The worst setup paths of the trial were not
read: a timing session of its database set up apart from the ECO gave
figures that do not match the ECO's own and is not used here.

Decision: the hold margin stays 10 ps in both passes, and top-route-12 stays
the recorded layout. A wider margin on the whole design trades setup for
hold; a margin on the paths between the banks and the result stage alone was
not tried.
