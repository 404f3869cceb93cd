# Afyon-RBC

Afyon-RBC is the recorder buffer controller of a radiation-tolerant satellite
payload SoC. It takes sequenced segments from the payload link, protects each
128-bit beat with two interleaved (72,64) SEC-DED codewords and buffers it in
external DRAM, reads it back, corrects it and streams it to four NAND flash
channels. A checkpoint journal in two SRAMs records which extents are in
flash, so that a flash or DRAM fault is recovered by rewinding to the last
checkpoint. The block is one level, `afyon_rbc`, implemented flat on IHP
SG13G2 at 115 MHz with seven SRAM macros, in two modes (`func` and `shift`).

![placed layout](runs/afyon_rbc_placed.png)

## Targets and results

Figures are from sign-off run 4 (`runs/signoff.rst`), made on the layout of
commit `496b1ad`, which run 5 then signed off, and from the project's own checks on the same final database.
Timing uses the parasitics that the sign-off command extracts, with 5% OCV,
at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners, in
both modes. The SRAMs are timed by the kit's Liberty views.

| Target | Limit | Measured | By |
|---|---|---|---|
| clk_core | 8.695 ns (115 MHz) | worst setup slack +1.250 ns, func, slow | sign-off slack |
| clk_nand, clk_in, clk_reg, scan_clk | 17.39, 10, 40, 40 ns | met, no negative slack | sign-off slack |
| hold, both modes, three corners | 0 ns or more | +0.066 ns worst (fast) | sign-off slack |
| hold at the typical corner, final database | 0 ns or more | +0.132 ns, both modes | own hold check |
| hold-fix cells | under 8% of cell area | 3.9% | own hold check |
| insertion delay, each functional clock | 2.7 ns at most | 1.899 ns (clk_core, slow) | own clock check |
| skew, each functional clock | 0.6 ns at most | 0.200 ns (clk_core, slow) | own clock check |
| clk_core to clk_nand at the channel registers | 100 ps | 77 ps (slow) | own clock check |
| port budgets, port-register skew | locked limits | met; port skew 0.072 ns | sign-off slack, clocks |
| static IR drop per rail | 3% | 0.096% (1.16 mV), SoC landings every 200 um | sign-off ir |
| utilization at the start | 52% | 52.0% at the outline, 53.8% placed, 56.0% final | own and sign-off |
| instances | about 32,000 (ceiling 64,000) | 32,622 synthesized, RRB_DEPTH 12 | sign-off size |
| read, write, NAND cycles per 1000 beats | 2000 at most | 2000, 2000, 2000 | testbench |
| link cycles per 1000 words | 1000 at most | 1000 | testbench |
| coverage, lines and branches | 90% | 99.8%, 99.3% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 93%, 70% | sign-off mutants |
| DRC, LVS | clean | clean, clean | sign-off drc, lvs |
| scan chains | 8 of equal length | 1,073 and 7 of 1,072, each shifted through | own scan check |
| power (workload) | | 61.2 mW | sign-off power |

## Status

The block is signed off. Sign-off run 5, on the layout that `make` built
from commit `496b1ad`, ended in SIGNOFF PASS with 30 checks passed and four
not applicable (frozen, rebuilt, levels, faults), and the project's own
checks passed on the same database (`runs/signoff.rst`). The pending list is
empty. `make signoff`, which does the same as one command from a clean
checkout, was not run end to end after that commit. The figures above and
in `runs/signoff.csv` come from run 4 on the same layout.

The RTL was frozen at commit `841f7b7` and changed once since, at commit
`65937e8`, for the failing test `test=dram_fault` (a device interrupt in the
cycle of a commit decision). A later RTL change needs a reason from a
report, a review or a failing test.

Closed: the specification, the review table and the two protocol models;
the RTL at full size and its testbench (twelve runs, all passing); the
constraints by mode; the flow from RTL to GDS with the ECO stage; the
hand-off views (`make views`); the project's own checks; and CI.

Known weaknesses, not failures of any check: the control-mutant figure is
exactly at its 70% bar; the DRAM read data registers sit up to 570 um from
their pins, where the plan asked for 50 um, while every port check passes;
the journal SEC-DED correction cannot be reached from the ports; the bench
DRAM model applies each write when it is accepted rather than holding it
back; fast-corner figures at SRAM pins rest on SRAM models characterized at
-55 C; the IR drop assumes SoC TopMetal2 landings every 200 um; and the
throughput figures meet their limits with no margin (2000 and 1000).

## Building and testing

The test command, which CI runs from a clean clone:

    $ make ci

It runs the sign-off command on the lock, the design, the testbench, coverage
and the mutants, the layout flow through global placement with its checks, the
equivalence of the placed netlist with the RTL, the sign-off command's early
checks on the placed DEF, and the floorplan check with its bad input.

| Command | What it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make flow-ci` | synthesis, floorplan, placement and the floorplan check |
| `make gds` | on to routing, fill and the merged GDS |
| `make views` | GDS, LEF abstract, Liberty at three corners, netlist, SPEF, SDC and pin order in `build/views/` |
| `make signoff` | the whole flow with the ECO, the whole sign-off and the project's own checks |
| `make -C model model` | the two protocol models (needs the Debian package rumur; not in CI) |

The build folder `build/` is the only output. Every stage runs again only
when the content of its inputs changes.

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification: plan, interface, integration notes, review table, models |
| `runs/` | run table, run records, sign-off excerpts and the layout picture |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
