.. ==========================================================================
.. clock_channels.rst : clock trees that route round no macro
.. ==========================================================================

======================================
Clock Trees Between the Macros
======================================

1. Runs
=======

The clock tree stage of releases 1.0 and 1.1 builds its clusters without
seeing the macros. Some clock nets therefore have their driver on one side of
a schedule macro or of banks 1 and 2 and loads on the other, and their routes
go round the macro's end. The project's clock report now lists such nets
(``make clock_report``), and on the final database of run ``release_1_1`` it
lists 76 of 1,722 clock nets, among them schedule macro 0's SRAM clock net
(1,401.7 um routed against a half-perimeter of 419.0 um, design review item
C1) and ``clknet_5_30_0_u_fifo.head_clk``, which clocks the latest port
register ``u_fifo.head_data[39]`` (1,425.0 um against 401.7 um). The
following table gives the runs made to remove them. The RTL, outline, macro
places, pins and power grid are those of release 1.1.

========================  ===========  ======================================================  =====================
Run                       Commit       Build                                                   Result
========================  ===========  ======================================================  =====================
``clock_groute1`` to 3    4ba031e      clock tree and global route stages on the placed        0 clock nets across
                          (steps)      database of ``release_1_1``, 6 threads, three trials    a macro at global
                                                                                               route
``clock_trial``           40442dc      ``make signoff`` from a clean checkout on an empty      SIGNOFF FAIL
                                       build folder, 8 threads (the first attempt)
``clock_attempt2``        45affcc      clock tree and global route stages on the same placed   global route only
                          (steps)      database, 6 threads, three trials (the second attempt)
``clock_attempt2_full``   a0cb6cd      ``make signoff SIGNOFF_ARGS=--record`` from a clean     SIGNOFF OPEN
                                       checkout on an empty build folder, 8 threads
``clock_attempt3``        7cd5d50      the same (the third attempt, before its last fixes)     stopped in the third
                                                                                               ECO round
``ring_balance``          f3ca8a8      clock tree and global route stages on the placed        global route only
                                       database of ``clock_attempt2_full``, 4 threads
``eco_rerun``             efbfc19 to   the ECO's last round again on the second-round          no stop, no
                          ecaf956      database of ``clock_attempt3``, 4 threads, three steps  electrical miss once
                                                                                               extracted
``release_1_2``           ecaf956      clean checkout of efbfc19 moved to ecaf956 before its   SIGNOFF FAIL
                                       ECO, empty build folder, 8 threads; ``signoff run``     (``--release``)
                                       ``--release`` on its final database
``release_1_2_eco``       adc34e4      ECO onwards on the routed database of                   SIGNOFF FAIL on the
                                       ``release_1_2``, 8 threads; ``signoff run --release``   pending row and record
``release_1_2_clean``     42d9ce5      ``make signoff SIGNOFF_ARGS=--record`` from a clean     view check failed;
                                       checkout on an empty build folder, 8 threads;           SIGNOFF PASS
                                       ``signoff run --release``                               (both runs)
``release_1_2_final``     6989eba      the same                                                SIGNOFF PASS (both
                                                                                               runs), every own
                                                                                               check passing
========================  ===========  ======================================================  =====================

``clock_trial`` built these flow files before they were placed on top of the
last documents of release 1.1, so two make rules of the view check (commits
4d6e19d and ba8b1a7) were older in it, and its ``view-check-bad`` failed on a
grep that ba8b1a7 mended. ``clock_trial`` first stopped in the model writer on five bounds that end on
antenna diodes. The writer was mended (commit c3e958e), and the sign-off part
of the run was repeated on the same database with that fix.

2. First Attempt
================

The first attempt builds a tree for each channel between the macros, fed by a
buffer at the channel's spine end, keeps tree buffers beside their loads after
the builder and after legalization, refuses an SRAM clock parent across a
macro, and stops with an error where a clock load is still across a macro. The
ECO's hold trigger was raised to its repair margin (design review item E1).
The clock picture of run ``release_1_1`` shows its clock wires round the east
end of schedule macro 1 and the west end of banks 1 and 2, and that of run
``clock_trial`` shows them gone.

.. image:: layout_clock_release_1_1.png

.. image:: layout_clock_trial.png

The following table compares the sign-off figures of the two builds. Both are
full builds from an empty folder at 8 threads.

==========================================================  ===============  ===============  ==============
Figure                                                      ``release_1_1``  ``clock_trial``  Goal
==========================================================  ===============  ===============  ==============
Clock nets across a macro (clock report)                    76               2                0
``core_clk`` port skew at slow                              0.383 ns         0.295 ns         0.35 ns
Register clock slew at typical, worst                       134.2 ps         74.6 ps          150 ps
SRAM clock pins from the register mean at slow              -0.082 to        -0.065 to        within 0.1 ns
                                                            +0.095 ns        +0.088 ns
Setup at slow, maximum RC                                   +0.154 ns        +0.094 ns        +0.15 ns
Hold at slow                                                +0.150 ns        +0.222 ns        +0.10 ns
Hold at fast                                                +0.072 ns        +0.032 ns        +0.07 ns
Hold at fast, the ECO's own last estimate                   +0.080 ns        +0.080 ns        sign-off
                                                                                              within 10 ps
Leaves split by the ECO's leaf patch, rounds 1 and 2        4 and 0          0 and 2          0
Mean clock arrival at slow, ``core_clk``                    2.074 ns         2.607 ns
Delay and balance buffers in the final netlist              50               222
Sign-off verdict                                            SIGNOFF PASS     SIGNOFF FAIL
==========================================================  ===============  ===============  ==============

The sign-off of ``clock_trial`` failed on two items:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_schedule.u_ram1.u_macro/A_DOUT[22] 142.7 fF (at most 64), u_schedule.u_ram1.u_macro/A_DOUT[21] 110.5 fF (at most 64)
   FAIL  record       15 of 19 items passed
   SIGNOFF FAIL combiner (not signed off): 27 passed; failed: electrical, record

The record item fails because the figures differ from those recorded for
release 1.1, as any build with new figures must until it is recorded. The
electrical item and the project's clock report are misses. After the ECO two
clock nets of a FIFO channel tree cross schedule macro 1 again
(``clknet_3_2_0_clock_channel_22_net``, 709.4 um against 498.6 um), because
the ECO moved 66 cells far from their loads, among them leaf drivers, and its
leaf patch split two leaves in its second round. The two overloaded outputs of
schedule macro 1 are read by capture registers that the ECO's first round
found far from their pins (``weight_low_capture[36]`` 253.8 um). The cause of
their longer wires in this build was not traced.

The clock figures met their goals, but setup and hold at fast came out
thinner than in release 1.1. The channel trees hung below the builder's
balance of the channel buffers and gates as macro sinks, which added 213 delay
buffers at the clock tree stage and 0.53 ns of mean insertion delay, so less
clock path is shared by launch and capture and the 5 % derate costs more. The
ECO's last estimate of hold at fast was +0.080 ns and sign-off read
+0.032 ns, so the ECO's reroute after its hold repair moved hold by 48 ps, as
design review item K1 foresaw.

3. Second Attempt
=================

The review of the first attempt (Design Review, section 7) found the balance
and the builder's macro balancing at fault (items K2 and K3), leaf drivers far
from their registers (K4) and SRAM pins never checked again (K6). The second
attempt hangs every channel and spine group below a buffer of its own, puts a
gate whose loads lie in one channel at that channel's spine end, runs the
builder with ``-no_insertion_delay`` so that it adds no delay buffers, moves
leaf drivers over 100 um from their registers before legalization, and
balances each of 44 sub-trees against the register mean at slow in both
directions, stopping if one stays more than 0.1 ns off. The following table
gives the figures at global route, on the flow's own parasitic estimates,
against those of release 1.1 and the first attempt at the same stage.

==========================================================  ===============  ===============  ===============
Figure at global route                                      ``release_1_1``  First attempt    Second attempt
==========================================================  ===============  ===============  ===============
Clock nets across a macro                                   75 of 1,718      0 of 1,960       0 of 1,794
Delay and balance buffers                                   50               222              59
Mean clock arrival at slow                                  2.175 ns         2.714 ns         2.068 ns
``core_clk`` port skew at slow                              0.615 ns         0.132 ns         0.148 ns
Register clock slew at typical, worst                       371.5 ps         84.4 ps          84.4 ps
SRAM clock pins, worst offset from the mean at slow         -0.106 ns        +0.073 ns        -0.078 ns
Sub-tree offsets from the mean at slow                                       -0.215 to        -0.135 to
                                                                             +0.226 ns        +0.067 ns
Leaf drivers over 100 um from their registers               112              27               2
Setup at slow                                               -0.058 ns        -0.043 ns        -0.020 ns
Hold at slow and fast                                       +0.086 and       +0.110 and       +0.174 and
                                                            +0.049 ns        +0.045 ns        +0.044 ns
Overflow                                                    0                0                0
==========================================================  ===============  ===============  ===============

Release 1.1 ended at +0.154 ns of setup at sign-off from -0.058 ns at global
route. The worst paths of the second attempt are multiplier paths whose
launch and capture clocks lie within 0.1 to 0.2 ns of each other, as in
release 1.1. Two leaf drivers ended 101.2 um from their registers after
legalization, so the ECO will still move them, and the uplink 4 sample
registers drifted to -0.135 ns from the mean by global route, past the
stage's own bar of 0.1 ns, which it checks on placement estimates.

4. Second Attempt, Full Build
=============================

Run ``clock_attempt2_full`` built commit a0cb6cd, which holds the second
attempt, by ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout on an
empty build folder at 8 threads. Its clock figures met every goal and its
setup and hold beat release 1.1's, but sign-off gave SIGNOFF OPEN on the
electrical check, and the clock report listed two nets across schedule
macro 1:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_schedule.u_ram1.u_macro/A_DOUT[21] 163.4 fF (at most 64), u_schedule.u_ram1.u_macro/A_DOUT[22] 134.5 fF (at most 64)
   clock nets across a macro: 2 of 1796

The two outputs are those of run ``clock_trial``. Their capture registers,
``weight_low_capture[21]`` and ``[22]``, stood above schedule macro 1 and
less than 150 um from their pins on its bottom edge, so the ECO's capture move
passed them by, and their wires went round the macro's end. The ECO's first
round moved 39 other capture registers to their pins, two of them across the
macro from their clock leaves, and its second round split those leaves, which
put ``clknet_3_2_0_clock_channel_37_net`` round the macro (794.5 um routed
against 498.6 um). The ring clock came out unbalanced. Its 74 free registers,
which hold the ring outputs, arrived at 0.963 to 1.146 ns at slow and its 935
gated ones at 1.131 to 2.362 ns, so the port skew of ``ring_clk`` rose from
0.101 ns in release 1.1 to 0.917 ns, within its bar of 1.2 ns but margin given
away.

5. Third Attempt
================

The third attempt takes the causes above back to the clock tree stage and
mends the ECO:

- Capture registers over 150 um from their SRAM pin, or behind their own
  macro, move to the pin side before the tree is built (commit d002258, 36
  registers), so the tree is built round their final places.
- ``ring_clk`` sub-trees are balanced to their register mean as
  ``core_clk``'s are (commit f3ca8a8). The stage put 6 and 7 stages ahead of
  the two free channel buffers and left every ``ring_clk`` sub-tree within
  0.058 ns of the mean.
- The ECO runs a third round on the second round's extraction, counts fanout
  and, from commit efbfc19, judges and repairs setup with ``scan_en`` and
  ``test_mode`` held at 0 (design review items K1, K7 and L1).
- ``make final_timing`` reads the final database with its own extraction
  under each sign-off mode. On the database of release 1.1 it gives +0.154 ns
  of setup and +0.150 and +0.072 ns of hold, the sign-off figures.
- The clock report and the tree stage's own test give a clock pin over its
  macro the side of the macro's nearer edge (item K5), and ``make
  clock_report-bad`` plants bank 3's clock buffer behind the bank as a second
  case. On release 1.1 the report still lists 76 nets.

Run ``clock_attempt3`` built commit 7cd5d50 (without the ring balance and the
mode ``func`` setup) from an empty folder. Its ECO moved 4 cells in its first
round (three capture registers that legalization had pushed just over the
reach, and one leaf driver) and split no leaf in any round, and hold at fast
read +0.080 ns on the second round's extraction. Its third round then
stopped:

.. code-block:: text

   [INFO RSZ-0094] Found 1007 endpoints with setup violations.
          0* | ... |   -1.325 | ... | u_schedule.weight_high_capture\[54\]$_DFF_PN0_/SCE
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout7066/X' and net 'net7058' at grid (1450800, 1220400): found route to 1 pins, expected 7

The flow's constraints leave ``scan_en`` free so that hold repair sees the
shift paths, and every round read -1.3 to -1.5 ns on scan enable pins, which
sign-off never times because both modes hold ``scan_en`` constant. The fanout
repair of the first round had put an ``sg13g2_buf_1`` on the scan enable tree,
which drove 0.321 pF once extracted (design review items L1 and L2). Commit
efbfc19 judges setup as mode ``func`` does. Run ``ring_balance`` built the
clock tree and global route stages of commit f3ca8a8 on the placed database of
``clock_attempt2_full``. A clean build of f3ca8a8 was stopped during placement
once the ECO's fault was known.

The following table gives the figures at global route, on the flow's own
parasitic estimates and constraints (``scan_en`` free).

==========================================  ===============  ===============  ==================  ================
Figure at global route                      ``release_1_1``  Second attempt   ``clock_attempt3``  ``ring_balance``
==========================================  ===============  ===============  ==================  ================
Capture registers moved by the tree stage   0                0                36                  36
Delay and balance buffers                   50               59               61                  117
Setup at slow                               -0.058 ns        -0.020 ns        -0.045 ns           -0.022 ns
Hold at slow and fast                       +0.086 and       +0.174 and       +0.174 and          +0.174 and
                                            +0.049 ns        +0.044 ns        +0.036 ns           +0.050 ns
Overflow                                    0                0                0                   0
==========================================  ===============  ===============  ==================  ================

6. Repairs Left by the ECO
==========================

On its own extraction, the second-round database of ``clock_attempt3`` still
had three kinds of electrical miss that the ECO's repair_design did not mend
in any round:

.. code-block:: text

   u_schedule.u_ram1.u_macro/A_MEN         0.60    0.96   -0.37 (VIOLATED)
   u_schedule.u_ram1.u_macro/A_DIN[9]      0.60    0.84   -0.24 (VIOLATED)
   u_schedule.u_ram2.u_macro/A_DOUT[30]    0.06400    0.06740   -0.00340 (VIOLATED)
   u_schedule.u_ram0.u_macro/A_DOUT[48]    0.06400    0.06587   -0.00187 (VIOLATED)
   u_schedule.u_ram0.u_macro/A_DOUT[47]    0.06400    0.06566   -0.00166 (VIOLATED)

A_MEN of schedule macro 1 is driven by ``wire3581``, an ``sg13g2_buf_2`` that
placement's repair left above the macro, while the pin lies on the macro's
bottom edge. In ``clock_attempt2_full`` the ECO's first round had replaced it
with an ``sg13g2_buf_8``. Here repair_design found the miss in every round and
changed nothing, since it reads no parasitics on the nets it would change
(design review item L2). The three outputs each drive a placement repair
buffer about 210 um away, which the capture move does not follow (item L3).
Commit 4e5d8d6 gives a buffer or inverter that still drives a pin over its
slew limit in mode ``func`` the next size up, and commit ecaf956 moves the
single load of a macro output over its capacitance limit beside the pin.

Run ``eco_rerun`` ran the ECO again on that database, in three steps at 4
threads: the third round of efbfc19 (no setup miss under mode ``func``, no
stop), the same round with 4e5d8d6 (``wire3581`` to ``sg13g2_buf_4`` and the
inverter on A_DIN[9] to ``sg13g2_inv_2``), and one more round with ecaf956
(the three buffers moved beside their pins). The following table gives the
flow's reading under mode ``func`` on the extraction after each step.

=========================================  ==================  ==============  ==============
Figure, mode ``func``, flow's extraction   Second round        4e5d8d6 round   ecaf956 round
=========================================  ==================  ==============  ==============
Pins over their slew limit                 2                   0               0
Pins over their capacitance limit          3                   3               0
Setup at slow, maximum RC                  not read            +0.217 ns       +0.219 ns
Hold at slow and fast                      +0.225 and          +0.225 and      +0.225 and
                                           +0.080 ns           +0.080 ns       +0.080 ns
=========================================  ==================  ==============  ==============

A clean build of 4e5d8d6 was stopped during detailed routing when ecaf956 was
made. Run ``release_1_2`` was started from a clean checkout of efbfc19 on an
empty build folder, and its checkout was moved to ecaf956 during its detailed
routing, before its ECO stage began. The two commits differ only in
``flow/eco.tcl``, which no stage before the ECO reads, so every stage of the
run ran on the files of ecaf956.

7. Release Candidate
====================

Run ``release_1_2`` ended its ECO with no leaf split in any round and no
capture register moved after the first. The flow's last reading
(``final_timing``) and the clock report were run on its final database, and
``signoff run signoff/combiner.toml --release`` on that database in an output
folder of its own. ``make signoff`` was stopped before its own sign-off run:
the move of the checkout left the ECO stages' content stamps from efbfc19, so
its first own check began to rebuild the ECO with the same files. The kit's
extra DRC decks were started on the final GDS. The clock picture shows every
clock wire inside its channel or on the spine.

.. image:: layout_clock_release_1_2.png

The following table gives the figures of the issue's goals for releases 1.1
and 1.2. Sign-off figures are from the ``--release`` run of each.

==========================================================  ===============  ===============  ==============
Figure                                                      ``release_1_1``  ``release_1_2``  Goal
==========================================================  ===============  ===============  ==============
Clock nets across a macro (clock report)                    76 of 1,722      0 of 1,854       0
``core_clk`` port skew at slow                              0.383 ns         0.154 ns         0.35 ns
``ring_clk`` port skew at slow                              0.101 ns         0.058 ns         no worse
Register clock slew at typical, worst                       134.2 ps         73.4 ps          150 ps, none
                                                                                              at 135 ps
SRAM clock pin slew at typical, worst                       218.6 ps         56.8 ps          150 ps
SRAM clock pins from the register mean at slow              -0.082 to        -0.049 to        within 0.1 ns
                                                            +0.095 ns        +0.057 ns
Setup at slow, maximum RC                                   +0.154 ns        +0.167 ns        +0.15 ns
Hold at slow                                                +0.150 ns        +0.228 ns        +0.10 ns
Hold at fast                                                +0.072 ns        +0.082 ns        +0.07 ns
Hold at fast, the flow's last reading (``final_timing``)    +0.072 ns        +0.080 ns        sign-off
                                                                                              within 10 ps
Leaves split by the ECO's leaf patch, rounds 1 to 3         4 and 0          0, 0 and 0       0
Mean register arrival at slow, ``core_clk``                 1.976 ns         1.873 ns
Static IR drop, worst rail                                  0.21 %           0.09 %           3 %
Power on the workload                                       53.8 mW          53.7 mW
DRC markers, main decks                                     0                0                0
SRAM output capacitance, worst                              within 64 fF     64.48 fF         64 fF
Sign-off verdict, ``--release``                             SIGNOFF PASS     SIGNOFF FAIL     SIGNOFF PASS
==========================================================  ===============  ===============  ==============

Every clock figure, setup and hold met its goal, and no sign-off margin of
release 1.1 came out thinner. ``final_timing`` on the database of
``release_1_1`` was run in this work, after that release. The flow's last
reading of ``release_1_2`` gave setup +0.167 ns and
hold +0.228 and +0.080 ns under mode ``func``, within 2 ps of sign-off. The
verdict failed on two items:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_schedule.u_ram0.u_macro/A_DOUT[3] 64.48 fF (at most 64)
   FAIL  record       17 of 19 items passed
         fail excepted_endpoints: 6552, recorded as 6550 (within 0.02)
         fail wire_length_um: 2.1379e+06, recorded as 2.2487e+06 (within 4.5e+04)
   SIGNOFF FAIL combiner (not signed off): 27 passed; failed: electrical, record

The record item compares with the figures recorded for release 1.1, and any
new layout fails it until ``make signoff SIGNOFF_ARGS=--record`` records its
own. A_DOUT[3] of schedule macro 0 drives a repair buffer (``wire6104``)
219 um to the west of the pin. The flow read 62.0 fF on it at the third
round's start and 64.15 to 64.48 fF on the final extraction, and the third
round rerouted five nets in between. The cause of the rise was not traced
further. Commit adc34e4 moves
the single load of any macro output over 95 % of the limit in each round, and
on the second-round database of ``release_1_2`` it moved the loads of
A_DOUT[3], [47] and [48] of schedule macro 0 (62.0, 63.9 and 64.4 fF).

Run ``release_1_2_eco`` then ran the ECO stages of adc34e4, finish, the
extraction and the GDS on the routed database of ``release_1_2``, at 8
threads. Only ``flow/eco.tcl`` differs between ecaf956 and adc34e4, so the
content stamps of every stage before the ECO matched. Its first round moved
the loads of five SRAM outputs (62.8 to 67.8 fF), one leaf driver and the three capture
registers of ``release_1_2``, no round split a leaf, and the clock report
listed 0 of 1,854 clock nets across a macro. ``signoff run --release`` gave:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/capacitance/*: nothing fails under the pending row combiner:electrical:capacitance/*: remove the row
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL combiner (not signed off): 27 passed; failed: electrical, record

Every electrical item passed, and the pending row was then removed. Setup came
out at +0.192 ns and hold at +0.227 and +0.082 ns, with the flow's last reading
at +0.192, +0.227 and +0.080 ns. The clock figures equal those of
``release_1_2`` within 1 ps (``core_clk`` port skew 0.155 ns, ``ring_clk``
0.058 ns, clock slew 73.4 ps).

8. Clean Build and the Ring Clock Pin
=====================================

Run ``release_1_2_clean`` built commit 42d9ce5 from a clean checkout on an
empty build folder with ``make signoff SIGNOFF_ARGS=--record`` at 8 threads.
Its global route gave the figures of ``ring_balance`` (setup -0.022 ns, hold
+0.174 and +0.050 ns) and its final database the sign-off figures of
``release_1_2_eco`` (setup +0.192 ns, hold +0.227 and +0.082 ns), both run on
another machine, so the flow repeats from an empty folder. Its sign-off run and a
later ``signoff run --release`` both gave SIGNOFF PASS, and the kit's extra
DRC decks found no marker on its GDS in 3,199 s. ``make signoff`` still
failed, on the view check:

.. code-block:: text

   FAIL slow func ring_out_data[7] clock-to-output, late: -0.033 (optimistic)
   FAIL slow func scan_out[7] clock-to-output, late: -0.033 (optimistic)
   VIEW CHECK FAIL: 228 figures over 20 ps, 114 of them optimistic

Every output of ``ring_clk`` left the timing models 29 to 33 ps earlier than
the flat block at each corner, while their slacks agreed within 3 ps. The
``ring_clk`` pin drove 0.185 pF of wire to the root buffer of its tree, which
stood 1,024 um north of the pin beside the configuration unit. A timing model
carries that wire only as the pin's capacitance, so the chip's driver sees a
lumped load and the wire's own delay is lost. In release 1.1 the same wire
made the models 15 ps late. Why the error changed sign between the two
layouts was not traced.

Commit 6989eba gives ``ring_clk`` an entry buffer at its pin, as ``core_clk``
has had since release 1.0, so the pin's load is one cell input (0.022 pF in
the slow model, against 0.185 pF). The clock tree stage of that commit on the
placed database of ``release_1_2_clean`` gave the same setup and hold figures
as before, and the full build followed.

9. Release 1.2
==============

Run ``release_1_2_final`` built commit 6989eba from a clean checkout on an
empty build folder with ``make signoff SIGNOFF_ARGS=--record`` at 8 threads
(58 minutes), and every own check passed. Its sign-off run gave:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 197 s
   PASS  electrical   19 of 19 items passed, 88 s
   PASS  slack        39 of 39 items passed, 89 s
   SIGNOFF PASS combiner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   VIEW CHECK PASS: no optimistic difference over 20 ps, 0 pessimistic ones within their stated bounds
   LEF GDS CHECK PASS: 0 differences
   PASS: 638835 items within their DC current limits

``signoff run signoff/combiner.toml --release``, in an output folder of its
own on the same database, gave ``SIGNOFF PASS combiner: 29 passed``, the
record item included. The kit's extra DRC decks (``make extra-decks``, run by
hand in an output folder of their own) ran 862 rules on its GDS in 3,054 s and
found no marker. The ECO moved three capture registers, one leaf driver
and the loads of five SRAM outputs in its first round, and none in the second
and third. No round split a leaf. The clock picture shows the final clock
wires.

.. image:: layout_clock_release_1_2_final.png

The following table gives the figures of the release goals for release 1.1,
the clean build of 42d9ce5 and release 1.2. Sign-off figures are from the
``--release`` run of each.

==========================================================  ===============  =====================  =====================  ==============
Figure                                                      ``release_1_1``  ``release_1_2_clean``  ``release_1_2_final``  Goal
==========================================================  ===============  =====================  =====================  ==============
Clock nets across a macro (clock report)                    76 of 1,722      0 of 1,854             0 of 1,855             0
``core_clk`` port skew at slow                              0.383 ns         0.155 ns               0.149 ns               0.35 ns
``ring_clk`` port skew at slow                              0.101 ns         0.058 ns               0.062 ns               no worse
Register clock slew at typical, worst                       134.2 ps         73.4 ps                75.0 ps                150 ps, none
                                                                                                                           at 135 ps
SRAM clock pin slew at typical, worst                       218.6 ps         56.8 ps                62.8 ps                150 ps
SRAM clock pins from the register mean at slow              -0.082 to        -0.049 to              -0.059 to              within 0.1 ns
                                                            +0.095 ns        +0.057 ns              +0.067 ns
Setup at slow, maximum RC                                   +0.154 ns        +0.192 ns              +0.163 ns              +0.15 ns
Hold at slow                                                +0.150 ns        +0.227 ns              +0.261 ns              +0.10 ns
Hold at fast                                                +0.072 ns        +0.082 ns              +0.081 ns              +0.07 ns
Hold at fast, the flow's last reading (``final_timing``)    +0.072 ns        +0.080 ns              +0.081 ns              sign-off
                                                                                                                           within 10 ps
Leaves split by the ECO's leaf patch, rounds 1 to 3         4 and 0          0, 0 and 0             0, 0 and 0             0
Mean register arrival at slow, ``core_clk``                 1.976 ns         1.873 ns               1.872 ns
Static IR drop, worst rail                                  0.21 %           0.09 %                 0.10 %                 3 %
Power on the workload                                       53.8 mW          53.7 mW                53.7 mW
View check, largest difference                              15 ps            33 ps                  2 ps                   20 ps
DRC markers, main decks                                     0                0                      0                      0
DRC markers, extra decks                                    0                0                      0                      0
Sign-off verdict, ``make signoff``                          SIGNOFF PASS     SIGNOFF PASS, view     SIGNOFF PASS           SIGNOFF PASS
                                                                             check failed
Sign-off verdict, ``--release``                             SIGNOFF PASS     SIGNOFF PASS           SIGNOFF PASS           SIGNOFF PASS
==========================================================  ===============  =====================  =====================  ==============

Every figure meets its goal, and no sign-off margin of release 1.1 came out
thinner. The setup margin of release 1.2 is 29 ps below that of the clean
build, and its worst path moved from schedule macro 0's read to the FIFO head
(``u_fifo.read_gray[2]`` to ``u_fifo.head_data[43]``). The entry buffer
changes the routes of every later stage, and the cause of the loss on that
path was not traced further. The flow's last reading
agrees with sign-off within 1 ps on setup and on both hold figures.

10. Not Checked
===============

The figures of this record come from sign-off, the clock report and the
flow's own reports of the runs named. ``make view-check`` of
``release_1_1`` is from that release's run record. The extra DRC decks of
release 1.1 ran on the database of ``release_check``, which is the same
layout. Design review items L2 (repair without parasitics), L4 (capture
reach), L5 (balance moves of shared gates) and L6 (the bar of ``ring_clk``)
stay open. None of them caused a miss in the runs above, and each is a
weakness of the flow that a later build can meet.
