# Afyon-RBC

Afyon-RBC is the recorder buffer controller of a radiation-tolerant satellite
payload SoC. It takes sequenced segments from the payload link, protects each
128-bit beat with two interleaved (72,64) SEC-DED codewords and buffers it in
external DRAM, reads it back, corrects it and streams it to four NAND flash
channels. A checkpoint journal in two SRAMs records which extents are in
flash, so that a flash or DRAM fault is recovered by rewinding to the last
checkpoint. The block is one level, `afyon_rbc`, implemented flat on IHP
SG13G2 at 115 MHz with seven SRAM macros, in two modes (`func` and `shift`).

![routed layout](runs/afyon_rbc_routed.png)

## Targets and results

Figures are from the release run, sign-off run 9 (`runs/signoff.rst`), which
`make signoff` made from a clean clone of commit `09b1fc9`, and from the
project's own checks in the same run. Timing uses the parasitics that the
sign-off command extracts, with 5% OCV, at the slow (1.08 V, 125 C), typical
and fast (1.32 V, -40 C) corners, in both modes. The SRAMs are timed by the
kit's Liberty views.

| Target | Limit | Measured | By |
|---|---|---|---|
| clk_core | 8.695 ns (115 MHz) | worst setup slack +1.179 ns, func, slow | sign-off slack |
| clk_nand, clk_in, clk_reg, scan_clk | 17.39, 10, 40, 40 ns | met, no negative slack | sign-off slack |
| hold, both modes, three corners | 0 ns or more | +0.082 ns worst (fast) | sign-off slack |
| hold at the typical corner, final database | 0 ns or more | +0.139 ns, both modes | own hold check |
| hold-fix cells | under 8% of cell area | 4.0% | own hold check |
| insertion delay, each functional clock | 2.7 ns at most | 2.067 ns (clk_core, slow) | own clock check |
| skew, each functional clock | 0.6 ns at most | 0.186 ns (clk_core, slow) | own clock check |
| clk_core to clk_nand at the channel registers | 100 ps | 33 ps (slow) | own clock check |
| port registers from their pins | 50 um | 39 um worst | floorplan check |
| port budgets, port-register skew | locked limits | met | sign-off slack, clocks |
| static IR drop per rail | 3% | 0.119% (1.42 mV), SoC landings every 200 um | sign-off ir |
| die area | 3,500,000 um2 | 3,498,268 um2 (2354.88 x 1485.54 um) | sign-off goals |
| instances | about 32,000 (ceiling 64,000) | 33,386 synthesized | sign-off size |
| read, write, NAND cycles per 1000 beats | 2000 at most | 2000, 2000, 2000 | testbench, sign-off goals |
| link cycles per 1000 words | 1000 at most | 1000 | testbench |
| DRAM beat to NAND port | 9 clk_nand edges | 9 | testbench |
| coverage, lines and branches | 90% | 99.8%, 99.3% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 100%, 70% | sign-off mutants |
| DRC, LVS | clean | clean, clean | sign-off drc, lvs |
| scan chains | 8 of equal length | each shifted through with skewed trees | own scan check |
| power (workload) | | 63.1 mW | sign-off power |

## Status

Release 1.0 is signed off. `make signoff`, run as one command in a fresh
clone of commit `09b1fc9` with an empty build folder, rebuilt the layout,
the views and the records and ended in SIGNOFF PASS with the release bars,
with the project's own checks passing (`runs/signoff.rst`, run 9). The
committed LEF abstract and Liberty models equal the rebuilt ones, the four
project faults are each caught, the pending list is empty, and the figures
above come from that run. The lock check passes in the working copy; in the
fresh clone it has no lock folder to compare with.

The RTL was frozen at commit `841f7b7` and changed twice since, each for a
stated reason: at commit `65937e8` for the failing test `test=dram_fault` (a
device interrupt in the cycle of a commit decision), and at commit `4752f9d`
for review finding C5 (journal error counts, the journal interrupt and an
error-injection register). A later RTL change needs a reason from a report,
a review or a failing test.

Closed: the specification, the review tables and the two protocol models;
the RTL at full size and its testbench (twelve runs, all passing); the
constraints by mode; the flow from RTL to GDS with the ECO as a stage of its
own, which repeats exactly; port registers at their pins; the hand-off views
(`make views`, with the LEF abstract and six Liberty models kept in `views/`);
the project's own checks and four project faults; the hold-closure record
(`doc/hold_closure.rst`); every review finding, C1 to C7 included
(`doc/design_review.rst`); and CI.

Open, and known weaknesses that no check fails: the control-mutant figure
is exactly at its 70% bar, with six survivors that the ports cannot show
(`runs/bench.rst`); a journal record with a double error is reported and
then used as read, the host decides; the beat fields of a journal record
never set bits 12 to 23 in a bench run, so an encoder mask error there is
seen only by `make secded`; the bench DRAM model applies each write when it is accepted
rather than holding it back; the NAND latency is checked only with the flash
controllers ready; fast-corner figures at SRAM pins rest on SRAM models
characterized at -55 C; the IR drop assumes SoC TopMetal2 landings every
200 um; and the throughput figures meet their limits with no margin (2000
and 1000).

## Building and testing

The test command, which CI runs from a clean clone:

    $ make ci

It runs the sign-off command on the lock, the design, the testbench, coverage
and the mutants, the layout flow through global placement with its checks, the
equivalence of the placed netlist with the RTL, the sign-off command's early
checks on the placed DEF, and the floorplan check with its two bad inputs.

| Command | What it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make flow-ci` | synthesis, floorplan, placement and the floorplan check |
| `make eco` | on to routing, fill and the ECO stage (`build/flow/7_eco.*`) |
| `make eco-repeat` | the ECO again on its input and on its own output; all DEFs must be equal |
| `make gds` | the merged GDS of the ECO database |
| `make views` | GDS, LEF abstract, Liberty for both modes at three corners, netlist, SPEF per corner, SDC and pin order in `build/views/` |
| `make views-commit` | copies the LEF abstract and the Liberty models into `views/` |
| `make checks`, `make checks-bad` | the project's own checks, and each on its bad input |
| `make hold-record`, `make correlation` | worst hold by path class; the flow's extraction against sign-off's |
| `make signoff` | from a clean tree: flow, ECO, GDS, views, own checks, then the whole sign-off with the release bars |
| `make signoff-record` | renews `runs/signoff.csv` after a change that moves the recorded figures |
| `make -C model model` | the two protocol models (needs the Debian package rumur; not in CI) |

The build folder `build/` is the only output. Every stage runs again only
when the content of its inputs changes, and the thread count is pinned
(`THREADS=4`), so a clean build repeats the layout exactly.

## Tools

The sign-off command `signoff` (version 1.6d) is required: it is the
project's sign-off, configured in `signoff/afyon_rbc.toml` with the locked
limits in `signoff/afyon_rbc.limits.toml`. Synthesis, layout, simulation and
equivalence tools, their versions and which one runs each step are listed in
[tools/README.rst](tools/README.rst). Verilator, OpenROAD, KLayout, Python 3
and Tcl are used as installed on the build machine and `.ci/run` installs
what is missing.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | reference model and self-checking testbench |
| `model/` | Murphi models of the message protocol and the commit pipeline |
| `constraints/` | SDC by mode and the pin order |
| `flow/` | layout stages (OpenROAD commands) and settings |
| `scripts/` | the project's own checks and record scripts |
| `signoff/` | sign-off configuration, locked limits and project faults |
| `views/` | LEF abstract and Liberty models, as `make views` builds them |
| `doc/` | plan, interface, integration notes, hold closure, review tables, models |
| `runs/` | run table, run records, sign-off excerpts and the layout picture |
| `tests/cases/` | inputs that the project's checks are seen to fail on, and the project faults |
