Release 1.5 mends
=================

Seven faults were found in the RTL of release 1.4, and the same code stood
in ``rtl/release-1.5``. Release 1.4 is signed off and frozen, so the mends
go into release 1.5, which had had trial runs only. This record covers the
tests that place the faults, the reset-domain crossing check, the bench
changes that the mends forced, layout L3 of the mended RTL and the trial
runs T4 to T6. The tests were committed at ``166337b`` with the RTL before
the mends, and the mends at ``e32bab7``.

Faults and tests
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Fault
     - Mend
     - Test, and its failure before the mend
   * - 1. A DRAM write beat or read request that is not taken is withdrawn and offered again two cycles later, so ready at alternate edges never takes one
     - an offer stays until an edge with ready high takes it
     - round ``dram_alternate`` (in ``write_capacity``): write offer of beat 0005f4 withdrawn at core edge 5582, untaken since 5581
   * - 2. A resent header with the expected number and a bad length is dropped silently, and recording stops
     - the header ends the drop as a segment in error
     - ``resent_header`` (in ``reset_in``): ``SEQ_ERRORS`` reads 1, expected 2
   * - 3. A DRAM fault before the first header requests segment 1
     - the rewind leaves the sequence unknown
     - ``fault_before_header`` (in ``dram_fault``): request from 00000001 after power-up
   * - 4. Replayed commits after a cut replay move ``OLDEST_SEQ`` back
     - the replay count keeps the records still to replay
     - ``cut_replay`` (in ``flash_fault``): ``OLDEST_SEQ`` reads 100002fe, expected 10000300
   * - 5. The read port idles 5 cycles after an extent of one or two beats
     - the record after an extent of fewer than four beats is fetched early
     - ``read_capacity`` with a 2-beat extent: 1000 requests take 2003 core cycles, above 2000
   * - 6. ``rst_in_n`` clears the ingress word register and FIFO read side between core edges
     - the link reset asserts in ``clk_core`` at the second core edge
     - reset-domain crossing check
   * - 7. ``rst_reg_n`` clears the held access and the core side of the handshake between core edges
     - the held access has no reset, and the port reset asserts at a core edge
     - reset-domain crossing check

The five rounds fail on the RTL before the mends at 7.692 and 8.695 ns and
pass on the mended RTL (`Release 1.5 testbench runs <rel15_bench.rst>`__).
Five fault patches put each of faults 1 to 5 back into the mended RTL, and
the sign-off configuration's faults check requires the bench to fail on
each. The sign-off command takes at most twelve bench runs: the first run
T4 failed ``design`` with "bench/runs: 16 runs (at most 12)", so the four
new tests became rounds inside four of the twelve.

Reset-domain crossings
----------------------

``make rdc-1v4`` reads the 1.4 RTL into a flat netlist and fails::

    FAIL rdc afyon_rbc: 3 crossings, 267 register pairs, 11 source registers, 58 receiving registers

The crossings are fault 6 (the word register into 35 sequence-checker,
packer and hold-stage registers on the core reset alone) and fault 7 (the
core side of the handshake into 23 core registers, and the held access into
22 of them). ``make rdc-bad`` fails on its one bad crossing and passes its
clean module. On the mended RTL, ``make rdc-1v5`` passes with three waivers
of ``scripts/rdc_1v5.waive``: the FIFO write pointer into its read-side
synchronizer (1 pair), the link-side registers into the FIFO rows (144
pairs) and the port registers into the held access (12 pairs). The first
two are safe because the core side is cleared at the second core edge after
``rst_in_n`` falls, and anything that the link reset changes reaches the
core through three stages, at the third edge at the soonest. The third
rests on the clock ratio: the core decodes an access within four core
cycles of its toggle, before the next ``clk_reg`` edge could reload the
held access. These arguments are the check's reasons and are not simulated.

Bench changes forced by the mends
---------------------------------

The first run of the grade's bench on the mended RTL failed three runs,
each on a premise of the bench and not on a rule of the specification:

* ``regs``, full-journal round: ``COUNTS after 300 commits ... reads
  01280005, expected 012c0000``. With 2-beat extents read without pauses,
  commits trail the reads. Read again every 520 ns, ``COUNTS`` gave
  ``012c0000`` from the second read on. The round now waits 300 quiet core
  cycles first.
* ``dram_fault``, held-fetch round: ``dram read of 001744, beat 5956 of the
  extent of journal record 165, which has a double error``. The held record
  followed a 2-beat extent, so it was fetched early, before the bench
  spoilt it. The second held extent now has 8 words, and the round finds
  the refused request by its held offer.
* ``flash_fault`` with a two-deep fetch queue for every extent: ``the replay
  took no checkpoint before it reached the bad record``. Fetching early
  only after an extent of fewer than four beats keeps this round's order.

The rounds of *Release 1.4 rounds* took the same two changes. All fourteen
rounds pass on releases 1.4 and 1.5, and the eleven patches of
``make rounds-faults`` are all caught on release 1.4.

Layout L3 and trial runs
------------------------

Layout L3 is the grade's flow on the mended RTL. Synthesis gave 31,901
cells in the sign-off count (8,799 registers), 49 more flops than L2, which are the second
fetch record of the read scheduler. Global routing had no overflow, and
detailed routing ended with no violation. The DEF of the
ECO stage is ``fb5c6f22…2dd5``, the same at four and eight threads.

Run T5 was ``make signoff-130 SIGNOFF_FLAGS=`` in the working copy at
``45ce64a``. It failed only ``record``, because the recorded figures were
still L2's (``excepted_endpoints: 904, recorded as 912``), and ``make
signoff-130-record`` then wrote L3's figures to ``signoff.csv``. The own
checks passed (``checks.status`` 0), and so did ``make rel15-mtbf``, ``make
rel15-mtbf-cold`` and ``make rel15-sync-chains`` on L3.

Run T6 was the same command in a fresh clone of ``c417a52``, which holds
L3's recorded figures. It rebuilt the same DEF, passed the own checks and
ended ``SIGNOFF PASS afyon_rbc_130: 32 passed`` with the same figures as
T5, in 2,942 s, 2,644 s of it in the sign-off command and 1,950 s of that in
DRC with the kit's extra rules::

    PASS  crossings    11 of 11 items passed, 88 s
    PASS  slack        36 of 36 items passed, 91 s
    PASS  design       14 of 14 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 245 s
    PASS  bench        19 of 19 items passed, 245 s
    PASS  lvs          12 of 12 items passed, 615 s
    PASS  power        6 of 6 items passed, 652 s
    PASS  mutants      2 of 2 items passed, 976 s
    PASS  drc          3 of 3 items passed, 1950 s
    PASS  faults       15 of 15 items passed, 688 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS afyon_rbc_130: 32 passed; not applicable: frozen, levels

The fifteen faults of the configuration, release 1.4's nine on the 1.5
RTL, the grade's added one and the five of the mends, were all caught. The
LEF abstract equals release 1.4's in every pin and shape, and 3,479
antenna statements differ. T6 ran without the release bars, because the
grade's bench is not locked.

Run D3, ``make rel15-density`` on L3's GDS, gave the same picture as D2:
every layer but GatPoly is under its minimum without fill (Activ 31.79%,
Metal1 26.48%, Metal2 16.26%, Metal3 20.17%, Metal4 16.70%, Metal5 7.75%,
TopMetal1 5.67%). Run B7, ``make rebuild-check`` in a fresh clone of
``74fc3aa``, rebuilt releases 1.0 to 1.4 and found each ECO-stage DEF equal
to its recorded hash in 535 s, so the frozen releases build as before.

Before and after
----------------

======================================= ======================= =======================
Figure                                  T3 (L2, before mends)   T5 and T6 (L3, mended)
======================================= ======================= =======================
clk_core setup slack (slow, func)       +0.309 ns               +0.357 ns
hold slack (fast)                       +0.093 ns               +0.094 ns
power (workload)                        49.66 mW                49.79 mW
static IR drop                          0.092%                  0.109%
cell area                               901,691 um2             911,235 um2
registers                               8,750                   8,799
scan chains                             6 x 1,094, 2 x 1,093    7 x 1,100, 1 x 1,099
clk_core insertion, skew (slow, own)    2.136 ns, 0.221 ns      2.116 ns, 0.258 ns
clk_core to clk_nand, channel registers 44 ps                   37 ps
hold-fix share, typical hold            4.4%, +0.155 ns         4.3%, +0.154 ns
coverage, lines and branches            100%, 99.6%             100%, 99.6%
mutants, all and control                90%, 70%                90%, 70%
MTBF cold, clk_core                     1.0e8 years             8.4e7 years
largest stage distance                  18.7 um                 19.0 um
read, write, NAND cycles per 1000 beats 2000, 2000, 2000        2000, 2000, 2000
DRC, LVS                                clean, clean            clean, clean
======================================= ======================= =======================

The mutant draw of T5 left three survivors of 30, the same three as in T1
(*Release 1.5 testbench runs*, section Mutant survivors), and six of 20 in
control. The stuck middle stage of the core reset's synchronizer into
``clk_in`` was caught by the proof against release 1.4, which the mends
end; ``make rtl-fault-1v5-reset`` now proves the mutant's synthesis against
the mended RTL and ends NOT-EQUIVALENT at ``in_ready`` in 44 s, and
``make rtl-self-1v5``, the same proof without the patch, ends EQUIVALENT. One control survivor is in the new synchronizer,
``u_rst_in_core_sync.stage2`` never reset. Without that reset the core side
of the link FIFO leaves a core reset one core cycle early, which reaches
``in_ready`` through three ``clk_in`` stages inside the cycle of
uncertainty that the interface gives, so no test was found that fails on
it.

Not checked
-----------

The reset-domain crossing waivers rest on reasoning, with no simulation of
a reset asserted between edges with path delays. The locked bench was not
run on the mended RTL, because its held-fetch and full-journal rounds rest
on the fetch order that mend 5 changes. The fresh review that release 1.5
had was not repeated for the mends.
