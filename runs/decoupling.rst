.. ==========================================================================
.. decoupling.rst : decap cells and the block's switching charge
.. ==========================================================================

======================================
Decoupling and Switching Current
======================================

1. Runs
=======

Releases 1.0 to 1.2 placed plain filler only, and the integration notes said
that the kit's decap cells break rule M1.b beside some cells. No run record
showed that marker. This record first places the platform's decap fill on the
routed layout of release 1.2 and checks it, then adds a decap stage to the
flow, and measures the switching charge that the decap must hold. The RTL,
outline, macro places, pins, power grid and clock structure are those of
release 1.2. The following table gives the runs.

========================  ===========  ======================================================  =====================
Run                       Commit       Build                                                   Result
========================  ===========  ======================================================  =====================
``release_1_2_rebuild``   c4ebbae      ``make finish`` from a clean checkout on an empty       routed database of
                                       build folder, 8 threads (the flow of release 1.2)       release 1.2
``decap_evidence``        cf3f747      ``make decap-evidence`` on a copy of the final          0 markers
                                       database of ``release_1_2_rebuild``, 4 threads
``supply_release_1_2``    26352dc      ``make supply-reading`` at typ and fast on the          the figures before
                                       ``workload`` and ``peak`` runs, on the same database    decap
``decap_trial``           cf3f747      the decap stage onwards on the global-routed            0 markers, first
                          (steps)      database of ``release_1_2_rebuild``, 8 threads          ECO trial stopped
``release_1_3``           889e591      ``make signoff SIGNOFF_ARGS=--record`` from a clean     SIGNOFF PASS (both
                                       checkout on an empty build folder, 8 threads;           runs), decap budget
                                       ``signoff run --release``                               failed
========================  ===========  ======================================================  =====================

2. Decap After Routing on Release 1.2
=====================================

``make decap-evidence`` copies a routed database, removes its filler and
places the platform's fill cells (``sg13g2_fill_1``, ``sg13g2_fill_2``,
``sg13g2_decap_4`` and ``sg13g2_decap_8``) with ``filler_placement``, as the
platform's fill step does after detailed routing. It streams the GDS and runs
sign-off's ``routing`` and ``drc`` groups and the extra decks, each in an
output folder of its own. On the final database of ``release_1_2_rebuild`` it
placed 80,881 ``sg13g2_decap_8``, 7,360 ``sg13g2_decap_4``, 9,806
``sg13g2_fill_1`` and 9,245 ``sg13g2_fill_2``.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 835 s
   PASS  drc          3 of 3 items passed, 951 s
      deck pass ran 590 KLayout rules
   PASS  drc          3 of 3 items passed, 1073 s        (extra decks)
      deck pass ran 862 KLayout rules

No marker was found, by the router's checker, the main decks or the extra
decks, so no cell, neighbour, wire, via or pin could be named. The statement
of the integration notes does not hold for this layout, and it has been
corrected there (section 4.2). It was not traced to any run of this project.
The first stream of this target used a KLayout technology file made for
another folder, so the GDS lost its LEF views, and the drc check found
486,117 shapes of the database missing from it and 147,524 cells out of place
before any rule. The target now makes its own technology file
(``flow/backend.mk``), and the figures above are from the second stream.

3. The Decap Stage
==================

The decap stage (``flow/decap.tcl``) runs between global and detailed routing,
so that the router sees the decap cells' Metal1 shapes. It finds the gaps in
each row from the placed instances, and fills every gap of four sites or more
with ``sg13g2_decap_8`` (seven sites) and then one ``sg13g2_decap_4``. The
partial placement blockages at the four channel mouths are removed first,
because the placement check counted 2,486 decap cells inside them as out of
their rows in the first trial, and they serve only the global placer. Each
gap is counted under the switching class of the cells beside it: the clock
tree's drivers, the capture registers of the SRAM outputs, and the
crossbar, the multipliers and the adder tree, each found as its registers
and the logic in their data fan-in. On the global-routed database of
``release_1_2_rebuild`` the stage printed:

.. code-block:: text

   class         decap_8  decap_4
   clock            9327      494
   capture          1047       73
   crossbar         6393      271
   multiplier      32861     4413
   adder_tree       1625      290
   other           32250     1816
   total           83503     7357
   free sites 642149, in decap 613949 (95.6 %), in gaps under four sites 10660

Detailed routing of ``decap_trial`` ended with 0 router markers in 1,366 s,
against 656 s without decap in ``release_1_2_rebuild``.

The ECO must be free to take decap sites for its buffers and larger cells.
The first trial removed only the decap cells within a cell's width of each new
or changed cell, and legalization failed:

.. code-block:: text

   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   [INFO DPL-0034] Detailed placement failed on the following 41 instances:
   [ERROR DPL-0036] Detailed placement failed.

The 41 were hold buffers beside the SRAM address pins. The ECO now lifts
every decap cell before legalization and puts back each one that no
legalized cell overlaps, where it stood when the router saw it. In
``decap_trial`` the three rounds took 262, 23 and 1 decap cells, and the
finish filled the sites left free with 39 ``sg13g2_decap_8`` and 80
``sg13g2_decap_4`` after routing, as the evidence of section 2 allows. No
site is kept out of the decap, because no marker names one.

Run ``release_1_3`` repeated ``decap_trial`` exactly: its final DEF is the
same file. Its finish printed:

.. code-block:: text

   sg13g2_decap_4_after_routing           80
   sg13g2_decap_4_before_routing        7332
   sg13g2_decap_8_after_routing           39
   sg13g2_decap_8_before_routing       83242
   plain_fill_sites                    28314
   decap_share_pct                      95.6
   plain_fill_runs_of_four_sites           0

The block holds 83,281 ``sg13g2_decap_8`` and 7,412 ``sg13g2_decap_4``,
612,615 sites of decap, and no run of plain filler is four sites wide. Their
capacitance is 3.087 nF at typ_1p20V_25C and 3.209 nF at fast_1p32V_m40C
(Combiner Specification, section 11.4). The picture shows the decap and
filler cells of the final database by their Metal1 shapes, with the standard
cells hidden: grey is decap, and the dark specks are the standard cells
between them. The channels and the edges of the spine hold the most decap,
and the multipliers and the adder tree in the middle of the spine the least.

.. image:: layout_decap_release_1_3.png

4. Switching Charge and the Droop Budget
========================================

``make decap-budget`` divides the core into squares of 100.8 um, one
TopMetal1 pitch, starting at the first ``VDD`` strap, and gives each square
the charge that its standard cells draw in one core cycle and the decap in
it (Combiner Specification, section 11.4). The readings of section 5 give the
power of each instance. The following table gives the results of run
``release_1_3``. Release 1.2 held no decap, so every one of its 209 squares
with charge failed at every reading.

===============================  ==========  ==========  ===========  ===========  ================  ==========
Reading (traffic window)         Cells, pC   Decap, nF   Core, mV     Budget, mV   Squares over      Worst, mV
                                 per cycle                                         budget            with decap
===============================  ==========  ==========  ===========  ===========  ================  ==========
typ_1p20V_25C, ``workload``      478.5       3.087       155.0        60           152 of 235        1,894
typ_1p20V_25C, ``peak``          488.2       3.087       158.2        60           152 of 235        1,904
fast_1p32V_m40C, ``workload``    534.3       3.209       166.5        66           152 of 235        1,994
fast_1p32V_m40C, ``peak``        545.0       3.209       169.9        66           152 of 235        1,989
===============================  ==========  ==========  ===========  ===========  ================  ==========

The core column is the whole cells' charge over all the decap, which no
square can be below. It is 2.6 times the budget, so no placement of the
decap can meet the budget. Meeting it over the core as a whole would take
8.0 nF at typical and 8.3 nF at fast, 2.6 times the capacitance of every
free site filled with decap. Two squares between schedule macros 0 and 1
(columns 12 and 13 of row 12) hold 50 and 69 cells and no gap of four sites,
so their estimate is infinite, and the worst squares with decap lie in the
bank channels and at the west edge of the spine, where the free sites are
few. The estimate counts neither the cells' own capacitance nor the current
that the grid and the chip deliver during the cycle, and a worst square of
about 1.9 V on a 1.2 V supply shows how far it overstates a real droop. The
flow has no dynamic drop analysis, so the real droop is not known. The miss
is listed in ``signoff/pending`` (``decap_droop``), and the integration
notes, section 4.4 and item O2, give the chip its figures.

Each SRAM is listed with its charge and the decap whose centre lies within
one square of its supply pins. At fast on the peak case each bank draws
55.7 pC a cycle with 156 to 373 pF of decap within reach (150 to 358 mV),
and each schedule macro 44.2 to 44.4 pC with 120 to 202 pF (219 to 368 mV).
The SRAMs' own decoupling is not known.

``make decap-budget-bad`` passed in run ``release_1_3``: the check passed
with decap planted in every square, and failed on square (12, 4) alone
without it, on a cut placement line and on a missing reading. The review then showed that the target could not see a droop figure that is
wrong by a factor of 1,000, and two squares worked by hand (63.0 and 57.0 mV
against 62 and 64 mV) were added to it in commit 5dd2ac2, after the build of
``release_1_3`` had started. Those two runs of the check pass and fail as they
must on this commit. The review is in the Design Review, section 10.

5. Supply Readings
==================

``make supply-reading`` runs sign-off's power and ir checks from a copy of
the configuration with a ``[power]`` table for the corner and the bench run,
over the traffic window (the last 3,531 cycles of the run, from the bench's
``sustained_from_ns``). Sign-off's own reading covers the whole run of the
sustained workload, of which 31,284 of 34,816 cycles load the table with the
output disabled. The following table gives the readings of run
``supply_release_1_2`` on the routed database of ``release_1_2_rebuild``
and of run ``release_1_3``.

=======================================  ==================  ==================  ==================  ==================
Reading                                  Power, mW           Leakage, mW         Drop ``VDD``, mV    Drop ``VSS``, mV
                                         1.2 / 1.3           1.2 / 1.3           1.2 / 1.3           1.2 / 1.3
=======================================  ==================  ==================  ==================  ==================
typ_1p20V_25C, ``workload``, whole run   53.74 / 53.80       0.011 / 0.080       0.88 / 1.03         1.15 / 0.67
typ_1p20V_25C, ``workload``              132.34 / 132.40     0.011 / 0.080       0.99 / 1.64         1.14 / 1.17
typ_1p20V_25C, ``peak``                  133.87 / 133.93     0.011 / 0.080       0.99 / 1.64         1.16 / 1.17
fast_1p32V_m40C, ``workload``            165.81 / 166.06     0.025 / 0.280       1.11 / 1.84         1.22 / 1.31
fast_1p32V_m40C, ``peak``                167.67 / 167.91     0.025 / 0.280       1.11 / 1.83         1.30 / 1.32
=======================================  ==================  ==================  ==================  ==================

The decap cells add 0.069 mW of leakage at typical and 0.255 mW at fast,
which is all of the change in power. The fast corner on the peak case draws
the most, 127.2 mA, and its worst drop is 1.83 mV (0.14 %) on ``VDD``,
within the 3 % limit. The ``peak`` case adds only 1.2 % to the workload's
power, because the clock trees and the SRAMs, about 65 % of it, do not follow
the data, and its samples toggle as the workload's do.

The ``VDD`` drop rose by 0.15 mV on the whole run and by 0.65 to 0.73 mV in
the traffic window. Sign-off's voltage file of the whole run shows where.
Along the rail at y 1,250.8 um the drop steps from 0.15 mV to
1.00 mV at x 1,054.8 um, beside ``decap_86608``, stays flat to x 1,127 um
and steps back to 0.37 mV, where release 1.2 read a smooth 0.19 to 0.32 mV.
The decap cells' Metal1 supply pins join the rails, and the solver's node
model along such a stretch was not traced further. The current-density check
gave the same worst ratios as release 1.2: 0.408 on sign-off's whole-run
reading and 0.787 at fast on the peak case, both on a bank's Metal4 supply
pin, which the check takes at the LEF's minimum width.

6. Release 1.3
==============

Run ``release_1_3`` built commit 889e591 from a clean checkout on an empty
build folder with ``make signoff SIGNOFF_ARGS=--record`` at 8 threads. Its
sign-off run gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 494 s
   PASS  lvs          11 of 11 items passed, 514 s
   PASS  routing      6 of 6 items passed, 674 s
   SIGNOFF PASS combiner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   VIEW CHECK PASS: no optimistic difference over 20 ps, 0 pessimistic ones within their stated bounds
   LEF GDS CHECK PASS: 0 differences
   FAILED: decap-budget typ_1p20V_25C:workload

Every own check passed but the decap budget at each of its four readings, so
``make signoff`` ended with an error. LVS compared 150,139 instances, the
decap cells among them, and the LVS netlist of the hand-off keeps them. The
kit's extra DRC decks (``make extra-decks``) ran 862 rules on its GDS in
1,191 s and found no marker. ``signoff run signoff/combiner.toml --release``,
in an output folder of its own, on the same build with the recorded figures
and the pending list of this landing, gave ``SIGNOFF PASS combiner: 29 passed``, the record item included.

The following table gives the figures of the release goals for release 1.2
and release 1.3. Sign-off figures are from the ``--release`` run of release
1.2 and the ``make signoff`` run of release 1.3.

==========================================================  =====================  =====================  ======================
Figure                                                      ``release_1_2_final``  ``release_1_3``        Goal
==========================================================  =====================  =====================  ======================
Decap cells (``sg13g2_decap_8``, ``sg13g2_decap_4``)        0, 0                   83,281, 7,412          every gap of four
                                                                                                          sites
Decap capacitance at typical                                0                      3.087 nF
Free sites holding decap                                    0                      95.6 %                 all but kept-out
Sites kept out of the decap                                 none                   none                   each with its marker
Droop estimate over the core, typical and fast, traffic     no decap               155.0 and 169.9 mV     60 and 66 mV, every
                                                                                                          square
Squares over the droop budget                               209 of 209             152 of 235             0
DRC markers, main decks                                     0                      0                      0
DRC markers, extra decks (862 rules)                        0                      0                      0
Router markers                                              0                      0                      0
LVS                                                         clean                  clean, decap included  clean
Setup at slow, maximum RC                                   +0.163 ns              +0.159 ns              +0.15 ns
Hold at slow                                                +0.261 ns              +0.262 ns              +0.10 ns
Hold at fast                                                +0.081 ns              +0.080 ns              +0.07 ns
``core_clk`` port skew at slow                              0.149 ns               0.149 ns               0.35 ns
``ring_clk`` port skew at slow                              0.062 ns               0.058 ns               no worse
Register clock slew at typical, worst                       75.0 ps                75.0 ps                none at 135 ps
Clock nets across a macro (clock report)                    0 of 1,855             0 of 1,855             0
Static IR drop, worst rail, whole run at typical            1.15 mV (0.10 %)       1.03 mV (0.09 %)       36 mV (3 %)
Static IR drop, worst rail, fast on ``peak``                1.30 mV (0.10 %)       1.83 mV (0.14 %)       39.6 mV (3 %)
Current density, worst ratio, fast on ``peak``              0.787                  0.787                  1
Power, whole run at typical                                 53.74 mW               53.80 mW
Leakage at typical and fast                                 0.011 and 0.025 mW     0.080 and 0.280 mW
View check, largest difference                              2 ps                   2 ps                   20 ps
Sign-off verdict, ``make signoff``                          SIGNOFF PASS           SIGNOFF PASS,          SIGNOFF PASS
                                                                                   decap budget failed
Sign-off verdict, ``--release``                             SIGNOFF PASS           SIGNOFF PASS           SIGNOFF PASS
==========================================================  =====================  =====================  ======================

The release 1.2 figures at fast on ``peak`` are those of run
``supply_release_1_2``. Setup is 4 ps thinner than in release 1.2 on the
same worst path, ``u_fifo.read_gray[2]`` to ``u_fifo.head_data[43]``. On the
flow's extraction at maximum RC the launch clock reaches the path 3.0 ps
later (1.899 against 1.896 ns) and ``fanout3792`` takes 5.2 ps longer (0.628
against 0.623 ns), from wires that detailed routing laid beside the decap
cells. Hold at fast is 1 ps thinner. The ``VDD`` drop at fast on the peak case
is 0.72 mV higher (section 5). Every other margin is as good as in release
1.2 or better.

7. Not Checked
==============

The figures of this record come from sign-off, the flow's own reports, the
project's checks and the supply readings of the runs named. The droop is an
estimate from one cycle's charge, and no dynamic drop analysis was run. The
kit's density rules were run outside sign-off on the GDS of ``decap_trial``
(the same DEF as ``release_1_3``) and of ``release_1_2_rebuild``: both fail on
Metal2 to Metal5, TopMetal1 and TopMetal2, since the block carries no metal
fill, and with decap the Activ and Metal1 rules pass, which failed before.
No slow-corner supply reading was made. The SRAMs' own decoupling is not
known. The decap capacitance counts the gate oxide of the kit's netlist and
leaves out the well junctions. The cause of the steps in sign-off's ``VDD``
voltages along the rails beside decap cells was not traced. Design review
items D7 and D8 are not fixed in release 1.3 (Design Review, section 10).
