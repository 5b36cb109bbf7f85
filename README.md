# Dobelet-A2A

Dobelet-A2A is the all-to-all token shuffler of one cluster of four compute
tiles in an expert-parallel training accelerator. In each mixture-of-experts
layer it sorts the tiles' routed 128-bit token flits into one bucket per
destination cluster, in 32 SRAM macros, exchanges the bucket counts with the
other fifteen clusters on a count ring, and streams every destination's
buckets to four credit-based egress links. It is built in ASAP7 at 1.06 GHz
with OpenROAD-flow-scripts, as four bucket partitions (`a2a_bucket`), one
switch partition (`a2a_switch`) and the top level (`dobelet_a2a`).

![Placed top level](doc/top_placed.png)

The picture is the placed top level (run `top-place-3`), with the partitions as
views of their placed databases: `u_bucket0` and `u_bucket1` (R0) north,
`u_bucket2` and `u_bucket3` (MX) south, the `u_switch` strip between them and
the top's own logic in the west column.

## Status

The design is not signed off. It has been placed at every level; clock trees,
routing, GDS and the full sign-off run have not been run yet. The figures below
come from the placement runs of commit 458c5c3 (the RTL and flow of every later commit up to this README give the same netlists), the bench and mutant runs of commit 7ff9c8e, and the runs named in `runs/runs.rst`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Egress throughput, uniform layer | at least 3.2 flits per cycle | 3.988 | bench `test=workload` | met |
| BIST of all macros | within 20,000 cycles | 5,172 cycles (RTL) | bench `test=bist` | met in RTL; netlist run open |
| Placed setup slack at SS, func and bist | WNS no worse than -47 ps (5% of 943 ps) | bucket +19.7 ps, switch +51.5 ps, top -8.3 ps (estimate, partition views) | `bucket-place-3`, `switch-place-4`, `top-place-3` | met at placement |
| Utilization | bucket 54%, switch 50% | 54.0%, 49.3% | `bucket-place-3`, `switch-place-4` | met |
| Global-route overflow at placement | none | bucket 0, switch 0 | same | met |
| SLVT share | at most 35% of cells | bucket 5.6%, switch 10.8%, top 8.7% | same | met at placement |
| Scan chains | at most 500 flops, within one level | bucket 8 chains of 269 to 270, switch 16 of 378 to 379; top swapped, not stitched | same | open at the top |
| Cell counts | bucket 19,000, switch 22,000, top 12,000 | 8,920, 24,891, 17,844 placed | same | bucket under its estimate (see specification 10) |
| Clock insertion and skew | 590 ps (710 ps axi_clk), skew 100 ps | not built | -- | open |
| Hold at FF, flat timing, IR drop, DRC, LVS | as the specification | not run | -- | open |
| Functional SRAM paths | at least 40 ps setup slack at SS | +419 ps in, +637 ps out (placement) | `bucket-place-2` | met at placement |
| Signoff | SIGNOFF PASS at every level | lock, design and bench pass at every level; mutants pass at the bucket (27 of 30) and the top (27 of 30) and are open at the switch (25 of 30); `--early` is clean at every level | CI | open |

Open items of the sign-off command stand in `signoff/pending`. Known
weaknesses of the tests: the switch's mutant survivors listed there; the
bench's check of the allocation order covers the rotation step and not the
fill-in step; the bench turns the 943 ps period into 944 ps (within the 1%
that signoff allows). Not built yet: the top's scan stitching (its flops are
swapped), clock trees, routing, GDS, the four-state reset simulation, the scan
shift simulation, BIST in netlist simulation and flat timing.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Verilator 5, Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, with its ASAP7
platform), KLayout, Icarus Verilog and Python 3.

## Test

The test command is

    make ci

It runs the model's self-check, regenerates the test vectors and compares them
with the committed ones, runs the sixteen-node ring loop test and the testbench
at `BANKS` 3 to 6, runs `signoff run --only lock,design,bench` and
`--only mutants` at every level, places `a2a_bucket` and holds it to the
floorplan and scan targets (`flow/scripts/check_floorplan.tcl`), and runs
`signoff run --early` on every level (on the placed bucket database, and on
the synthesized netlists of the switch and the top). `.ci/run` calls it.

The flow targets are `make bucket-place`, `make switch-place`, `make top-place`
and their `-report` and `-check` forms. Every result is rebuilt from the
committed files under `build/`, and a stage is redone when the content of its
inputs changes. `NUM_CORES` pins the thread count (default 4).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `a2a_pkg.sv` holds `BANKS` |
| `tb/` | the self-checking testbench and the project's model of `fakeram_256x64` |
| `model/` | the transaction model of a layer and its self-check |
| `tests/` | vectors from the model (`cases/`), the `BANKS` runs and the ring loop test |
| `flow/` | ORFS configurations, the team's Tcl hooks and the SDC of every level |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | the design descriptions that `signoff` reads |
| `doc/` | specification, interface and design review |
| `runs/` | the table of runs and a record of each deciding run |
