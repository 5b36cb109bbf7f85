# Dobelet-A2A

Dobelet-A2A is the all-to-all token shuffler of one cluster of four compute
tiles in an expert-parallel training accelerator. In each mixture-of-experts
layer it sorts the tiles' routed 128-bit token flits into one bucket per
destination cluster, in 32 SRAM macros, exchanges the bucket counts with the
other fifteen clusters on a count ring, and streams every destination's
buckets to four credit-based egress links. It is built in ASAP7 at 1.06 GHz
with OpenROAD-flow-scripts, as four bucket partitions (`a2a_bucket`), one
switch partition (`a2a_switch`) and the top level (`dobelet_a2a`).

![Routed top level](doc/top_routed.png)

The picture is the routed top level (run `top-route-2`): `u_bucket0` and
`u_bucket1` (R0) north, `u_bucket2` and `u_bucket3` (MX) south, the `u_switch`
strip between them, the top's own logic in the west column and the clock
trunks in the channels beside the strip.

## Status

The design is not signed off. Every level has been routed to GDS and run
through the full sign-off once. `a2a_bucket` gives SIGNOFF PASS; `a2a_switch`
and `dobelet_a2a` give SIGNOFF FAIL, and every miss stands in
`signoff/pending` with its figure. The figures below come from the runs
named in `runs/runs.rst`. The routed partitions and `top-route-2` were built
with the flow of this README's commit except for the changes that came after
them: the test and scan input buffers of `scan_stitch.tcl` (the partitions
were not placed again), the clock-wire buffering ahead of the balance at the
top, and the 40% cap on hold buffers. The RTL is the same for every run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Egress throughput, uniform layer | at least 3.2 flits per cycle | 3.988 | bench `test=workload` | met |
| BIST of all macros | within 20,000 cycles, in netlist simulation | 5,182 cycles, 32 of 32 pass on the final netlists | `make netlist-bist` | met |
| Setup and hold, every mode, SS/TT/FF, extracted | slack not negative | bucket +41.4 / +8.6 ps; switch -14.8 ps setup (1 endpoint); top -29.3 ps setup (8 endpoints), -13.9 ps hold (`top-route-2`) | `signoff run` per level | bucket met; open |
| Flat timing across the levels | slack not negative | `top-route-2`: setup -34.4 ps at SS (19 endpoints), hold -31.1 ps at SS and -11.9 ps at FF; `top-route-1`: setup -62.4 ps at SS, FF clean | `make flat-timing` | open |
| Clock insertion and skew | 590 ps (710 ps axi_clk), skew 100 ps | `top-route-1`: clk 406.7 ps, skew 99.9 ps; axi_clk 470.8 ps, skew 49.9 ps. `top-route-2`: clk 471.1 ps, skew 147.3 ps at SS | `make clock-tree` | met in `top-route-1`, open |
| Utilization at RTL freeze | bucket 54%, switch 50% | 54.0% placed (bucket); routed 56% and 55% with trees and hold buffers; outline at the targets in specification 13 | `bucket-check`, `make outline` | met at placement |
| Channels between partitions | at most 12 um | 4.3 to 8.2 um | `make utilization` | met |
| SLVT share | at most 35% of cells | bucket 9.7%, switch 13.0%, top 12.7%, block 11.4% | `make vt-share` | met |
| Functional SRAM paths | at least 40 ps setup slack at SS | +427.4 ps in, +641.5 ps out (routed bucket, its sign-off SPEF) | `make sram-paths` | met |
| Static IR drop | 3% per rail (1% bucket, 2% top) | partitions within 1%; top 2.31% (VDD) and 2.04% (VSS) from its 135 bump feed points | `signoff` `ir` at every level | open at the top |
| DRC and LVS | as a stock block | pass at every level | `signoff` `drc`, `lvs` | met |
| Scan chains | at most 500 flops, within one level | bucket 8 of 246 to 252, switch 16, top 8 (axi_clk alone on chain 7); all 56 shift clean | `make scan-shift` | met |
| Reset, four-state | no control output unknown after reset | pass on RTL and final netlists | `make reset-x` | met |
| Coverage | 90% of lines and branches | bucket 100/100%, switch 100/100%, top 100/99.7% | `make coverage` | met |
| Mutants | 85% (70% control) | bucket 27/30, top 27/30, switch 25/30 | `make mutants` | switch open |
| Cell counts | bucket 19,000, switch 22,000, top 12,000 | 7,255, 20,356, 19,102 at sign-off | `signoff` `size` | bucket under its estimate (specification 10) |

The RTL is frozen (specification 13): a later change needs a reason from a
report, a review or a failing test.

Known weaknesses of the tests: the switch's mutant survivors in
`signoff/pending`, which change no output that the specification defines; the
bench's check of the allocation order covers the rotation step and not the
fill-in step; the bench turns the 943 ps period into 944 ps (within the 1%
that signoff allows). The ECO round (`make LEVEL-eco`) is outside the main
flow: at the top its detailed route crashed on nets without guides.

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
at `BANKS` 3 to 6, runs `signoff run --only lock,design,bench`, `--only
mutants` and `--only coverage` at every level, places `a2a_bucket` and holds
it to the floorplan and scan targets (`flow/scripts/check_floorplan.tcl`), and
runs `signoff run --early` on every level. `.ci/run` calls it.

`make signoff` rebuilds every level to GDS, runs the sign-off command on the
partitions and then the top, the project's own checks (`scan-shift`,
`reset-x`, `netlist-bist`, `flat-timing`, `clock-tree`, `sram-paths`,
`utilization`, `vt-share`) and `make handoff`, which collects GDS, LEF,
Liberty per corner, netlists, SPEF, SDC and scan maps. It takes hours and runs
outside CI. `make checks-selftest` and `make netlist-selftest` feed each own
check a bad input. The flow targets are `make LEVEL-STAGE` for `bucket`,
`switch` and `top` and the stages `synth`, `floorplan`, `place`, `cts`,
`grt`, `route`, `final` and `gds`. Every result is rebuilt from the committed
files under `build/`, and a stage is redone when the content of its inputs
changes. `NUM_CORES` pins the thread count (default 4).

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
