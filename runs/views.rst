.. ==========================================================================
.. views.rst : reading of the hand-off views as chip integration will
.. ==========================================================================

======================================
Reading of the Hand-off Views
======================================

1. Reading
==========

The hand-off views of run ``closure2`` (``make handoff``) were read as the
chip will read them (``make view-check``), and again on runs
``closure_clean`` and ``release_check``, the builds of release 1.0, whose
figures are identical. For each corner a
fresh OpenROAD session read the kit's technology and cell LEF, the block's
LEF, the block's Liberty model and the cell library of that corner, linked a
one-instance wrapper that passes every port through, and read the block's
``func`` SDC. The budgets of that SDC refer to register clock pins inside the
block, which the wrapper does not have, so the check moves each one onto the
block's clock pin with the model's insertion delay (midway between its minimum
and maximum tree delay) and leaves the ten exceptions on inner pins to the
model. A second session per corner timed the flat block (the final database,
that corner's parasitics, the same SDC, propagated clocks), and the port
slacks and clock-to-output times of the two were compared. Clock ports are not
compared, and the reset pins' hold is timed on neither side.

The following table gives, for each group of ports, the worst figure of the
views and of the flat block at slow_1p08V_125C, and the difference (views
minus flat) at each corner, from ``build/flow/view_check.txt`` of run
``closure2``. The file of run ``closure_clean`` is identical with it, and
that of run ``release_check`` gives the same figures and the same count of
1,330 figures at 211 ports over 20 ps. A
positive slack difference means the views are optimistic.

==========  =====  ========================  =========  =========  =========  =========  =========
Ports       Count  Figure                    Views,     Flat,      Slow       Typical    Fast
                                             slow (ns)  slow (ns)  diff (ns)  diff (ns)  diff (ns)
==========  =====  ========================  =========  =========  =========  =========  =========
up*         131    setup slack               1.869      1.600      +0.270     +0.152     +0.075
up*         131    hold slack                0.538      0.293      +0.246     +0.180     +0.131
dn*         26     setup slack               2.208      2.239      -0.031     +0.000     +0.004
dn*         26     hold slack                0.589      0.750      -0.162     -0.125     -0.091
dn*         26     clock-to-output, late     3.325      3.359      -0.034     -0.019     -0.010
ring_in*    18     setup slack               18.117     17.925     +0.191     +0.093     +0.046
ring_in*    18     hold slack                0.895      0.576      +0.319     +0.229     +0.171
ring_out*   18     setup slack               20.620     20.535     +0.086     +0.075     +0.056
ring_out*   18     hold slack                0.611      0.858      -0.247     -0.182     -0.132
ring_out*   18     clock-to-output, late     3.168      3.256      -0.088     -0.026     +0.001
scan_in*    8      setup slack               2.831      2.634      +0.197     +0.105     +0.068
scan_in*    8      hold slack                0.625      0.371      +0.254     +0.185     +0.134
scan_out*   8      setup slack               3.025      3.056      -0.031     +0.000     +0.004
scan_out*   8      hold slack                0.412      0.573      -0.161     -0.124     -0.091
scan_out*   8      clock-to-output, late     3.250      3.284      -0.034     -0.019     -0.010
resets      2      setup slack               8.362      6.625      +1.737     +1.114     +0.784
==========  =====  ========================  =========  =========  =========  =========  =========

Every slack difference is over 20 ps at slow, and the model insertion delays
at slow are 1.636 to 2.337 ns for ``core_clk`` and 1.505 to 2.067 ns for
``ring_clk``.

The causes were separated by two further readings of the views of run
``freeze_eco2``, which were not kept: one from an SDC without the input driving
cell, which removed every clock-to-output difference (all under 1 ps), and one
also without the timing derates, which left a constant for each clock and the
reset arcs. Four causes remain, and the integration notes give each to the
chip (Combiner Integration Notes, section 10).

* On-chip variation. ``write_timing_model`` sets the derates aside, so the
  models' checks and insertion delays are nominal, and at the wrapper the 5 %
  derate reaches only their delay arcs. The inputs read optimistic and the
  outputs pessimistic, most at slow, about half of that at typical and a third
  at fast. Within a group the difference follows the path's length.
* Clock latency. The budgets count from the mean register arrival, and the
  models carry only the minimum and maximum tree delay. For ``ring_clk`` their
  midpoint lies 0.16 ns before the reference register's arrival at slow (1.786 ns
  against 1.944 ns, the mean of its early and late arrival).
* Driving cell. The flat block's ``ring_clk`` and ``core_clk`` pins are driven
  by ``sg13g2_buf_4``, which slows the first tree buffer, while the models are
  written from an ideal clock edge. The models' clock-to-output is therefore
  earlier, and the slacks move much less, since the reference arrival moves
  with it.
* Reset arcs. The reset pins are bounded to 7.52 ns from pin to register
  without clock latency. The models write the bound as a setup arc less the
  insertion delay, so they read the insertion delay as extra slack.

3. Not Checked
==============

The shift mode has no Liberty model, so its SDC was written and checked to
stand alone but not compared. The models list ``VDD`` and ``VSS`` as signal
inputs without supply attributes. The views were not read by any tool other
than OpenROAD.
