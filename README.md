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
is not signed off as a whole**: in the release run two of the project's own
checks failed, `reset-x` (its RTL view could not be built, fixed since by
commit a02692c and passing on the same RTL) and `make boundary-models` (the
views' last picoseconds of optimism, see Open below). `signoff/pending` is
empty.

The release run is `release-10`: `make signoff` from a clean checkout of
commit be711a7 with an empty `build/`, recorded in `runs/closure.rst` with
report excerpts in `runs/release-10.txt` and its figures in
`runs/signoff.csv`. The figures below are release-10's unless a row names
another run. It gave:

- `a2a_bucket`: SIGNOFF PASS (27 checks passed);
- `a2a_switch`: SIGNOFF PASS (26 checks passed; mutants 28 of 30);
- `dobelet_a2a`: SIGNOFF PASS (29 checks passed, `levels` among them);
- own checks: `scan-shift`, `netlist-bist`, `flat-timing`, `clock-tree`,
  `sram-paths`, `utilization`, `vt-share`, `hold-buffers` and `handoff` (56
  views) passed; `reset-x` failed, because Icarus could not parse the
  switch's concurrent assertions in the RTL view (its netlist view passed);
  `boundary-models` failed;
- last line: `signoff: the block is NOT signed off: reset-x failed,
  boundary-models failed` (exit 2), after 256 minutes.

`reset-x` now reads the RTL without its concurrent assertions, as synthesis
does (commit a02692c), and its RTL view passes both runs on release 1.1's
RTL (`runs/release-10.txt`); that change has not been through a release
run.

Commits 47c901e and 81e1d29 add three changes for the items still open, each
tried on copies of release-10's databases and none yet through a release
run:

- The ECO round ends with a touch-up (specification 11.3): pins over the
  flow's 10% slew margin at either corner are repaired, a net that the
  resizer leaves gets a buffer for its far loads, and only the edited nets
  are routed again. On release-10's switch the worst slew fell from 301.5 ps
  (FF) to 282.4 ps, on its top from 304.8 ps to 275.0 ps, with setup and hold
  as before (`slew-touch-1`).
- The Liberty views draw their load tables through a second measurement at
  10 fF on every output, give each input its load pins alone as early
  capacitance, and table each through arc over the input's slew
  (integration notes 9). On release-10's databases `make boundary-models`
  then passed for the partitions' views and the block's; the row nearest a
  bound is 24.5 ps pessimistic against 25 (`boundary-2` to `boundary-4`).

`release-11`, `make signoff` from a clean checkout of commit 47c901e (the
touch-up, the load probe and the early input capacitance, without the slew
tables of the through arcs, which came after it), was started at 06:31 UTC
and had not finished when this commit was made. By then (`runs/release-11.txt`):

- `a2a_bucket`: SIGNOFF PASS, figure for figure as in release-10 (its
  touch-up found no pin over the margin);
- `a2a_switch`: SIGNOFF PASS, setup +21.7 ps, hold +5.4 ps, worst slew
  282.4 ps at SS and 259.1 ps at FF, inside the flow's 10% margin;
- `dobelet_a2a`: SIGNOFF PASS (29 checks, `levels` among them), rebuilt
  with the new views: setup +21.3 ps at SS (release-10 +8.6 ps), hold
  +11.8 ps at FF (+7.3 ps), shift hold +11.5 ps at FF, worst slew 262.0 ps
  at FF and 80% of the views' 200 ps pin limit at SS, port skew 26.0 ps,
  20,455 placed cells, 172.1 mW; its second ECO round found no pin over the
  margin, so its touch-up had nothing to do.

Every own check then passed: `scan-shift`, `reset-x` (its RTL view now
built, both views 2 of 2 runs), `netlist-bist`, `flat-timing` (setup
+20.2 ps at SS, hold +7.0 ps at FF), `clock-tree` (`clk` skew 80.6 ps and
insertion 449.3 ps at SS), `sram-paths`, `utilization`, `vt-share` and
`hold-buffers`. The hand-off and `make boundary-models` were still running
at 11:14 UTC.

`release-11`'s routed block and switch are drawn in
`doc/layout_block_release-11.png` and `doc/layout_switch_release-11.png`
(`flow/scripts/layout_picture.py`, as `make pictures` draws them). Its
hand-off and `make boundary-models` end with this session unfinished; on
commit 47c901e's views the comparison is expected to fail on the
through-partition rows that commit 81e1d29 answers (`boundary-3`).

Closed since release-10, in `release-11` as far as it ran: `reset-x` (its
RTL view builds and passes) and the 10% slew margin at every level. Open:
a release run (`make signoff` from a clean checkout) of commit 81e1d29 or
later, which alone can show `make boundary-models` passing in the same run
as SIGNOFF PASS at every level and every other own check.

The bucket and switch partitions came out of release-10 figure for figure as
in release-9 (their flows are unchanged); the top was rebuilt with the new
views and repeaters and repeats the scratch run `top-views-1`.

Open (release-10's figures; the changes above answer each on copies of
release-10's databases, and are not yet through a release run):

- `make boundary-models`: release-10's views fail on 9 rows of the
  partitions' (at most 1.6 ps optimistic, and 4.0 ps on the one shift path
  from `rst_n` through a bucket to `ing1_ready`) and 3 of the block's (7.5 ps
  in setup at FF at `scan_out[20]`). The causes, read on the paths: the
  views' load tables missed the resistance of the wire to an output port
  (the block's row), an input pin lumps its inner net (the hold row into
  the switch), and a through arc was measured at one input slew (the shift
  path, integration notes 9.1). The three changes above answer them on
  release-10's databases (`boundary-4`); they have not been through a
  release run. The clock pad as an instance in the view session
  (`views-pad-1`) did not change the arcs and was not kept.
- Slew margins. Every level is within the 320 ps limit, but in release-10
  two keep less than the flow's 10% (288 ps): the switch 301.5 ps at FF
  (`_21185_/B1`, on `net5516`, 43 loads, which the resizer repairs at the
  slow corner only) and the top 304.8 ps at SS (`wire2106/A`, on the
  `scan_in[19]` input wire). The bucket keeps it (257.3 ps). The touch-up of
  commit 47c901e keeps it on copies of both (`slew-touch-1`).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Egress throughput, uniform layer | at least 3.2 flits per cycle | 3.988 | bench `test=workload` | met |
| BIST of all macros | within 20,000 cycles | 5,172 cycles | `signoff` `bench`, `make netlist-bist` | met |
| Setup, every mode, SS/TT/FF, extracted | slack not negative | bucket +68.1 ps; switch +21.6 ps; top +8.6 ps (all at SS) | `signoff run` per level | met |
| Hold, every mode, SS/TT/FF, extracted | slack not negative | bucket +9.2 ps; switch +5.2 ps; top +7.3 ps (all at FF) | `signoff run` per level | met |
| Slew, capacitance | Liberty and SDC limits | met at every level; worst 257.3 ps (bucket), 301.5 ps (switch, FF), 304.8 ps (top, SS), limit 320 | `signoff` `electrical` | met; 10% flow margin open at switch and top |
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

`release-10` took 256 minutes with the thread counts of the Test section.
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
rules is argued, not proved; and release-10's Liberty views stay optimistic
on a few boundary rows, up to 4.0 ps (partitions) and 7.5 ps (block); the
views of this commit passed the comparison on release-10's databases
(integration notes 9.1, `boundary-4`), not yet in a release run.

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
and `release-11` the same flow thread counts with `SIGNOFF_CORES=8
CHECK_JOBS=5 HANDOFF_JOBS=6`, which change only how many checks run side by
side.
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
