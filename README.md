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

The design is not signed off, and release 1.0 is not declared. The last
complete release run is `release-2` (`make signoff` from a clean checkout of
commit bf7ecdc, recorded in `runs/closure.rst`, with report excerpts in
`runs/release-2.txt` and its recorded figures in `runs/signoff.csv`): SIGNOFF
PASS at `a2a_bucket`, SIGNOFF FAIL at `a2a_switch` (only its mutants, once two
stale pending rows are removed) and at `dobelet_a2a`.

Since then the top's clock tree has been rebuilt as a balanced binary tree
along its column and padded bottom-up (specification 11.2), the run copies'
inputs are placed with them, and the ECO round buffers slow partition pins.
These were run only in scratch builds of the top on release-2's partitions,
which release-2 had reproduced to the database (`runs/closure.rst`, "After
release-2"); no clean-checkout `make signoff` of the current commit has run.
Two were started and stopped before their top level (`release-3`,
`release-4`). The latest top, `top-spine-5` (commit 7edf6f9's flow from the
tree step), had sign-off pass `slack` (setup +2.0 ps at SS, hold +1.3 ps at
FF), `electrical` and `clocks` whole (port skew 17.1 ps), and `make
clock-tree` pass in every mode and corner; its only sign-off misses were the
three pending rows that its fixes had made stale, `record` (figures moved
from release-2's record) and `levels`. `top-spine-4` (the same ECO round on
the previous tree) read setup +14.4 ps and hold +0.9 ps. The stale rows are
removed since. The figures below are those of `release-2` unless a run is
named; excerpts of the scratch runs' reports are in `runs/top-spine.txt`,
and their routed layouts in `doc/layout_block_top-spine-2.png` to
`doc/layout_block_top-spine-5.png`. The picture above is release-2's.

Closed: the bucket partition as a whole, the switch's timing and slew, hold
at every level, IR drop, DRC and LVS, die area, coverage, BIST, throughput,
scan shift, the SRAM paths, utilization, SLVT share and the hand-off views;
on the scratch top runs, the top's setup, slew, port skew and the clock skew
over both levels.
Open: a clean-checkout release run of the current commit; the top's `levels`
(through the switch); the switch's mutants; flat timing (-35.8 ps at SS on
`top-spine-5`, -32.7 ps in release-2, from a switch register to
`scan_out[54]`: the switch's and the top's `scan_out` budgets leave nothing
for the wire between them, and the fix needs a new switch run). Clock skew
over both levels met its 100 ps limit on `top-spine-5` (86.8 ps at SS), not
the 80 ps plan, and that run's setup margin is thin (+2.0 ps at SS, from
`ring_in_data` into the count ring's gated entries).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Egress throughput, uniform layer | at least 3.2 flits per cycle | 3.988 | bench `test=workload` | met |
| BIST of all macros | within 20,000 cycles | 5,172 cycles (5,182 on the final netlist) | `signoff` `bench`, `make netlist-bist` | met |
| Setup, every mode, SS/TT/FF, extracted | slack not negative | bucket +53.9 ps; switch +13.0 ps; top +2.0 ps on `top-spine-5`, +14.4 ps on `top-spine-4` (scratch; release-2: -25.0 ps on 64 endpoints into the count ring) | `signoff run` per level | bucket and switch met; top met in scratch, no release run |
| Hold, every mode, SS/TT/FF, extracted | slack not negative | bucket +9.5 ps; switch +7.7 ps; top +2.8 ps (+1.3 ps on `top-spine-5`, +0.9 ps on `top-spine-4`) | `signoff run` per level | met |
| Slew, capacitance | Liberty and SDC limits | bucket and switch met (switch worst 297 ps); top met on `top-spine-4` and `top-spine-5` (release-2: 3 pins at SS, worst 428 ps on a `run` copy's select) | `signoff` `electrical` | top met in scratch, no release run |
| Clock port skew | 5% of the period | bucket and switch met; top met on `top-spine-3` to `top-spine-5` (17.1 ps on `top-spine-5`; release-2: 59.9 ps at SS, 23 of 307 port registers) | `signoff` `clocks` | top met in scratch, no release run |
| Clock skew and insertion over both levels | 100 ps skew per clock; 590 ps (`clk`), 710 ps (`axi_clk`) | `clk` 86.8 ps at SS, 74.0 at TT, 67.5 at FF, insertion 431.0 ps; `axi_clk` 21.1 ps, 405.9 ps (`top-spine-5`, scratch; release-2: 149.1 ps, 516.3 ps) | `make clock-tree` | met in scratch (not the 80 ps plan at SS), no release run |
| Static IR drop | 3% per rail (1% bucket, 2% top) | bucket 0.76%, switch 0.38%, top 1.74% | `signoff` `ir` | met |
| DRC and LVS | as a stock block | pass at every level | `signoff` `drc`, `lvs` | met |
| Die area at RTL freeze | bucket 14,436, switch 10,901, top 96,239 um2 | 13,946, 9,600, 91,864 | `signoff` `goals` | met |
| Mutants | 85% (70% control) | bucket and top pass (90%); switch 25/30, no survivor changes an output the bench may see | `signoff` `mutants` | switch open |
| Coverage | 90% of lines and branches | bucket 100/100%, switch 100/100%, top 100/99.7% | `signoff` `coverage` | met |
| Cell counts | bucket 19,000, switch 22,000, top 12,000 (estimates) | 7,255, 20,356, 15,477 logic cells | `signoff` `size` | bucket and top off their estimates (specification 10) |
| Power, workload at TT | reported | 171.7 mW for the block (SRAM figure an estimate) | `signoff` `power` | reported |

`release-2` took 261 minutes and printed: `a2a_bucket` pass,
`a2a_switch` FAIL, `dobelet_a2a` FAIL, `scan-shift` pass (16, 16 and 56
chains, the first run that judged the reordered chains), `reset-x` pass,
`netlist-bist` pass (5,182 cycles), `flat-timing` FAIL (setup -32.7 ps at SS
from a switch register to `scan_out[54]`, then the count ring's inputs; hold
met in every mode, +2.8 ps at worst), `clock-tree` FAIL (`clk` skew 149.1 ps
at SS, 115.5 ps at TT, 98.4 ps at FF, from the spread of the top's own tree;
insertion 516.3 ps; `axi_clk` skew 104.0 ps at SS), `sram-paths` pass
(+368 ps in, +604 ps out at the worst macro), `utilization` pass, `vt-share`
pass, `hold-buffers` pass (bucket 3,124, switch 3,045, top 1,370) and
`handoff` pass (49 views). The layout pictures and the hand-off tables in
`doc/handoff` were written from release-2's build (`make pictures`,
`make handoff-tables`). The first release run (`release-1`, commit c05d001)
is recorded beside it.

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
