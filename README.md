# Afyon-RBC

Afyon-RBC (`afyon_rbc`) is the recorder buffer controller of a
radiation-tolerant satellite payload SoC. It takes sequenced segments from
the payload link, protects each 128-bit beat with two interleaved (72,64)
SEC-DED codewords and buffers it in external DRAM, then reads it back,
corrects it and streams it to four NAND flash channels. A checkpoint journal
in two SRAMs records which extents are in flash, so a flash or DRAM fault is
recovered by rewinding to the last checkpoint. The block is implemented flat
on IHP SG13G2 with seven SRAM macros, in two modes (`func` and `shift`), at
115 MHz (releases 1.0 to 1.4, and 1.6) and at 130 MHz (release 1.5, the
SoC's faster speed grade). Release 1.6 is the release for the SoC's
115 MHz product and replaces release 1.4.

<img src="runs/afyon_rbc_1v6_routed.png" width="380" alt="routed layout of release 1.6">

## Releases

| Release | Status | Figures from | Built by |
|---|---|---|---|
| 1.0 | signed off | run 9 at `09b1fc9` (again as run 10 at `44c0ae7`) | `make signoff` |
| 1.1 | signed off, journal double errors | run E2 at `6d18138` (again as E3 at `1961941`) | `make signoff-eco` |
| 1.2 | signed off, metal-only ECO | run E4 at `8b9401b` | `make signoff-1v2` |
| 1.3 | signed off, mapped-out records | run E5 at `efd8aa9` (again as S2 at `44568f8`) | `make signoff-1v3` |
| 1.4 | signed off, clock gating for power | run R1 at `edcf943` (again as S1 at `25dab61`) | `make signoff-1v4` |
| 1.5 | signed off, 130 MHz speed grade: the mended RTL with a third synchronizer stage | run R4 at `fcbd63b` | `make signoff-130` |
| 1.6 | signed off, 115 MHz: release 1.5's RTL; replaces 1.4 in the SoC | run R5 at `fcbd63b` | `make signoff-1v6` |

Releases 1.5 and 1.6 share `rtl/release-1.5`. It carries the third
synchronizer stage (row R65) and mends seven faults that the 1.4 RTL keeps:
DRAM offers that a ready high at alternate edges never takes, a resent
header with a bad length that stops recording, a DRAM fault before the
first header, `OLDEST_SEQ` after a replay cut short, read pauses after
short extents, and the link and register-port resets clearing core
registers between core edges. Its read scheduler fetches up to eight
journal records ahead through runs of short extents. Each mend has a test
that fails before it: rounds of the grade's bench `tb/release-1.5`, the
rounds `short_extent_runs` and `short_extent_limit` of the rounds bench,
and for the resets a reset-domain crossing check (`make rdc-1v5`; `make
rdc-1v4` fails on release 1.4). The table is in
[Afyon-RBC integration notes](doc/integration.rst), section Mends against
release 1.4. The layouts and the record queue are in [Releases 1.5 and
1.6 release runs](runs/rel16.rst), and the bench tests added for the
control mutants and the release runs R4 and R5 in [Releases 1.5 and 1.6
sign-off](runs/rel16_signoff.rst).

The history of each release, with its runs, proofs and full table of
figures, is in [Afyon-RBC releases](doc/releases.rst). The run records are
indexed in [Runs](runs/runs.rst).

## Targets and results

Release 1.4 figures are from its release run R1 at commit `edcf943`
([Release 1.4 runs](runs/rel14.rst)). Release 1.5 and 1.6 figures are from
their release runs R4 and R5 in fresh clones of commit `fcbd63b`, on
layouts L4 and L5 ([Releases 1.5 and 1.6 sign-off](runs/rel16_signoff.rst));
the MTBF, chain and rounds figures are from the runs of
[Releases 1.5 and 1.6 release runs](runs/rel16.rst) on the same layouts.
Timing uses the sign-off extraction with 5% OCV at the slow, typical and
fast corners in both modes.

| Target | Limit | 1.4, run R1 | 1.5, run R4 | 1.6, run R5 | By |
|---|---|---|---|---|---|
| clk_core setup slack | period 8.695 ns (1.4, 1.6), 7.692 ns (1.5) | +1.130 ns | +0.271 ns | +1.310 ns | sign-off |
| other clocks | clk_nand 17.39 ns (15.384 ns for 1.5), clk_in 10, clk_reg and scan_clk 40 ns | met | met | met | sign-off |
| hold, both modes, three corners | 0 ns or more | +0.076 ns | +0.095 ns | +0.104 ns | sign-off |
| hold, typical corner, final database | 0 ns or more | +0.147 ns | +0.162 ns | +0.157 ns | own check |
| hold-fix cells | under 8% of cell area | 4.6% | 4.0% | 4.0% | own check |
| clock insertion delay, skew | 2.7 ns, 0.6 ns | 2.175 ns, 0.338 ns | 1.891 ns, 0.229 ns | 1.886 ns, 0.234 ns | own check |
| clk_core to clk_nand at the channel registers | 100 ps | 68 ps | 64 ps | 27 ps | own check |
| synchronizer MTBF per receiving domain, every characterized point | 1.5e7 years | 0.049 years cold (erratum) | 8.9e7 years cold | 1.4e11 years cold | own check |
| port registers from their pins | 50 um | 39 um | 39 um | 39 um | floorplan check |
| static IR drop per rail | 3% | 0.123% | 0.094% (1.12 mV) | 0.142% (1.70 mV) | sign-off |
| die area | 3,500,000 um2 | 3,498,268 um2 | the same outline | the same outline | sign-off |
| instances, cell area | about 32,000 | 31,355, 894,389 um2 | 32,595, 938,921 um2 | 32,483, 924,694 um2 | sign-off |
| port budgets, port-register skew | locked limits | met | met | met | sign-off |
| read, write, NAND cycles per 1000 beats | 2000 | 2000 each | 2000 each, also through runs of short extents and with DRAM ready at every other edge | as 1.5 | testbench, rounds |
| link cycles per 1000 words | 1000 | 1000 | 1000 | 1000 | testbench |
| DRAM beat to NAND port | 9 clk_nand edges | 9 | 9 | 9 | testbench |
| coverage, lines and branches | 90% | 100%, 99.6% (R1, S1) | 100%, 99.6% | 100%, 99.6% | sign-off |
| mutants caught, all and control | 85%, 70% | 96.7%, 70% (R1, S1) | 90.0%, 70% | 93.3%, 70% | sign-off |
| DRC, LVS | clean | clean | clean | clean | sign-off |
| DRC with the kit's extra rules | clean | clean (run W1) | clean | clean | sign-off |
| scan chains | 8 of equal length | 1,092 and 1,091 flops | 7 of 1,137 and 1 of 1,136 flops | 7 of 1,137 and 1 of 1,136 flops | own check |
| power (workload) | 48.0 mW (1.4, 1.6), 55.0 mW (1.5) | 47.0 mW | 49.5 mW | 46.9 mW | sign-off |

## Building and testing

The test command, which CI runs from a clean clone:

    $ make ci

It runs the function checks of releases 1.0 to 1.4, then the layout flows
of releases 1.0, 1.4, 1.5 and 1.6 through global placement with their early
checks, the proofs of 1.0, 1.4 and 1.5, the reset-domain crossing check
of 1.5 with its bad input, the function checks of the 1.5 bench, the rounds on
releases 1.4 and 1.5 with the record queue's fault patch, and the
project's checks on their bad inputs. A clean run at `ef3894a` took about
1,250 s with 32 steps passed. Each release is built and signed off from a clean tree
by the command in the table above, and `make rebuild-check` rebuilds
releases 1.0 to 1.6 against their recorded DEF hashes (run B8 in a fresh
clone of `3239e57`, all seven equal). Every make target is
listed in [Afyon-RBC releases](doc/releases.rst), section Commands. The only
output is `build/`, and the thread count is pinned (`THREADS=4`), so a clean
build repeats the layout exactly.

## Tools

The machine's sign-off command `signoff` (version 1.6d) is required. It is
the project's sign-off, configured in `signoff/` with one configuration per
release and the locked limits in `signoff/afyon_rbc.limits.toml` (115 MHz)
and `signoff/afyon_rbc_130.limits.toml` (130 MHz). The tools for synthesis,
layout, simulation and equivalence, their versions and the step each one
runs are named in [Tools](tools/README.rst). Verilator, OpenROAD, KLayout,
Python 3 and Tcl are used as installed, and `.ci/run` installs what is
missing.

## Open items

Each item is described in full in [Afyon-RBC releases](doc/releases.rst),
section Open items.

- Known erratum of releases 1.0 to 1.4: their two-stage synchronizers
  miss the MTBF target at slow silicon, 1.08 V and -40 °C. The `clk_core`
  ones keep 0.0409 years (about 15 days) in 1.0 to 1.3 and 0.0488 years
  (about 18 days) in 1.4, the `clk_in` ones 11.9 and 10.3 years (`make
  rel14-mtbf-cold`, [Synchronizer MTBF runs](runs/mtbf.rst)). Releases 1.5
  and 1.6 fix it at 130 and 115 MHz.
- Release 1.4 keeps the seven faults that releases 1.5 and 1.6 mend (DRAM
  offers, a resent header, a DRAM fault before the first header,
  `OLDEST_SEQ` after a cut replay, read pauses after short extents, reset
  crossings), as listed in the integration notes. It stays as signed off
  for SoCs that keep it; release 1.6 replaces it.
- Releases 1.5 and 1.6: by reasoning, not by proof, no input that the
  interface allows shows their six control-mutant survivors: one needs a
  NAND fault pulse, two reach no port, and three registers left without
  reset differ only until the first edge after their domain's reset, while
  every register that reads them is still held. The proof of the 1.5 RTL against
  1.4's holds before the mends and runs at `428b040`. The reset-domain
  crossing check passes the RTL with three waivers that rest on edge order
  and clock ratio, not on a simulation. Neither the mends nor the record
  queue had a fresh review. Reads keep their rate through runs of at most
  eight short extents after a 48-beat extent, and the round that places
  this sits at the edge (44 beats pause at 130 MHz). The rounds are in CI
  and, through the record queue's fault, in both sign-off runs. `RELEASE`
  reads the same in releases 1.4 to 1.6, and SRAM cycle time is checked by
  no view (row R54).
- The release 1.4 rounds are in no sign-off configuration, and the locked
  bench misses six of their patches. The proof's tail gate fault and mutant
  28 end INCONCLUSIVE, and no fault shows a replayed commit read meeting
  stuck cells.
- The equivalence checker's list of differing points was cut short under
  load. The patches now take it from a sweep.
- Release 1.4's abstract differs from 1.0's in 3,377 antenna statements, so
  the SoC must redo its antenna, timing and scan runs.
- Release 1.4's gates open in reset, 83 host-loaded and 1,471 long-enable
  flops are ungated, and no scan check reaches a gate enable (row R40).
- Two stuck bits stop recording in 1.1 and 1.2, and in 1.3 once its map of
  four is full. Some stuck pairs are never mapped, and two upsets can map a
  good word out (row R23).
- Release 1.2's `fetch_done` gate rests on the netlist proofs (row R14), its
  new register is on no scan chain (row R15, closed in 1.3), and a record
  write started in a rewind cycle is not dropped (row R18).
- The locked 1.3 bench places no map cases. Rows R22 and R24 to R26 rest on
  specification text alone.
- Release 1.3's scan links add 1.8 mm of wire, and 35 new flops take a
  clock leaf more than 100 um away.
- The bench places journal upsets one bit pair at a time, and its rewind
  monitors use two internal latencies from the RTL.
- The control-mutant figure is exactly 70% in every release, with six
  survivors in each.
- No sign-off run checks density. Runs D1 to D5 found every layer but GatPoly
  under its minimum without fill, so the SoC's fill must reach inside the
  block. The SRAMs are black boxes to LVS, and power leaves
  out glitches.
- The bench never sets journal beat bits 12 to 23, applies DRAM writes when
  accepted and checks NAND latency only with flash ready. Fast-corner SRAM
  models are from -55 C, IR drop assumes TopMetal2 landings every 200 um,
  and the throughput limits are met with no margin.
- No locked limit was found to misstate the requirements, so there is no
  `signoff/pending`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `eco/` | RTL (1.0, `release-1.4/`, `release-1.5/`), testbenches and the ECO patches of releases 1.1 to 1.3 |
| `constraints/`, `flow/`, `signoff/` | SDC by mode and clock, layout stages and settings, sign-off configuration |
| `scripts/`, `tests/cases/` | the project's own checks and the inputs they are seen to fail on |
| `views/` | LEF and Liberty views of each release |
| `doc/`, `runs/`, `model/` | specification and notes, run records, protocol models |
