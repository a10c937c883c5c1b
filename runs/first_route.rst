.. ==========================================================================
.. first_route.rst : first clock tree, routing and ECO on a scratch grid
.. ==========================================================================

======================================
First Route
======================================

1. Runs
=======

Two runs took the design past placement for the first time, with the stage
scripts ``flow/cts.tcl``, ``groute.tcl``, ``droute.tcl``, ``eco.tcl`` and
``finish.tcl``.

* ``route_scratch`` started from the placed database of run
  ``place_t5_first`` (commit 1b06447, before the multiplier split and the FIFO
  head register), in a scratch folder. Its power grid had the Metal1 to
  Metal5 via rows deleted by hand, so that database cannot be signed off. It
  reached a routed, extracted database, an ECO round, GDS and hand-off views.
* ``route_grid`` started from run ``place_head_index`` (commit 68f1748) with
  the power grid as committed. Global routing failed.

2. Global Routing on the Committed Grid
=======================================

Run ``route_grid`` stopped in global routing:

.. code-block:: text

   Total          1286618        718038           55.81%            10 / 22 / 36138
   [ERROR GRT-0116] Global routing finished with congestion.

Each Metal5 strap lies over a Metal1 rail of its own net, and the connect
between the two layers stacked Via1 to Via4 along the whole overlap: 236 via
rows up to 1,966 um long. They block every vertical Metal2 and Metal4 track
that crosses them. With the rows deleted (``route_scratch``) the overflow was
0.

Two other grids were tried on a scratch copy and failed with
``[ERROR PDN-0179] Unable to repair all channels``: the connect dropped, and
the straps moved half a row off the rails with the connect dropped. With the
straps between rails, the via stacks of the neighbouring rails to TopMetal1
have no room beside the strap. The grid now joins each covered rail to its
strap by one via array of at most eight columns
(``add_pdn_connect -max_columns 8``). Each such rail, two in every twelve, is
then fed at one point, and its drop is not measured yet.

3. Figures of ``route_scratch``
===============================

The following table gives the figures at each stage, at slow_1p08V_125C for
setup and at both corners for hold, from the flow's own estimates (the last
row from the project's extraction at nominal RC).

==========================  ====================  ================  ==================
Stage                       Setup WNS / TNS (ns)  Hold slow / fast  Other
==========================  ====================  ================  ==================
Clock tree                  +0.003 / 0            +0.060 / +0.048   38,442 cells
Global route, first pass    -2.695 / -88.5        -0.701 / -0.678   overflow 0
Global route, after repair  -0.861 / -15.6        +0.132 / +0.025   0 antenna faults
Detailed route, extracted   -1.782 / -33.0        -0.074 / -0.049   0 router markers
After the ECO               +0.002 / 0            +0.138 / +0.049   39,257 cells, 51.7 %
==========================  ====================  ================  ==================

Detailed routing took 1,330 s on 8 threads, global routing 952 s and the ECO
669 s.

A sign-off run of the groups timing, placement, routing and antenna on this
database passed placement, routing, antenna, constrained, sdc, exceptions and
corners, and failed the following:

* slack: setup -0.633 ns in mode func at the slow corner with maximum RC, 48
  endpoints, TNS -11.16 ns. The worst path runs from ``u_slot_timer.initialized``
  through the FIFO pop and the entry multiplexer into
  ``u_schedule.u_ram0`` ``A_DIN[42]``. Both were changed in the RTL after this
  placement (per-lane initialization flags, FIFO head register).
* clocks: 7 clock pins over 150 ps at the typical corner, worst 264.6 ps at
  ``u_bank3.read_sample[22]/CLK``.
* electrical: capacitance at the schedule SRAM ``A_DOUT`` pins, up to 97 fF
  against 64 fF, and one fanout buffer at 342 fF against 300 fF; slew in mode
  shift up to 2.755 ns against 2.507 ns; four nets with fanout 9 and 10,
  since the SDC sets no maximum fanout of 8.

The project's clock report on this database gave a register spread of
0.808 ns on ``core_clk`` at the slow corner (insertion 1.412 to 2.220 ns) and
0.342 ns on ``ring_clk``. The SRAM clock pins lay 0.033 ns before to 0.187 ns
after the register mean. The bank path report gave read slacks of 1.047 to
1.333 ns and bank-to-multiplier slacks of 0.513 to 1.837 ns, with the longest
net from a bank to the operand registers 1,444 um (``u_bank0``).

The scan shift simulation passed on the routed netlist and failed with chain
0 declared one register longer. The four-state simulation passed and failed
with the resets never asserted.

4. Global Routing After the Grid Fix
====================================

Run ``route_grid_fix`` repeated ``route_grid`` with the short via arrays. The
overflow fell from 36,138 to 122, all of it on the horizontal layers at the
west end of the channel below schedule macro 0, where the table read and
write buses meet the FIFO entries:

.. code-block:: text

   Metal3          382299        141200           36.93%             3 /  0 / 49
   Metal5          500400         48583            9.71%             3 /  0 / 49
   Total          1472428        303851           20.64%             6 /  2 / 122

Run ``route_channel`` widened that channel from 90.72 um to 120.96 um (32
rows, taken from the datapath band below it) and lowered the Metal3 routing
adjustment from 0.4 to 0.3. Global routing then ended with no overflow in
420 s. The following table gives its figures at the slow corner (setup) and
both corners (hold).

=========================  ====================  ================
Stage                      Setup WNS / TNS (ns)  Hold slow / fast
=========================  ====================  ================
Placement, ideal clocks    +0.028 / 0            not timed
Clock tree                 +0.004 / 0            +0.072 / +0.049
Global route, first pass   -0.764 / -41.2        -0.455 / -0.346
Global route, repaired     -0.163 / -0.287       +0.057 / +0.019
=========================  ====================  ================

5. Not Run
==========

DRC, LVS, grid, power, IR drop, equivalence and crossings were not run on a
routed database. No routed database of the current RTL exists yet.
