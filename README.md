# Dobelet-A2A

Dobelet-A2A is the all-to-all token shuffler of one cluster of four compute
tiles in an expert-parallel training accelerator. In each mixture-of-experts
layer it sorts the tiles' routed 128-bit token flits into one bucket per
destination cluster, in 32 SRAM macros, exchanges the bucket counts with the
other fifteen clusters on a count ring, and streams every destination's
buckets to four credit-based egress links. It is built in ASAP7 at 1.06 GHz
with OpenROAD-flow-scripts, as four bucket partitions (`a2a_bucket`), one
switch partition (`a2a_switch`) and the top level (`dobelet_a2a`).

![Full block](doc/readme_block.png)

The picture is the routed block with the partitions' layouts merged in
(`make pictures`): `u_bucket0` and `u_bucket1` (R0) north, `u_bucket2` and
`u_bucket3` (MX) south, each with its eight SRAM macros as dark gaps in the
cell rows (the kit's `fakeram_256x64` has no layout of its own), the
`u_switch` strip between them and the top's own logic in the west column.

## Status

The design is not signed off. The release run (`release-1`, `make signoff`
from a clean checkout of commit c05d001, recorded in `runs/closure.rst`) gave
SIGNOFF PASS at `a2a_bucket` and SIGNOFF FAIL at `a2a_switch`, on one scan
link 1.3 ps short of hold at FF and 52 pins up to 365 ps against the 320 ps
slew limit, both left by the ECO round's routing of every net afresh, and on
its mutants (25 of 30, pending). The run's top level was still going when
this revision was written. Commit df5f9fc widens the ECO round's slew and hold
margins in the partitions, which the release run did not have.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Egress throughput, uniform layer | at least 3.2 flits per cycle | 3.988 | bench `test=workload` | met |
| BIST of all macros | within 20,000 cycles | 5,172 cycles at the partitions' sign-off | `signoff` `bench` | met |
| Setup and hold, every mode, SS/TT/FF, extracted | slack not negative | bucket +32.3 / +9.7 ps; switch +11.7 / -1.3 ps (`release-1`); top +8.7 ps hold, -31.5 ps setup (`top-eco-1`) | `signoff run` per level | bucket met; switch and top open |
| Slew, capacitance | Liberty and SDC limits | bucket met; switch 52 pins over 320 ps at SS (`release-1`) | `signoff` `electrical` | switch open |
| Static IR drop | 3% per rail (1% bucket, 2% top) | bucket 0.77%, switch 0.39% (`release-1`); top 1.90% VDD (`top-eco-1`, before the feed points followed the new mesh) | `signoff` `ir` | met on these runs |
| DRC and LVS | as a stock block | pass at both partitions (`release-1`) | `signoff` `drc`, `lvs` | met at the partitions |
| Die area at RTL freeze | bucket 14,436, switch 10,901, top 96,239 um2 | 13,946, 9,600 (`release-1`), 91,864 (`top-eco-1`) | `signoff` `goals` | met |
| Mutants | 85% (70% control) | switch 25/30; bucket and top pass | `make mutants` | switch open |
| Coverage | 90% of lines and branches | bucket 100/100%, switch 100/100%, top 100/99.7% | `make coverage` | met |
| Cell counts | bucket 19,000, switch 22,000, top 12,000 | 7,255, 20,356, 15,453 logic cells at sign-off | `signoff` `size` | bucket and top off their estimates (specification 10) |

The RTL is frozen (specification 13): a later change needs a reason from a
report, a review or a failing test.

Known weaknesses of the tests: the switch's five mutant survivors, which
change no output that the specification defines (specification 4.5); the
bench's check of the allocation order covers the rotation step and not the
fill-in step; the bench turns the 943 ps period into 944 ps (within the 1%
that signoff allows); the new check that a layer's first egress flit follows
all four fill reports fails on a broken drain start only in the runs where
tile 3 closes its fill last; and the partitions' Liberty models are optimistic
against flat timing on most boundary classes (`make boundary-models`,
integration notes 9).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Verilator 5, Yosys with
`read_slang`, SymbiYosys, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, with its ASAP7
platform), KLayout (and its Python module, `$PYTHON_EXE`, for the pictures),
Icarus Verilog and Python 3.

## Test

The test command is

    make ci

It runs the model's self-check, regenerates the test vectors and compares them
with the committed ones, runs the sixteen-node ring loop test and the testbench
at `BANKS` 3 to 6, proves the AXI4-Lite request handshake behind the top's
two-cycle paths and checks that proof against broken copies (`make handshake`,
`make handshake-selftest`), runs `signoff run --only lock,design,bench`,
`--only mutants` and `--only coverage` at every level, places `a2a_bucket` and
holds it to the floorplan and scan targets (`flow/scripts/check_floorplan.tcl`),
and runs `signoff run --early` on every level. `.ci/run` calls it.

`make signoff` rebuilds every level to GDS, with the ECO round as the last
routing stage, runs the sign-off command with `--record` on the partitions and
then the top, the project's own checks (`scan-shift`, `reset-x`,
`netlist-bist`, `flat-timing`, `clock-tree`, `sram-paths`, `utilization`,
`vt-share`, `hold-buffers`) and `make handoff`, and prints a verdict for each.
It takes hours and runs outside CI; the release run used
`make -j3 signoff NUM_CORES=8 NUM_CORES_a2a_bucket=5 NUM_CORES_a2a_switch=10 SIGNOFF_CORES=4`.
`make handoff` writes GDS, DEF, LEF, Liberty per corner and mode, netlists
with and without physical cells, SPEF per corner and SDC per mode into
`build/handoff/`, from the databases that sign-off judged. `make
handoff-tables` writes the partition budgets, pin orders, BIST map and scan
maps into `doc/handoff/`, `make boundary-models` compares the partitions'
Liberty models with flat timing, and `make pictures` draws the layouts.
`make checks-selftest`, `make netlist-selftest`, `make handoff-selftest` and
`make handoff-tables-selftest` feed each own check a bad input.

The flow targets are `make LEVEL-STAGE` for `bucket`, `switch` and `top` and
the stages `synth`, `floorplan`, `place`, `cts`, `grt`, `route` (detailed
routing and the ECO round), `final` and `gds`. Every result is rebuilt from
the committed files under `build/`, and a stage is redone when the content of
its inputs changes. `NUM_CORES` pins the thread count (default 4), and
`NUM_CORES_LEVEL` one level's.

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
| `doc/` | specification, interface, integration notes, design review, hand-off tables (`handoff/`) and scan maps |
| `runs/` | the table of runs and a record of each deciding run |
