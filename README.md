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
item, and `make boundary-models` fails on the views' last few picoseconds of
optimism. Every other sign-off item and every project check passed in the
release run.

The release run is `release-9`: `make signoff` from a clean checkout of
commit 00e0f2a, recorded in `runs/closure.rst` with report excerpts in
`runs/release-9.txt` and its figures in `runs/signoff.csv`. The figures in
the table below are release-9's unless a row names another run. It gave:

- `a2a_bucket`: SIGNOFF PASS;
- `a2a_switch`: SIGNOFF OPEN, on its mutants alone (25 of 30 caught against
  85%, four attempts in `signoff/pending`);
- `dobelet_a2a`: SIGNOFF OPEN, on `levels` alone, which stays open while the
  switch has no passing run;
- every own check passed: `scan-shift`, `reset-x`, `netlist-bist`,
  `flat-timing`, `clock-tree`, `sram-paths`, `utilization`, `vt-share`,
  `hold-buffers` and `handoff` (49 views).

Since the release, and not yet in a release run (commits 12842e8 to the
present; the figures name their runs, recorded in `runs/`):

- The partitions' Liberty views carry earliest and latest delay arcs,
  derated constraints and the top's clock pad as clock driver, and the
  block has a view of its own (integration notes 9). On release-9's
  databases their worst optimism against flat timing fell from 23.1 to
  1.8 ps, and 4.7 ps for the block's view (`boundary-1`). The top's
  sign-off with them read hold +8.5 ps at FF instead of +12.1 ps
  (`top-views-0`).
- A scratch top built with these views and repeaters on the scan tail wires
  (`top-views-1`, on release-9's partitions, timing sign-off only) passed
  setup at +8.6 ps, hold at +7.3 ps and flat timing at +7.2 / +7.0 ps, with
  its worst slew 304.8 ps against 320 ps.
- Repeaters on the top's scan tail wires (specification 11.4): release-9's
  top rebuilt from its tree stage with them and the release's views
  (`top-slew-1`) read its worst slew 251.9 ps at SS instead of 318.5 ps, with
  setup +15.6 ps and hold +15.0 ps (timing sign-off only).
- `make signoff` prints each level's own verdict and ends with one line that
  says whether the block is signed off; make's exit status follows it.
  `boundary-models` runs in it.
- The testbench runs exactly the 943 ps period, checks the allocation's
  fill-in step and varies which tile closes its fill last (`bench-3`).
- The switch's two table survivors were decided by miters of the real and
  mutated switch (`make switch-mutant-miters`): they differ only with report
  inputs that break the report rules, which assertions in `a2a_switch` now
  check. The miters' edits of the three capture survivors turned out wider
  than the drawn mutants, which stay undecided (design review section 4).

Closed: the bucket partition as a whole; the switch's timing, slew, IR drop,
DRC and LVS; the top's setup, hold, slew, port skew, IR drop, DRC and LVS;
flat timing over both levels; clock skew and insertion over both levels
(77.9 ps at SS, within the 80 ps plan at every corner); coverage, BIST,
throughput, scan shift, the SRAM paths, utilization, SLVT share and the
hand-off views.

Open:

- the switch's mutants (25 of 30; two survivors need report inputs that the
  interface rules out, three single-iteration capture changes are not
  decided), and with them the top's `levels`;
- `make boundary-models`, on 15 rows of the partitions' views and 3 of the
  block's (at most 1.8 and 4.7 ps optimistic);
- slew margins: `top-views-1` kept 15.2 ps to the 320 ps limit at the top,
  and release-9's switch 25.3 ps at SS and 18.5 ps at FF, less than the
  flow's 10% (32 ps); the bucket keeps it (257.3 ps at SS);
- a release run with the changes above.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Egress throughput, uniform layer | at least 3.2 flits per cycle | 3.988 | bench `test=workload` | met |
| BIST of all macros | within 20,000 cycles | 5,172 cycles (5,182 on the final netlist) | `signoff` `bench`, `make netlist-bist` | met |
| Setup, every mode, SS/TT/FF, extracted | slack not negative | bucket +68.1 ps; switch +21.6 ps; top +24.9 ps (all at SS) | `signoff run` per level | met |
| Hold, every mode, SS/TT/FF, extracted | slack not negative | bucket +9.2 ps; switch +5.2 ps; top +12.1 ps (+8.5 ps with the new views, `top-views-0`) | `signoff run` per level | met |
| Slew, capacitance | Liberty and SDC limits | met at every level; top worst 318.5 ps at SS (limit 320) | `signoff` `electrical` | met |
| Clock port skew | 5% of the period | met at every level; top 14.7 ps at SS, 18.9 ps at FF | `signoff` `clocks` | met |
| Clock skew and insertion over both levels | 100 ps skew per clock; 590 ps (`clk`), 710 ps (`axi_clk`) | `clk` 77.9 ps at SS, 73.4 at TT, 71.7 at FF, insertion 448.9 ps; `axi_clk` 22.6 ps, 407.6 ps | `make clock-tree` | met |
| Flat timing over both levels | slack not negative | setup +21.3 ps at SS; hold +7.0 ps at FF | `make flat-timing` | met |
| Static IR drop | 3% per rail (1% bucket, 2% top) | bucket 0.75%, switch 0.30%, top 1.74% | `signoff` `ir` | met |
| DRC and LVS | as a stock block | pass at every level | `signoff` `drc`, `lvs` | met |
| Die area at RTL freeze | bucket 14,436, switch 10,901, top 96,239 um2 | 13,946, 9,600, 91,864 | `signoff` `goals` | met |
| Mutants | 85% (70% control) | bucket and top pass (90%, also with the new bench: 27/30 each); switch 25/30, two survivors break the report rules, three undecided | `signoff` `mutants`, `bench-3`, `make switch-mutant-miters` | switch open |
| Coverage | 90% of lines and branches | bucket 100/100%, switch 100/100%, top 100/99.7% | `signoff` `coverage` | met |
| Cell counts | bucket 19,000, switch 22,000, top 12,000 (estimates) | 7,255, 20,356, 15,477 logic cells | `signoff` `size` | bucket and top off their estimates (specification 10) |
| Power, workload at TT | reported | 171.9 mW for the block (SRAM figure an estimate) | `signoff` `power` | reported |

`release-9` took 214 minutes and printed, with the summary of that time,
which read the exit status alone: `a2a_bucket` pass, `a2a_switch`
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
report, a review or a failing test. Two such changes were made: each
partition takes `run` from its own copy of the core reset synchronizer's last
stage, because the single output missed setup by 134 ps across the die in
release-1 (specification 5.3); and `a2a_switch` gained assertions of its
report rules, from the review of the switch's mutant survivors (design review
section 4), which synthesis leaves out (the netlist is unchanged).

Known weaknesses of the tests: the switch's five mutant survivors (four
attempts in `signoff/pending`; the miters of the three capture survivors
model a wider change than the drawn one, and no input sequence is known
that shows the drawn ones); the sufficiency
of the switch's report rules is argued, not proved; and the Liberty views
stay up to 1.8 ps (partitions) and 4.7 ps (block) optimistic on five and one
boundary classes, from the clock pad's wire and from outputs that drive long
top wires (integration notes 9.1).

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
`make handshake-selftest`), feeds the verdict line of `make signoff` made-up
runs (`make verdicts-selftest`), runs `signoff run --only lock,design,bench`,
`--only mutants` and `--only coverage` at every level, places `a2a_bucket` and
holds it to the floorplan and scan targets (`flow/scripts/check_floorplan.tcl`),
and runs `signoff run --early` on every level. `.ci/run` calls it.

`make signoff` rebuilds every level to GDS, with the ECO round as the last
routing stage, runs the sign-off command with `--record` on the partitions and
then the top, the project's own checks (`scan-shift`, `reset-x`,
`netlist-bist`, `flat-timing`, `clock-tree`, `sram-paths`, `utilization`,
`vt-share`, `hold-buffers`), `make handoff` and `make boundary-models`. It
prints each level's verdict as its own report gives it (PASS, OPEN, FAIL),
each check's pass or FAIL, and a last line that says whether the block is
signed off: every level SIGNOFF PASS and every check passed. make exits 0
only then.
It takes hours and runs outside CI; the release run used
`make -j3 signoff NUM_CORES=10 NUM_CORES_a2a_bucket=4 NUM_CORES_a2a_switch=10 SIGNOFF_CORES=5 CHECK_JOBS=3 HANDOFF_JOBS=3`.
`make handoff` writes GDS, DEF, LEF, Liberty per corner and mode, netlists
with and without physical cells, SPEF per corner and SDC per mode into
`build/handoff/`, from the databases that sign-off judged. `make
handoff-tables` writes the partition budgets, pin orders, BIST map and scan
maps into `doc/handoff/`, `make boundary-models` compares the partitions'
and the block's Liberty views with flat timing, `make switch-mutant-miters`
decides the switch's mutant survivors by miters (about 18 minutes), and
`make pictures` draws the layouts.
`make checks-selftest`, `make netlist-selftest`, `make handoff-selftest`,
`make handoff-tables-selftest`, `make switch-mutant-miters-selftest` and
`make verdicts-selftest` feed each own check a bad input.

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
