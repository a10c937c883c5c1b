.. ==========================================================================
.. closure.rst : clean rebuild of the frozen design to sign-off
.. ==========================================================================

======================================
Closure of the Frozen Design
======================================

1. Runs
=======

The closure was made in the five runs below, each on 8 threads. The RTL is
that of RTL freeze (commit 68f1748), unchanged.

==================  ==========  ===========================================================  ==================
Run                 Commit      Build                                                        Verdict
==================  ==========  ===========================================================  ==================
``closure``         83c53ee     ``make signoff SIGNOFF_ARGS=--record`` from a clean          SIGNOFF FAIL
                                checkout on an empty build folder, 113 minutes
``closure2``        1974673     ``make signoff SIGNOFF_ARGS=--record`` on a copy of the      SIGNOFF PASS
                                build folder of ``closure``: only the ECO rounds and the
                                stages after them had changed inputs and were rebuilt
``closure_clean``   456252f     ``make signoff SIGNOFF_ARGS=--record`` from a clean          SIGNOFF PASS
                                checkout on an empty build folder, 109 minutes; the
                                machine was shut down during ``--release``
``review_fix``      21464a1     as ``closure_clean``, with the fixes of design review        SIGNOFF PASS
                                items C1 and E1 (section 8); the machine was shut down
                                during ``--release``
``release_check``   456252f     as ``closure_clean``, on another machine, 102 minutes,       SIGNOFF PASS, and
                                then ``--release`` and the extra DRC decks on the same       SIGNOFF PASS from
                                build (section 7)                                            ``--release``
==================  ==========  ===========================================================  ==================

Three changes to the back end went into ``closure``, each traced below to a
report of run ``freeze_eco2``: the SRAM clock buffers (section 2), the balance
of the gated clock trees (section 3) and the ECO's hold margin (section 4).
Run ``closure`` fixed the clock slew it was aimed at and the early port
registers, and reopened three items that section 5 traces. Commit 1522a51
changed the ECO for one of them, and ``closure2`` rebuilt from the ECO on.
Its first sign-off passed every check it reached, the clocks among them, and
failed only on the row of ``signoff/pending`` under which nothing failed any
more. That run was stopped, commit 1974673 emptied the list, and the sign-off
was run again on the same database. Run ``closure_clean`` then rebuilt commit
456252f, whose flow and RTL equal those of 1974673, from an empty folder and
reproduced the database of ``closure2`` exactly (section 7). Run
``release_check`` built the same commit once more on another machine, with
the same figures, and carried the release check. These figures are those of
release 1.0. Run ``review_fix`` tried the fixes of the two faults
that the design review of these changes found, and was not taken (section 8).

2. Clock Slew at the SRAM Clock Buffers
=======================================

Run ``freeze_eco2`` ended SIGNOFF OPEN on one item:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 151.25 ps (at most 150), u_bank2.read_sample[7]$_DFF_PN0_/CLK; 1 of 3971 pins over

The project's clock report, run on that database, named the driver:

.. code-block:: text

   core_clk   registers    2962    151.2        2        1
   u_bank2.read_sample[7]$_DFF_PN0_/CLK                       151.2  driven by clkbuf_5_3_0_core_clk_regs
   u_address.bank_address[17]$_DFF_PN0_/CLK                   141.3  driven by clkbuf_5_3_0_core_clk_regs

(The columns are the clock pins, the worst slew, the pins at 135 ps or more,
that is within 10 % of the bar, and the pins over 150 ps.) The net
``clknet_5_3_0_core_clk_regs`` is the parent of register leaves and also
drives a few registers directly. The clock tree stage had hung the bank 0
port B clock buffer on it, at the macro pin, because it took the parent of
the nearest register leaf whatever the distance of that parent's driver. The
driver stood at (547, 667) um and the buffer at (352, 163) um, so the net
gained about 700 um of wire. Ten of the thirteen SRAM clock buffers added
between 390 and 700 um of wire to their parent nets in this way.

The stage now gives each macro one buffer for its clock pins (the A and B
pins of a bank lie 30 um apart), driven by the parent of a register leaf, so
it still sits at a leaf's depth. The buffer stands beside the parent's
driver, and the long run to the macro hangs on the buffer alone. The parent
whose driver lies nearest the pins on the macro's pin side is taken, each
choice is printed with its distance in x plus y, and the stage stops with an
error when no driver lies within 650 um or a buffer ends more than 50 um from
its driver after legalization. The distance is not the route: the design
review of these changes (item C1) found that schedule macro 0's clock net
goes round schedule macro 1 for about 1,430 um, which the reach does not see. Parents are judged after the tree's buffers are
legalized, since the tree builder leaves some on a macro's edge. Two earlier
forms of the change failed in trials from the frozen placement, and the
stage's error stopped both: with one buffer for each clock pin the kit's
fanout limit left bank 1 port B no parent within reach (865.8 um), and
before legalization bank 2's nearest parents stood on its back edge. The
choices of runs ``closure`` and ``closure2``, which share the stage:

.. code-block:: text

   u_bank0.u_ram.u_macro        2 clock pins from clkbuf_5_1_0_core_clk_regs       373.7 um away
   u_bank1.u_ram.u_macro        2 clock pins from clkbuf_5_5_0_core_clk_regs       474.9 um away
   u_bank2.u_ram.u_macro        2 clock pins from clkbuf_5_0_0_core_clk_regs        99.8 um away
   u_bank3.u_ram.u_macro        2 clock pins from clkbuf_5_2_0_core_clk_regs       309.2 um away
   u_bank4.u_ram.u_macro        2 clock pins from clkbuf_5_8_0_core_clk_regs       422.0 um away
   u_schedule.u_ram0.u_macro    1 clock pins from clkbuf_5_29_0_core_clk_regs      431.3 um away
   u_schedule.u_ram1.u_macro    1 clock pins from clkbuf_5_28_0_core_clk_regs      196.4 um away
   u_schedule.u_ram2.u_macro    1 clock pins from clkbuf_5_22_0_core_clk_regs      153.5 um away

The following table compares the project's clock report of the runs (typical
corner, nominal RC). The register counts are of 2,962 ``core_clk`` and 1,009
``ring_clk`` registers.

==============================  ==================  ==================  ==================
Figure                          ``freeze_eco2``     ``closure``         ``closure2``
==============================  ==================  ==================  ==================
Worst ``core_clk`` register     151.2 ps            133.7 ps            134.2 ps
Worst ``ring_clk`` register     99.1 ps             473.5 ps            110.4 ps
Registers at 135 ps or more     2                   1                   0
Registers over 150 ps           1                   1                   0
Worst SRAM clock pin            40.8 ps             249.0 ps            218.6 ps
==============================  ==================  ==================  ==================

The register at 473.5 ps in ``closure`` is traced in section 5. The worst
SRAM clock pin is schedule macro 0's, on the route round schedule macro 1 of
item C1 of the design review. The sign-off bar on clock slew covers the
registers, and the electrical check, which holds every pin to its library's
limit, passed on that pin.

3. Port Skew
============

The sign-off bar is 0.5 ns between the clock at a port register and the mean
register arrival. Run ``freeze_eco2`` passed with 17 ps to spare:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/core_clk: 0.48335 ns (at most 0.5), u_uplink3.sample_i[5]$_DFF_PN0_/CLK at 1.477, mean 1.961

The earliest port registers were the sample registers of uplink 3, behind
their clock gate. The tree builder had hung the uplink sample gates on a
shallow branch of ``core_clk``: the uplink 3 gate was fed five buffers from
the clock pin, and its registers ten, while the free registers were fifteen
buffers deep. The builder balanced the gated trees with delay buffers ahead
of the gates, but coarsely, and the uplink 3 gate got none. The latest port
registers were the free ``sample_sof`` registers of the uplinks, at the far
ends of their leaves (2.25 to 2.37 ns at slow). Measured at the clock tree
stage with placement parasitics, the mean of the ``core_clk`` registers was
2.263 ns and the port registers spread from 1.795 ns (uplink 3, 0.468 ns
early) to 2.570 ns (0.307 ns late).

The fix is in the tree's structure and cheap. The clock tree stage now
measures, for each gate of ``core_clk``, the mean arrival of its registers at
slow against the mean of the free registers, and puts one ``sg13g2_buf_8``
ahead of the gate for each whole stage of 0.145 ns by which it is early. The
stage delay was measured in a first trial, which put buffers on a guessed
delay of 0.06 ns, six ahead of the uplink 3 and 4 gates, and made uplink 4
0.46 ns late. ``clock_tree_synthesis -balance_levels`` was tried too, and the
tool reported it obsolete (``CTS-0132``) and built the same tree. At the clock
tree stage the step gave:

.. code-block:: text

   core_clk free registers: 1123, mean arrival at slow 2.255 ns
   clock gate u_uplink0.u_sample_gate.u_cell                 24 registers at 2.059 ns, buffers ahead: 1
   clock gate u_uplink1.u_sample_gate.u_cell                 24 registers at 2.084 ns, buffers ahead: 1
   clock gate u_uplink3.u_sample_gate.u_cell                 24 registers at 1.864 ns, buffers ahead: 2
   clock gate u_uplink4.u_sample_gate.u_cell                 24 registers at 2.037 ns, buffers ahead: 1

The port registers then spread from 1.983 ns (uplink 2, 0.281 ns early) to
2.567 ns (0.304 ns late) at the same stage, with setup and hold at the stage
unchanged (-0.122 ns, +0.063 and +0.047 ns). Only ``core_clk`` gates are
balanced. The ring clock's port registers were 0.166 ns from their mean in
run ``freeze_eco2``, against a bar of 1.2 ns.

In run ``closure`` the early side was gone: the earliest port registers were
0.28 ns or less before the mean, and the skew moved to the late side (section
5). In run ``closure2`` the port registers of ``core_clk`` lay at most
0.383 ns from the mean at slow, 0.268 ns at typical and 0.203 ns at fast,
against 0.483, 0.313 and 0.236 ns in ``freeze_eco2``. The latest one is still
a FIFO head register whose branch runs round schedule macro 1, and it sets
the margin that is left.

4. Hold at the Fast Corner
==========================

Run ``freeze_eco2`` met hold at fast by 30 ps:

.. code-block:: text

   Startpoint: up2_i[9] (input port clocked by core_clk)
   Endpoint: u_uplink2.sample_i[9]$_DFF_PN0_
                                        0.0305   slack (MET)

The input budgets count from the mean register arrival, so a capture
register clocked late eats the input's hold margin. The uplink 2 sample
registers were the latest of the uplinks (2.21 ns at slow against the mean of
1.96 ns), because their gated tree runs from the gate at (432, 673) um south
to a branch buffer at (470, 355) um and back north to its leaves at
(523, 662) um. The second ECO round had repaired hold to +0.050 ns on its own
estimate, and sign-off read 20 ps less once the new buffers were routed. The
ECO now repairs hold whenever it reads less than the flow's hold margin of
0.05 ns, and repairs to 0.08 ns. The detour of the uplink 2 tree is the
tree builder's own topology and was left as it is.

Hold at fast was +0.057 ns in run ``closure`` and +0.072 ns in
``closure2``, and hold at slow +0.150 ns. Item E1 of the design review
found that the ECO still leaves an endpoint between 0.05 and 0.08 ns alone in
its second round. It is listed as open there.

5. Items Reopened by ``closure``
================================

Run ``closure`` ended:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.29251 ns (at least 0), u_fifo.read_gray[2]$_DFF_PN0_/Q to u_fifo.head_data[47]$_DFF_P_/D; 2 of 8404 endpoints miss, by 0.3311 ns in all
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.50041 ns (at most 0.5), u_fifo.head_data[39]$_DFF_P_/CLK at 2.478, mean 1.978; 1 of 171 port registers over
           fail slew/func/typ_1p20V_25C: 473.53 ps (at most 150), u_fifo.g_entry[2].data[69]$_DFF_P_/CLK; 1 of 3971 pins over
   SIGNOFF FAIL combiner (not signed off): 26 passed; failed: slack; open: clocks

The project's own checks passed: the floorplan check, the clock and bank
path reports, scan shift through all eight chains and the four-state
simulation (each also failing on its planted fault), and the current-density
check (worst ratio 0.41). All three misses lie around schedule macro 1,
which blocks Metal1 to Metal4 between the datapath band and the channel
above it, so that no wire crosses it north to south.

* Clock slew. The leaf ``clknet_5_27_0_u_fifo.g_entry[2].entry_clk`` held
  four FIFO entry registers above the macro and one below it. Its driver
  stood below the macro after detailed routing, and the ECO moved it 173 um
  to the centre of the five registers, which lies above the macro. The
  register below was then reached round the macro's west end. The clock tree
  stage had not split this leaf, because its spread split takes only nets
  that drive registers alone, and the tree builder had hung a dummy load
  (``clkload318``) on it. Three more leaves held one register across the
  macro.
* Port skew. The latest port register was ``u_fifo.head_data[39]``, the first
  register of scan chain 6, 0.500 ns after the mean at slow. Its tree branch
  ``clknet_5_30_0_u_fifo.head_clk`` is driven from below the macro at
  (1750.6, 924.2) um and feeds three leaf buffers above it, so the branch
  runs round the macro. The same structure was in run ``freeze_eco2``, where
  this register was 0.313 ns late at typical (0.366 ns in ``closure``). The
  early side, which set the skew before, was 0.28 ns or less.
* Setup. The path from ``u_fifo.read_gray[2]`` to ``u_fifo.head_data[47]``
  passes ``fanout8251``, an ``sg13g2_buf_1`` that the second ECO round's
  design repair inserted for a fanout miss. Its nine loads lie on both sides
  of the macro, and the routed net took 268 fF with a 1.69 ns edge. The
  round read the net from its own estimate and ended at +0.075 ns, and no
  stage after it extracts and repairs.

The ECO now keeps a leaf's driver with the larger group when a leaf holds
registers on both sides of a macro, and gives the registers across the macro
a buffer of their own at their centre (commit 1522a51). This mends the slew
miss at its cause in the routed database. The branch of the FIFO head tree
and the repair buffer are not changed by it: the first comes from the clock
tree stage's clusters, which do not see the macros, and the second from the
design repair's placement of new buffers, and each needs a change of that
stage and a rebuild from it.

6. Sign-off of ``closure2``
===========================

``make signoff SIGNOFF_ARGS=--record`` of commit 1974673 took 23 minutes on
the database of ``closure2`` and ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS combiner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS: 636044 items within their DC current limits

The project's own checks passed in the same run: the floorplan check, the
clock and bank path reports, scan shift through all eight chains and the
four-state simulation (each also failing on its planted fault), and the
current-density check (worst ratio 0.41, on ``VSS`` Metal4). The lock check
was not applicable because the run's checkout had no locked limits beside it;
CI compares them (they passed there on commit 1522a51). The clock items:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/core_clk 0.38308 ns (at most 0.5), u_fifo.head_data[39]$_DFF_P_/CLK at 2.359, mean 1.976
   port_skew/func/typ_1p20V_25C/core_clk 0.2677 ns (at most 0.5), u_fifo.head_data[39]$_DFF_P_/CLK at 1.542, mean 1.275
   port_skew/func/fast_1p32V_m40C/core_clk 0.20333 ns (at most 0.5), u_uplink0.sample_sof$_DFF_PN0_/CLK at 1.089, mean 0.8856
   slew/func/typ_1p20V_25C 134.24 ps (at most 150), u_bank2.read_sample[7]$_DFF_PN0_/CLK; 0 of 3971 pins over

``signoff run signoff/combiner.toml --release`` on the same build, with its
own output folder, ended:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1059 s
   PASS  drc          3 of 3 items passed, 1203 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS combiner: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

7. Clean Rebuild of the Final Commit
====================================

Run ``closure_clean`` built commit 456252f from a clean checkout on an empty
build folder by ``make signoff SIGNOFF_ARGS=--record`` in 109 minutes on 8
threads. Detailed routing took 26 minutes, the two ECO rounds 19 and 18, and
the views, the project's checks and sign-off 27. Every stage's figures equal
those of ``closure`` up to detailed routing and those of ``closure2`` from the
ECO on. The final DEF, the netlist, the clock report, the bank report and the
scan chain record are identical with those of ``closure2``, the parasitics
differ only in their date line and the GDS only in its date records. The
figures that the run recorded in ``runs/signoff.csv`` did not change. The
flow therefore repeats exactly on this machine at 8 threads, and the figures
of section 6 are those of this run too.

The run ended as ``closure2`` did, with every project check passing:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 373 s
   PASS  clocks       16 of 16 items passed, 594 s
   PASS  lvs          11 of 11 items passed, 1117 s
   PASS  drc          3 of 3 items passed, 1274 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS combiner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS: 636044 items within their DC current limits

``make view-check`` on this build gave the same comparison as on
``closure2`` (run record "Reading of the Hand-off Views"). The machine was
shut down while ``--release`` and the extra DRC decks ran on this build, and
neither finished. Its files were lost with the machine.

Run ``release_check`` built commit 456252f again, from a clean checkout on an
empty build folder of another machine, by the same command in 102 minutes on
8 threads. Detailed routing took 20 minutes and the two ECO rounds 19 and 16.
Its ``runs/signoff.csv`` is identical with that of ``closure_clean``, its
clock report gives the same figures, its bank path report equals that of
``closure2`` apart from the run's name, and its layout picture is identical
byte for byte. It ended with every project check passing:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 197 s
   PASS  clocks       16 of 16 items passed, 320 s
   PASS  lvs          11 of 11 items passed, 1163 s
   PASS  drc          3 of 3 items passed, 1302 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS combiner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS: 636044 items within their DC current limits

``signoff run signoff/combiner.toml --release`` on the same build, with its
own output folder, ended:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1242 s
   PASS  drc          3 of 3 items passed, 1391 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS combiner: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable in these runs, because the run's checkout
had no locked limits beside it. CI compares them.

8. Trial of the Review Fixes
============================

Commit 21464a1 fixed the two faults of the design review of the clock
changes. The clock tree stage refuses an SRAM clock parent when another macro,
with its halo, spans the whole width between the parent's driver and the
pins, since every route between them would then cross that macro north to
south, and it prints how many parents it refused for each macro (item C1).
The ECO repairs hold whenever it reads less than its repair margin of
0.08 ns, not 0.05 ns (item E1). Run ``review_fix`` built that commit as
``closure_clean`` was built. Its choices of parent were:

.. code-block:: text

   u_bank0.u_ram.u_macro        2 clock pins from clkbuf_5_1_0_core_clk_regs       373.7 um away, 3 parents behind other macros
   u_bank1.u_ram.u_macro        2 clock pins from clkbuf_5_5_0_core_clk_regs       474.9 um away, 0 parents behind other macros
   u_bank2.u_ram.u_macro        2 clock pins from clkbuf_5_0_0_core_clk_regs        99.8 um away, 0 parents behind other macros
   u_bank3.u_ram.u_macro        2 clock pins from clkbuf_5_2_0_core_clk_regs       309.2 um away, 0 parents behind other macros
   u_bank4.u_ram.u_macro        2 clock pins from clkbuf_5_8_0_core_clk_regs       422.0 um away, 1 parents behind other macros
   u_schedule.u_ram0.u_macro    1 clock pins from clkbuf_5_27_0_core_clk_regs      609.5 um away, 10 parents behind other macros
   u_schedule.u_ram1.u_macro    1 clock pins from clkbuf_5_29_0_core_clk_regs      193.1 um away, 0 parents behind other macros
   u_schedule.u_ram2.u_macro    1 clock pins from clkbuf_5_22_0_core_clk_regs      153.5 um away, 0 parents behind other macros

Schedule macro 0 now hangs on a parent in the spine with no macro between,
and schedule macro 1 took the parent that this freed. The run ended in
SIGNOFF PASS with every project check passing. Its ``--release`` check
was cut off when the machine was shut down, and it was not run again, since
the build was not taken for the release. The following table compares it
with ``closure_clean`` (sign-off figures, and the project's clock report for
the last three rows).

=============================================  ====================  ====================
Figure                                         ``closure_clean``     ``review_fix``
=============================================  ====================  ====================
Setup WNS, slow, maximum RC                    +0.154 ns             +0.062 ns
Hold WNS, slow                                 +0.150 ns             +0.143 ns
Hold WNS, fast                                 +0.072 ns             +0.068 ns
Port skew, ``core_clk``, slow / typ / fast     0.383 / 0.268 /       0.470 / 0.332 /
                                               0.203 ns              0.247 ns
Clock slew, registers, typical                 134.2 ps              136.1 ps
Registers at 135 ps or more                    0                     1
Worst SRAM clock pin slew, typical             218.6 ps              89.5 ps
Schedule macro 0 clock from register mean      +0.054 ns             -0.011 ns
=============================================  ====================  ====================

Both fixes did what they were aimed at. Schedule macro 0's clock arrives with
the register mean, and the slew at its pin fell to 89.5 ps. Every sign-off
margin came out thinner, though. The latest port register is again
``u_fifo.head_data[39]``, now 0.470 ns after the mean at slow, and the worst
setup path also ends in the FIFO head (``u_fifo.head_loaded`` to
``u_fifo.head_data[181]``). Both lie on the branch of the FIFO head tree that
runs round schedule macro 1 (section 5), which neither fix touches, and the
ECO edits that differ between the two builds moved them. Hold at fast read
+0.068 ns at sign-off where the ECO ended at +0.080 ns on its own estimate,
so the earlier trigger gained nothing at sign-off in this build.

Release 1.0 therefore keeps the flow of commit 456252f. Commit 60621a6 takes
21464a1 out again, and items C1 and E1 stay open in the design review with
these figures. The port skew at ``u_fifo.head_data[39]`` was 0.500, 0.383 and
0.470 ns in ``closure``, ``closure_clean`` and ``review_fix``. Its cause is the
clock tree stage's clusters, which do not see the macros, so a fix belongs in
that stage and needs a closure of its own.

9. Extra DRC Decks
==================

The kit's extra DRC decks (``make extra-decks``, a copy of the sign-off
configuration with the extra rules switched on, ``--only drc``) ran on the
GDS of run ``release_check``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8785 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules
   drc_violations: 0

The extra decks found 0 markers in 862 rules, in 2 hours 26 minutes on one
thread per deck beside the ``--release`` check. They had run once before on
the GDS of run ``closure``, with 0 markers in 862 rules in 8,116 s. The main decks, which
sign-off runs on every build, found 0 markers on every GDS.

10. Figures
===========

The following table compares the sign-off runs (setup at slow with maximum
RC, clock slew at typical, skew at slow). Runs ``closure2``,
``closure_clean`` and ``release_check`` share one column, since their
figures are identical.

==========================  ==================  ==================  ====================  ==================
Figure                      ``freeze_eco2``     ``closure``         ``closure2``,         ``review_fix``
                                                                    ``closure_clean``,
                                                                    ``release_check``
==========================  ==================  ==================  ====================  ==================
Setup WNS                   +0.188 ns           -0.293 ns           +0.154 ns             +0.062 ns
Hold WNS, slow              +0.121 ns           +0.150 ns           +0.150 ns             +0.143 ns
Hold WNS, fast              +0.030 ns           +0.057 ns           +0.072 ns             +0.068 ns
Port skew, ``core_clk``     0.483 ns            0.500 ns            0.383 ns              0.470 ns
Clock slew, registers       151.3 ps            473.5 ps            134.2 ps              136.1 ps
IR drop, VDD / VSS          0.10 / 0.21 %       0.10 / 0.21 %       0.10 / 0.21 %         0.10 / 0.21 %
Placed cells                40,456              40,536              40,522                40,527
Cell area                   657,969 um2         659,226 um2         659,110 um2           658,947 um2
Power on the workload       54.0 mW             53.8 mW             53.8 mW               53.8 mW
Verdict                     SIGNOFF OPEN        SIGNOFF FAIL        SIGNOFF PASS          SIGNOFF PASS
==========================  ==================  ==================  ====================  ==================

11. Not Checked
===============

Items C1 and E1 of the design review are open in release 1.0 (section 8).
Hold at the fast corner was judged with the SRAM views at fast_1p32V_m55C,
the only fast views the kit gives. The flow was shown to repeat at 8
threads on two machines of one kind. The database files of the first were
lost with it, so the second was compared with the first by its recorded
figures, clock report, bank report and layout picture only. The ``--release``
check of run ``review_fix`` did not finish. The kit's metal density rules
were not run, as the drc check notes, because the block carries no metal
fill. The hand-off views were read once (run record "Reading of the Hand-off Views").
