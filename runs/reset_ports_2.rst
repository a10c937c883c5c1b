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
``release_1_5``        2a472ad      ``make handoff`` from a clean checkout on an empty      RELEASE_RESULT
                                    build folder, 8 threads; ``make signoff
                                    SIGNOFF_ARGS=--record`` and ``signoff run
                                    --release`` in the same folder at RELEASE_COMMIT
=====================  ===========  ======================================================  ============================

RELEASE_BUILD_NOTE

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

RELEASE_SECTION
