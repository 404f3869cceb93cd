Release 1.5 runs
================

Release 1.5 is release 1.4's RTL laid out again at 130 MHz
(*Afyon-RBC plan*, section Release 1.5: 130 MHz speed grade). This record
covers the timing plan on release 1.4's database, the two layout runs, the
release runs F1 to F3, the rebuilds of releases 1.0 to 1.4 (B2 to B5)
and the density of its GDS (D1). Every
figure below is the sign-off command's unless it names the flow's
extraction.

Timing plan
-----------

``make rel15-plan`` timed release 1.4's ECO database (DEF
``c600bc9b…95fc``, rebuilt in the working copy) at the grade's clocks with
the flow's extraction. No path failed. The worst setup was +0.138 ns at the
slow corner in ``func`` mode, on the journal SRAM read into ``capture0``,
with 6.81 ns of SRAM access in a 9.12 ns arrival, and 844 endpoints kept
less than 1 ns. The classes under 0.5 ns of setup, by start and end unit,
from ``scripts/timing_plan.py``:

============================== ============= ===== ========= ====== ====== =============
From                           To            Paths Worst     Launch SRAM   Logic
                                                   (ns)      (ns)   (ns)   (ns, cells)
============================== ============= ===== ========= ====== ====== =============
``u_journal`` SRAM read        capture0/1    128   +0.138    2.13   6.81   0.18, 1
``u_desc_table.last_beat``     ``held``      74    +0.210    2.23          6.71, 43
``u_desc_table`` SRAM read     ``read_word`` 31    +0.318    2.17   5.57   0.89, 1
``u_ingress.expected_seq``     ``ring_ok``   1     +0.327    2.19          6.68, 42
``u_journal.retire_start``     ``span``      3     +0.372    2.19          6.63, 38
``u_write_path.beat_pointer``  ``u_journal`` 75    +0.376    2.18          6.62, 37
``u_write_path.end_beat``      read sched.   220   +0.380    2.21          6.53, 40
``u_write_path.beat_pointer``  write path    3     +0.383    2.17          6.63, 33
``u_read_sched.read_next``     read sched.   47    +0.408    2.18          6.64, 20
============================== ============= ===== ========= ====== ====== =============

Hold kept +0.070 ns at worst (fast corner, into the journal SRAM's data
pins), the synchronizers 6.44 ns of settling slack on ``clk_core`` and the
clock gate enables 1.09 ns of setup. The fix named for each class is in
the plan. On G1's own layout the same target, with a margin of 0.5 ns,
finds only the journal read (128 endpoints, +0.268 ns). The
plan changed no RTL, so there is no ``rtl/release-1.5`` and no RTL proof
for the grade. Rows R50 to R64 of *Afyon-RBC design review* came from a
fresh reading of the plan, and the plan was corrected where they found it
wrong.

Layout runs
-----------

Timing is at the slow corner in ``func`` mode, hold the worst over all
corners and both modes. Overflow is global routing's.

===== ======================================== ========= ======== ======== ========= =================
Run   Change                                   Overflow  Setup    Hold     DRC       Result
                                                         (ns)     (ns)
===== ======================================== ========= ======== ======== ========= =================
G1    release 1.4's flow and settings at the   0         +0.279   +0.085   clean     kept, DEF
      grade's clocks (synthesis to 7.692 ns,                                          ``7c5e6bf8…0627``
      repair to the new period)
G2    as G1, each SRAM clock pin moved one     1         n/r      n/r      n/r       stopped before
      level up the tree (row R52)                                                    detailed routing
===== ======================================== ========= ======== ======== ========= =================

G1's global route kept +0.22 ns of setup with the flow's estimate, and the
ECO stage mended one hold miss of -0.022 ns at the fast corner (1,595 nets
routed again) and left nothing. Only the journal read keeps less than
0.5 ns on G1's own layout (128 endpoints, +0.268 ns with the flow's
extraction). The SRAM clocks reach their pins after the capture registers
(``u_bank1`` 0.13 ns after ``capture1[59]`` at the slow corner), against the
architecture's early tap, so G2 tried ``flow/sram_taps.tcl`` after the clock
stage. It brought every SRAM clock pin 0.12 to 0.14 ns earlier at the tree
stage, but global routing then left one track of overflow on Metal2 at
(691, 892) um, in the logic south of the channel buffers, and the stage
stopped. G1 already meets every limit with +0.279 ns, so the grade keeps it
and the script stays as an option (``R15_CTS_SCRIPTS``).

Release run F1
--------------

``make signoff-130`` ran as one command in a fresh clone of commit
``968dd4a`` with the lock folder beside it, at four layout threads and eight
sign-off cores, with the release bars. It rebuilt G1 exactly (DEF
``7c5e6bf849efd193…0627``), and the ECO stage run again on its input and on
its own output gave the same DEF. ``rel15-lef-check`` found the abstract
equal to release 1.4's in every pin and shape (3,290 antenna statements
differ), and every own check passed (``checks.status`` 0). Sign-off took
2,439 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  slack        36 of 36 items passed, 304 s
    PASS  clocks       19 of 19 items passed, 787 s
    FAIL  bench        18 of 19 items passed, 886 s
            fail run/test=flash_fault: BENCH FAIL the replay took a checkpoint before the second fault, after: [158810000]
    ERROR coverage     1 of 2 items passed, 887 s
    PASS  power        6 of 6 items passed, 940 s
    ERROR mutants      0 of 1 items passed, 1282 s
    FAIL  gatesim      22 of 24 items passed, 1309 s
    PASS  drc          3 of 3 items passed, 1362 s
    PASS  ir           2 of 2 items passed, 1394 s
    PASS  lvs          12 of 12 items passed, 1412 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       9 of 9 items passed, 1017 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL afyon_rbc_130 (not signed off): 28 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, levels

All that failed comes from one run of the locked bench, ``test=flash_fault``.
It reads six journal records through the 40 ns register port while a replay
goes on, and then requires that the replay has not yet taken its next
checkpoint. The register port keeps its clock while the core and flash
clocks run 13% faster, so the replay gets further in that time. The run was
repeated on the bench that sign-off built, with seed 1 and only the period
changed:

============== =========================================================
``period_ns``  ``test=flash_fault``
============== =========================================================
8.695          BENCH PASS
8.3            BENCH PASS
8.0            BENCH PASS
7.8            BENCH PASS
7.692          BENCH FAIL at 158,810,000 ps, the replay took a checkpoint
               before the second fault
============== =========================================================

With ``+keep_going``, which the bench takes to report a mismatch and go on,
the run at 7.692 ns reported that one mismatch alone, and every later round
of the run passed, the second flash fault, the DRAM and flash faults together
and the map rounds among them (``BENCH PASS``). The same run fails on both
netlists, and coverage and the mutant runs stop on it. The bench is locked, so its four items are listed in ``tb/pending``
with their figures, and the release bars, which allow no open item, fail.
The nine project faults were all caught.

Release run F2
--------------

``make signoff-130 SIGNOFF_FLAGS=`` ran in a fresh clone of commit
``3480242``, whose ``tb/pending`` lists the four items of the failing run,
without the release bars, so that the kit's extra DRC rules ran. It rebuilt
the same DEF (``7c5e6bf8…0627``), the ECO stage repeated it twice, the
abstract equalled release 1.4's and every own check passed. Sign-off took
4,426 s, 3,333 s of it in DRC::

    OPEN  coverage     1 of 2 items passed, 466 s
    OPEN  bench        18 of 19 items passed, 477 s
    OPEN  mutants      0 of 1 items passed, 502 s
    PASS  slack        36 of 36 items passed, 526 s
    OPEN  gatesim      22 of 24 items passed, 941 s
    PASS  power        6 of 6 items passed, 947 s
    PASS  lvs          12 of 12 items passed, 1131 s
    PASS  ir           2 of 2 items passed, 1240 s
    PASS  drc          3 of 3 items passed, 3333 s
            note: density was not checked
    PASS  faults       9 of 9 items passed, 1080 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN afyon_rbc_130 (not signed off): 28 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels

Release run F3
--------------

The same command as F2 ran in a fresh clone of ``1d03708``, after this
record's transistor-level, density and rounds work, with ``make
rebuild-check`` (B5) beside it. It rebuilt the same DEF
(``7c5e6bf8…0627``), passed every own check and gave F1's figures (setup
+0.279 ns, hold +0.085 ns, 49.70 mW, 0.214%), with the record check
within 2%. Sign-off took 4,396 s, 3,427 s of it in DRC, and the whole
command 4,934 s::

    PASS  drc          3 of 3 items passed, 3427 s
    PASS  faults       9 of 9 items passed, 957 s
    SIGNOFF OPEN afyon_rbc_130 (not signed off): 28 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels

Before and after
----------------

Run R1 is release 1.4's release run (*Release 1.4 runs*). Power is on the
``workload`` test at the typical corner.

=================================== =============================== ===============================
Figure                              Run R1 (release 1.4, 115 MHz)   Run F1 (release 1.5, 130 MHz)
=================================== =============================== ===============================
power                               47.00 mW                        49.70 mW (goal 55.0 mW)
clock, sequential                   9.29, 25.63 mW                  10.25, 27.83 mW
combinational, macro                4.19, 7.90 mW                   4.29, 7.34 mW
setup WNS, TNS (func, slow)         +1.130 ns, 0                    +0.279 ns, 0
hold, fast / typical / slow         +0.076 / +0.154 / +0.252 ns     +0.085 / +0.164 / +0.269 ns
cell area                           894,389 um2                     903,000 um2
synthesized cells                   31,355                          31,386
hold-fix share                      4.6%                            4.2%
insertion, skew (``clk_core``,      2.175 ns, 0.338 ns              1.886 ns, 0.232 ns
slow, own clock check)
channel difference (slow)           68 ps                           36 ps
IR drop                             0.123% (1.47 mV)                0.214% (2.57 mV)
DRC, LVS                            clean, clean                    clean, clean
coverage, lines and branches        100%, 99.6%                     not measured (the failing run)
mutants, all and control            96.7%, 70%                      not measured (the failing run)
scan chains                         1,092 and 7 x 1,091             1,092 and 7 x 1,091
throughput (read, write, NAND per   2000, 2000, 2000; 1000; 9       the same
1000 beats; link; NAND latency)
=================================== =============================== ===============================

Worst paths
-----------

From ``scripts/worst_paths.py --every-corner`` on F1's sign-off output, the
worst path of each mode, check and corner:

====== ===== ======= ============ ====================================== ===================================== ==========
Mode   Check Corner  Group        Startpoint                             Endpoint                              Slack (ns)
====== ===== ======= ============ ====================================== ===================================== ==========
func   setup slow    clk_core     ``u_journal.u_bank1.u_macro``          ``u_journal.capture1[59]``            +0.279
func   setup typical clk_nand     ``scan_lockup_2``                      ``u_nand0.queue[1][1]``               +2.311
func   setup fast    clk_nand     ``scan_lockup_2``                      ``u_nand0.queue[1][1]``               +2.612
func   hold  slow    clk_core     ``u_nand0.write_data[24]``             ``u_nand0.u_buffer.u_macro``          +0.269
func   hold  typical clk_core     ``u_nand2.write_data[14]``             ``u_nand2.u_buffer.u_macro``          +0.164
func   hold  fast    clk_core     ``u_journal.memory_address[5]``        ``u_journal.u_bank0.u_macro``         +0.097
shift  setup slow    scan_clk     ``u_nand0.queue[0][11]``               ``nand0_wr_data[11]``                 +15.405
shift  setup typical scan_clk     ``u_nand2.queue[0][32]``               ``nand2_wr_last``                     +16.693
shift  setup fast    scan_clk     ``u_nand2.queue[0][32]``               ``nand2_wr_last``                     +17.396
shift  hold  slow    scan_clk     ``u_nand0.write_data[24]``             ``u_nand0.u_buffer.u_macro``          +0.269
shift  hold  typical scan_clk     ``u_nand2.write_data[14]``             ``u_nand2.u_buffer.u_macro``          +0.164
shift  hold  fast    scan_clk     ``reg_wdata[18]``                      ``u_regs.wdata_input[18]``            +0.085
====== ===== ======= ============ ====================================== ===================================== ==========

The own gate timing check gave +1.151 ns of setup and +0.997 ns of hold at
the gate enables at the slow corner, +0.358 ns of hold at the fast corner,
with the flow's extraction.

Rebuild of releases 1.0 to 1.4 (B2 to B5)
-----------------------------------------

``make rebuild-check`` ran in a fresh clone of commit ``a6fcf67`` at four
threads while F1's sign-off ran beside it on eight cores, in 1,133 s. The
patches of releases 1.1 and 1.3 now take their compare points from a sweep
over every point (*Tools*, section Release 1.1 patch), and both lists
equalled the committed ones (141 and 350 points)::

    build/flow/7_eco.def: OK
    build/eco/8_patch.def: OK
    build/eco12/9_metal.def: OK
    build/eco13/10_patch.def: OK
    build/rel14/flow/7_eco.def: OK

The same target in a fresh clone of commit ``669893a``, after the patch
script's unused simulation option was removed, ran beside F2's sign-off and
gave the same five OK lines in 1,006 s (run B3). Run B4, in a fresh clone
of ``884f362`` beside the transistor-level runs of *Synchronizer MTBF runs*
and *SRAM cycle runs* and the builds of *Release 1.4 rounds*, gave them
again in 1,142 s. Run B5, in a fresh clone of ``1d03708``, beside the
sign-off run F3, gave them in 1,083 s. Later commits change documents and
one test input of the SRAM reader only.

Density (D1)
------------

The sign-off command does not check density at block level, so ``make
rel15-density`` ran the kit's density deck alone on the grade's GDS (from
DEF ``7c5e6bf8…0627``, no fill) at commit ``788c30b``. It took 942 s and kept about one core busy. The global figures:

========== ======= =========== ======
Layer      Density Limit       Met
========== ======= =========== ======
Activ      31.77%  35% to 55%  no
GatPoly    22.15%  15% or more yes
Metal1     26.41%  35% to 60%  no
Metal2     16.27%  35% to 60%  no
Metal3     20.15%  35% to 60%  no
Metal4     16.67%  35% to 60%  no
Metal5     7.81%   35% to 60%  no
TopMetal1  5.67%   25% to 70%  no
TopMetal2  0.00%   25% to 70%  no
========== ======= =========== ======

The 800 um windows under 25% were 3 on Metal1, 15 on Metal2, 9 on Metal3
and 15 each on Metal4 and Metal5. No layer is over its maximum. The block
carries filler cells but no metal or active fill, and TopMetal2 belongs to
the SoC, so these are the figures that the SoC's fill must raise inside the
block's outline (*Afyon-RBC integration notes*, Release 1.5). Release 1.4's
GDS was not measured.

Not checked
-----------

Coverage and mutants were not measured for the grade, since the failing
bench run stops both. No SRAM minimum cycle time or write-to-read
separation is checked at 7.692 ns, because neither the SRAMs' Liberty
views nor their datasheets give one (row R54). Metastability is judged by
settling slack, not by an MTBF figure, since no resolution time constant of
the kit's flops is at hand (row R56). F1 ran with the release bars, which
leave out the kit's extra DRC rules; F2 ran them. Density was checked by
neither, and D1 measured it without fill: it fails on every layer but
GatPoly, as a block without fill is expected to.
