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
