Bank cell count against WAYS
============================

The bank was synthesized by the flow (Yosys with the project's synthesis
script, ASAP7 LVT, RVT and SLVT at the slow corner, clock gating on) at each
even WAYS that the floorplan can hold in pairs. The RTL was the one of
bank-place-2 with the MBIST select register. The counts include flops, clock
gates and the macros, before scan, buffering and repair.

.. list-table::
   :header-rows: 1

   * - WAYS
     - Macros per bank
     - Synthesized cells
     - Distance from 24,000
   * - 8
     - 4
     - 15,550
     - 8,450
   * - 10
     - 5
     - 20,313
     - 3,687
   * - 12
     - 6
     - 26,086
     - 2,086

WAYS 12 comes nearest to the planned 24,000 cells per bank. It is not yet set:
the design still builds at WAYS 8. Moving to 12 gives six macros per bank and
26 in the slice, so the bank floorplan needs a second macro arrangement (three
facing pairs do not fit the width of a 1.6:1 outline at 54%), and the MBIST
status register, the top's macro order and the testbench must follow. That
move is the next change of the bank. At WAYS 8 the placed counts (without taps
and macros) were within 1% of the synthesized ones (bank-place-1,
bank-place-2), so the ranking holds for placed cells.

Command (one run for each WAYS, in its own folder)::

    make -C $FLOW_HOME DESIGN_CONFIG=flow/filter_bank/config.mk \
        WORK_HOME=build/waysN VERILOG_TOP_PARAMS="WAYS N" synth
