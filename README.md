# Multicast Subchannel Combiner

The combiner is the multicast subchannel combiner of a transparent satellite
payload processor, hardened as one flat block on IHP SG13G2 at 133 MHz. Five
uplinks of complex samples in 256-slot frames are written into five skew
banks. For every downlink slot a schedule table names five terms, each a
sample of one uplink at a chosen age times a complex weight, and the block
emits their rounded, saturated sum, one sample per core cycle with 240 traffic
slots a frame. A configuration ring on its own 25 MHz clock writes the table
and the registers. The block holds about 30,000 logic cells and eight kit
SRAMs.

![Combiner layout](doc/layout_final.png)

The picture shows the final database of run `release_check` with the signal
routing hidden: the five skew banks at the west, the three schedule macros at
the east, the placed cells between and around them, the TopMetal1 supply
straps (vertical) and the Metal5 straps over the SRAMs (horizontal).

## Release

Release 1.1 is the design of commit 03e2436. It keeps the layout of release
1.0 and gives chip integration timing models that agree with the block at its
ports: one for each corner and mode, with the block's derates in their checks,
their insertion delays at the register that the port budgets count from, and
`VDD` and `VSS` as supply pins (run record "Reading of the Hand-off Views").
Run `release_1_1` built commit 03e2436 from a clean checkout on an empty
build folder. Its final DEF, netlist and hand-off LEF and SDC are identical
with those of release 1.0 (run `release_check`), and its GDS and parasitics
differ only in their date stamps. On that build `make signoff
SIGNOFF_ARGS=--record`, which now runs the view check and the abstract
against the layout as well, and then `signoff run signoff/combiner.toml
--release`, with its own output folder, both ended in SIGNOFF PASS. The
recorded figures (`runs/signoff.csv`) are unchanged. A design is signed off
only if both verdicts are SIGNOFF PASS.

| Release | Commit | Run | `make signoff` | `signoff run --release` |
|---|---|---|---|---|
| 1.0 | 456252f | `release_check` | SIGNOFF PASS, 28 checks passed, every project check passing | SIGNOFF PASS, 29 checks passed, nothing open |
| 1.1 | 03e2436 | `release_1_1` | SIGNOFF PASS, 28 checks passed, every project check passing, view check with no figure over 20 ps, abstract against layout with 0 differences | SIGNOFF PASS, 29 checks passed, nothing open |
| 1.2 candidate, not released | ecaf956 | `release_1_2` | stopped before its own sign-off run | SIGNOFF FAIL, 27 checks passed, failed: electrical (one SRAM output at 64.48 fF), record |
| 1.2 candidate, not released | adc34e4 (ECO) | `release_1_2_eco` | not run | SIGNOFF FAIL, 27 checks passed, failed: electrical (only its pending row, under which nothing failed any more), record |

Release 1.2, a clock tree that routes round no macro, is not made. Its
candidate, run `release_1_2` of commit ecaf956 (a clean checkout of efbfc19
on an empty build folder, moved to ecaf956 before its ECO stage; the two
commits differ only in the ECO script), met every clock, setup and
hold goal of that release (0 clock nets across a macro, `core_clk` port skew
0.154 ns, setup +0.167 ns, hold +0.228 and +0.082 ns), but `signoff run
--release` gave SIGNOFF FAIL on one SRAM output at 64.48 fF against 64 fF
(and on the record item, which compares with release 1.1's figures). The ECO
of commit adc34e4 moves the load of such an output beside its pin. Run
`release_1_2_eco` ran the ECO stages of adc34e4 and everything after them on
the routed database of `release_1_2` (the stages before the ECO have the same
inputs in both commits), and `signoff run --release` then found no electrical
miss (setup +0.192 ns, hold +0.227 and +0.082 ns). Its verdict was still
SIGNOFF FAIL, on the pending row that nothing failed under any more (since
removed) and on the record item. Release 1.1 stays the
released design, and every figure of the Status table below is from the
released database. The run record "Clock Trees Between the Macros" gives the
attempts and their figures.

Commit 03e2436 changes, against 456252f, only the writing and checking of
the hand-off views (`flow/views.tcl`, `flow/backend.mk` and four scripts).
From 03e2436 to ba8b1a7 the commits change documents and run records, two
make rules of the view check, and the model writer, which now leaves out
bounds that end on an antenna diode (commit c3e958e; release 1.1 has none, so
its models are unchanged). Among the commits between the two releases, 21464a1 put in fixes for items C1 and E1 of the
design review and 60621a6 took them out again (see Open below). The commits
after ba8b1a7 change the clock tree stage, the ECO, the clock report and
`flow/backend.mk` for release 1.2, and no RTL.

## Status

RTL freeze is declared on the RTL of commit 68f1748. The outline that it
fixes is 1,992.48 by 1,349.46 um of core in a die of 2,022.72 by 1,379.70 um
(2,790,746.8 um2, within the specification's goal of 2,790,747 um2),
derived in the Combiner Specification, section 11.1. From now on an RTL change
needs a reason from a report, a review or a failing test, named in this file
and in the run record. No RTL change has been made since.

The figures below come from run `closure_clean`, the build of commit 456252f
from an empty folder by `make signoff SIGNOFF_ARGS=--record`. Its database is
identical with that of the earlier run `closure2`, and run `release_check`
built the same commit on another machine with the same recorded figures
(run record "Closure of the Frozen Design", section 7), so the flow repeats
at its pinned 8 threads. Run `release_1_1` (commit 03e2436) rebuilt the same
database once more, with the same recorded figures. The following table
gives the targets against the measured results. Every row is from runs
`closure_clean`, `release_check` and `release_1_1` unless it says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 7.52 ns at slow_1p08V_125C, 5 % OCV | met, worst +0.154 ns at maximum RC | sign-off |
| Hold | met at slow and fast | met, +0.150 ns at slow and +0.072 ns at fast | sign-off |
| Samples per frame | exactly 240 | 240 | sign-off bench, `workload` |
| Latency, slot counter to output | at most 11 cycles | 10 cycles | sign-off bench, `workload` |
| Utilization | 48 % at RTL freeze | 47.996 % of the frozen core at the floorplan, 52.8 % routed | floorplan stage, sign-off |
| Aspect ratio | 1:1 to 1.5:1 | 1.477 (core 1,992.48 x 1,349.46 um) | frozen outline |
| Die area | at most 2,790,747 um2 | 2,790,746.8 um2 | sign-off goals |
| Cells | about 30,000 (estimate), ceiling 60,000 | 30,162 logic cells against the 30,000 estimate, 36,045 with buffers and ties in synthesis, 40,522 placed | sign-off size |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, 0 router markers | sign-off routing |
| Static IR drop | 3 % per rail | VDD 0.10 % (1.21 mV), VSS 0.21 % (2.51 mV) | sign-off ir |
| Supply current density | kit's DC limits | worst ratio 0.41 (own check) | `make current-density` |
| Clock skew at port registers | 0.5 ns (sign-off bar) | 0.383 ns on `core_clk` at slow | sign-off clocks |
| Clock slew | 150 ps at typical (sign-off bar) | 134.2 ps worst of 3,971 register clock pins | sign-off clocks |
| Power | none given | 53.8 mW on the workload (23.3 mW in the SRAMs) | sign-off power |
| Coverage and mutants | 90 % of lines and branches; mutant bars 85 % and 70 % | 100 % of lines, 99.3 % of branches; 93.3 % and 95 % of mutants caught | sign-off coverage and mutants |
| DRC | no marker, kit's decks | 0 markers with the main decks, 0 markers in 862 rules with the extra decks (run `release_check`) | sign-off drc, `make extra-decks` |
| LVS | clean | clean, SRAMs as black boxes | sign-off lvs |
| Bank path report | delivered | `doc/bank_paths.rst`: read slack 1.126 ns or more, crossbar slack 1.411 ns or more at maximum RC | `make bank_report`, `make bank_paths` |

## Closed and Open

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  the design review table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`).
- Reference model (`model/`), generated cases (`tests/cases/`) and the
  self-checking testbench (`tb/`): eleven runs pass on the RTL, and the cases
  at `TERMS` = 3, 4 and 5 pass in a separate build.
- RTL of every unit at full size (`rtl/`), frozen.
- Coverage and mutants pass the sign-off bars. Three mutants survive. Two,
  in the ring-side status copy, change only how fresh the copy is, inside the
  specification's 12-ring-cycle window. The third, in the clear of the FIFO
  head by the ring reset, can only change whether a write that meets a ring
  reset is applied or lost, and the specification allows both. No test
  allowed by the specification can catch them (`tb/README.rst`, section 5).
- Constraints by mode (`constraints/`) and the flow from synthesis to GDS
  (`flow/`): floorplan on the frozen outline, power grid, scan, placement,
  clock trees, global and detailed routing, three ECO rounds on the routed
  database, filler and GDS, and the hand-off views (`make handoff`).
- Own checks on the final netlist and database, run by `make signoff`: scan
  shift through all eight chains and the four-state simulation (each also
  seen to fail on its planted fault), the floorplan check, supply current
  density, the clock report (insertion delay and skew at registers and SRAM
  clock pins, clock slew at typical) and the bank path report. Flat timing
  across a hierarchy does not apply, since the block is one flat level.
- The bank path report (`doc/bank_paths.rst`, generated from run
  `release_check`).
- Hand-off timing models for each corner and mode that agree with the flat
  block within 15 ps at every port (`make view-check`, run `release_1_1`),
  read by OpenROAD and Yosys, with `VDD` and `VSS` as supply pins, and an
  abstract that matches the GDS (`make lef-gds`, 0 differences). Each check
  is also seen to fail on its planted fault.
- In the sign-off of run `closure_clean`: lock (in CI), design, size, bench,
  coverage, mutants, structure, crossings, equivalence, RTL match, gate-level
  simulation, placement, macros, grid, routing, antenna, power, IR drop, DRC
  (the kit's main decks), LVS, corners, parasitics, slack (setup and hold in
  both modes at every corner), clocks (port skew and clock slew at every
  corner), electrical, constraints, exceptions, SDC and goals (die area,
  samples per frame and latency) pass. The figures are recorded in
  `runs/signoff.csv`.

Open:

- Items C1 and E1 of the design review, and the latest port register
  `u_fifo.head_data[39]` on a clock branch round schedule macro 1 (skew 0.500,
  0.383 and 0.470 ns in runs `closure`, `closure_clean` and `review_fix`
  against the 0.5 ns bar), hold for releases 1.0 and 1.1. The clock tree
  stage of the candidate for release 1.2 removes them: schedule macro 0's
  clock pin is 0.057 ns from the register mean with 56.8 ps of slew, the
  worst port register is 0.154 ns from the mean, and the ECO's third round
  reads the second round's extraction, so that the flow's last reading of
  hold at fast (+0.080 ns) is within 2 ps of sign-off's (+0.082 ns), in run
  `release_1_2`.
- The block carries no metal fill, and the kit's density rules were not
  run on it. Fill and its check are left to the chip (Combiner Integration
  Notes, section 11).
- The timing models give the outputs of the ring clock (`ring_out_*`,
  `scan_out[7]`) up to 15 ps later than the flat block, within the view
  check's 20 ps but on the optimistic side for the chip's hold checks of
  those outputs. The ring clock pin drives 0.204 pF of wire before its first
  buffers, which the chip's driver sees as one lumped load (Combiner
  Integration Notes, section 10.2).
- Release 1.2. The clock report (`make clock_report`, with planted cases in
  `make clock_report-bad`) lists 76 clock nets round a macro on the database
  of release 1.1 and 0 of 1,854 on that of run `release_1_2`. That candidate
  failed `signoff run --release` on the capacitance of
  `u_schedule.u_ram0.u_macro/A_DOUT[3]` (64.48 fF against 64 fF). With the
  ECO fix of commit adc34e4, run `release_1_2_eco` had no electrical miss,
  but it was resumed from the routed database of `release_1_2`, not built
  from an empty folder. `make signoff SIGNOFF_ARGS=--record` has not run to
  its end on either, so the figures are not recorded, and the view check, the
  abstract against the layout and the gate-level simulations were not run on
  them. The kit's extra DRC decks on the GDS of `release_1_2` had not ended.
  Release 1.2 needs a clean build of main, `make signoff
  SIGNOFF_ARGS=--record`, `signoff run --release` and the extra decks. Design review items L2, L4, L5
  and L6 are open (Design Review, section 8).

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the project's sign-off: only its SIGNOFF PASS counts as signed off. It also
needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Use

The test command, which CI runs, is:

    make ci

It runs the model's unit tests, `signoff run --only
lock,design,bench,coverage,mutants`, the builds at `TERMS` = 3 and 4, the flow
through global placement and stitching with its checks (constraints of both
modes, macros, supplies, the frozen outline, via stacks on every rail,
floorplan and scan targets, each check also seen to fail on a planted fault),
the current-density check on planted inputs, and `signoff run --early` on the
placed database.

Other targets are `make synth`, `make place`, `make check-floorplan`,
`make stage-report`, `make layout-image`, the back-end stages `make cts`,
`groute`, `droute`, `eco`, `eco2`, `eco3`, `finish` and `gds`, `make
final_timing` (the flow's last reading of setup and hold on the final
extraction, under each sign-off mode), `make reports` and
`make signoff`, which rebuilds everything to GDS and runs the full `signoff`
with the project's own checks (the flow's last timing reading, floorplan, clock and bank path reports, scan
shift and four-state simulations, the view check, the abstract against the
layout and the clock nets across a macro, each of these with its planted
fault, and supply current density). `make signoff SIGNOFF_ARGS=--record` also writes the run's
figures to `runs/signoff.csv`. Every stage writes its database to
`build/flow/` and reruns only when the content of its inputs changes.
`make extra-decks` runs the kit's extra DRC decks on the final GDS (over two
hours, one thread per deck), `make bank_paths RUN=<run> COMMIT=<commit>` writes the
bank path report `doc/bank_paths.rst` from the bank report, `make
view-check` reads the hand-off views as chip integration will, and `make
layout-image-release` draws the picture above.

## Hand-off Views

`make handoff` builds the views that chip integration receives into
`build/flow/handoff/`, from the final database, and `make signoff` builds them
too. None of them is committed.

| View | File | Corner or mode |
|---|---|---|
| Layout | `combiner.gds` | |
| Abstract | `combiner.lef` | |
| Timing models | `combiner_<corner>_<mode>.lib`, for example `combiner_slow_func.lib` | slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, each in modes `func` and `shift` |
| Netlist for LVS, with supply pins and physical cells | `combiner_lvs.v` | |
| Netlist for simulation and STA | `combiner.v` | |
| Parasitics | `combiner_max.spef`, `combiner_nom.spef`, `combiner_min.spef` | maximum, nominal and minimum RC |
| Constraints, standalone | `combiner_func.sdc`, `combiner_shift.sdc` | modes `func` and `shift` |

The Combiner Integration Notes, section 10, say how to use them. `make
view-check` reads each timing model around a one-instance wrapper and fails
when a port's setup or hold slack or clock-to-output time is more than 20 ps
on the optimistic side of the flat block's, and Yosys reads each model as a
second reader. `make lef-gds` compares the abstract with the GDS. Both run in
`make signoff`, each with its planted fault, and the run record "Reading of
the Hand-off Views" gives their figures before and after release 1.1.

## Layout of the Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `combiner` |
| `model/` | Python reference model and the case generator |
| `tb/`, `tests/` | testbench, generated cases, the `TERMS` test |
| `constraints/` | SDC by mode and interface |
| `flow/` | synthesis settings and the OpenROAD stage scripts |
| `scripts/` | own checks and reports: floorplan, current density, clock and bank reports, gate-level simulations, timing model writer, view check, abstract against layout |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `runs/` | runs table and run records |
| `doc/` | specification, interface, design review, integration notes, bank path report |
