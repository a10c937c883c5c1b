.. ==========================================================================
.. trial_netlist.rst : first syntheses and placements at full size
.. ==========================================================================

======================================
Trial Netlist
======================================

1. Runs
=======

These runs took the full RTL through ORFS synthesis and the project's own
stages: floorplan, scan replacement, power grid, global placement, scan
stitching and detailed placement with repair (``make place``, then
``make flow-ci``). Timing is at slow_1p08V_125C with 5 % derates, 0.25 ns
setup uncertainty, ideal clocks and placement parasitics, with the flow SDC
(``constraints/combiner_flow.sdc``). SRAM timing comes from the kit's Liberty
views. Clock tree, hold repair, routing and the full sign-off were not run in
these runs.

2. Synthesis and the Choice of TERMS
====================================

The first synthesis used ``TERMS`` = 4. Once buffers and ties were set aside
it held fewer cells than the planned 30,000, so ``TERMS`` was raised to 5. The
following table gives both netlists as Yosys reported them (run
``synth_t4`` on the RTL before the first commit, and the synthesis of run
``place_t5_first``).

=============================  ==========  ==========
Figure                         TERMS = 4   TERMS = 5
=============================  ==========  ==========
Cells, macros included         30,279      36,443
Buffers from ABC               5,021       5,902
Tie cells                      2           2
Cells, buffers and ties aside  25,248      30,531
Standard-cell area (um2)       408,622     486,591
=============================  ==========  ==========

At ``TERMS`` = 5 the count is 530 above 30,000, against 4,752 below it at 4.
The RTL at commit 68f1748 synthesizes to 36,053 cells, 30,162 of them without
buffers and ties.

3. Placement Runs
=================

The following table gives each placement, in order. The runs table
(``runs/runs.csv``) holds the same figures.

========================  =======  ========  =========  ============  ===========
Run                       Commit   WNS (ns)  TNS (ns)   Failing ends  Utilization
========================  =======  ========  =========  ============  ===========
place_t5_first            1b06447  -0.238    -3.460     43            49.0 %
place_multiplier_split    a3c4549  -0.177    -0.345     2             49.0 %
place_fifo_head           932ec0f  -0.085    -0.085     1             49.0 %
place_head_index          68f1748  +0.026    0.000      0             49.0 %
========================  =======  ========  =========  ============  ===========

3.1 Multiplier
--------------

In ``place_t5_first`` every failing endpoint was a partial product of a
complex multiplier. The worst path was one 12 x 12 product in a single cycle.
The weight bit left its register through three buffers (1.28 ns, fanout 8 at
each level) and then passed 33 gates, for an arrival of 7.02 ns against a
required time of 6.78 ns:

.. code-block:: text

   g_term[4].u_multiplier.weight_i[3] -> g_term[4].u_multiplier.partial_qi[22]
   data arrival time  7.020   data required time  6.782   slack  -0.238

The second multiplier stage had slack to spare. Each product was split over
the weight's low and high halves in the first stage and combined in the
second, with a weight copy for each product. Latency and ports did not change.

3.2 Reject counter and FIFO head
--------------------------------

In ``place_multiplier_split`` the only failing endpoints were
``u_registers.rejects[15]`` and ``[14]`` (-0.177 ns). In one cycle the FIFO
read pointer selected the head among four 187-bit entries, the register
address was decoded, and the counter was cleared or incremented. The core side
of the FIFO got a registered head.

In ``place_fifo_head`` the one failing endpoint was ``u_fifo.head_data[44]``
(-0.085 ns): the pop, which depends on the idle slot and the initialization
flag, still drove the next-pointer add and the wide select. The entry to load
is now the read pointer plus the head-loaded flag, both registers, because the
head's clock gate opens only on a pop or while the head is empty.

The same two commits gave each uplink lane its own initialization flag (the
worst start point of three stages at 0.064 ns) and kept synthesis from
driving the address generator from a merged flop in the output stage.

3.3 Worst path of each stage
----------------------------

The following table gives the worst path that ends in each pipeline stage in
``place_head_index`` (``make stage-report``).

==================  ========  ===============================================================================
Stage               Slack     Worst path
==================  ========  ===============================================================================
Schedule read       0.609     ``u_schedule.u_ram0.u_macro/A_DOUT[57]`` to ``u_schedule.low_capture[57]``
Address generator   0.629     ``u_address.entry_valid`` to ``u_address.bank_read_enable[2]``
Bank address        6.109     ``u_address.bank_read_enable[3]`` to ``u_bank3.u_ram.u_macro/B_REN``
Bank read           1.379     ``u_bank3.u_ram.u_macro/B_DOUT[13]`` to ``u_bank3.read_sample[5]``
Crossbar            0.874     ``u_bank4.bypass_hit`` to ``g_term[1].u_multiplier.sample_q[1]``
Multiplier          0.026     ``g_term[4].u_multiplier.sample_q[2]`` to ``partial_qi_low[17]``
Adder tree          0.593     ``g_term[2].u_multiplier.product_enable`` to ``u_adder_tree.sum_q[24]``
Output              0.440     ``u_output.shift_delay[18]`` to ``u_output.dn_i[6]``
Downlink ports      1.215     ``u_output.dn_sof`` to ``dn_sof``
Uplink ports        2.783     ``up_frame`` to ``u_slot_timer.frame_registered``
Ring crossing       5.317     ``u_fifo.g_entry[1].data[44]`` to ``u_fifo.head_data[44]``
==================  ========  ===============================================================================

4. Floorplan
============

The core is sized from the netlist after buffer removal, with every flop
counted as its scan twin, at 48 % utilization and an aspect ratio of 1.48. The
following table gives the placed result of ``place_head_index``
(``scripts/check_floorplan.py``).

===================================  =========================
Figure                               Value
===================================  =========================
Core                                 1991.52 x 1349.46 um
Aspect ratio                         1.476
Utilization, (cells + macros)/core   48.0 % after global placement, 49.0 % placed
Scan flops                           3,971
Chains 0 to 6 (core_clk)             424 each, 418 in chain 6
Chain 7 (ring_clk)                   1,009
===================================  =========================

The power grid first stopped with ``[ERROR PDN-0179] Unable to repair all
channels``. Metal1 rails and Metal5 straps both run horizontally, so no via
joins them. The rails are now joined to TopMetal1 by via stacks, and to a
Metal5 strap of their own net where one lies over them.

Setup repair once strung 31 ``rebuffer`` cells on one path, which read
-0.592 ns after legalization. The placement script now removes such chains
and repairs again without the buffering move.

5. Not Run
==========

Clock tree synthesis, hold repair, routing and the full sign-off were not run
in these runs. The global-placement slack is taken before any buffering and is
not a timing figure. The placed picture is ``doc/layout_placed.png``.
