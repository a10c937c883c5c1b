.. ==========================================================================
.. design_review.rst : review findings on the combiner plan
.. ==========================================================================

======================================
Design Review
======================================

1. Review
=========

The architecture plan, which became the Combiner Specification, was reviewed
before any design work. The reviewers had no part in the plan and were given
only the requirements and the plan. They worked concrete cases through it step
by step, recomputed its budgets, and reported only faults that they could show
with a failing case. Every finding below has been fixed in the Combiner
Specification or the Combiner Interface, and each names the test or run that
covers it. Runs are those of the testbench (``tb/``) unless another file is named.

2. First Review
===============

The first review found nine faults, which the following table gives.

====  ==================================================  =========  ============================================  ==================================================
No.   Failing case                                        Severity   Fix                                           Covered by
====  ==================================================  =========  ============================================  ==================================================
R1    A packet with hop count 0 was taken here and        serious    The header has a taken bit, and a taken       testbench run with packets for other slaves and
      forwarded still at hop count 0, so the next slave              packet passes every later slave unchanged     packets already taken, checking that none is
      (the other polarization's combiner) took it as                 (Combiner Interface, sections 8.1 and 8.2).   applied and that every forwarded word is exact
      well. That slave wrote the entry into its own                                                                (run ``ring``)
      table and overwrote the accepted bit or the read
      data.
R2    Four table writes filled the FIFO and a fifth       serious    After a refusal the slave refuses every       testbench run that fills the FIFO in traffic with
      (entry 17) was refused. The FIFO drained in slots              write until one arrives with the resend bit,  a resending ring master, checking that writes are
      240 to 243, and a sixth write (the enable) was                 and the master resends from the refused       applied in the order they were issued
      accepted before the master resent the fifth, so                write on, in order (Combiner Interface,       (run ``fifo``)
      the first enabled frame used the old entry 17.                 section 8.3).
R3    A clock gate was enabled by the flag that it held.  serious    Only data fields are gated. Flags, pointers,  testbench runs with uplink valid gaps, a term
      With ``up0_valid`` at 1, 1, 0, 1 the valid                     ``ring_out_valid`` and synchronizers run on   disabled in the slot after one where it is
      register kept its 1 while gated, and sample 1 was              free-running clocks, and a disabled term is   enabled, idle slots checked in every frame, and
      written again at address 2. The same fault summed              forced to zero at the adder tree (Combiner    idle ring cycles between packets
      a disabled term's old product into the next slot,              Specification, section 7).                    (runs ``uplink``, ``arith``, ``workload`` and ``ring``)
      held ``dn_valid`` high in idle slots and repeated
      the last ring word.
R4    An all-zero table entry names uplink 0 in every     moderate   Initialization writes source 7, which         testbench run that enables the output before the
      term, so after initialization every unwritten slot             disables the term, into every term (Combiner  whole table is written, checking zero output and
      was a duplicate and 240 slots a frame were                     Interface, section 3.1).                      no rejects (run ``enable``)
      rejected.
R5    At ``TERMS`` = 5 three 24-bit weights in macro 1    moderate   The weights form one field of 24 x ``TERMS``  packing test of the reference model at ``TERMS`` =
      needed 72 bits of a 64-bit word.                               bits split evenly over macros 1 and 2, at     3, 4 and 5, and RTL builds with short runs at
                                                                     most 60 bits each (Combiner Specification,    ``TERMS`` = 3, 4 and 5 (``model/test_model.py`` and ``tests/run_terms.sh``)
                                                                     section 4.3).
R6    A read during a core reset returned the enable and  moderate   The ring side's copy is cleared by the core   testbench run with a core reset alone in traffic,
      reject count from before the reset. After the                  reset synchronized into the ring domain, and  reads and writes during the reset and
      release the old snapshot still showed ready for                reads and writes are refused until a          initialization, and a write in the first ring
      the 1.9 us of initialization, so a write could be              snapshot taken after initialization sets      cycle after ready (run ``core_reset``)
      accepted against the reset rule.                               ready (Combiner Interface, sections 8.3 and
                                                                     11).
R7    The bypass multiplexer sat between a bank output    minor      The bypass is selected after the capture      same-address testbench run
      and its capture register, where it would take                  register, in the crossbar stage (Combiner     (run ``bypass``), and the sign-off setup
      about 0.3 ns of the read margin of about 1.3 ns.               Specification, sections 4.1 and 5.1).         check on the placed crossbar stage
R8    Two budget figures were wrong. An outline of 1,990  minor      Both figures are recomputed, and some macro   floorplan check of the outline in CI
      by 1,320 um is 1.508:1, over the 1.5:1 bound, and              inputs take two delay cells (Combiner         (``scripts/check_floorplan.py``), and the sign-off hold
      the schedule macro's input hold at the slow corner             Specification, sections 11.1 and 11.2).       check at the slow corner
      reaches 1.11 ns, not 1.03 ns.
R9    A ring reset at slot 100 emptied a FIFO that held   minor      A sticky flag, ``STATUS.lost``, reports the   testbench run with a ring reset alone while
      accepted writes waiting for slot 240, so traffic               loss (Combiner Interface, section 9). S3      accepted writes wait in the FIFO
      ran with a half-applied update and the master was              widened the condition that sets it.           (run ``ring_reset``)
      not told.
====  ==================================================  =========  ============================================  ==================================================

3. Second Review
================

A second review of the corrected plan found three more faults, which the
following table gives.

====  ==================================================  =========  ============================================  ==================================================
No.   Failing case                                        Severity   Fix                                           Covered by
====  ==================================================  =========  ============================================  ==================================================
S1    The slot counter started at slot 0 when the core    serious    A new input, ``up_frame``, sets the counter   testbench run with core resets released at
      reset was released, and nothing aligned it to the              to slot 0, and a later pulse out of phase     different times and ``up_frame`` pulses in and out
      frames. A term with a given offset therefore read              restarts the frame and sets ``STATUS.slip``   of phase, checking slot 0 on the ``dn_*`` pins 12
      a sample of one uplink frame after one reset and               (Combiner Interface, section 4.1, and         cycles after each aligning pulse and the slip flag
      of another after the next, with the same table.                Combiner Specification, section 2.4).         (runs ``align`` and ``uplink``)
S2    Uplink samples that arrived between the end of      moderate   Samples are dropped until each uplink's       testbench run in which every uplink sends valid
      initialization and the uplink's first frame start              first frame start after initialization, and   samples before its first frame start after a core
      had no defined address. They were written where                that frame start is not counted as early      reset, checking that they are dropped and that no
      the pointer happened to stand, and the first frame             (Combiner Interface, section 5, and Combiner  frame error is set (run ``core_reset``)
      start was then flagged as early.                               Specification, section 2.4).
S3    A write is reported accepted with its header,       minor      ``STATUS.lost`` is set on every ring reset    testbench run with a ring reset during the data
      before its data words are received. A ring reset               asserted while the core is out of reset,      words of an accepted write and with the FIFO
      during those words lost the write, and because the             whatever the FIFO holds, and the master       empty, checking that ``STATUS.lost`` is set
      FIFO did not yet hold it, the loss flag was not                repeats every write whose effect it has not   (run ``ring_reset``)
      set.                                                           seen (Combiner Interface, section 9).
====  ==================================================  =========  ============================================  ==================================================

4. Cases That Held
==================

The reviewers also worked through the following cases, and the plan held in
each of them:

* the read slot and the same-address bypass together give 256 distinct sample
  ages,
* a sample multicast into two downlink slots is the same sample in both,
* a table write in an idle slot never meets a table read,
* the schedule word fits the macros at ``TERMS`` = 3 and 4,
* the count of pipeline stages gives a latency of 10 cycles,
* the area, outline width and height, pin counts, SRAM read margin, port
  budgets and long-route estimates close.

5. Review of the Frozen Outline, Grid and Clock Gates
=====================================================

The frozen outline, the power grid without core Metal5 straps and the clock
gate placement changed the plan after the first routed run, so they were
reviewed in the same way, apart from their design and from the requirements,
the specification and the flow scripts alone. The following table gives the
five faults found.

====  ==================================================  =========  ============================================  ==================================================
No.   Failing case                                        Severity   Fix                                           Covered by
====  ==================================================  =========  ============================================  ==================================================
T1    The ``u_uplink2`` clock gate already sat at its     serious    After the tree is built, the first buffer of  sign-off clocks check (port registers within
      registers. The first buffer of its gated tree lay              every gated tree is moved onto its gate, and  0.5 ns of the mean), run ``freeze_eco2``
      325 um away with two banks between, so moving the              the stage stops if it ends more than 50 um
      gate to its registers alone could not remove the               away (``flow/cts.tcl``).
      0.83 ns that the gate took to drive that wire.
T2    A west margin of 15.12 um is 31.5 sites, so the     moderate   The core starts 14.88 um from the west edge   error in the floorplan stage when the built core
      core's corner snapped to the site grid and the                 and 15.36 um from the east edge, and the      differs from the frozen one, and the CI floorplan
      core came out 1,992.00 um wide, filled to 48.007%.             floorplan stage compares the core it built    check of the die (both seen to fail)
                                                                     with the frozen one (Combiner
                                                                     Specification, section 11.1).
T3    With the macro grid's halo at the rows' 10 um       moderate   The macro grid keeps 2 um around each SRAM    CI floorplan check that every point of every rail
      keep-out, the first rail beyond each bank (above               (Combiner Specification, section 10).         lies within 75.6 um of a via stack, with a planted
      banks 0, 2 and 3) had no via stack for 730.8 um.                                                             fault, and the sign-off ir check
T4    The specification still described Metal5 straps     minor      Section 10 rewritten for the new grid.        reading of the specification
      across the whole core.
T5    The 48% was taken from the netlist after buffer     minor      The basis is stated with its reasons          reading of the specification
      removal with tie cells added, not from the                     (Combiner Specification, section 11.1).
      netlist as synthesized, which would fill 49.16%
      of the same core. The specification did not say
      so.
====  ==================================================  =========  ============================================  ==================================================

The review also worked through the following cases, and they held: every
rail reaches TopMetal1 with the 2 um halo, the rail, via stack and TopMetal1
currents lie within the kit's DC limits, every SRAM supply pin is crossed by
a Metal5 strap of its own net, the via stacks take about 13% of the Metal2 and
Metal4 tracks (as in the routed grid before), the outline arithmetic and
aspect ratio are right, and the clock-gating checks keep at least 1.67 ns of
setup slack and 0.94 ns of hold slack with the gates moved.

6. Review of the Clock Tree and ECO Changes for Closure
=======================================================

The SRAM clock buffers, the balance of the gated trees and the ECO's hold
margin changed the clock structure after RTL freeze, so they were reviewed in
the same way, apart from their design, from the requirements, the
specification, the flow scripts and the logs of the run in progress. No
timing session was run for the review, so its delays are estimates. The
following table gives the two faults found.

====  ==================================================  =========  ============================================  ==================================================
No.   Failing case                                        Severity   Fix                                           Covered by
====  ==================================================  =========  ============================================  ==================================================
C1    The 650 um reach of an SRAM clock buffer is         moderate   Open in releases 1.0 and 1.1, since the fix   run ``release_1_2_final``: schedule macro 0's
      judged in x plus y and sees only the served                    of commit 21464a1 was taken out again (run    clock pin at 62.8 ps of slew and +0.067 ns from
      macro. Schedule macro 0 took a driver 431 um                   record "Closure of the Frozen Design",        the register mean at slow, 0 clock nets round a
      away in the datapath band, whose route goes                    section 8). Release 1.2 takes an SRAM clock   macro
      round schedule macro 1 for about 1,430 um, so                  parent only on the pin side of the macro and
      its clock comes about 0.1 ns later at slow than                not across another macro (section 7).
      over a direct route (estimate). A parent in the
      spine at 609 um would have routed directly.
E1    The ECO starts hold repair below 0.05 ns and        moderate   Open in releases 1.0 and 1.1. Release 1.2     run ``release_1_2_final``: the flow's last reading
      repairs to 0.08 ns, so in the second round an                  repairs hold to 0.08 ns whenever a round      of hold at fast, +0.081 ns, equals sign-off's
      endpoint at 0.05 to 0.08 ns is left alone while                reads less, and a third round reads the       within 1 ps
      other edits reroute its nets. Rerouting moved                  second round's extraction (item K1).
      hold by 71 ps in run ``freeze_eco`` (+0.051 to
      -0.020 ns), which would leave such an endpoint
      at -0.011 ns with no stage after it.
====  ==================================================  =========  ============================================  ==================================================

The review also worked through the following cases, and they held: each
chosen parent net has 8 loads, the kit's limit, and gains one buffer input
and almost no wire, the routes of the other seven SRAM clock nets are direct
(144 to 583 um), the SRAM clock pins' slew stays near 0.15 ns against the
macros' limit of 0.595 ns, the SRAM and balance buffers ended within 15.1 and
8.2 um of their drivers and gates, the stage counts round down so that no
gated tree is pushed past the mean by more than the error of one stage, the
balance buffers leave gated registers slightly early at the fast corner, the
clock-gating checks at the uplink gates keep about 3 ns of setup and 0.7 ns
of hold slack, and no gate on the critical multiplier path was balanced.

7. Review of the Channel Clock Trees
====================================

The clock tree stage was rebuilt so that no clock net routes round a macro: a
tree for each channel between the macros, fed from the channel's spine end,
tree buffers kept beside their loads, SRAM clock parents refused across a
macro, and a stop where a clock load is still across a macro. The ECO's hold
trigger was raised to its repair margin at the same time. Both were reviewed
by a reviewer who had no part in them, from the requirements, the
specification, the flow scripts and the clock tree and global-route databases
of the change's third trial. Delays marked as estimates come from the
placement or global-route parasitics. The following table gives the seven
faults found. The second attempt of the clock tree stage (commit 45affcc)
takes up four of them, and the third attempt the other three (run record
"Clock Trees Between the Macros", sections 3 to 5).

====  ==================================================  =========  ============================================  ==================================================
No.   Failing case                                        Severity   Fix                                           Covered by
====  ==================================================  =========  ============================================  ==================================================
K1    The ECO's hold trigger of 0.08 ns reads the slack   moderate   Commit 6c2b5c5: a third round reads the       run ``clock_trial`` showed it (the ECO's last
      only at the start of a round. If the second round              second round's extraction and repairs only    estimate +0.080 ns, sign-off +0.032 ns at
      runs for another reason with hold at 0.08 ns or                what is left, and ``make final_timing``       fast); run ``release_1_2`` covers the fix
      more, it repairs no hold, and its reroute can move             reads the final extraction under each         (Clock Trees Between the Macros, section 6)
      hold by the 71 ps seen in run ``freeze_eco``,                  sign-off mode.
      to +0.009 ns.
K2    The balance only delays a gate's registers when     moderate   Second attempt: each of 44 sub-trees is       run ``clock_attempt2`` at global route:
      they are a whole stage early and groups them by                balanced in both directions to the nearest    sub-trees -0.135 to +0.067 ns, setup -0.020 ns
      gate only. Term 0's operand registers sit at                   stage, and the stage stops if one is more     (first attempt -0.043 ns); sign-off not run
      +0.226 ns (spine) and its partial products at                  than 0.1 ns from the register mean.
      -0.090 ns from the mean, so ``sample_q[2]`` to
      ``partial_qq_low[16]`` gives -0.043 ns at global
      route (estimate), where the old tree gave
      +0.068 ns.
K3    The builder takes the channel buffers and gates     moderate   Second attempt: the builder runs with         run ``clock_attempt2`` at global route: 59
      as macro sinks and balances them against the                   ``-no_insertion_delay`` and adds no delay     balance cells (first attempt 222), mean
      register trees with 213 delay buffers (45 before).             buffers; the script balances once.            arrival 2.068 ns at slow (2.714 ns)
      The mean insertion at slow rose by 0.51 ns, and
      the derate pessimism of the 400 worst setup paths
      from 0.178 to 0.207 ns (estimates).
K4    Tree buffers move only when they stand in another   minor      Second attempt: a leaf driver more than       run ``clock_trial``: the ECO moved 66 cells and
      channel or a keep-out. 27 leaf drivers stand over              100 um from its registers moves to their      two clock nets crossed a macro again; run
      100 um from their registers (up to 341.6 um), so               centre before legalization.                   ``clock_attempt2``: 2 drivers at 101.2 um left
      the ECO moves them on the routed database.
K5    The across test flags nothing when the load lies    minor      Commit 7cd5d50 (report) and d002258 (tree     ``clock_report-bad`` with a second plant that
      inside its own macro's halo, where SRAM clock pins             stage): a point over the macro takes the      puts bank 3's clock buffer behind the bank
      sit. A driver north of bank 3 feeding its south                side of its nearer edge.
      pin would route about 920 um round the bank and
      not be reported.
K6    An SRAM pin is moved up one level once and never    minor      Second attempt: timed again after the moves   the clock tree stage's own error on this bar;
      checked again. Schedule macro 0 came from +0.178               (up to four rounds), and the stage stops      run ``clock_attempt2``: -0.078 ns worst
      to +0.075 ns (estimate); a larger offset, or a                 while any SRAM pin is more than 0.1 ns from
      full parent net, would stay over 0.1 ns without                the register mean.
      an error.
K7    The ECO checks slew and capacitance but not         minor      Commit 6c2b5c5: the ECO counts fanout         the sign-off electrical check
      fanout. Global route leaves a net with 9 loads                 violations too (see item L2).
      in the trial (10 in the old flow). This predates
      the change, and no fanout miss reached sign-off.
====  ==================================================  =========  ============================================  ==================================================

The review also worked through the following cases, and they held: no clock
load of the 1,960 clock nets lies across a macro in the trial's clock tree and
global-route databases, east-west passes over a macro are rightly not
flagged, the touching keep-outs of banks 1 and 2 form one obstacle, no edge
channel is made where the macros meet the core edge, a load outside a
keep-out's x span always has a route round the macro's end, the ECO's leaf
moves make no new crossing, no clock net has more than 8 loads, every SRAM
clock pin is within -0.027 to +0.079 ns of the register mean at slow and
every SRAM clock driver lies on the pin side (estimates), and the report's
planted case is flagged.

8. Review of the Third Attempt
==============================

The third attempt of the channel clock trees moves far capture registers to
their SRAM pins before the tree is built, balances ``ring_clk`` as well as
``core_clk``, gives the ECO a third round and a fanout check, and reads the
final database under the sign-off modes (items K1, K5 and K7 above). It was
reviewed at commit f3ca8a8 by a reviewer who had no part in it, from the
requirements, the specification, section 7 above, the run record "Clock Trees
Between the Macros", the flow scripts, and the logs and databases of runs
``clock_attempt2_full``, ``clock_attempt3`` and ``ring_balance``. The
reviewer ran OpenROAD read-only on those databases, so its arrival and slack
figures rest on placement parasitics and are estimates. The clock report,
shift-mode timing and sign-off were not run for the review. The following
table gives the seven faults found.

====  ==================================================  =========  ============================================  ==================================================
No.   Failing case                                        Severity   Fix                                           Covered by
====  ==================================================  =========  ============================================  ==================================================
L1    The ECO counts scan enable paths as setup misses,   major      Commit efbfc19: setup is judged and           the third round rerun on the second round's
      which sign-off never times (``scan_en`` is held                repaired with ``scan_en`` and ``test_mode``   database of ``clock_attempt3``: no setup miss
      in both modes). Every round of run                             held at 0. Hold is still judged with both     under mode ``func``, no stop; run
      ``clock_attempt3`` saw -1.3 to -1.5 ns on SCE                  free, so shift paths keep their repair.       ``release_1_2``
      pins, and its third round stopped on RSZ-0074 in
      a scan enable buffer.
L2    The ECO repairs without parasitics on the nets it   major      Commit 4e5d8d6: a buffer or inverter that     the rerun of the third round on the second
      changes (EST-0027). Its fanout repair split a net              still drives a pin over its slew limit in     round's database of ``clock_attempt3`` (A_MEN
      of 12 loads with an ``sg13g2_buf_1`` that drove                mode ``func`` takes the next size up. The     0.96 ns to within its limit once extracted);
      9 loads and 0.321 pF at 2.02 ns of slew once                   repair itself still runs without parasitics   sign-off's electrical check of ``release_1_2``
      extracted. A_MEN of schedule macro 1 stayed at                 (open: estimate them from the global route
      0.96 ns against 0.60 ns through three rounds.                  before each repair).
L3    The capture move sees only an SRAM output whose     moderate   Commits ecaf956 and adc34e4: in the ECO,      run ``release_1_2`` failed at 64.48 fF on an
      one load is a register. 84 outputs of schedule                 the single load of a macro output over 95 %   output read at 62.0 fF before the last round;
      macros 0 and 2 drive a repair buffer up to                     of its limit moves beside the pin. The tree   run ``release_1_2_eco`` (adc34e4) passed every
      247.8 um away, and three of them read 65.7 to                  stage still does not follow buffers (open).   capacitance item of sign-off
      67.4 fF against 64 fF in the flow's extraction.
L4    The tree stage and the ECO move capture registers   moderate   Open. A shorter reach at the tree stage,      the clock report and the ECO's leaf patch count
      at the same reach of 150 um, so legalization                   and leaf moves worked out after the           of ``release_1_2``
      pushes some over it (162.0 um) and the ECO moves               capture moves.
      them again after routing (three in
      ``clock_attempt3``), without looking at their
      clock leaves again.
L5    A late sub-tree moves up a gate that balanced       moderate   Open. Move a shared root only by the least    the stage's own bar of 0.1 ns; sign-off's port
      siblings share, and they then need buffers in                  lateness of the sub-trees below it.           skew and clock slew of ``release_1_2``
      later rounds. The stage ends with 117 balance
      buffers against 59 in the second attempt, after
      5 and 6 of its 8 rounds.
L6    The bar of 0.1 ns also applies to ``ring_clk``,     minor      Open. ``ring_clk`` met it at -0.058 ns in     the stage's error
      whose port skew bar is 1.2 ns, so it can stop a                run ``ring_balance``.
      build that meets every ``ring_clk`` limit. The
      balance put up to 10 stages ahead of one point,
      and ring input hold at fast fell from +0.523 to
      +0.319 ns (estimates).
L7    The figures that an ECO round writes at its end     minor      The run record takes the figures read at      ``make final_timing``
      are read with no parasitics on the rerouted nets               the start of each round, on an extraction,
      (setup +0.069 ns, and -1.468 ns on the next                    and the flow's last reading on the final
      extraction).                                                   extraction.
====  ==================================================  =========  ============================================  ==================================================

The review also worked through the following cases, and they held: no clock
load lies across a macro in the tree database of ``ring_balance`` or in the
tree and ECO databases of ``clock_attempt3``, the side rules of the tree stage
and the clock report agree at every point, the planted bank 3 case is caught
by the new rule only, the 36 capture moves at the tree stage left no clock load
across a macro, every sub-tree and SRAM clock pin met the stage's bars, and
``make final_timing`` gave the sign-off figures of release 1.1 exactly
(+0.154 ns of setup, +0.150 and +0.072 ns of hold).

9. Review of the Ring Clock Entry Buffer
========================================

Commit 6989eba puts an entry buffer at the ``ring_clk`` pin, as ``core_clk``
has, after the view check of run ``release_1_2_clean`` found the ring outputs
33 ps early in the timing models. The change was reviewed by a reviewer who
had no part in it, from the requirements, the specification, the integration
notes, the flow scripts and the final databases and reports of runs
``release_1_2_clean`` and ``release_1_2_final``. The reviewer ran OpenROAD
read-only on both databases at the slow corner, and took the typical and fast
figures from sign-off and the view check. No timing or physical fault was
found. The following table gives the four faults found in the documents.

====  ==================================================  =========  ============================================  ==================================================
No.   Failing case                                        Severity   Fix                                           Covered by
====  ==================================================  =========  ============================================  ==================================================
M1    The integration notes still gave the ring clock     moderate   Integration notes, sections 10.1, 10.2 and    the slow model of run ``release_1_2_final``
      pin 0.204 pF and 0.334 ns of slew at slow, and                 item O5 rewritten from run                    (0.022 pF) and its view check (2 ps)
      the ring outputs 15 ps late in the models. The                 ``release_1_2_final``.
      slow model now gives 0.022 pF, and the view check
      at most 2 ps.
M2    The floorplan table of the specification placed     minor      Specification, section 9.1: the planned       the clock tree stage's log of run
      the configuration unit at the south end of the                 place and the placed one are both given.      ``release_1_2_final`` (root at y 1,024 um)
      spine. Its registers lie at y 155 to 1,263 um
      (mean 835 um), and the tree root at 1,024 um.
M3    Section 6.1 said each SRAM clock pin has a buffer   minor      Each SRAM has a clock buffer, shared by a     the routed database of ``release_1_2_final``
      of its own. The 13 pins hang on 8 buffers, one for             bank's two pins.                              (13 pins on 8 buffers)
      each macro.
M4    Section 6.1 read as one extra stage for every load  minor      Reworded: groups of at most 7, each load one  ``flow/cts.tcl``, clock fanout step
      of a net over 8 loads.                                         extra stage.
====  ==================================================  =========  ============================================  ==================================================

The review also worked through the following cases, and they held: the entry
buffer stands 26 um from the pin inside the spine, placed and legal, and its
trunk routes 1,145.5 um against a half-perimeter of 1,144 um between the macro
columns. The clock report lists no clock net round a macro. The ``ring_clk``
mean register arrival at slow fell from 1.883 to 1.787 ns, its port skew rose
from 0.058 to 0.062 ns against 1.2 ns, and the slew at the root buffer's input
fell from 0.328 to 0.143 ns. The ring port slacks moved by at most 73 ps and
keep over 0.3 ns of hold at fast. The crossings are bounded without clock
latency, so the change does not enter them. The model's insertion delay
equals the flat arrival at the reference register less the arrival at the
entry buffer's input. Setup and hold after the tree stage are identical in
both runs. No script looks the new cells up by name, since ``insert_buffer``
appends a number to the names given. Every shift item of sign-off, the shift
view checks and the scan shift simulation pass.

10. Review of the Decap Stage and the Droop Budget
==================================================

The decap stage, the ECO's handling of decap cells, the finish's fill, the
supply readings and the droop budget (Combiner Specification, sections 10
and 11.4) were reviewed by a reviewer who had no part in them, from the
requirements, the specification and the flow scripts. The reviewer probed the
scripts with small inputs of its own and read copies of the databases of run
``decap_trial``, and ran no sign-off. The following table gives the faults
found.

====  ==================================================  =========  ============================================  ==================================================
No.   Failing case                                        Severity   Fix                                           Covered by
====  ==================================================  =========  ============================================  ==================================================
D1    The droop budget cannot be met. At fast on the      serious    None in the frozen outline. The miss is       ``make decap-budget`` of run ``release_1_3``; run
      peak case the cells draw 545.0 pC a cycle against              listed in ``signoff/pending`` and in the      record "Decoupling and Switching Current",
      the 3.209 nF of all decap, 170 mV over the core                integration notes, item O2, with its          section 4
      as a whole (run ``release_1_3``), and no square                figures.
      can be below that ratio. A square of 100.8 um
      tiled wholly with ``sg13g2_decap_8`` would still
      give 274 mV in the worst square, against 66 mV.
D2    ``decap-budget-bad`` only saw a square without      moderate   Two squares worked by hand (63.0 and          ``make decap-budget-bad``
      decap fail. With the factor of 1,000 removed from              57.0 mV) in ``tests/cases``, read against
      the droop, the check passed a square of 2,827 mV               62 and 64 mV.
      as 2.8 mV, and the target still passed.
D3    The run record cited by the flow and the            moderate   The run record is committed, and the          this landing
      specification was not committed, and the                       integration notes, section 4.2, rewritten
      integration notes still said that decap cells                  from run ``decap_evidence``.
      break rule M1.b.
D4    The budget's reasoning did not name the chip's      minor      Specification, section 11.4: the 3 % is       specification, section 11.4
      grid, and 66 mV at fast is 5.5 % of the nominal                counted from the chip's pads, and the budget
      supply. The estimate was called an upper bound,                is a share of the corner's supply, as the
      although it uses the mean charge of a cycle.                   static limit is. The bound is reworded.
D5    Section 11.3 called the whole run's figures those   minor      Specification, section 11.3, names the        specification, section 11.3
      of the sustained workload, though 31,284 of its                whole run and the traffic window.
      34,816 cycles load the table.
D6    The ``peak`` case was called the highest            minor      Reworded as every term active. Its data       ``tb/README.rst``; run record, section 5
      switching activity. Its samples toggle each bit                toggles as the workload's, so it adds 1.2 %
      with probability one half, as the workload's do.               of power.
D7    The finish prints the place of a wide plain-fill    minor      Not fixed in releases 1.3 and 1.4. Release    the finish logs of runs ``release_1_3`` and
      run at the cell after it, or at x = 0 for a run                1.3 found no such run, so nothing was         ``release_1_4``
      that ends a row.                                               printed, and release 1.4 changed only the
                                                                     resets.
D8    ``pin_access`` in the decap stage repeats what      minor      Not fixed in releases 1.3 and 1.4. The call   ``flow/decap.tcl``
      detailed routing does itself, and the stage                    costs 73 s and every blockage of this
      removes every placement blockage, not only the                 floorplan is a partial one. Release 1.4
      partial ones its comment names.                                changed only the resets.
D9    The specification's sections 10 and 11.4 were not   minor      Committed with the checks (commit 5dd2ac2),   specification, sections 10 and 11.4
      committed when ``flow/checks.mk`` cited them, and              and the sentence on plain filler names the
      plain filler also takes the remainder of wide                  remainders.
      gaps, 17,540 sites of 28,200.
====  ==================================================  =========  ============================================  ==================================================

The review also worked through the following cases, and they held. Every
decap cell of the decap stage is firm, on the site grid inside its row, in the
row's orientation and tied to ``VDD`` and ``VSS``, and a scan of site
occupancy found no site taken twice and no free run of four sites or more.
The gap arithmetic holds for a cursor off the site grid and for cells that
overhang a row end. The ECO's overlap test matched a brute-force test in
20,000 random trials and at an empty row, a row's first site and abutting
cells, and each of the 262 decap cells that the first round took is
overlapped by a legalized cell. ``final.v`` holds no physical-only cell, and
the LVS netlist keeps every instance. The charge arithmetic, the squares'
origin at the first ``VDD`` strap and the six capacitance figures were
reproduced, and blank, short, non-numeric and NaN lines fail the budget
script. Each supply reading names its corner and run, and a failed reading
skips its budget and fails the sign-off target. The reviewer did not check
DRC, LVS or density, the class figures of the decap stage, diode room for
``repair_antennas`` beside the decap, or any slow-corner reading.

11. Review of the Resets at the Ports
=====================================

Release 1.4 changes what the ports do when a reset is asserted. The ring
side's core reset flag is cleared by ``core_rst_n`` itself, and ``ring_out_*``
and ``dn_*`` lose their asynchronous clear (Combiner Specification, section
6.2). The first form of the change was reviewed by a reviewer who had no part
in it, from the requirements, the RTL, the constraints and the documents. The
reviewer ran the testbench and small benches of its own on the RTL, and ran
no gate-level simulation and no layout. The following table gives the faults
found.

====  ==================================================  =========  ============================================  ==================================================
No.   Failing case                                        Severity   Fix                                           Covered by
====  ==================================================  =========  ============================================  ==================================================
P1    The bench still checked ``dn_*`` a quarter period   serious    The check now requires ``dn_*`` unchanged     runs ``core_reset`` and ``align``
      after ``core_rst_n`` falls and found them held,                until the next core edge and zero after it.
      so runs ``core_reset`` and ``align`` failed.
P2    With no reset the 44 output registers take a tie    serious    None that keeps the fix. The miss is listed   ``make utilization`` of run ``release_1_4``
      cell each, and the netlist fills 48.010 % of the               in ``signoff/pending`` and the README, and
      frozen core against the 48 % of RTL freeze. The                ``make signoff`` fails on it. The outline
      floorplan stage no longer stops on it.                         is unchanged.
P3    ``dn_*`` loaded the stages before them, which the   moderate   ``dn_*`` are cleared on their inputs again,   ``make reset-assertion``; runs ``core_reset``
      reset clears asynchronously. With the shift                    so a settled clear loads zero. The            and ``align``
      cleared before the sum, ``dn_i`` took 2047 with                remaining window is stated.
      ``dn_valid`` high.
P4    Ready falls with ``core_rst_n`` at any time, and    moderate   One register, the ``accepted`` bit of the     ``make reset-assertion``; every bench run
      the accepted bit, the word count and the refusal               leaving header, samples the decision, and
      state sampled it apart, so a read could leave                  the slave reads it back from there.
      accepted with the master's own words.
P5    The model still kept 3 ring cycles after the fall   moderate   The model refuses from the fall, and a        runs ``core_reset`` and ``ring_reset``
      clear, and no test put a header at the first ring              write and a read sit at the first ring edge
      edge after it or looked at the outputs between                 after a fall. The outputs are watched from
      edges, so the old RTL passed.                                  the fall to the next edge.
P6    A ring reset that meets a core reset of the same    moderate   Integration notes, section 2: the chip's      integration notes, section 2
      instance sets no ``STATUS.lost``, so a write cut               reset control tells the master of every
      short on its way to the second instance is lost                ring reset.
      unseen.
P7    Interface section 3.3 said every synchronized       minor      Section 3.3 names the two that follow their   interface, section 3.3
      reset follows its port in test mode, but the two               ports.
      flags that cross stay scan registers.
P8    Interface section 9 let a write cut short by a      minor      A write whose last word was not received is   interface, section 9
      ring reset be applied.                                         lost.
====  ==================================================  =========  ============================================  ==================================================

The review also worked through the following cases, and they held. A read
header 2 ns after the fall of ``core_rst_n`` left refused with its data words
unchanged. With two writes queued, both resets together, either released
first, a short reset of either inside the other and each alone at 121 ns all
lost the queued writes with no pop afterwards, and a later write popped once.
The FIFO write pointer can take a value out of Gray order, and the entry
select two bits or none, at the edge of the fall, while the core is held in
reset for at least 120 ns and the ring side writes zero at the next ring edge.
The flag still arrives no later than a pointer jump from the other side's
reset. ``ring_out_*`` clear at the next ring edge, ``dn_*`` are zero from the
first core edge in reset, and the four-state check passes on RTL and fails
with ``+skip_reset``. The interface's rules on ``REJECTS``, W1C clears,
samples up to R + 254 and ``up_frame`` before R match the RTL. The reviewer
did not review the second form of ``dn_*`` and of the ring slave that these
findings led to.

Item L2 of section 8 returned in the build of release 1.4. Each of the three
ECO rounds split a net of the FIFO head select with an ``sg13g2_buf_1`` sized
without its wire, and the next extraction read -1.66, -1.44 and, after the
third round, -0.93 ns of setup. A fourth round now repairs by sizing and pin
swaps alone (``flow/eco_sizing.tcl``), so it makes no signal net whose
parasitics it cannot read. The repair of the first three rounds still runs
without parasitics, and this fourth round was not reviewed.

Release 1.5 replaces the fixes of items P2 and P3: the port registers take
clear pins again, from resets asserted at a clock edge, and the fill is back
within 48 % (section 12).

12. Review of the Second Reset Mend
===================================

Release 1.5 samples each reset pin at both edges, so every clear starts at a
clock edge, and gives ``ring_out_*`` and ``dn_*`` their clear pins again
(Combiner Specification, section 6.2). The first form (commit 6c2f757) and
the form after its findings (commit 62b5607) were each reviewed by a reviewer
who had no part in them, from the requirements, the RTL, the constraints and
the documents. Both ran the testbench and small directed benches of their own
on RTL, and neither ran a gate-level simulation, timing or layout. The
following table gives the faults found, Q1 to Q5 in the first form and S1 to
S4 in the second.

====  ==================================================  =========  ============================================  ==================================================
No.   Failing case                                        Severity   Fix                                           Covered by
====  ==================================================  =========  ============================================  ==================================================
Q1    The model and testbench still checked the edges     serious    Model and testbench follow the new edges      runs ``core_reset``, ``ring_reset`` and ``align``
      of release 1.4, so runs ``core_reset``,                        (Combiner Interface, sections 3.1 and 3.2).   (each fails on the RTL of release 1.4)
      ``ring_reset`` and ``align`` failed.
Q2    A ring reset cleared ready only when the ring       moderate   A refusal flag that either pin clears at      run ``ring_reset`` (fails on 6c2f757);
      side entered reset, so a header registered two                 once masks ready (commit 62b5607).            ``make reset-assertion``
      ring edges after the fall left accepted while the
      core had already cleared its FIFO read side.
Q3    A pulse below the 120 ns minimum could be taken by  moderate   Each side clears its FIFO pointer only on     the reviewers' directed runs on 62b5607 (pointers
      one domain and missed by the other. A 3 ns fall                the reset that the other side has taken       in step, no replay); no run of the testbench,
      of ``core_rst_n`` between core edges made the core             (commit 62b5607).                             whose cases keep every pulse at 120 ns or more
      pop three old writes again and two entries never
      written.
Q4    The four-state check judged ``dn_*`` from the       moderate   It judges from the third core edge and the    ``make four_state`` and ``four_state-bad``;
      first core edge, and ``make reset-assertion``                  second ring edge. The reset check was         ``make reset-assertion`` and
      as committed found no path in the new structure.               rewritten and holds the accept decision to    ``reset-assertion-bad``
                                                                     7.52 ns.
Q5    Specification sections 6.2 and 6.3, interface       minor      Rewritten for the new edges.                  the documents
      section 11, integration notes sections 2, 7.1 and
      7.2 and the crossing reasons described release
      1.4.
S1    A pin pulse that neither domain takes held ready    minor      An accepted write is pushed on the ready      the reviewer's directed runs 5 and 6, repeated on
      low, so a write whose header had left accepted                 state of the taken resets (commit 2007ca9).   2007ca9: write 0x13 is applied, and the other 11
      was dropped with no refusal and no                                                                           runs end as before; no run of the testbench
      ``STATUS.lost``.
S2    The two crossings of taken resets had no bound,     serious    Both bounded to one core period with no       sign-off slack and constraints of run
      and the clock tree stage read the flag's clear as              hold (commit 2a472ad).                        ``release_1_5``
      a recovery check at -2.18 ns.
S3    Interface section 9 called lost a write whose last  minor      Section 9 gives edge f of section 3.2.        the documents
      word came after the fall, although one registered
      before the synchronizer takes the fall may still
      be pushed and applied.
S4    The reset comment of the constraints, the resets    minor      Rewritten, and the toggles added.             the documents
      row of specification section 6.3 and the clears
      of specification section 6.2 were out of date.
====  ==================================================  =========  ============================================  ==================================================

The reviews also worked through the following cases, and they held. After a
fall of either pin a header at the next ring edge left refused. A ring reset
of 120 ns in traffic with two writes queued set ``STATUS.lost``, popped
nothing and left both pointers at zero, and ready returned 4.9 ring cycles
after the pin rose. Pulses of 10 ns across a ring edge, 4 ns across a core
edge and 60 ns of either pin, overlapping resets and both release orders left
the pointers in step with no replay. ``STATUS.lost`` was set by a ring reset
that the ring side entered in cycle R + 1 or later and not in cycle R. Each
flag still arrives before a pointer jump from the other side's reset. In the
first form ``dn_*`` carried whole samples up to edge f + 1 and ``ring_out_*``
whole words up to edge f, and with the clocks running from power-up they were
known from the third core edge and the second ring edge. No reviewer
reviewed commit 2007ca9, and neither checked the metastability of the accept
decision register or of ``fifo_push``, which sample a ready that falls with
the pins.
