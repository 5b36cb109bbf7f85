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

**Release 1.1 is commit 0ab2623, and every level is SIGNOFF PASS. The
block is not signed off as a whole**: in its release run, `release-13`
(`make signoff` from a clean checkout with an empty `build/`, 287 minutes),
every project check passed but `make boundary-models`, which failed on one
row of the partitions' Liberty views: setup from the switch's
`u_sched.layer_done` to `u_bucket3`'s `drain_done_q` at SS reads 25.1 ps
pessimistic against flat timing, over the 25 ps bound. `signoff/pending` is
empty. The table below gives release-13's figures (`runs/release-13.txt`,
`runs/signoff.csv`), and the pictures, the IR map and the hand-off tables
are drawn from its build.

**The current commit is not a release, but its design is signed off in an
incremental run**: `release-17` (below) gave SIGNOFF PASS at every level
and passed every project check. Four changes since release 1.1 have not yet
passed a clean release run:

- The count unit (`rtl/a2a_count.sv`, top level) holds the bucket
  partitions after a drain while it holds a reported layer that it has not
  formed, so the tiles' next headers wait (`ingN_ready` low) and no layer's
  reports are overwritten (specification 2.2). Before, fills and drains two
  layers ahead of the exchange lost a layer, sent another layer's totals and
  set `ERROR.RING`. `test=ring` checks it with neighbours that withhold
  layer 0 and with short layers back to back on sixteen prompt clusters; it
  fails on the earlier count unit and passes now (`runs/bench-5.txt`).
- The bucket's input port buffers stand at their pins
  (`flow/scripts/port_buffers.tcl`), for the boundary row that failed in
  release-13. In `release-16` that row (setup from `u_switch`'s
  `u_sched.layer_done` to `u_bucket3`'s `drain_done_q`) reads 0.8 ps
  pessimistic, where release-13 read 25.1 ps.
- The bucket's clock buffers are kept 3 um apart after the clock tree
  (`flow/scripts/cts_repair.tcl`), for the bucket's IR drop, which failed
  at 1.051% against 1% in `release-14` and reads 0.73% since (`bucket-ir-1`,
  `release-15`).
- The top gets repeaters on long routed wires with one load after its
  second ECO round (`flow/scripts/wire_repeaters.tcl`, commit 8b14b8d), for
  the slew that failed the top in `release-16`; the partitions' views are
  now built by `flow/top_views.mk`, whose stamps no longer hash `top.mk`.

`release-16` was `make signoff` of commit bb05c54 in release-15's clone and
build folder, not a clean run: make redid the partition views, the top from
synthesis on and every sign-off run, and left the partitions' flow stages as
`release-15` (a clean run of commit 5bf7838) had built them. The bucket
(27 checks) and the switch (26) are SIGNOFF PASS. The top, with the new
count unit, is SIGNOFF FAIL on `electrical` alone, 28 checks passed: two
pins over the 320 ps slew limit, `_24547_/B` at 392.8 ps and `_26821_/B` at
342.7 ps at SS, at the ends of two `u_count` nets that run about 195 um
round the west end of `u_switch`. Its setup slack is +14.0 ps at SS and its
hold slack +11.1 ps. Every project check after the levels passed: flat
timing (setup +17.1 ps at SS, hold +7.0 ps at FF), the clock tree (`clk`
skew 69.7 ps, insertion 435.6 ps at SS) and `make boundary-models` among
them (`runs/release-16.txt`, `runs/closure.rst`, "Release run 16").

`repeaters-2` ran the new repeater stage on release-16's routed top in a
scratch build folder, and its database, finished in a copy of release-16's
build at commit 8b14b8d, passed every sign-off check (29, DRC and LVS
included): worst slew 312.5 ps at SS against 320 ps, setup +14.3 ps at SS,
hold +11.1 ps at FF. Its verdict is SIGNOFF FAIL on `record` alone: run
without `--record`, it compares its figures with `runs/signoff.csv`, whose
rows are release-13's, and the top's cell area (2,715.3 um2) is 3.2% over
them, with 2% allowed (`runs/repeaters-2.txt`, `runs/closure.rst`,
"Repeaters on the long wires"). It is a probe, not a release: its top was
not built by `make` from the commit.

`release-17` is `make signoff` of commit 8b14b8d in the same clone and
build folder as `release-16` (views, top and sign-off runs redone,
release-15's partition stages reused), so it is not a clean run either. It
rebuilt the views and the top's netlist, floorplan, placement and clock tree
byte for byte as `release-16`; from the global route on its databases
differ in the order of some objects, with the same wire length, via count
and ECO slacks. Its repeater stage made the four buffers of `repeaters-2`,
and **every level is SIGNOFF PASS**: `a2a_bucket` (27 checks),
`a2a_switch` (26) and `dobelet_a2a` (29), the top with setup +14.3 ps at
SS, hold +11.1 ps at FF, worst slew 312.5 ps at SS, IR drop 1.74% and
2,715.3 um2 of cells. Flat timing passed (setup +17.3 ps at SS, hold
+7.0 ps at FF), and the clock tree check too (`clk` skew 69.9 ps, insertion
435.7 ps at SS), and so did every other project check: `make
boundary-models` with the partitions' rows between +0.5 and -17.1 ps and
the release-13 row at -0.8 ps. Its verdict line reads "the block is signed
off, every level SIGNOFF PASS and every own check passed" (290 minutes,
`rc=0`). The routed block is `doc/layout_block_release-17.png`
(`runs/release-17.txt`). Until a clean release run repeats it, release 1.1
stays the release.

`release-18` is `make signoff` from a clean clone of commit 680dae2 (the
ECO naming fix below) with an empty `build/`. It had not ended at 08:25
UTC, with its top in the second ECO round: the bucket (27 checks) and the
switch (26) are SIGNOFF PASS with release-15's figures, their final
databases byte for byte release-15's and the top's placement, clock tree and
global route byte for byte release-16's. The switch's flow alone took five
and a half hours, and the top starts after it, so the run takes longer than
eight hours (`runs/release-18.txt`, `runs/closure.rst`, "Release run 18").

In `release-13` the partitions came out as in `release-11` and
`release-12` (mutants 27 and 28 of 30), and the top passed 29 checks: setup
+14.4 ps at SS, hold +14.3 ps at FF (+17.2 ps in `shift` at SS), worst slew
284.2 ps at SS against 320 ps, port skew 17.6 ps. Flat timing over both
levels passed (setup +14.4 ps at SS, hold +7.0 ps at FF), and the clock tree
check too (`clk` skew 71.0 ps and insertion 439.5 ps at SS).

The Liberty views against flat timing, model less flat (a positive figure is
optimistic), over `func`, `bist` and `shift` at SS and FF in `release-13`:

| Views | Most optimistic | Most pessimistic | Bounds | Result |
|---|---|---|---|---|
| The block's (`dobelet_a2a`) | +0.0 ps | -2.3 ps (setup, input to register, SS) | +1.0 / -25.0 ps | pass |
| The partitions' | +0.4 ps (hold, port to partition, FF) | -25.1 ps (setup, partition to partition, SS) | +1.0 / -25.0 ps | fails on that row |

The pessimistic row is the buckets' `drain_done` input: release-13's view
lumped the long wire inside the bucket into the pin's late capacitance, and
the two top buffers on the path read 12.7 and 13.1 ps slower than in flat
timing (`runs/boundary-6.txt`, integration notes 9.1). In `release-16`,
with the bucket's input buffers at its pins, `make boundary-models` passed:
the partitions' rows range from +0.5 to -17.1 ps (hold from `u_bucket0`'s
read data to `u_switch`'s capture registers at SS), that row reads -0.8 ps,
and the block's view ranges from +0.0 to -2.2 ps.

Open:

- A finished clean release run of the current design: `release-16` and
  `release-17` reuse release-15's partitions, and `release-18` (clean,
  commit 680dae2) had its top's sign-off, the project checks and the verdict
  still to come when it was stopped; make can resume it in its build folder.
- `wire_repeaters.tcl` keeps every net's guides, and its comment gives
  `repeaters-1`, whose route was stopped at 49 violations with only the cut
  nets' guides, as the reason; one run of each does not show that the
  guides decide it.
- The partitions' ECO rounds read their SDC ahead of the extraction, and the
  top's first ECO round times its edited nets by wire-load models; both
  passed sign-off with their margins in `release-13` and `release-16`.
- `eco.tcl` numbered the cells and nets that a session adds from 0, so a
  second touch-up in one session, or pin buffers in the top's second
  round, would have asked for a name already taken. Since commit 680dae2
  each new cell and net takes the first free index; in `release-18` both
  partitions were rebuilt with it, byte for byte as before, and the top's
  rounds had not finished.
- The count unit spreads over the west column and both channels beside
  `u_switch` (x = 2 to 118 um, y = 38 to 303 um), so some of its nets run
  round the switch's west end; the repeaters treat the slew, not the
  placement.

Closed since release 1.1: the count unit's lost layer (RTL, test,
specification, and sign-off of every level in `release-17`), the top's
slew (`release-17`), the bucket's IR drop (`bucket-ir-1`, `release-15`), the
failing boundary row (`release-16`, not a clean run), and the document
corrections of specification 2 to 5, interface 1 to 3 and integration notes
3 and 5 (register latencies measured on the current RTL), and the fill and
drain timing of specification 2.1 and 2.3 and interface 3, with the BIST
start at the end of a held drain (interface 2, specification 2.5).

The table gives release-13's figures (release 1.1, commit 0ab2623).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Egress throughput, uniform layer | at least 3.2 flits per cycle | 3.988 | bench `test=workload` | met |
| BIST of all macros | within 20,000 cycles | 5,172 cycles | `signoff` `bench`, `make netlist-bist` | met |
| Setup, every mode, SS/TT/FF, extracted | slack not negative | bucket +68.1 ps; switch +21.7 ps; top +14.4 ps (all at SS) | `signoff run` per level | met |
| Hold, every mode, SS/TT/FF, extracted | slack not negative | bucket +9.2 ps (FF); switch +5.2 ps (SS); top +14.3 ps (FF) | `signoff run` per level | met |
| Slew, capacitance | Liberty and SDC limits | met at every level; worst 257.3 ps (bucket, SS), 282.4 ps (switch, SS), 284.2 ps (top, SS), limit 320 | `signoff` `electrical` | met, within the flow's 10% margin (288 ps) at every level |
| Clock port skew | 5% of the period | met at every level; top 17.6 ps | `signoff` `clocks` | met |
| Clock skew and insertion over both levels | 100 ps skew per clock; 590 ps (`clk`), 710 ps (`axi_clk`) | `clk` 71.0 ps at SS, 66.1 at TT, 64.7 at FF, insertion 439.5 ps; `axi_clk` 14.8 ps, 402.0 ps | `make clock-tree` | met |
| Flat timing over both levels | slack not negative | setup +14.4 ps at SS; hold +7.0 ps at FF | `make flat-timing` | met |
| Static IR drop | 3% per rail (1% bucket, 2% top) | bucket 0.75%, switch 0.30%, top 1.74% | `signoff` `ir` | met |
| DRC and LVS | as a stock block | pass at every level | `signoff` `drc`, `lvs` | met |
| Die area at RTL freeze | bucket 14,436, switch 10,901, top 96,239 um2 | 13,946, 9,600, 91,864 | `signoff` `goals` | met |
| Mutants | 85% (70% control) | bucket 27/30 (control 20/20), switch 28/30 (18/20), top 27/30 (17/20) | `signoff` `mutants` | met |
| Coverage | 90% of lines and branches | pass at every level | `signoff` `coverage` | met |
| Cell counts | bucket 19,000, switch 22,000, top 12,000 (estimates) | 7,255, 20,356, 15,477 logic cells | `signoff` `size` | bucket and top off their estimates (specification 10) |
| Power, workload at TT | reported | 172.0 mW for the block (SRAM figure an estimate) | `signoff` `power` | reported |

`release-10` took 256 minutes, `release-12` 285 and `release-13` 287
with the thread counts of the Test section.
The layout pictures (`make pictures`), the IR map (`make ir-map`), the
floorplan figure (`make floorplan-figure`) and the hand-off tables in
`doc/handoff` (`make handoff-tables`) are drawn from release-13's build;
`doc/layout_bucket_bucket-ir-1.png` is the bucket of `bucket-ir-1`. The
earlier release runs, `release-1` (c05d001), `release-2` (bf7ecdc),
`release-6` (4924df3), `release-9` (00e0f2a), `release-10` (be711a7) and
`release-12` (32dec76), are recorded beside it; `release-5`, `release-7`,
`release-8`, `release-11` and `release-14` were stopped, `release-15`
stopped on an error in its top, and `release-16` (bb05c54, not a clean
run) failed the top on slew (`runs/closure.rst`).

The RTL is frozen (specification 13): a later change needs a reason from a
report, a review or a failing test. Three such changes were made: each
partition takes `run` from its own copy of the core reset synchronizer's last
stage, because the single output missed setup by 134 ps across the die in
release-1 (specification 5.3); `a2a_switch` gained assertions of its
report rules, from the review of the switch's mutant survivors (design review
section 4), which synthesis leaves out (the netlist is unchanged); and the
count unit holds the bucket partitions while it holds an unformed layer,
from a case in which a layer was lost (design review item 27).

Known weaknesses of the tests: two switch mutants survive (draws 2 and 7),
both only under reports that break the rules of interface section 4.2, which
the switch's assertions check in every bench run; the sufficiency of those
rules is argued, not proved; the partitions' Liberty views are 25.1 ps
pessimistic on one boundary row in `release-13` (setup from the switch's
`u_sched.layer_done` to `u_bucket3`'s `drain_done_q` at SS, bound 25 ps),
where the block's views passed (integration notes 9.1 and 10), and
0.8 ps in `release-16`, which is not a clean run; and
`test=ring` cannot see when a message enters the ring unit's output buffer,
so its bound on the tiles' release may be up to three `ring_out` messages
early (`runs/bench-5.txt`).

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
and runs `signoff run --early` on every level. `.ci/run` calls it. CI's own
run of `.ci/run` on commit 6d41508, from a clean checkout, passed in 1006 s
(17 minutes); the `BANKS` runs build their four testbenches side by side.

`make signoff` rebuilds every level to GDS, with the ECO round as the last
routing stage, runs the sign-off command with `--record` on the partitions and
then the top, the project's own checks (`scan-shift`, `reset-x`,
`netlist-bist`, `flat-timing`, `clock-tree`, `sram-paths`, `utilization`,
`vt-share`, `hold-buffers`), `make handoff` and `make boundary-models`. It
prints each level's verdict as its own report gives it (PASS, OPEN, FAIL),
each check's pass or FAIL, and a last line that says whether the block is
signed off: every level SIGNOFF PASS and every check passed. make exits 0
only then.
It takes hours and runs outside CI; `release-10` used
`make -j3 signoff NUM_CORES=10 NUM_CORES_a2a_bucket=4 NUM_CORES_a2a_switch=10 SIGNOFF_CORES=5 CHECK_JOBS=3 HANDOFF_JOBS=3`,
and `release-11` and `release-12` the same flow thread counts with
`SIGNOFF_CORES=8 CHECK_JOBS=5 HANDOFF_JOBS=6`, which change only how many
checks run side by side.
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
