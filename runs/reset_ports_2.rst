.. ==========================================================================
.. reset_ports_2.rst : resets at the ports, second part, release 1.5
.. ==========================================================================

=================================
Resets at the Ports, Second Part
=================================

1. Runs
=======

Release 1.4 cleared ``ring_out_*`` and ``dn_*`` on their inputs straight from
the reset pins, so a fall just before an edge could register a word that was
part forwarded and part cleared, and its port clears took the fill of the
frozen core to 48.026 %. Release 1.5 samples each reset pin at both edges,
gives the port registers their clear pins back, and builds a new layout from
an empty folder. The following table gives the runs.

=====================  ===========  ======================================================  ============================
Run                    Commit       Build                                                   Result
=====================  ===========  ======================================================  ============================
``reset2_trial``       6c2f757,     synthesis to placement in the working build, 8          fill 48.024 %, then 47.626 %
                       ec02399      threads                                                 with shared SRAM tie cells
``reset2_release``     ec02399,     ``make handoff`` from a clean checkout on an empty      stopped: at the clock tree
                       62b5607      build folder, 8 threads                                 stage for the review (first),
                                                                                            at the decap stage for the
                                                                                            constraints (second)
``reset2_release2``    2a472ad      ``make handoff`` from a clean checkout on an empty      stopped at detailed routing
                                    build folder, 8 threads                                 for review item S1
``release_1_5``        2007ca9      ``make handoff`` from a clean checkout on an empty      SIGNOFF PASS (record);
                                    build folder, 8 threads; ``make signoff                 SIGNOFF PASS (release)
                                    SIGNOFF_ARGS=--record`` at 227ef4e and ``signoff
                                    run --release`` at e10dfcf in the same folder
=====================  ===========  ======================================================  ============================

Every stage of ``release_1_5`` was built in that run from an empty folder.
The commits after 2007ca9 change no input of a stage, and ``make signoff`` at
227ef4e found every stage up to date by content. The two release builds
before it were stopped, each for an RTL or constraint change that it could no
longer show (sections 2 and 4).

2. The Mend
===========

The two reset synchronizers of the domains (``u_core_reset``, ``u_ring_reset``)
now take their pin on their data input and have no clear, so the fall passes
both stages as the rise does, and every clear in a domain starts at one clock
edge. ``ring_out_*`` take their clear pins from the ring domain's reset again.
``dn_*`` take theirs from ``u_output.clear_stage``, a register that samples
the core reset one core edge later and is placed beside them, so their clear
net is short and settles within the downlink budget. In test mode the pins
drive every clear directly. The 44 port registers lost their tie cells and
clear gates.

The first form (6c2f757) was reviewed by a reviewer who had no part in it
(Design Review, section 12). Its finding Q2 was a regression: a ring reset no
longer cleared ready at once, so headers registered at the two ring edges
after the fall left accepted while the core had already cleared its FIFO read
side for that reset. Its finding Q3 showed that a pulse shorter than the
120 ns minimum could be taken by one domain and missed by the other, and the
core then popped old writes and entries never written. Commit 62b5607 added a
refusal flag (``u_pin_reset_ring``) that either pin clears at once and that
only masks ready, and made each side clear its FIFO pointer only on the reset
that the other side has taken: the ring side's core reset flag is cleared by
the core's own reset, and the core's ring reset flag samples the ring side's
own reset.

The first release build of 62b5607 showed that the constraints did not yet
know the two new crossings. The clock tree stage read the clear of the ring
side's core reset flag as a recovery check from ``core_clk`` to ``ring_clk``:

.. code-block:: text

   0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -2.182 | -6.6 | -24.9 | 94 | u_core_reset_ring.q$_DFF_PN0_/RESET_B

Commit 2a472ad bounds both as crossings to one core period with no hold, as
the other crossings are bounded, and the clock tree stage of the next build
read -0.004 ns.

The second form was reviewed as well (items S1 to S4). Its finding S1 was a
pin pulse that neither domain takes: the refusal flag still held ready low,
and ready also gated the push, so a write whose header had already left
accepted was dropped with no refusal and no ``STATUS.lost``. Commit 2007ca9
pushes an accepted write on the ready state of the taken resets, and the
build of 2a472ad was stopped at detailed routing for it. For every reset that
a domain takes the outcome is unchanged, since the taken reset clears the
write side.

3. Tests
========

The testbench was brought in line with the new edges from the interface by an
author who had not written the RTL, and each new check was seen to fail on
the RTL before it. On the RTL of release 1.4 (commit 459e911):

.. code-block:: text

   BENCH FAIL core_reset: core cycle 1993: dn valid 0 sof 0 i 0 q 0 expected valid 1 sof 0 i 116 q -416
   BENCH FAIL ring_reset: ring cycle 336: ring_out_valid 0 expected 1
   BENCH FAIL align: core cycle 4405: dn valid 0 sof 0 i 0 q 0 expected valid 1 sof 0 i 0 q 0

On the first form (6c2f757), the refusal from the fall of ``ring_rst_n``:

.. code-block:: text

   BENCH FAIL ring_reset: ring cycle 823: ring_out_data 0e01 expected 0c01

A fall in test mode must clear ``dn_*`` and ``ring_out_*`` at once. That check
kills the mutant that leaves ``dn_valid`` without reset, and it fails on
copies of the RTL with the clear of ``dn_valid`` or ``dn_sof`` removed or the
test-mode bypass removed. It does not tell the first form from the second,
whose test-mode paths are the same.

``make reset-assertion`` now fails when a reset pin reaches a D input of
``ring_out_*`` or ``dn_*``, or those ports, by a path that no clock edge
starts, other than the ring side's accept decision, which it holds to 7.52 ns.
It also times the two clears that do start at an edge through the clear pins
to the ports against their output delays. On the final database of release
1.4 it fails with 43 such paths, 26 from ``core_rst_n`` and 17 from
``ring_rst_n``:

.. code-block:: text

   reset_assertion unclocked     core_rst_n to u_output.dn_q[3]$_SDFF_PN0_/D, no clock edge starts it
   reset_assertion unclocked     ring_rst_n to u_ring_slave.ring_out_data[14]$_SDFF_PN0_/D, no clock edge starts it

Its bad run holds ``test_mode`` at 1, where the pins bypass the synchronizers,
and asks 30 ns of slack, and it must fail. At the placed stage of
``reset2_trial`` it found 87 unclocked paths and failed. The four-state check
judges ``dn_*`` from the third core edge and ``ring_out_*`` from the second
ring edge in reset, and it passes on the synthesized netlist and fails with
the resets released from the start.

No gate-level simulation with the layout's delays drops a reset pin through
the last nanoseconds before an edge. The timing check stands in for it.

4. Fill of the Frozen Core
==========================

Removing the 44 tie cells and clear gates gave back less than synthesis moved
elsewhere. The floorplan stage of ``reset2_trial`` read:

.. code-block:: text

   outline: cells 530382 um2, macros 760875 um2, core 1992.48 x 1349.46 um (1.477:1), utilization 48.024 %

against 530,433 um2 in release 1.4. The logic outside the reset mend came out
120 um2 larger in the new synthesis, cell for cell, with 118 more
``sg13g2_nand2_2`` among other changes. The floorplan stage gave each of the
1,942 tied SRAM pins (BIST, delay and mask inputs) a tie cell of its own,
14,095 um2 in front of the macro pin edges. One tie cell now drives up to
eight neighbouring tied pins of a macro within 20 um, which removes 1,476 of
them:

.. code-block:: text

   macro tie cells shared: 1476 removed
   outline: cells 519670 um2, macros 760875 um2, core 1992.48 x 1349.46 um (1.477:1), utilization 47.626 %

The reviewed RTL fills 47.593 %. Release 1.3 filled 47.996 % with a tie cell
on every pin, so the figures before and after this change do not compare
like with like. The outline is unchanged.

5. Release 1.5
==============

``make signoff SIGNOFF_ARGS=--record`` at 227ef4e ran every own check and the
sign-off. Every own check passed but the four decap budgets, which stand in
``signoff/pending`` as in releases 1.3 and 1.4:

.. code-block:: text

   RESET ASSERTION PASS
   utilization 47.596 % target 48.000 % within
   clock nets across a macro: 0 of 1904
   SCAN SHIFT PASS
   FOUR STATE PASS
   VIEW CHECK PASS: no optimistic difference over 20 ps, 0 pessimistic ones within their stated bounds
   LEF GDS CHECK PASS: 0 differences
   FAIL: 150 of 235 bins exceed 66.0 mV; 235 bins with charge, 547.4 pC per cycle in the cells and 411.6 pC in 8 macros, 3244.1 pF of decap, worst droop 10846.6 mV with every filler site as decap
   SIGNOFF PASS combiner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The reset check on the final database:

.. code-block:: text

   reset_assertion decision      core_rst_n to u_ring_slave.ring_out_data[9]$_DFF_PN0_/D, arrival  2.023 ns, slack +5.140 ns, margin 0.00 ns
   reset_assertion decision      ring_rst_n to u_ring_slave.ring_out_data[9]$_DFF_PN0_/D, arrival  2.183 ns, slack +4.980 ns, margin 0.00 ns
   reset_assertion ring_output    u_ring_reset.stage2$_DFF_P_/Q to ring_out_data[6]     arrival  5.465 ns, slack +18.183 ns, margin 0.00 ns
   reset_assertion downlink       u_output.clear_stage$_DFF_P_/Q to dn_q[1]              arrival  5.323 ns, slack +0.156 ns, margin 0.00 ns

The downlink clear meets its budget by 0.156 ns only. ``u_output.clear_stage``
was placed at (1179.4, 1088.6) um, next to the core reset synchronizer, and
``dn_valid`` at (1230.2, 710.6) um, so its net runs through two wire buffers
and three fanout buffers. The RTL comment calls the register "placed beside
them", which no constraint makes true. The path is one that sign-off does not
time.

The following table gives the figures against release 1.4.

==============================================  ===================  ===================
Figure                                          ``release_1_4``      ``release_1_5``
==============================================  ===================  ===================
fill of the frozen core at the floorplan stage  48.026 %             47.596 %
cells in synthesis, logic cells                 36,268, 30,296       36,023, 30,093
routed cells, placed area                       40,660, 52.9 %       38,882, 52.4 %
setup at slow, maximum RC                       +0.114 ns            +0.105 ns
hold at slow and at fast                        +0.252, +0.081 ns    +0.243, +0.081 ns
port skew at slow                               0.141 ns             0.135 ns
clock slew at typical, registers                50.5 ps              72.9 ps
static IR drop, whole run at typical (VDD)      0.98 mV              1.31 mV
static IR drop, fast on the peak case (VDD)     2.92 mV              1.87 mV
power, whole run at typical                     54.13 mW             53.91 mW
decap at typical                                3.08 nF              3.12 nF
squares over the droop budget                   155 of 235           149 to 151 of 235
bank read slack, crossbar slack                 1.312, 2.263 ns      1.248, 1.737 ns
unclocked reset paths to port registers         43                   0
==============================================  ===================  ===================

The clock slew of ``ring_clk`` registers rose to 72.9 ps (a FIFO entry
register), against a bar of 150 ps. The crossbar slack of bank 4 fell to
1.737 ns.

6. Not Checked
==============

No gate-level simulation with the layout's delays drops a reset pin in steps
through the last nanoseconds before an edge, and ``make reset-assertion``
stands in for it. Pulses below the 120 ns minimum were run only in the
reviewers' directed benches on RTL, which are not in the repository, and the
fix of item S1 was repeated there and was not reviewed. The metastability of
the accept decision register and of the push register, which sample a ready
that falls with the pins, was not analysed. The tie cell sharing was not
reviewed. The decap stage items D7 and D8 stay open.
