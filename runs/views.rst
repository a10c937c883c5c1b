.. ==========================================================================
.. views.rst : reading of the hand-off views as chip integration will
.. ==========================================================================

======================================
Reading of the Hand-off Views
======================================

1. Reading
==========

The timing models are read as the chip will read them (``make view-check``).
For each corner and mode a fresh OpenROAD session reads the kit's technology
and cell LEF, the block's LEF, the block's model of that corner and mode and
the cell library of that corner, links a one-instance wrapper that passes
every port through, and reads the block's hand-off SDC of the mode. The
budgets of that SDC refer to register clock pins inside the block, which the
wrapper does not have, so the check moves each one onto the block's clock pin
with the model's insertion delay and leaves the ten exceptions on inner pins
to the model. A second session per corner and mode times the flat block (the
final database, that corner's parasitics, the same SDC, propagated clocks).
The port slacks and clock-to-output times of the two are compared, and Yosys
reads each model as a second reader. Clock ports are not compared, and the
reset pins' hold is timed on neither side.

Release 1.0 shipped one model per corner for mode ``func``. Its reading on
runs ``closure2``, ``closure_clean`` and ``release_check`` found 1,330
figures at 211 ports more than 20 ps from the flat block, most of them
optimistic for the chip, and the check could not fail. Release 1.1 rewrites
the models at their causes and turns the reading into a check, which fails on
an optimistic difference over 20 ps and on a pessimistic one beyond a stated
bound (none is stated, since none occurs).

2. Causes and Fixes
===================

Each cause below was found in the release 1.0 reading. The fixes are in
``flow/views.tcl``, which writes each model in a session of its own corner
and mode, and ``scripts/write_model.py``, which joins what
``write_timing_model`` gives with figures of the flat block.

* On-chip variation. ``write_timing_model`` sets the derates aside, so its
  check arcs and insertion delays were nominal and the inputs read up to
  0.37 ns optimistic. Its source shows that it moves the derating factors out
  of the constraints before it times anything, and no documented option keeps
  them. The check arcs are therefore measured in the same session with the
  derates in force: for each input pin and capture clock, the setup arc is the
  late data delay less the early capture clock plus the setup time, and the
  hold arc the late capture clock less the early data delay plus the hold
  time, each the worst over the pin's endpoints. The insertion delays are
  measured with the derates too. The clock-to-output arcs stay nominal, and
  the chip applies the block's own 5 % early and late derate to the block
  instance's cell delays, which scales them exactly as the flat block's cells
  and wires are scaled, since every cell and net has the same derate. Check
  arcs are never derated (``-cell_check`` is left at 1).
* Clock reference. The port budgets count from the register nearest the mean
  clock arrival, while the models carried the minimum and maximum tree delay.
  The models' ``min_clock_tree_path`` and ``max_clock_tree_path`` now give the
  early and late arrival at that reference register. The timer takes the
  reference's late arrival for a ``-max`` budget and its early arrival for a
  ``-min`` budget, inputs and outputs alike, so a delay counted at the block's
  pin from its clock pin plus that insertion delay means what the block's
  budget means.
* Clock pin transition. The models were written from an ideal clock edge, and
  ``ring_clk`` drives 0.204 pF of wire before its first buffers, so its slew at
  the pin is 0.334 ns at slow. The clock pins now keep the block's driver in
  the model session, so every internal delay sees the flat block's transition,
  and every clock figure of the model counts from the arrival at the nearest
  cell on the clock pin's wire (``clock_entry_core7090/A`` and
  ``delaybuf_7_ring_clk/A``). The chip's driver, with the wire as the pin's
  load, stands in front of that point. The data inputs get the slew that the
  block's driver gives at each pin, without its delay.
* Output loads. ``write_timing_model`` counted the 20 fF and 10 fF loads of
  the block's constraints into the clock-to-output tables and then added the
  load again at the wrapper, 0.1 ns late on ``dn_*``. The model session
  leaves the loads out.
* Reset pins. The reset pins are bounded to 7.52 ns from pin to register
  without clock latency, and the models had written the bound as a setup arc
  less the insertion delay, 1.74 ns optimistic at slow. Each reset pin now has
  a ``recovery_rising`` arc to each clock whose value is the delay from the
  pin to the worst register plus its check, with no clock latency, for use
  with the same ``set_max_delay -ignore_clock_latency``. In mode ``func`` one
  bound from each reset pin ends on the data input of a test-mode reset
  multiplexer, where case analysis cuts the path, so it has no clock and a
  model cannot hold it. These bounds lie 0.13 ns (fast) to 0.34 ns (slow)
  below the clocked bounds of the same pin, and the writer fails if one ever
  becomes the worst of its pin. A bound that ends on an antenna diode's pin,
  which clocks nothing, is left out and named in the session's log. The
  writer stopped on five of them (up to 2.300 ns from ``core_rst_n`` in mode
  ``shift`` at slow) in the first build of the channel clock trees (run
  ``clock_trial``), before that rule was added. Release 1.1 has none.
* Supply pins. The models listed ``VDD`` and ``VSS`` as signal inputs. They
  are now ``pg_pin`` groups (``primary_power``, ``primary_ground``) with a
  ``voltage_map`` of the corner's supply, and every signal pin names them as
  its related power and ground pins.
* Mode ``shift`` had no model. Each corner now has one model per mode, from
  that mode's hand-off SDC.

3. Before and After
===================

The following tables give, for each port group and figure, the port
difference of largest size (views minus flat, in ns) at each corner, before
(release 1.0 models on run ``release_check``) and after (release 1.1 models
on run ``release_1_1``). A positive slack difference, a positive early
clock-to-output difference and a negative late clock-to-output difference are
optimistic for the chip. The first table is for mode ``func``.

==========  ========================  ==========  ==========  ==========  ==========  ==========  ==========
Ports       Figure                    Slow        Slow        Typical     Typical     Fast        Fast
                                      before      after       before      after       before      after
==========  ========================  ==========  ==========  ==========  ==========  ==========  ==========
up*         setup slack               +0.270      -0.000      +0.152      -0.000      +0.101      -0.000
up*         hold slack                +0.362      +0.000      +0.257      +0.000      +0.184      +0.000
dn*         setup slack               -0.031      +0.001      +0.001      +0.001      +0.004      +0.001
dn*         hold slack                -0.162      -0.001      -0.125      -0.001      -0.091      -0.000
dn*         clock-to-output, late     -0.034      -0.001      -0.019      -0.001      -0.010      -0.001
dn*         clock-to-output, early    -0.031      -0.001      -0.017      -0.001      -0.009      -0.001
ring_in*    setup slack               +0.191      -0.002      +0.093      -0.002      +0.046      -0.001
ring_in*    hold slack                +0.368      -0.001      +0.257      -0.001      +0.188      -0.001
ring_out*   setup slack               +0.086      +0.001      +0.076      +0.001      +0.056      +0.000
ring_out*   hold slack                -0.247      -0.000      -0.183      -0.000      -0.132      -0.000
ring_out*   clock-to-output, late     -0.088      +0.015      -0.027      +0.014      +0.002      +0.010
ring_out*   clock-to-output, early    -0.080      +0.014      -0.024      +0.012      +0.002      +0.009
scan_in*    setup slack               +0.226      -0.002      +0.122      -0.001      +0.078      -0.001
scan_in*    hold slack                +0.350      -0.001      +0.247      -0.001      +0.178      -0.001
scan_out*   setup slack               +0.063      +0.000      +0.063      +0.001      +0.055      +0.000
scan_out*   hold slack                -0.227      -0.000      -0.171      -0.000      -0.131      -0.000
scan_out*   clock-to-output, late     -0.066      +0.015      -0.019      +0.013      -0.010      +0.010
scan_out*   clock-to-output, early    -0.060      +0.014      -0.017      +0.012      -0.009      +0.009
resets      setup slack               +1.737      -0.000      +1.114      -0.000      +0.784      -0.000
==========  ========================  ==========  ==========  ==========  ==========  ==========  ==========

Mode ``shift`` had no model before, so the following table gives the after
figures alone.

==========  ========================  ==========  ==========  ==========
Ports       Figure                    Slow        Typical     Fast
==========  ========================  ==========  ==========  ==========
up*         setup and hold slack      0.000       0.000       0.000
dn*         every figure              0.001       0.001       0.001
ring_in*    setup and hold slack      0.002       0.002       0.001
ring_out*   setup and hold slack      0.001       0.001       0.001
ring_out*   clock-to-output, late     +0.015      +0.014      +0.010
ring_out*   clock-to-output, early    +0.014      +0.012      +0.009
scan_in*    setup and hold slack      0.002       0.001       0.001
scan_out*   setup and hold slack      0.000       0.000       0.000
scan_out*   clock-to-output, late     +0.015      +0.013      +0.010
scan_out*   clock-to-output, early    +0.014      +0.012      +0.009
resets      setup slack               0.000       0.000       0.000
==========  ========================  ==========  ==========  ==========

Where a figure is given without a sign, it is the largest size of either sign.
No figure is more than 20 ps from the flat block at any corner or mode, so the
check passes with no pessimistic bound stated:

.. code-block:: text

   VIEW CHECK PASS: no optimistic difference over 20 ps, 0 pessimistic ones within their stated bounds

The largest remaining difference is on the outputs of the ring clock
(``ring_out_*`` and ``scan_out[7]``), which leave up to 15 ps later in the
models than in the flat block, on the optimistic side for the chip's hold
checks of those outputs. Its cause is the ring clock pin's wire: the flat
block's driver sees the wire's resistance, which shields part of its
0.204 pF, while the wrapper's driver sees the whole capacitance as the pin's
load. The slacks of the ring ports are not affected, because the budgets'
reference moves with it.

The check was seen to fail on a planted bad input (``make view-check-bad``):
the slow functional model written with ``write_timing_model``'s own checks and
insertion delays, without the derates, gave 419 figures over 20 ps, 108 of
them optimistic (``dn_*`` setup slack +0.344 ns), and the check failed. It
also fails on the fast model given as the slow one and on flat figures that
lack one port.

4. Second Reader and Abstract
=============================

Yosys (``read_liberty -lib``) reads all six models and finds the cell
``combiner`` with the same 215 signal port bits as OpenROAD, and the supplies
not among its signal ports. OpenROAD finds ``VDD`` and ``VSS`` as
``pg_pin`` groups in each model.

``scripts/check_lef_gds.py`` (``make lef-gds``) compares the abstract with the
GDS. It reads the layer numbers from the kit's layer map and checks the
outline against the GDS boundary and extent, every LEF pin rectangle against a
pin shape on the same layer within one database unit, every pin label against
its pin's shapes, and that the obstructions cover every drawn shape of
Metal1 to TopMetal1 outside the pins. On run ``release_1_1`` it found 0
differences: 217 pins (58 on Metal2, 157 on Metal3, ``VDD`` and ``VSS`` on 40
TopMetal1 straps) and no uncovered shape. Moved by 1 um, pin ``dn_q[3]`` was
caught (``make lef-gds-bad``). Note that ``write_abstract_lef
-bloat_occupied_layers`` writes one obstruction over the whole outline on
every layer from Metal1 to TopMetal1, so the obstruction part of the check can
only find a shape outside the outline on this abstract.

5. Not Checked
==============

The models are read by OpenROAD and Yosys only. Their check arcs are scalar,
measured at the slew that the block's own driver (``sg13g2_buf_4``) gives at
each pin, so a slower input transition from the chip is not reflected in
them. The reset arcs are exact only with the block's ``set_max_delay
-ignore_clock_latency`` on the reset pins; timed against the clock without
it, they are pessimistic by the insertion delay. The ring clock difference of
section 3 is left in the models.
