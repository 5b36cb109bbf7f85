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

**Release 1.0 is commit 00e0f2a. The design is not signed off**: the
switch partition's mutant score is open, and with it the top's `levels`
item. Every other sign-off item and every project check passes. `make
boundary-models`, which compares the partitions' Liberty models with flat
timing, fails on the models' optimism, mostly in hold (integration notes
9.1), so the chip should time the block from its netlists and SPEF.

The release run is `release-9`: `make signoff` from a clean checkout of
commit 00e0f2a, recorded in `runs/closure.rst` with report excerpts in
`runs/release-9.txt` and its figures in `runs/signoff.csv`. The figures
below are release-9's. It gave:

- `a2a_bucket`: SIGNOFF PASS;
- `a2a_switch`: SIGNOFF OPEN, on its mutants alone (25 of 30 caught against
  85%, three attempts in `signoff/pending`);
- `dobelet_a2a`: SIGNOFF OPEN, on `levels` alone, which stays open while the
  switch has no passing run;
- every own check passed: `scan-shift`, `reset-x`, `netlist-bist`,
  `flat-timing`, `clock-tree`, `sram-paths`, `utilization`, `vt-share`,
  `hold-buffers` and `handoff` (49 views).

Closed: the bucket partition as a whole; the switch's timing, slew, IR drop,
DRC and LVS; the top's setup, hold, slew, port skew, IR drop, DRC and LVS;
flat timing over both levels; clock skew and insertion over both levels
(77.9 ps at SS, within the 80 ps plan at every corner); coverage, BIST,
throughput, scan shift, the SRAM paths, utilization, SLVT share and the
hand-off views.

Open:

- the switch's mutants (25 of 30; the five survivors change no output that
  the bench may see with the test pins low), and with them the top's
  `levels`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Egress throughput, uniform layer | at least 3.2 flits per cycle | 3.988 | bench `test=workload` | met |
| BIST of all macros | within 20,000 cycles | 5,172 cycles (5,182 on the final netlist) | `signoff` `bench`, `make netlist-bist` | met |
| Setup, every mode, SS/TT/FF, extracted | slack not negative | bucket +68.1 ps; switch +21.6 ps; top +24.9 ps (all at SS) | `signoff run` per level | met |
| Hold, every mode, SS/TT/FF, extracted | slack not negative | bucket +9.2 ps; switch +5.2 ps; top +12.1 ps | `signoff run` per level | met |
| Slew, capacitance | Liberty and SDC limits | met at every level; top worst 318.5 ps at SS (limit 320) | `signoff` `electrical` | met |
| Clock port skew | 5% of the period | met at every level; top 14.7 ps at SS, 18.9 ps at FF | `signoff` `clocks` | met |
| Clock skew and insertion over both levels | 100 ps skew per clock; 590 ps (`clk`), 710 ps (`axi_clk`) | `clk` 77.9 ps at SS, 73.4 at TT, 71.7 at FF, insertion 448.9 ps; `axi_clk` 22.6 ps, 407.6 ps | `make clock-tree` | met |
| Flat timing over both levels | slack not negative | setup +21.3 ps at SS; hold +7.0 ps at FF | `make flat-timing` | met |
| Static IR drop | 3% per rail (1% bucket, 2% top) | bucket 0.75%, switch 0.30%, top 1.74% | `signoff` `ir` | met |
| DRC and LVS | as a stock block | pass at every level | `signoff` `drc`, `lvs` | met |
| Die area at RTL freeze | bucket 14,436, switch 10,901, top 96,239 um2 | 13,946, 9,600, 91,864 | `signoff` `goals` | met |
| Mutants | 85% (70% control) | bucket and top pass (90%); switch 25/30, no survivor changes an output the bench may see | `signoff` `mutants` | switch open |
| Coverage | 90% of lines and branches | bucket 100/100%, switch 100/100%, top 100/99.7% | `signoff` `coverage` | met |
| Cell counts | bucket 19,000, switch 22,000, top 12,000 (estimates) | 7,255, 20,356, 15,477 logic cells | `signoff` `size` | bucket and top off their estimates (specification 10) |
| Power, workload at TT | reported | 171.9 mW for the block (SRAM figure an estimate) | `signoff` `power` | reported |

`release-9` took 214 minutes and printed: `a2a_bucket` pass, `a2a_switch`
pass (SIGNOFF OPEN exits 0), `dobelet_a2a` pass (SIGNOFF OPEN), `scan-shift`
pass (8, 16 and 56 chains), `reset-x` pass, `netlist-bist` pass (5,182
cycles), `flat-timing` pass, `clock-tree` pass, `sram-paths` pass,
`utilization` pass, `vt-share` pass, `hold-buffers` pass (bucket 3,144,
switch 2,026, top 1,023) and `handoff` pass (49 views). The pictures (`make
pictures`), the floorplan figure, the IR map and the hand-off tables in
`doc/handoff` are drawn from release-9's build. The earlier release runs,
`release-1` (c05d001), `release-2` (bf7ecdc) and `release-6` (4924df3),
are recorded beside it; `release-5`, `release-7` and `release-8` were
stopped (`runs/closure.rst`). Since release-6, the top's ECO stage runs a
second round on the first one's result, and that round times the nets that
it edits on placement estimates instead of wire-load models (specification
11.3): this closed the top's setup and slew misses and flat timing.

The RTL is frozen (specification 13): a later change needs a reason from a
report, a review or a failing test. One such change was made: each partition
takes `run` from its own copy of the core reset synchronizer's last stage,
because the single output missed setup by 134 ps across the die in
release-1 (specification 5.3).

Known weaknesses of the tests: the switch's five mutant survivors, which
change no output that the bench may see with the test pins low (three
attempts in `signoff/pending`); the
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
`make -j3 signoff NUM_CORES=10 NUM_CORES_a2a_bucket=4 NUM_CORES_a2a_switch=10 SIGNOFF_CORES=5 CHECK_JOBS=3 HANDOFF_JOBS=3`.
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
