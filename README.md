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

![Routed combiner](doc/layout_routed.png)

The picture shows the routed database of run `route_channel`: the bank column
at the west, the schedule macros at the east, and the datapath between them.

## Status

The figures below come from commit bd68077 (run `route_channel`, routed and
given a full `signoff` run) unless a row says otherwise. The design is **not
signed off**: the full run failed on setup, clocks, electrical limits and IR
drop, listed in `signoff/pending`. RTL freeze has not been declared.

The following table gives the targets against the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 7.52 ns at slow_1p08V_125C, 5 % OCV | WNS -0.364 ns, 8 of 8,404 endpoints (crossbar stage) | `route_channel`, sign-off |
| Hold | met at slow and fast | met in both modes at both corners, worst +0.033 ns at the fast corner | `route_channel`, sign-off |
| Samples per frame | exactly 240 | 240 | sign-off bench, `workload` |
| Latency, slot counter to output | at most 11 cycles | 10 cycles | sign-off bench, `workload` |
| Utilization | 48 % at RTL freeze | 48.0 % after global placement, 52.0 % routed | `route_channel` |
| Aspect ratio | 1:1 to 1.5:1 | 1.476 (core 1992.00 x 1349.46 um) | `route_channel` |
| Cells (planned about 30,000) | within 1.5 x 60,000 in synthesis | 30,162 without buffers and ties, 36,053 in all | synthesis at bd68077 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, 0 router markers, routing check passed | `route_channel`, sign-off |
| Static IR drop | 3 % per rail | VDD 10.06 %, VSS 2.98 % | `route_channel`, sign-off |
| Power | none given | 53.5 mW on the workload | `route_channel`, groups power and ir |
| Clock skew at port registers | 0.5 ns (sign-off bar) | 0.848 ns on `core_clk` | `route_channel`, sign-off |
| Bank path report | delivered | worst read slack 0.985 ns; crossbar slack 0.208 ns or more at nominal RC | `route_channel`, `make bank_report` |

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
- Constraints by mode (`constraints/`) and the flow from synthesis to GDS
  (`flow/`), with the floorplan and scan check. The hand-off views (`make
  handoff`) were written only in run `route_scratch`.
- In the full sign-off run: lock, design, size, bench, coverage, mutants,
  structure, crossings, placement, equivalence, RTL match, gate-level
  simulation, parasitics, antenna, corners, grid, macros, routing, power,
  constraints, exceptions, SDC and LVS pass. The project's scan shift simulation
  through all eight chains and the four-state simulation pass on the routed
  netlist (`make scan_shift four_state`).

Open:

- Setup at maximum RC on the crossbar stage, clock skew and slew, slew and
  capacitance at the schedule SRAM pins, and the IR drop on VDD, which comes
  from rails under a Metal5 strap of their own net that are fed at one point
  (`runs/first_route.rst`, sections 5 and 6).
- RTL freeze, and the outline that it fixes.
- Each open sign-off item is listed in `signoff/pending` with its figure.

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
