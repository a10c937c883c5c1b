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

5. Routed Database of the Current RTL
=====================================

Run ``route_channel`` went on through detailed routing (1,798 s on 8 threads,
with one antenna round, 0 router markers), the ECO round and finish. The
flow's own figures after the ECO were setup +0.042 ns, hold +0.117 ns at the
slow corner and +0.051 ns at the fast corner, 39,311 cells and 52.0 %
utilization. A full sign-off run (``signoff run signoff/combiner.toml -j 8``)
was then made on ``build/flow/final.odb`` and ``final.gds``.

The following checks passed: lock, design, size, bench, coverage, mutants,
structure, crossings, placement, equiv, rtl, gatesim, parasitics, antenna,
corners, grid, macros, routing, power, constrained, exceptions, sdc and lvs. Each
also reported a stale pending row, which made it read FAIL in that run; the
pending list now holds only the items that failed.

The checks below failed on their figures:

.. code-block:: text

   OPEN  slack   setup/func/slow_1p08V_125C: -0.36386 ns, u_bank1.bypass_hit to
                 g_term[4].u_multiplier.sample_i[2]; 8 of 8404 endpoints miss, by 1.206 ns in all
   OPEN  clocks  port_skew/func/slow_1p08V_125C/core_clk: 0.84813 ns (at most 0.5),
                 24 of 171 port registers over
                 slew/func/typ_1p20V_25C: 340.17 ps (at most 150), 129 of 3971 pins over
   OPEN  electrical  slew at u_schedule.u_ram1.u_macro/A_DIN[9] 1.073 ns (at most 0.5952);
                 capacitance at fanout buffers up to 338 fF (at most 300) and at
                 u_schedule.u_ram0.u_macro/A_DOUT[13] 78.27 fF (at most 64)

Hold passed in both modes at both corners. The setup misses are all on the
crossbar stage, from the bank capture registers across the spine to the
operand registers in the datapath band, which the flow timed as met at
nominal RC and sign-off times at maximum RC.

A separate run of the groups power and ir on the same database measured
53.5 mW and a static drop of 10.06 % on VDD (121 mV, near x = 17 um,
y = 662 um, at the west end of a rail) and 2.98 % on VSS, against 3 %. The
project's current density check (``scripts/check_current_density.py``) on
that run failed, worst on a VDD Metal1 rail. Each covered rail is fed by one
via array (section 2), which explains a drop concentrated at a rail's end.

The bank path report (``make bank_report``) on this database gave the
following figures at slow_1p08V_125C.

=======  ============  =================  ===================  ==========  =============
Bank     Pin net (um)  Capture out (um)   Net to operand (um)  Read (ns)   Crossbar (ns)
=======  ============  =================  ===================  ==========  =============
u_bank0  55.6          190.7              1446.2               0.985       1.812
u_bank1  61.5          161.9              1214.0               1.349       0.208
u_bank2  60.1          949.0              1008.1               1.207       1.723
u_bank3  66.7          133.0              1008.1               1.152       2.320
u_bank4  53.9          179.5              1203.1               1.332       0.997
=======  ============  =================  ===================  ==========  =============

The report times at the flow's nominal extraction, so its crossbar slacks are
more optimistic than sign-off's -0.364 ns.

The project's clock report (``make clock_report``) gave, for ``core_clk`` at
the slow corner, register arrivals of 1.623 to 2.802 ns (mean 2.029 ns,
spread 1.180 ns, 0.637 ns among ungated registers) and SRAM clock pins at
1.954 to 2.327 ns, between 0.076 ns before and 0.298 ns after the register
mean. The scan shift simulation through all eight chains and the four-state
simulation passed on the routed netlist, and each failed on its planted fault
(``make scan_shift four_state scan_shift-bad four_state-bad``).

6. Next
=======

The grid must feed the rails under the Metal5 straps at many points without
blocking the vertical tracks, for example one short via array at every
TopMetal1 crossing. The crossbar routes need repair at maximum RC, and the
SRAM pins and fanout buffers their slew and capacitance repair. The clock
tree needs tighter skew at the port registers and sharper edges.
