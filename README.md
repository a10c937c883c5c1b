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

![Placed combiner](doc/layout_placed.png)

The picture shows run `place_head_index`: the bank column at the west, the
schedule macros at the east, and the datapath between them.

## Status

The figures below come from commit 68f1748 (RTL) and cee5b81 (testbench)
unless a row says otherwise. The design is **not signed off**: no routed
database of the current RTL exists yet, so the full `signoff` run has not been
made. RTL freeze has not been declared.

The following table gives the targets against the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.52 ns (133 MHz) at slow_1p08V_125C, 5 % OCV | setup WNS +0.026 ns after placement, ideal clocks | `place_head_index` |
| Hold | met at slow and fast | +0.059 ns slow, +0.049 ns fast after the clock tree, flow estimate | clock tree of `route_grid` |
| Samples per frame | exactly 240 | 240 | sign-off bench, `workload` |
| Latency, slot counter to output | at most 11 cycles | 10 cycles | sign-off bench, `workload` |
| Utilization at RTL freeze | 48 % | 48.0 % after global placement, 49.0 % placed | `place_head_index` |
| Aspect ratio | 1:1 to 1.5:1 | 1.476 (core 1991.52 x 1349.46 um) | `place_head_index` |
| Cells (planned about 30,000) | within 1.5 x 60,000 in synthesis | 30,162 without buffers and ties, 36,053 in all | synthesis at 68f1748 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, routed with 0 router markers on an older netlist and a scratch grid | `route_scratch` |
| Static IR drop | 3 % per rail | not measured | none |
| Bank path report | delivered | first version on an older netlist: read slack 1.047 ns or more, bank to multiplier 0.513 ns or more | `route_scratch` |

## Closed and Open

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`)
  and the design review table (`doc/design_review.rst`).
- Reference model (`model/`), generated cases (`tests/cases/`) and the
  self-checking testbench (`tb/`): eleven runs pass on the RTL, and the cases
  at `TERMS` = 3, 4 and 5 pass in a separate build.
- RTL of every unit at full size (`rtl/`).
- Coverage and mutants pass the sign-off bars. Three mutants survive. Two,
  in the ring-side status copy, change only how fresh the copy is, inside the
  specification's 12-ring-cycle window. The third, in the clear of the FIFO
  head by the ring reset, can only change whether a write that meets a ring
  reset is applied or lost, and the specification allows both. No test
  allowed by the specification can catch them (`tb/README.rst`, section 5).
- Constraints by mode (`constraints/`) and the flow through detailed
  placement with timing repair (`flow/`), with the floorplan and scan check.

Open:

- Routing of the current RTL. Global routing on the committed power grid
  overflowed (run `route_grid`, `runs/first_route.rst`), because the Metal1
  to Metal5 connect stacked vias along every rail under its own strap. The
  connect is now one short via array per covered rail; whether that routes
  and meets the IR-drop limit is not measured yet.
- The full sign-off run, DRC, LVS, IR drop, the final bank path report, the
  hand-off views of the current RTL and RTL freeze. Each open sign-off item
  is listed in `signoff/pending`.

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
modes, macros, supplies, floorplan and scan targets, each check also seen to
fail on a planted fault), and `signoff run --early` on the placed database.

Other targets are `make synth`, `make place`, `make check-floorplan`,
`make stage-report`, `make layout-image`, the back-end stages `make cts`,
`groute`, `droute`, `eco`, `finish` and `gds`, `make handoff`, `make reports`
and `make signoff`, which rebuilds everything to GDS and runs the full
`signoff` with the project's own checks. Every stage writes its database
to `build/flow/` and reruns only when the content of its inputs changes.

## Layout of the Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `combiner` |
| `model/` | Python reference model and the case generator |
| `tb/`, `tests/` | testbench, generated cases, the `TERMS` test |
| `constraints/` | SDC by mode and interface |
| `flow/` | synthesis settings and the OpenROAD stage scripts |
| `scripts/` | floorplan and scan check |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `runs/` | runs table and run records |
| `doc/` | specification, interface, design review |
