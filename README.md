# Afyon-RBC

Afyon-RBC is the recorder buffer controller of a radiation-tolerant satellite
payload SoC. It takes sequenced segments from the payload link, protects each
128-bit beat with two interleaved (72,64) SEC-DED codewords and buffers it in
external DRAM, reads it back, corrects it and streams it to four NAND flash
channels. A checkpoint journal in two SRAMs records which extents are in
flash, so that a flash or DRAM fault is recovered by rewinding to the last
checkpoint. The block is one level, `afyon_rbc`, implemented flat on IHP
SG13G2 at 115 MHz with seven SRAM macros, in two modes (`func` and `shift`).
A faster speed grade, release 1.5, runs the same RTL at 130 MHz.

Six releases are built from this repository. Release 1.0 is the block as
first signed off. Release 1.1 is release 1.0 with one functional ECO on its
routed database: a journal word with a double error that a replay or any
other fetch or commit read meets is never used, and the block falls back to
a DRAM-fault recovery instead (*Afyon-RBC interface*, section Journal double
errors). Release 1.2 is release 1.1 with one metal-only ECO made of its
spare cells: a fetch that a DRAM-fault rewind comes upon is discarded, so
that its double error no longer starts a second recovery (same section,
Reads discarded by a rewind). Its base layers, and every layer from Via3
up, are release 1.1's. Release 1.3 is release 1.2 with one functional ECO in
the base layers: a journal word that fails twice in a row, as one with two
stuck cells does, is mapped out, so that recording goes on past it
(*Afyon-RBC interface*, section Mapped-out records). Release 1.4 is release
1.3's function and register map built again from RTL to GDS for power, with
clock gates, small clock leaf buffers and SRAM enables raised only for an
access, to replace release 1.3 in the SoC (*Afyon-RBC plan*, section Release
1.4: power). Release 1.5 is release 1.4's RTL, pins and outline laid out
again at a core clock of 130 MHz, the speed grade of the SoC's faster
product (*Afyon-RBC plan*, section Release 1.5: 130 MHz speed grade).

| Release | Built by | Sign-off configuration | Signed off in |
|---|---|---|---|
| 1.0 | `make signoff` | `signoff/afyon_rbc.toml` | run 9 at commit `09b1fc9`, repeated as run 10 (*Sign-off runs*) |
| 1.1 | `make signoff-eco` | `signoff/afyon_rbc_eco.toml` | run E2 (*Release 1.1 runs*), repeated with the new bench as run E3 (*Release 1.2 runs*) |
| 1.2 | `make signoff-1v2` | `signoff/afyon_rbc_1v2.toml` | run E4 (*Release 1.2 runs*) |
| 1.3 | `make signoff-1v3` | `signoff/afyon_rbc_1v3.toml` | run E5 (*Release 1.3 runs*), again on the completed bench as run S2 (*Release 1.4 proof and completed bench*) |
| 1.4 | `make signoff-1v4` | `signoff/afyon_rbc_1v4.toml` | run R1 (*Release 1.4 runs*), again on the completed bench with the proof against 1.3 as run S1 (*Release 1.4 proof and completed bench*) |
| 1.5 (130 MHz) | `make signoff-130` | `signoff/afyon_rbc_130.toml` | not signed off: one run of the locked bench fails at 7.692 ns; run F1 (release bars, FAIL on that run only) and runs F2 and F3 (SIGNOFF OPEN, same DEF) at commits `968dd4a`, `3480242` and `1d03708` (*Release 1.5 runs*) |

![routed layout of release 1.4](runs/afyon_rbc_1v4_routed.png)

## Targets and results

Release 1.0 figures are from its release run, sign-off run 9
(*Sign-off runs*), which `make signoff` made from a clean clone of commit
`09b1fc9`. Release 1.1 figures are from its release run E2 (*Release 1.1 runs*),
made by `make signoff-eco` at commit `6d18138`, and run E3 repeated it on
the same layout with the journal upset bench at commit `1961941`. Release
1.2 figures are from its release run E4 (*Release 1.2 runs*), which `make
signoff-1v2` made from a clean clone of commit `8b9401b`, and release 1.3
figures from its release run E5 (*Release 1.3 runs*), which `make
signoff-1v3` made from a clean clone of commit `efd8aa9`. Release 1.4
figures are from its release run R1 (*Release 1.4 runs*), which `make
signoff-1v4` made from a clean clone of commit `edcf943`. Runs S2 (1.3, at
commit `44568f8`) and S1 (1.4, at commit `25dab61`) signed both off again on
the same DEFs with the completed bench, and gave the same figures. Release 1.5
figures are from its run F1 (*Release 1.5 runs*), which `make signoff-130`
made from a clean clone of commit `968dd4a`, at the grade's clocks. Each includes the
project's own checks of the same run. Timing uses the parasitics that the
sign-off command extracts, with 5% OCV, at the slow (1.08 V, 125 C),
typical and fast (1.32 V, -40 C) corners, in both modes. The SRAMs are
timed by the kit's Liberty views.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 | Release 1.5 (130 MHz) | By |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| clk_core | 8.695 ns (115 MHz); 7.692 ns (130 MHz) for 1.5 | setup slack +1.179 ns, func, slow | +1.142 ns | +1.142 ns | +0.845 ns | +1.130 ns | setup slack +0.279 ns against 7.692 ns (130 MHz) | sign-off slack |
| clk_nand, clk_in, clk_reg, scan_clk | 17.39, 10, 40, 40 ns | met | met | met | met | met | met (clk_nand at 15.384 ns) | sign-off slack |
| hold, both modes, three corners | 0 ns or more | +0.082 ns worst (fast) | +0.086 ns (fast) | +0.086 ns (fast) | +0.088 ns (fast) | +0.076 ns (fast) | +0.085 ns (fast) | sign-off slack |
| hold at the typical corner, final database | 0 ns or more | +0.139 ns | +0.139 ns | +0.139 ns | +0.139 ns | +0.147 ns | +0.137 ns | own hold check |
| hold-fix cells | under 8% of cell area | 4.0% | 4.0% | 4.0% | 3.9% | 4.6% | 4.2% | own hold check |
| insertion delay, each functional clock | 2.7 ns at most | 2.067 ns (clk_core, slow) | 2.065 ns | 2.065 ns | 2.088 ns | 2.175 ns | 1.886 ns | own clock check |
| skew, each functional clock | 0.6 ns at most | 0.186 ns (clk_core, slow) | 0.186 ns | 0.186 ns | 0.204 ns | 0.338 ns | 0.232 ns | own clock check |
| clk_core to clk_nand at the channel registers | 100 ps | 33 ps (slow) | 35 ps | 35 ps | 29 ps | 68 ps | 36 ps | own clock check |
| port registers from their pins | 50 um | 39 um worst | 39 um | 39 um | 39 um | 39 um | 39 um | floorplan check |
| port budgets, port-register skew | locked limits | met | met | met | met | met | met | sign-off slack, clocks |
| static IR drop per rail | 3% | 0.119% (1.42 mV) | 0.119% (1.42 mV) | 0.119% (1.42 mV) | 0.118% (1.42 mV) | 0.123% (1.47 mV) | 0.214% (2.57 mV) | sign-off ir |
| die area | 3,500,000 um2 | 3,498,268 um2 (2354.88 x 1485.54 um) | the same outline | the same outline | the same outline | the same outline | the same outline | sign-off goals |
| instances | about 32,000 (ceiling 64,000) | 33,386 synthesized | 33,376 synthesized | 33,403 synthesized | 34,239 synthesized | 31,355 synthesized | 31,386 synthesized | sign-off size |
| cell area | | 940,175 um2 | 946,790 um2 | 946,790 um2 | 961,102 um2 | 894,389 um2 | 903,000 um2 | sign-off placement |
| cells added, removed (1.1) | 1,110; 581 | | 1,047; 398 | |  | |  | sign-off frozen, goals |
| cells added, removed, moved, resized (1.2) | 0 each | |  | 0, 0, 0, 0 | |  | | sign-off frozen, goals |
| cells added, removed, moved, resized (1.3) | 2,910; 1,573; 0; 0 | |  | | 2,761; 1,573; 0; 0 | |  | sign-off frozen, goals |
| nets rerouted | 2,400 (1.1), 22 (1.2), 7,904 (1.3) | | 1,974 | 22 | 7,051 | |  | sign-off goals |
| masks changed | fewest; base layers and Via3 up held (1.2), TopVia1 up held (1.3) | |  | Metal1, Via1, Metal2, Via2, Metal3 | base layers, Metal1 to Metal5, Via1 to Via4 | every layer (a new layout) | every layer (a new layout) | `make mask-list`, `make mask-list-1v3`, sign-off frozen |
| read, write, NAND cycles per 1000 beats | 2000 at most | 2000, 2000, 2000 | the same | the same | the same | the same | the same | testbench, sign-off goals |
| link cycles per 1000 words | 1000 at most | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | testbench |
| DRAM beat to NAND port | 9 clk_nand edges | 9 | 9 | 9 | 9 | 9 | 9 | testbench |
| coverage, lines and branches | 90% | 99.8%, 99.3% | 99.8%, 99.1% (E2), 99.3% (E3) | 99.8%, 99.3% | 99.8%, 99.4% (E5 and S2) | 100%, 99.6% (R1 and S1) | not measured: the failing bench run stops it | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 100%, 70% | 100%, 70% | 100%, 70% | 100%, 75% (E5 and S2) | 96.7%, 70% (R1 and S1) | not measured: the failing bench run stops it | sign-off mutants |
| DRC, LVS | clean | clean, clean | clean, clean | clean, clean | clean, clean | clean, clean | clean, clean | sign-off drc, lvs |
| DRC with the kit's extra rules | clean | clean (862 rules) | clean (862 rules) | clean (862 rules) | clean (862 rules) | clean (862 rules) | clean (run F2) | sign-off runs without the release bars |
| scan chains | 8 of equal length | each shifted through with skewed trees | the same | the same (the new register on none) | the same, 1,092 and 1,091 flops (the new flops and the 1.2 register on chains) | 1,092 and 1,091 flops, gated flops on the chains | 1,092 and 1,091 flops | own scan check |
| power (workload) | | 63.1 mW | 63.1 mW | 63.2 mW | 63.6 mW | 47.0 mW (goal 48.0 mW) | 49.7 mW (goal 55.0 mW) | sign-off power |

## Status

**Release 1.5 (130 MHz)** is built and meets every timing, layout, power
and own-check limit of its grade, but it is not signed off, because one run
of the locked bench fails at the grade's period, and its coverage and mutant
figures are not measured, because that run stops them. `make signoff-130`, run as one command in a fresh
clone of commit `968dd4a`, laid out `rtl/release-1.4` at the grade's clocks
(DEF `7c5e6bf8…0627`), ran the ECO stage again on its input and on its own
output with the same DEF, wrote the GDS, views and picture, found the
abstract equal to release 1.4's in every pin and shape, passed every own
check and ran the whole sign-off with the release bars (run F1, 2,439 s).
Timing met with +0.279 ns of setup (journal read, slow corner) and
+0.085 ns of hold (fast corner, `shift`), the power was 49.7 mW against the
goal of 55.0 mW, and all nine project faults were caught. The run
`test=flash_fault` fails at 7.692 ns and passes at 7.8 ns and slower: it
reads six journal records through the 40 ns register port during a replay
and then requires that the replay has not yet taken its next checkpoint,
which a core 13% faster does. F1 ended `SIGNOFF FAIL` on the four checks
that this run fails or stops (bench, gatesim, coverage, mutants), with 28
passed. Its RTL and netlist runs, and the coverage and mutant runs that
stop on it, are now listed in `tb/pending` with their figures. Run F2, the same command without the release bars in a fresh
clone of `3480242`, rebuilt the same DEF, ran the kit's extra DRC rules
with no marker and ended in `SIGNOFF OPEN afyon_rbc_130: 28 passed; open:
bench, coverage, mutants, gatesim` (4,426 s), every failing item on the
pending list. Run F3, the same at `1d03708`, after which only documents and one test input
changed, rebuilt the same DEF and ended the same way (4,396 s). The timing plan on release 1.4's database, the
layout runs and the fresh review of the plan (rows R50 to R64 of
*Afyon-RBC design review*) are in *Release 1.5 runs* and *Afyon-RBC plan*.
The plan changed no RTL, so the grade has no RTL proof of its own.
`make rebuild-check`, in fresh clones of `a6fcf67` and `669893a` beside
the sign-offs of F1 and F2, of `884f362` beside transistor-level runs and
of `1d03708` beside run F3, rebuilt releases 1.0 to 1.4 with their recorded
DEF hashes (runs B2 to B5).
The synchronizer flop, characterized at the transistor level, has a
resolution time constant of 109.5 ps at the slow corner, and all 27 second
stages keep an MTBF of 6.0e11 years on the grade's layout (`make
rel15-mtbf`, *Synchronizer MTBF runs*). Cold at the slow MOS corner they do
not (row R65, below). Transistor-level runs of the 256x48 SRAM at the slow
corner read back correctly at 7.692 ns (runs S3 and S4, *SRAM cycle runs*),
and the density of the grade's GDS without fill was measured (run D1).

**Release 1.0** is signed off. `make signoff`, run as one command in a
fresh clone of commit `09b1fc9` with an empty build folder, rebuilt the
layout, the views and the records and ended in SIGNOFF PASS with the
release bars (run 9). The same command at commit `44c0ae7` rebuilt the
same layout (ECO DEF `2fa4c037…928d`) and passed again, with the lock
compared (run 10). Every later clean build gave the same DEF. Its known
limits are in *Afyon-RBC integration notes*: a journal record with a double error is
used as read, and a register read of the journal in the cycle of a
DRAM-fault rewind can hang the register port (both fixed in 1.1).

**Release 1.1** is signed off. `make signoff-eco` at commit `6d18138`
ended in SIGNOFF PASS with the release bars, 33 checks with the lock and
the frozen table against release 1.0 (run E2). The journal upset model then
let the bench place a double error in a commit read, in a fetch of normal
reading while a commit retires and in a fetch in flight at a rewind, and
step a register read across a rewind. With it, run E3 (`make signoff-eco`
in a fresh clone of `1961941`) rebuilt the same patch DEF
(`7c1d77d4…aff0`) and passed again, 33 checks, with all five project faults
caught, among them the fetch-gating fault that run E2's bench had missed
(run E1). No new case failed on the release 1.1 RTL. The patch was made on
the release 1.0 database by a stage of its own, proved equal to the patched
RTL, and keeps the release 1.0 ports, pins, outline, clock trees and the
place of every release cell.

**Release 1.4** is signed off. `make signoff-1v4`, run as one command in a
fresh clone of commit `edcf943`, synthesized `rtl/release-1.4`, ran every
layout stage with the release 1.4 settings, wrote the GDS, views and
picture, checked the abstract against release 1.0's, ran the own checks
(all PASS) and ended in `SIGNOFF PASS afyon_rbc_1v4` with the release bars,
the lock, the power goal (47.0 mW against 48.0 mW, 26% below release 1.3's
63.6 mW) and four project faults caught (run R1). Run R2 repeated it at
commit `4c28449`, the last code commit, with the same DEF and verdict. The DEF
(`c600bc9b…95fc`) is the one that the working-copy run W1 checked with the
kit's extra DRC rules (862 rules, no marker). The power plan, its fresh
review (rows R28 to R41 of *Afyon-RBC design review*) and the per-register
gating decisions are in *Afyon-RBC plan*, section Release 1.4: power, and
*Afyon-RBC clock gating*. The locked release 1.3 bench passes all twelve
runs on the 1.4 RTL and on its netlists. `make rebuild-check` in a fresh
clone of `f025064` rebuilt releases 1.0 to 1.3 with their recorded DEF hashes
after this release's changes to shared scripts (run B1).

Release 1.4 is proved equal to release 1.3, and both are signed off again on
the completed bench `tb/complete` (*Release 1.4 proof and completed bench*).
`make rtl-proof-1v4` proves the 1.3 RTL and the 1.4 synthesis equal at every
output and SRAM pin from reset, unbounded, with the one stated difference of
row R39 and the assumptions listed in *Afyon-RBC integration notes*
(Release 1.4), and `make rtl-proof-1v4-bad` ends NOT-EQUIVALENT on a gate
enable without a load term (row R31 closed). The first proof's
counterexample was the proof's reading of the clock edge at which the clears
end; `make proof-replay` finds no frame that differs. The completed bench
adds map rounds to four runs (finding P7, the map writes, duplicate entries
with a full journal under the 511 - n rule, a failure behind a suspect,
`MAP_FULL`, the map through resets) and catches release 1.3's staging at a
mapped index, which the locked bench missed, and four new map-rule faults.
Run S1, `make signoff-1v4` in a fresh clone of `25dab61`, rebuilt the same
DEF (`c600bc9b…95fc`), ran both proofs and ended in `SIGNOFF PASS
afyon_rbc_1v4: 32 passed` with nine project faults caught (3,555 s). No
run of the completed bench fails on either release's RTL or netlists, so
there is no `tb/pending`.

**Release 1.3** is signed off. `make signoff-1v3`, run as one command in a
fresh clone of commit `efd8aa9`, rebuilt releases 1.0, 1.1 and 1.2 with
their recorded DEF hashes, made and proved the patch, ran the patch stage
on release 1.2's database, the GDS, views, mask list and own checks, and
ended in `SIGNOFF PASS afyon_rbc_1v3: 33 passed` with the release bars, the
lock, the frozen table against release 1.2 (ports, pins, pin order,
outline and clock trees, with the 81 new flops excepted), the goals and
three project faults caught (run E5, 1,691 s). The change is specified in
*Afyon-RBC interface* (section Mapped-out records), modelled in `model/`
(findings M12 and P7: the 1.2 rule leaves no checkpoint reachable after a
stuck word, the 1.3 rule passes), reviewed afresh in *Afyon-RBC design
review* (rows R21 to R27; R21, a checkpoint interval that counted mapped
indices, was fixed and is caught by `test=regs`), and tested by the 1.3
bench, which fails on the 1.2 RTL where recording stops. Rows R2, R8 and
R15 are closed by it. Its LEF abstract equals release 1.0's, the final
netlist is proved equal to the 1.3 RTL, and its scan chains hold every new
flop, within one flop of each other. Run S2, `make signoff-1v3` in a fresh
clone of `44568f8`, signed it off again on the completed bench `tb/complete`:
it rebuilt releases 1.0 to 1.2 and the patch stage with their recorded DEF
hashes (1.3: `c1460342…ae10`) and ended in `SIGNOFF PASS afyon_rbc_1v3: 33
passed` with eight project faults caught, release 1.3's staging at a mapped
index among them (3,541 s; *Release 1.4 proof and completed bench*). Its
patch stage once needed a quiet machine, because the equivalence tool
named fewer differing points under load; it now takes them from a sweep
over every point and rebuilds under load (*Tools*, run B2).

**Release 1.2** is signed off. `make signoff-1v2`, run as one command in a
fresh clone of commit `8b9401b`, rebuilt releases 1.0 and 1.1 with their
recorded DEF hashes, ran the metal-only stage, the GDS, views, mask list and
own checks, and ended in `SIGNOFF PASS afyon_rbc_1v2: 33 passed` with the
release bars, the lock, and the frozen table against release 1.1 holding
the base layers and every layer from Via3 up (run E4). The change is
specified in *Afyon-RBC interface*, modelled in `model/` (the 1.1 rule gives a
second recovery, the 1.2 rule none), reviewed afresh in
*Afyon-RBC design review* (rows R14 to R20, no fault found) and tested by the
release 1.2 bench, which fails on the 1.1 RTL with two recoveries. It is made
of seven spare cells of release 1.1, re-makes five masks, and its LEF
abstract equals release 1.0's. Review rows R6 and R9 are closed by it.

Closed for all six releases, with the grade's bench item aside: the specification, the review tables and the
protocol models; the RTL and its testbench (twelve runs, all passing); the
constraints by mode; the flow from RTL to GDS, the ECO stage, the patch
stages and the metal stage, each of which repeats exactly; port registers at
their pins; the hand-off views (`views/` for 1.0, `views/release-1.1/`,
`views/release-1.2/`, `views/release-1.3/`, `views/release-1.4/` and `views/release-1.5/`); the project's own checks
and project faults; the proofs of each final netlist against its RTL, and
of the 1.4 RTL against the 1.3 RTL; a DRC run with the kit's extra rules on
each layout; and CI.

Open, and known weaknesses that no check fails:

- The two-stage synchronizers do not reach the MTBF goal assumed in
  *Synchronizer MTBF runs* (15 years with a margin of 1e6) at the slow MOS
  corner below 125 C: the 12 `clk_core` second stages of release 1.5 keep
  477 years at 25 C and 3.4 hours at -40 C, and releases 1.0 to 1.4 about
  32 times longer (row R65, high, open; `make rel15-mtbf-cold` fails). A
  third stage would add a cycle at the link, retransmission and register
  ports, which no release so far may change, so the temperature range, the
  goal and the release that takes it must be decided.
- Release 1.4 against release 1.3 (*Release 1.4 proof and completed
  bench*): the cases that the fresh review of the completed bench names as
  missed (rows R42 to R44, R46 and R47 of *Afyon-RBC design review*) are
  now placed by a second testbench, the release 1.4 rounds, which pass on
  the 1.4 RTL at both periods and fail on each of eight fault patches
  (`make rounds`, in CI, and `make rounds-faults`; *Release 1.4 rounds*).
  They are not part of any sign-off configuration, and the locked bench
  still misses six of the patches.
  The proof's fault of the tail gate term and mutant 28 end INCONCLUSIVE;
  mutant 28 has no reachable effect, because the RTL never holds more than
  three staged extents (row R45), so it survives and is no project fault.
  No separate fault shows the replayed commit read meeting stuck cells.
- Release 1.5 (130 MHz): the locked bench's `test=flash_fault` fails at
  7.692 ns (`tb/pending`), so coverage and mutants are not measured for the
  grade. No SRAM minimum cycle time or write-to-read separation is checked
  at 7.692 ns, because the SRAM views give none (row R54). One
  transistor-level run of the smallest macro took 57 minutes, on a
  schematic without wiring, so the three macros were not swept. That macro
  read correctly at 7.692 ns, a word in the cycle after its write included
  (runs S3 and S4); the runs of the other two were stopped after an hour. The journal
  read is the only class under 0.5 ns (+0.279 ns); tapping the SRAM clocks
  early (row R52) overflowed global routing in run G2 and was not taken.
  `RELEASE` reads the same in both grades.
- The equivalence tool's list of differing points was cut short on a
  loaded machine. The release 1.1 and 1.3 patches now take it from a sweep
  over every point and check it against a committed list, and both rebuild
  under load (*Tools*, section Release 1.1 patch; run B2).

- Release 1.4's LEF abstract equals release 1.0's in every pin and shape,
  but 3,377 antenna statements of its pins differ, because the nets at the
  pins are routed anew; the target of an abstract equal to release 1.0's
  is met for pins and shapes only (`make rel14-lef-check`). The SoC must run
  its antenna check, its timing and its scan pattern generation again with
  the 1.4 views (*Afyon-RBC integration notes*, Release 1.4).
- Release 1.4's gates open while their registers' reset is asserted, a term
  that only simulations starting in reset need. The core fields that host
  writes load (83 flops) stay ungated because their enable would come from
  the register handshake, and 1,471 flops with long enables were not tried. In shift every gate is open,
  so no scan check reaches the enable logic (row R40). The control-mutant
  figure of 1.4 is exactly 70%.

- Two stuck bits in one journal word make releases 1.1 and 1.2 fall back at
  that record after every recovery, so recording stops making progress
  (review rows R2 and R8). Release 1.3 maps such a word out; with its map of
  four entries full, a fifth failed word stops recording as in 1.2, with
  `IRQ_STATUS.MAP_FULL` set. A stuck pair that fails only on committed
  records is never mapped, and two upsets in a row at one index map a good
  word out (row R23; *Afyon-RBC integration notes*, Release 1.3).
- The `fetch_done` gate of a fetch discarded by release 1.2 can be seen at
  no port, because the read scheduler ignores `fetch_done` during the
  recovery, so it rests on the proofs of the netlist against the RTL (row
  R14). The register that release 1.2 adds is on no scan chain in release
  1.2 (row R15, closed in 1.3). A record write started in a rewind cycle is
  not dropped (row R18, all releases).
- The locked release 1.3 bench (`tb/release-1.3`) does not place the map
  cases that the completed bench `tb/complete` adds; releases 1.3 and 1.4
  are signed off on the completed bench (*Release 1.4 proof and completed
  bench*). Review rows R22 and R24 to R26 are met by specification text
  alone.
- Release 1.3's scan links add up to 1.8 mm of wire, and 35 of its 81 new
  flops take a clock leaf more than 100 um away (345 um at most), because
  the leaves and chains near the journal were full (*Afyon-RBC plan*,
  Release 1.3 implementation).
- The bench places journal upsets as one bit pair at a time; single-bit and
  stuck bits, a commit read during a replay, a fetch during a flash
  recovery, and a double error together with another interrupt or a reset
  are not placed. Its rewind monitors use two internal latencies read from
  the RTL (*Bench runs*).
- The control-mutant figure is exactly at its 70% bar in all releases, with
  six survivors that neither the ports nor a placed upset can show
  (*Bench runs*).
- The density rules are checked by no sign-off run. `make rel15-density`
  measured the grade's GDS without fill (run D1 at `788c30b`): every layer
  but GatPoly is under its minimum (Metal5 7.8%, TopMetal2 0%), so the
  SoC's fill must reach inside the block (*Afyon-RBC integration notes*,
  Release 1.5, Metal density). The SRAMs are black boxes
  to LVS, and power leaves out glitches (*Afyon-RBC integration notes*, section What
  the sign-off command leaves out).
- The beat fields of a journal record never set bits 12 to 23 in a bench
  run; the bench DRAM model applies each write when it is accepted; the NAND
  latency is checked only with the flash controllers ready; fast-corner
  figures at SRAM pins rest on SRAM models characterized at -55 C; the IR
  drop assumes SoC TopMetal2 landings every 200 um; and the throughput
  figures meet their limits with no margin.
- No limit in the locked file was found to misstate the requirements, so
  there is no `signoff/pending`.

## Building and testing

The test command, which CI runs from a clean clone:

    $ make ci

It runs the sign-off command on the lock, the design, the testbench, coverage
and the mutants, for release 1.0, on the patched copies of releases 1.1,
1.2 and 1.3 and on release 1.4, five runs side by side at three cores each.
Once two of them have ended, the rest starts in sequences that run side by
side: the layout flow of release 1.0 through global placement with the
equivalence of the placed netlist, the sign-off command's early checks and
the floorplan check with its two bad inputs; release 1.4 through global
placement, then the proof of its placed netlist, the proof of its RTL
against release 1.3's with its bad input, its early checks and the gate
placement check with its bad input; release 1.5 through global placement
at the grade's clocks with its floorplan and early checks; and the bench's
journal SRAM model against the kit's, the metal stage's marker check on its
bad input and the release 1.4 rounds. The function checks of releases 1.3
and 1.4 run the completed bench. A clean run at commit `2e471ba` on an
otherwise idle machine took 1,087 s (24 steps, all passed), and one at
`0bc3e51` beside a transistor-level simulation 1,110 s. The five function
checks took 659 to 1,084 s of the first, and release 1.4's sets the time. Before the layout steps waited for the function checks, a
clean run at `00b7898` took 1,478 s.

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
| `make equivalence-final` | the final netlist of release 1.0 proved equal to its RTL |
| `make signoff` | release 1.0 from a clean tree: flow, ECO, GDS, views, own checks, then the whole sign-off with the release bars |
| `make signoff-record` | renews `runs/signoff.csv` after a change that moves the recorded figures |
| `make eco-src`, `make eco-bench` | the patched copy of the RTL and testbench in `build/eco/src`, and its twelve bench runs |
| `make eco-patch` | synthesis of the patched RTL, the changed registers, the patch and its proof |
| `make eco-layout`, `make patch-repeat` | the patch stage on the release 1.0 database (`build/eco/8_patch.*`), and the stage again; the DEFs must be equal |
| `make eco-gds`, `make eco-views`, `make eco-views-commit` | GDS and views of release 1.1 in `build/eco/views/`; LEF and Liberty into `views/release-1.1/` |
| `make eco-checks`, `make eco-checks-bad`, `make eco-proof-bad` | own checks on the release 1.1 database; the LEF, exception and patch-proof checks on their bad inputs |
| `make eco-lef-check`, `make eco-frozen-check` | the 1.1 LEF equals 1.0's; the committed exceptions equal the patch's |
| `make equivalence-final-eco` | the final netlist of release 1.1 proved equal to the patched RTL |
| `make signoff-eco` | release 1.1 from a clean tree: release 1.0, the patch, GDS, views, own checks, then the whole sign-off of the ECO configuration with the release bars |
| `make signoff-eco-record` | renews the release 1.1 rows of `runs/signoff.csv` |
| `make eco12-src`, `make eco12-bench` | the release 1.2 copy of the RTL and testbench in `build/eco12/src`, and its twelve bench runs |
| `make eco12-synth` | synthesis of the 1.2 RTL, the reference of the metal patch |
| `make eco12-layout`, `make metal-repeat` | the metal-only stage on the release 1.1 DEF (`build/eco12/9_metal.*`), and the stage again; the DEFs must be equal |
| `make eco12-gds`, `make eco12-views`, `make eco12-views-commit` | GDS and views of release 1.2 in `build/eco12/views/`; LEF and Liberty into `views/release-1.2/` |
| `make mask-list`, `make mask-list-bad` | the GDS layers on which 1.2 differs from 1.1 must be exactly the plan's; the check on a GDS with one more Metal4 shape |
| `make eco12-checks`, `make eco12-lef-check`, `make metal-route-check-bad` | own checks on the 1.2 database; the 1.2 LEF equals 1.0's; the router-marker check on its bad input |
| `make journal-sram-check` | the bench's journal SRAM model against the kit's model, over random cycles |
| `make equivalence-final-1v2` | the final netlist of release 1.2 proved equal to its RTL |
| `make signoff-1v2` | release 1.2 from a clean tree: releases 1.0 and 1.1 with their recorded hashes, the metal stage, GDS, views, mask list, own checks, then the whole sign-off of the 1.2 configuration with the release bars |
| `make signoff-1v2-record` | renews the release 1.2 rows of `runs/signoff.csv` |
| `make eco13-src`, `make eco13-bench` | the release 1.3 copy of the RTL and testbench in `build/eco13/src`, and its twelve bench runs |
| `make eco13-synth`, `make eco13-patch` | synthesis of the 1.3 RTL; the changed and new registers, the patch and its proof |
| `make eco13-layout`, `make map-patch-repeat` | the patch stage on the release 1.2 database (`build/eco13/10_patch.*`), and the stage again; the DEFs must be equal |
| `make eco13-gds`, `make eco13-views`, `make eco13-views-commit` | GDS and views of release 1.3 in `build/eco13/views/`; LEF and Liberty into `views/release-1.3/` |
| `make mask-list-1v3` | the GDS layers on which 1.3 differs from 1.2, with shape counts; every layer above Metal5 must be unchanged |
| `make eco13-checks`, `make eco13-lef-check`, `make eco13-frozen-check` | own checks on the 1.3 database; the 1.3 LEF equals 1.0's; the committed list of new flops equals the patch's |
| `make equivalence-final-1v3` | the final netlist of release 1.3 proved equal to its RTL |
| `make signoff-1v3` | release 1.3 from a clean tree: releases 1.0 to 1.2 with their recorded hashes, the patch and its stage, GDS, views, mask list, own checks, then the whole sign-off of the 1.3 configuration with the release bars |
| `make signoff-1v3-record` | renews the release 1.3 rows of `runs/signoff.csv` |
| `make rel14-bench` | the completed bench's twelve runs on the 1.4 RTL |
| `make eco13-bench-complete` | the completed bench's twelve runs on the release 1.3 copy |
| `make rel14-place`, `make rel14-eco`, `make rel14-views`, `make rel14-views-commit`, `make rel14-picture` | the release 1.4 flow from its RTL in `build/rel14/flow`, its views in `build/rel14/views`, LEF and Liberty into `views/release-1.4/` |
| `make rel14-checks`, `make rel14-checks-bad` | own checks on the 1.4 database and RTL, and each on its bad input |
| `make gate-check`, `make gate-check-bad` | each clock gate within 100 um of its registers' centre; the check on a gate moved 300 um |
| `make rel14-lef-check`, `make rel14-lef-check-bad` | the 1.4 abstract's pins and shapes equal release 1.0's, with the count of antenna statements that differ; the check on a moved pin |
| `make equivalence-1v4`, `make equivalence-final-1v4`, `make rtl-proof-1v4` | the placed and final 1.4 netlists proved equal to the 1.4 RTL; the 1.3 RTL against the 1.4 synthesis with gates read as enables |
| `make rtl-proof-1v4-bad`, `make rtl-proof-1v4-mutant28` | the same proof on a 1.4 gate enable without a load term (must end NOT-EQUIVALENT); on mutant 28, which cannot (listed) |
| `make proof-replay` | the first proof's counterexample replayed on the 1.3 and 1.4 RTL, with the frames that differ |
| `make signoff-1v4`, `make signoff-1v4-record` | release 1.4 from a clean tree: flow, GDS, views, LEF check, own checks, the proof against release 1.3 and its bad input, then the whole sign-off with the release bars; the 1.4 rows of `runs/signoff.csv` |
| `make rel15-eco`, `make rel15-views`, `make rel15-views-commit`, `make rel15-picture`, `make rel15-eco-repeat` | release 1.5 from the 1.4 RTL at 130 MHz in `build/rel15/flow`, its views in `build/rel15/views`, LEF, Liberty and SDC into `views/release-1.5/`, the ECO stage repeated |
| `make rel15-plan` | the grade's timing plan: a routed database (release 1.4's by default, `PLAN_DB=`) timed at 130 MHz, paths under the margin sorted into classes |
| `make rel15-density` | the kit's density deck on the grade's GDS, without fill; prints the table of global densities and the rules under their limits, and fails only when the table is missing |
| `make rel15-mtbf`, `make rel15-mtbf-bad` | the synchronizer flop characterized in ngspice at the slow and typical corners (cached in `build/mtbf`), and the MTBF of every second stage from the plan on the grade's layout; the bad input has 0.2 ns of settling |
| `make rel15-mtbf-cold` | the same at the slow MOS corner at -40 C; fails (row R65) |
| `make sram-cycle`, `make sram-cycle-bad` | a transistor-level run of the 256x48 SRAM at the slow corner and 7.692 ns (about an hour), and its reader on a run with one wrong bit |
| `make rounds`, `make rounds-faults` | the release 1.4 rounds of rows R42 to R47 on `rtl/release-1.4` at 8.695 and 7.692 ns, and each of their fault patches on a copy, which must fail its round |
| `make rel15-checks`, `make rel15-checks-bad`, `make rel15-lef-check`, `make rel15-lef-check-bad` | own checks on the 1.5 database at the grade's clocks, and on their bad inputs; the 1.5 abstract against release 1.4's, and on a moved pin |
| `make signoff-130`, `make signoff-130-record` | release 1.5 from a clean tree: flow, ECO repeat, GDS, views, LEF check, own checks, the timing plan of its own layout, then the whole sign-off with the release bars (`SIGNOFF_FLAGS=` leaves them out); the grade's rows of `runs/signoff.csv` |
| `make eco-points-list`, `make eco13-points-list`, `make eco-points-bad`, `make eco13-points-bad` | the compare points that the 1.1 and 1.3 patches change, written again; the check of the list on a list less one point |
| `make rebuild-check` | releases 1.0 to 1.4 rebuilt, each DEF against `eco/release_hashes.sha256` |
| `make -C model model` | the two protocol models (needs the Debian package rumur; not in CI) |

The build folder `build/` is the only output. Every stage runs again only
when the content of its inputs changes, and the thread count is pinned
(`THREADS=4`), so a clean build repeats the layout exactly.

## Tools

The sign-off command `signoff` (version 1.6d) is required: it is the
project's sign-off, configured in `signoff/afyon_rbc.toml` (release 1.0),
`signoff/afyon_rbc_eco.toml` (release 1.1), `signoff/afyon_rbc_1v2.toml`
(release 1.2), `signoff/afyon_rbc_1v3.toml` (release 1.3) and
`signoff/afyon_rbc_1v4.toml` (release 1.4), each with the
locked limits in
`signoff/afyon_rbc.limits.toml`, and `signoff/afyon_rbc_130.toml`
(release 1.5) with the 130 MHz grade's locked limits in
`signoff/afyon_rbc_130.limits.toml`. Synthesis, layout, simulation and
equivalence tools, their versions and which one runs each step are listed in
[tools/README.rst](tools/README.rst). Verilator, OpenROAD, KLayout, Python 3
and Tcl are used as installed on the build machine and `.ci/run` installs
what is missing.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file (release 1.0); in `rtl/release-1.4/` release 1.4's |
| `eco/` | the release 1.1 patches to the RTL and the testbench; in `eco/release-1.2/` release 1.2's, the spare-cell edits of the metal patch and the hashes of the DEFs it is made on; in `eco/release-1.3/` release 1.3's patches and the hashes of the DEFs it is made on |
| `tb/` | reference model, self-checking testbench and the journal SRAM model that takes upsets; in `tb/release-1.3/` the locked release 1.3 bench, and in `tb/complete/` the completed bench (the release 1.3 bench with the map rounds added), which the 1.3 and 1.4 sign-offs run |
| `model/` | Murphi models of the message protocol and the commit pipeline |
| `constraints/` | SDC by mode, by clock and interface, with the periods of each speed grade, and the pin order |
| `flow/` | layout stages (OpenROAD commands) and settings |
| `scripts/` | the project's own checks, record scripts and the metal patch and mask-list scripts |
| `signoff/` | sign-off configuration, locked limits and project faults |
| `views/` | LEF abstract and Liberty models, as `make views` builds them; those of releases 1.1 to 1.5 in `views/release-1.1/` to `views/release-1.5/`, with the SDC of both modes for 1.5 |
| `doc/` | plan, interface, integration notes, hold closure, review tables, models |
| `runs/` | run table, run records, sign-off excerpts and the layout picture |
| `tests/cases/` | inputs that the project's checks are seen to fail on, and the project faults |
