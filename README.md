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

**Release 1.1 is commit be711a7, and every level is SIGNOFF PASS. The block
is not signed off as a whole**: in its release run, `release-10`, two of the
project's own checks failed, `reset-x` and `make boundary-models`.
`signoff/pending` is empty. The table below gives release-10's figures
(`runs/release-10.txt`, `runs/signoff.csv`).

Two release runs of later commits followed, each `make signoff` from a
clean checkout with an empty `build/` (`runs/closure.rst`):

- `release-11` (commit 47c901e) was stopped before its end, after SIGNOFF
  PASS at all three levels and every own check up to the hand-off
  (`runs/release-11.txt`).
- `release-12` (commit 32dec76, the views of integration notes 9 and the
  touch-up of specification 11.3) ran to its end in 285 minutes
  (`runs/release-12.txt`): `a2a_bucket` SIGNOFF PASS (27 checks) and
  `a2a_switch` SIGNOFF PASS (26 checks, mutants 28 of 30), both bit for bit
  as in release-11; `dobelet_a2a` SIGNOFF FAIL on `slack` alone, with hold
  -10.2 ps at SS (-6.9 ps at FF) on one endpoint, `scan_in[2]` to
  `u_ring.g_entry[1].stored[25]/SI`, and setup +3.2 ps at SS; `flat-timing`
  failed on the same endpoint (-13.5 ps at SS); `make boundary-models`
  failed on one row of the partitions' views (setup from the switch's
  `top_rpt_valid[3]` to the top, 1.2 ps optimistic against 1.0 ps) and
  passed for the block's views; every other own check passed, `reset-x`,
  `clock-tree` (`clk` skew 77.6 ps, insertion 426.0 ps at SS) and `handoff`
  among them. Each level kept the flow's 10% slew margin: worst slews
  257.3 ps (bucket, SS), 282.4 ps (switch, SS) and 262.2 ps (top, FF),
  against 320 ps. Last line: `signoff: the block is NOT signed off:
  dobelet_a2a FAIL, flat-timing failed, boundary-models failed`.

The top's hold miss came from its second ECO round, which routes every net
again after its repair: that route took 27 ps of wire off the net into the
`SI` pin, and nothing repaired timing after it. The round had also read the
SDC before its extraction, so its input budgets counted from a register
7.4 ps behind the routed tree's mean clock arrival, where sign-off counts
from the mean (`runs/closure.rst`, "Release run 12"). Commit 08947b0
reads the SDC after the extraction in that round and lets its touch-up
repair setup and hold under 5 ps as well as slew, routing only the nets that
it edits (specification 11.3). On a copy of release-12's top (`top-touch-2`,
`runs/top-touch.txt`) the hold miss closed: sign-off read hold +14.2 ps
at worst. Setup then failed by 13.6 ps at SS on five registers of the count
ring's entry 0, from `ring_in_valid` through `place3328`, a `BUFx24` that
drives 56 loads over up to 62 ps of wire; each route moved the path's setup
by about 26 ps from what the repair ahead of it had read. Commit ec238f8
therefore keeps every net of more than 16 loads as routed (dont_touch)
through the touch-up's setup repair, so that the resizer times it on its
extracted wires and edits around it, and lets the touch-up run twice. On
the same copy (`top-touch-4`) the repair and the route then agreed within
2 ps, and sign-off's `slack`, `electrical` and `clocks` checks passed on the
result: setup +6.2 ps at SS (+90.6 ps TT, +128.8 ps FF), hold +14.3 ps at SS
and +14.4 ps at FF (+14.2 ps in `shift`), worst slew 266.6 ps (TT) against
320 ps, port skew 23.6 ps. A full sign-off run of that copy passed 28 checks, `drc`, `lvs` and `ir`
among them, and failed `levels` and `record` only because the scratch
build held no sign-off run of the partitions (its `ir`, 0.74%, lacked their
power for the same reason); with release-12's partition
runs linked in, `levels`, `record` and `power` (172.07 mW) passed. `make
flat-timing` on it passed: setup +12.0 ps at SS, hold +7.0 ps at FF. These
are scratch results, not a release run. Its routed block is drawn in
`doc/layout_block_top-touch-4.png`, release-12's in
`doc/layout_block_release-12.png`.

Open:

- A release run (`make signoff` from a clean checkout) of commit ec238f8 or
  later: only it can show SIGNOFF PASS at every level with every own check
  passed, `flat-timing` and `boundary-models` among them, in one run. The
  touch-up's changes were tried on a copy of release-12's top only.
- `make boundary-models`: one partition row 1.2 ps optimistic on
  release-12's top. Read on the path (`runs/release-12.txt`): from the input
  of the top's `clock_trunk_12`, which drives the switch's `clk` pin, to the
  switch's `top_rpt_valid[3]` pin the view reads 0.9 ps less than flat
  timing, and the wire from that pin to `eco_out_buffer_85` 0.3 ps less.
  The views measure the clock arcs through a `BUFx12` that drives the pin
  from a 15 ps edge, less that buffer's delay into the lumped pin
  (integration notes 9); the trunk buffer there drives 17.9 fF and takes
  27.5 ps in the model against 24.1 ps in flat timing. Not yet changed.
- The partition-to-partition setup row stays 23.7 ps pessimistic at SS
  against its 25 ps bound (lumped input capacitance of the buckets'
  `drain_done` pins, integration notes 9.1).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Egress throughput, uniform layer | at least 3.2 flits per cycle | 3.988 | bench `test=workload` | met |
| BIST of all macros | within 20,000 cycles | 5,172 cycles | `signoff` `bench`, `make netlist-bist` | met |
| Setup, every mode, SS/TT/FF, extracted | slack not negative | bucket +68.1 ps; switch +21.6 ps; top +8.6 ps (all at SS) | `signoff run` per level | met |
| Hold, every mode, SS/TT/FF, extracted | slack not negative | bucket +9.2 ps; switch +5.2 ps; top +7.3 ps (all at FF) | `signoff run` per level | met |
| Slew, capacitance | Liberty and SDC limits | met at every level; worst 257.3 ps (bucket), 301.5 ps (switch, FF), 304.8 ps (top, SS), limit 320 | `signoff` `electrical` | met; release-12 keeps the 10% flow margin at every level (257.3, 282.4 and 262.2 ps) |
| Clock port skew | 5% of the period | met at every level; top 17.0 ps | `signoff` `clocks` | met |
| Clock skew and insertion over both levels | 100 ps skew per clock; 590 ps (`clk`), 710 ps (`axi_clk`) | `clk` 69.7 ps at SS, 67.2 at TT, 67.1 at FF, insertion 440.3 ps; `axi_clk` 20.0 ps, 410.7 ps | `make clock-tree` | met |
| Flat timing over both levels | slack not negative | setup +7.2 ps at SS; hold +7.0 ps at FF | `make flat-timing` | met |
| Static IR drop | 3% per rail (1% bucket, 2% top) | bucket 0.75%, switch 0.30%, top 1.74% | `signoff` `ir` | met |
| DRC and LVS | as a stock block | pass at every level | `signoff` `drc`, `lvs` | met |
| Die area at RTL freeze | bucket 14,436, switch 10,901, top 96,239 um2 | 13,946, 9,600, 91,864 | `signoff` `goals` | met |
| Mutants | 85% (70% control) | bucket 27/30 (control 20/20), switch 28/30 (18/20), top 27/30 (17/20) | `signoff` `mutants` | met |
| Coverage | 90% of lines and branches | pass at every level | `signoff` `coverage` | met |
| Cell counts | bucket 19,000, switch 22,000, top 12,000 (estimates) | 7,255, 20,356, 15,477 logic cells | `signoff` `size` | bucket and top off their estimates (specification 10) |
| Power, workload at TT | reported | 172.0 mW for the block (SRAM figure an estimate) | `signoff` `power` | reported |

`release-10` took 256 minutes and `release-12` 285 minutes with the thread
counts of the Test section.
The layout pictures (`make pictures`) are drawn from release-10's build;
the floorplan figure, the IR map and the hand-off tables in `doc/handoff`
from release-9's, whose partitions release-10 repeats. The earlier release runs, `release-1`
(c05d001), `release-2` (bf7ecdc), `release-6` (4924df3) and `release-9`
(00e0f2a), are recorded beside it; `release-5`, `release-7` and `release-8`
were stopped (`runs/closure.rst`).

The RTL is frozen (specification 13): a later change needs a reason from a
report, a review or a failing test. Two such changes were made: each
partition takes `run` from its own copy of the core reset synchronizer's last
stage, because the single output missed setup by 134 ps across the die in
release-1 (specification 5.3); and `a2a_switch` gained assertions of its
report rules, from the review of the switch's mutant survivors (design review
section 4), which synthesis leaves out (the netlist is unchanged).

Known weaknesses of the tests: two switch mutants survive (draws 2 and 7),
both only under reports that break the rules of interface section 4.2, which
the switch's assertions check in every bench run; the sufficiency of those
rules is argued, not proved; and the partitions' Liberty views are 1.2 ps
optimistic on one boundary row in `release-12` (setup from the switch's
`top_rpt_valid[3]` to the top, bound 1.0 ps), where the block's views
passed (integration notes 9.1 and 10).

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
