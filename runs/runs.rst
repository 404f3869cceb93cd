Runs
====

Each row is one layout run that decided something. Timing is at the slow
corner, setup WNS and TNS over all clocks, hold the worst over the slow and
fast corners. Figures before the final stage use estimated parasitics (from
the placement or the global routes); runs 5 to 10 use the parasitics that
the sign-off command extracts. The RTL column names the commit of the RTL
once it was committed. Area is standard-cell area.

===== ================================ ============== ======== ======== ======== ======== ===== ============
Run   Stage reached                    RTL            WNS (ns) TNS (ns) Hold(ns) Overflow DRC   Cell area
===== ================================ ============== ======== ======== ======== ======== ===== ============
1     global route, stub netlist       stand-in       n/a      n/a      n/a      1,158    n/r   n/a
2     global route                     08:09 snapshot 0.98     0        n/r      16       n/r   n/r
3     detailed route                   08:23 snapshot 0.98     0        0.10     0        0     894,771 um2
4     final, ECO rounds 1 and 2        08:41 snapshot 0.86     0        0.085    0        0     902,936 um2
5     final, sign-off run 1            ``841f7b7``    1.285    0        0.016    0        3     894,722 um2
6     final, Metal1 keep-out           ``841f7b7``    1.285    0        0.015    0        0     n/r
7     final, sign-off run 3            ``65937e8``    1.274    0        -0.007   0        0     893,245 um2
8     final, port buffers, ECO floor   ``496b1ad``    1.251    0        0.066    0        0     901,540 um2
9     ECO stage, port registers        ``65937e8``    1.229    0        0.084    0        0     924,854 um2
10    journal counts, ECO balance      ``4752f9d``    1.179    0        0.082    0        0     940,175 um2
11    patch stage, cone at the mean    ``197d19c``    -7.698   n/r      0.075    n/a      0     n/r
      of its placed neighbours
12    patch stage, cone spread and     ``197d19c``    0.775    0        0.075    n/a      0     945,730 um2
      sized before routing
13    patch stage after the review     ``3783a5b``    1.142    0        0.086    n/a      0     946,790 um2
14    metal stage, touched nets        ``9f25c5e``    0.870    0        0.075    n/a      0     946,790 um2
      routed again whole
15    metal stage, branches to the     ``9f25c5e``    n/r      n/r      n/r      n/a      103   946,790 um2
      nearest old pin
16    metal stage, branches onto the   ``9f25c5e``    1.142    0        0.086    n/a      0     946,790 um2
      old wiring (run E4)
17    patch stage 1.3, new cells at    ``321e394``    n/r      n/r      n/r      n/a      13325 n/r
      the mean of their neighbours
18    patch stage 1.3, new cells       ``9cd6b00``    0.532    0        0.082    n/a      0     n/r
      spread by the global placer
19    patch stage 1.3, map fields in   ``75c7c51``    0.845    0        0.088    n/a      0     961,102 um2
      write-data bits 19:0 (run E5)
20    ECO stage 1.4 flow, 1.3 RTL      ``8a81a5c``    -0.113   n/r      0.089    0        0     n/r
      (A0)
21    ECO stage, core reset            ``8a81a5c``    1.185    0        0.078    0        0     n/r
      synchronizer centred (A0)
22    ECO stage, 26 gates (A1)         ``6e1feb4``    0.673    0        0.094    0        0     n/r
23    ECO stage, gates open in reset   ``f0b0900``    0.944    0        0.090    0        0     n/r
      (A2)
24    global route, gates fixed        ``f0b0900``    n/r      n/r      n/r      1        n/r   n/r
      throughout (A3)
25    ECO stage, gates fixed for the   ``f0b0900``    1.130    0        0.076    0        0     894,389 um2
      tree stage (A3, run R1)
26    ECO stage 1.5 flow, record       ``0457a31``    -2.710   n/r      0.067    n/r      0     n/r
      queue, reset chains
27    ECO stage, core reset tree       ``0457a31``    0.246    0        0.091    n/r      0     938,920 um2
      built again (L4, release 1.5)
28    ECO stage, 115 MHz grade         ``0457a31``    1.284    0        0.092    n/r      0     924,690 um2
      (L5, release 1.6)
===== ================================ ============== ======== ======== ======== ======== ===== ============

n/a: not applicable. n/r: not recorded for that run. Runs 11 to 13 are
release 1.1's patch stage on the database of run 10, with the RTL column
naming the commit of ``eco/rtl.patch``; runs 11 and 12 give the timing of
the stage's own extraction, and run 13 that of the sign-off command. Runs
14 to 16 are release 1.2's metal stage on the database of run 13, with the
RTL column naming the commit of ``eco/release-1.2/rtl.patch``; run 14 gives
the stage's own extraction and run 16 the sign-off command's. Run 14
changed Metal4 and Metal5 too, run 15 was not spliced, and run 16 changed
Metal1 to Metal3 alone. Runs 17 to 19 are release 1.3's patch stage on the
database of run 16, with the RTL column naming the commit of
``eco/release-1.3/rtl.patch``; run 18 gives the stage's own extraction and
run 19 the sign-off command's. Runs 20 to 25 are release 1.4's whole flow,
with the RTL column naming the commit of ``rtl/release-1.4``; runs 20 to 24
give the ECO stage's own extraction, and run 25 the sign-off command's.
Runs 26 to 28 are the flows of releases 1.5 and 1.6 on ``rtl/release-1.5``
with the record queue, with the ECO stage's own extraction and the cell
area of the record runs. DRC here is the router's own count (for runs 14 to
16 in the scratch layout, where run 16's three markers are the joins of its
branches to their own nets, and the sign-off command found none); the kit's
DRC deck is run by the whole sign-off, whose record is in ``signoff.rst``.
The status and figures of each release are in
`Afyon-RBC releases <../doc/releases.rst>`__.

Records
-------

* `Floorplan runs <floorplan.rst>`__: runs 1 to 3, the descriptor table moved above the
  upper channel buffers and the buffer columns set 80 um apart.
* `Hold runs <hold.rst>`__: run 3 to 4, shift-mode hold and the ECO rounds.
* `Sign-off runs <signoff.rst>`__: the whole sign-off runs (runs 5 and 7 to 10), the Metal1
  keep-out under the SRAMs (run 6) and the port buffers (run 8).
* `Closure runs <closure.rst>`__: runs 9 and 10, port registers at their pins, rounds of the
  ECO stage, its repeat check, the extraction against sign-off's and the
  channel clock balance after the journal change.
* `Release 1.1 runs <eco.rst>`__: release 1.1, runs 11 to 13, the patch and its proof, the
  patch stage, the spares, the DRC runs with the kit's extra rules and the
  release runs of both releases.
* `Release 1.2 runs <eco12.rst>`__: release 1.2, runs 14 to 16 of the metal stage, the mask
  list, the DRC run with the kit's extra rules, run E3 (release 1.1 again
  with the journal upset bench) and run E4 (the release run of 1.2).
* `Release 1.3 runs <eco13.rst>`__: release 1.3, runs 17 to 19 of the patch stage, the DRC run
  with the kit's extra rules, the project faults and run E5 (the release run
  of 1.3).
* `Release 1.4 runs <rel14.rst>`__: release 1.4, the clock tree trials, attempts A0 to A3 (runs
  20 to 25), the working-copy sign-off W1 with the kit's extra rules, the
  rebuild of releases 1.0 to 1.3 (B1) and run R1 (the release run of 1.4).
* `Release 1.4 proof and completed bench <rel14_proof.rst>`__: the proof of the 1.4 RTL against the 1.3 RTL, the
  first proof's counterexample and its replay, the completed bench with the
  faults that its map rounds catch, and runs S1 and S2 (releases 1.4 and
  1.3 signed off again on it, on their existing layouts).
* `Release 1.5 runs <rel15.rst>`__: release 1.5, the 130 MHz speed grade: the timing plan on
  release 1.4's database, layout runs G1 and G2 and release runs F1 to F3
  of release 1.4's RTL, layout runs L1 and L2 of ``rtl/release-1.5`` with
  their synchronizer chains, trial runs T1 and T3, the rebuilds of releases
  1.0 to 1.4 (B2 to B6) and the density of the grade's GDS without fill
  (D1, D2).
* `Release 1.5 mends <rel15_mends.rst>`__: the seven faults of the 1.4 RTL that release 1.5 mends,
  their tests, the reset-domain crossing check, the bench changes that the
  mends forced, layout L3 of the mended RTL and trial runs T4 to T6.
* `Release 1.5 testbench runs <rel15_bench.rst>`__: the grade's bench ``tb/release-1.5``, its changes
  against the locked bench, its runs at four core periods, the locked
  bench's period table on both RTLs, the faults and the rounds.
* `Releases 1.5 and 1.6 release runs <rel16.rst>`__: the record queue of the read scheduler and its
  rounds, the core reset tree (runs 26 and 27), layouts L4 and L5 and release runs R2
  and R3 of both grades, which missed the control-mutant bar.
* `Releases 1.5 and 1.6 sign-off <rel16_signoff.rst>`__: the control-mutant survivors, the
  bench tests added for two of them, mutant runs M1 and M2 and release runs
  R4 and R5, with which both grades are signed off.
* `Synchronizer MTBF runs <mtbf.rst>`__: the synchronizer flop characterized at five MOS corners,
  the MTBF of every receiving domain of release 1.5 against the
  specification's target, and the cold erratum of releases 1.0 to 1.4.
* `SRAM cycle runs <sram_cycle.rst>`__: transistor-level runs of the SRAM macros at
  7.692 ns (run S3 of the 256x48 macro).
* `Release 1.4 rounds <rounds.rst>`__: the release 1.4 rounds of rows R42 to R47 and their fault
  patches.
* `Bench runs <bench.rst>`__: the mutant survivors of sign-off run 1, the scenario of
  finding P2 and the RTL fault that it shows.
