Release 1.5 runs
================

Release 1.5 is the 130 MHz speed grade of release 1.4's function
(*Afyon-RBC plan*, section Release 1.5: 130 MHz speed grade). Its first
layouts (G1, G2) and release runs F1 to F3 took release 1.4's RTL
unchanged. The grade now builds from ``rtl/release-1.5``, which adds a
third stage to every synchronizer into ``clk_core`` and ``clk_in``
(*Afyon-RBC plan*, section Synchronizer MTBF), and from run L1 on every
layout is of that RTL. This record covers the timing plan on release 1.4's
database, the layout runs, the release runs F1 to F3 and the trial runs T1
and T3, the rebuilds of releases 1.0 to 1.4 (B2 to B6) and the density of
the grade's GDS (D1, D2). Every figure below is the sign-off command's
unless it names the flow's extraction.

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

Layout of the 1.5 RTL
---------------------

Runs L1 and L2 lay out ``rtl/release-1.5`` with G1's flow, floorplan,
clock plan and ECO stage. The third stages add 21 flops (16 on data
crossings and 5 on reset synchronizers), and the scan stitch keeps each
synchronizer in one unit, so six chains hold 1,094 flops and two 1,093.

===== ======================================== ========== ========= ======== ======== =================
Run   Change                                   Worst hop  Settling  Setup    Hold     Result
                                               (um)       (ns)      (ns)     (ns)
===== ======================================== ========== ========= ======== ======== =================
L1    G1's flow on the 1.5 RTL                 161        6.560     n/r      n/r      replaced
L2    as L1, with ``flow/place_syncs.tcl``     18.7       6.717     +0.289   +0.092   kept, DEF
      after global placement                                                          ``ff26362c…5c4c``
===== ======================================== ========== ========= ======== ======== =================

The worst hop is the largest distance between two neighbouring stages of
one synchronizer, and the settling is the worst ``clk_core`` stage-to-stage
setup slack at the slow corner, both from ``make rel15-sync-chains``. Setup
and hold are the ECO stage's own report with the flow's extraction. In L1
the placer spread some chains over 161 um, because a synchronizer flop has
no timing pull towards its neighbour. ``flow/place_syncs.tcl`` moves every
later stage beside the first stage of its chain after global placement,
legalizes it and fixes it in place, which in L2 lifted the worst settling
by 0.157 ns. L2's ECO stage left setup +0.289 ns, +2.198 ns and +2.543 ns
and hold +0.244 ns, +0.155 ns and +0.092 ns at the slow, typical and fast
corners, with no DRC violation.

``make rel15-sync-chains`` on L2 (27 chains, 48 stage-to-stage paths),
the ``clk_core`` chains and the worst of the others:

==================================== ====== ========= ========= ==========
Synchronizer                         Hop    Distance  Wire      Settling
                                            (um)      (um)      (ns)
==================================== ====== ========= ========= ==========
``u_ingress.u_fifo.u_wr_gray_sync``  1->2   5.2-16.8  3.8-25.8  6.724-6.756
(5 bits)                             2->3   9.0-16.8  3.8-30.0  6.717-6.751
``u_ingress.u_link_reset_sync``      1->2   7.6       22.0      6.742
                                     2->3   3.8       17.7      6.747
``u_ingress.u_retx_ack_sync``        1->2   7.6       21.9      6.735
                                     2->3   3.8       18.2      6.744
``u_ingress.u_retx_valid_sync``      1->2   3.8       16.9      6.744
                                     2->3   7.6       22.5      6.738
``u_regs.u_request_sync``            1->2   7.6       13.0      6.723
                                     2->3   3.8       18.2      6.739
``u_rst_core_core_sync``             1->2   18.7      5.7       6.752
                                     2->3   18.7      5.7       6.753
``u_rst_in_core_sync``               1->2   3.8       17.7      6.748
                                     2->3   7.6       21.5      6.744
``u_rst_reg_core_sync``              1->2   3.8       16.9      6.749
                                     2->3   3.8       18.2      6.735
``clk_in`` chains (9)                both   3.8-16.8  3.8-28.7  8.941-8.985
``clk_nand`` (1), ``clk_reg`` (5)    1->2   3.8-7.6   16.9-21.1 14.206, 38.03-38.09
==================================== ====== ========= ========= ==========

``make rel15-sync-chains-bad`` moves the third stage of
``u_ingress.u_retx_valid_sync`` to (100, 100) um, and the check fails on
it, 538.4 um from its second stage. ``make rel15-mtbf`` and ``make
rel15-mtbf-cold`` take their settling from the same layout
(*Synchronizer MTBF runs*).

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

Trial run T1
------------

``make signoff-130 SIGNOFF_FLAGS=`` ran in a fresh clone of commit
``ed985e1``, the first with ``tb/release-1.5`` in the grade's configuration
and an empty ``tb/pending``, at four layout threads and eight sign-off
cores. It rebuilt L2 (DEF ``ff26362c30bda859…6c4c``), the ECO stage run
again on its input and on its own output gave the same DEF, the views
equalled those kept in ``views/release-1.5/``, and ``rel15-lef-check``
found the abstract equal to release 1.4's in every pin, layer and shape
(3,427 antenna statements differ). Every own check passed
(``checks.status`` 0). Sign-off took 2,258 s, 1,770 s of it in DRC with
the kit's extra rules::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  crossings    9 of 9 items passed, 76 s
    PASS  slack        36 of 36 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  bench        19 of 19 items passed, 277 s
    PASS  clocks       19 of 19 items passed, 380 s
    PASS  coverage     3 of 3 items passed, 538 s
    PASS  power        6 of 6 items passed, 562 s
    PASS  gatesim      24 of 24 items passed, 603 s
    PASS  lvs          12 of 12 items passed, 665 s
    PASS  ir           2 of 2 items passed, 690 s
    PASS  rtl          7 of 7 items passed, 695 s
    PASS  mutants      2 of 2 items passed, 894 s
    PASS  drc          3 of 3 items passed, 1770 s
    PASS  faults       10 of 10 items passed, 482 s
    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 912, recorded as 902 (within 0.02)
    SIGNOFF FAIL afyon_rbc_130 (not signed off): 31 passed; failed: record; not applicable: frozen, levels

The lock check compares only the files already locked (the limits and
the benches ``tb/complete`` and ``tb/release-1.3``), so ``tb/release-1.5``
was not part of it. Every bench item passed on the RTL and on both
netlists. The one failure is the record of the grade's figures in
``runs/signoff.csv``, which still held G1's. The new layout has 912
endpoints under exceptions, ten more than the recorded 902.
``make signoff-130-record`` wrote the layout's figures (commit
``32763a2``). Run T2, the same command at that commit, was stopped in its
sign-off, when the crossing entries changed, and run T3 took its place.

Coverage and mutants, beside release 1.4's run S1 on the same bench
design at 115 MHz:

=============================== =================== ===================
Figure                          1.4, run S1         1.5, run T1
=============================== =================== ===================
lines                           100%                100%
branches                        99.6%               99.6%
mutants, all                    96.7%               90.0% (27 of 30)
mutants, control                70%                 70% (14 of 20)
=============================== =================== ===================

The two runs mutate different RTL, so their mutant sets differ. The three survivors of the whole set in T1 are two clock gate
enables of the journal's staging entries (``stage_tail == g`` stuck at 1
on entry 1, and ``!rewind && stage`` stuck at 1 on entry 0) and the middle
stage of ``u_rst_core_in_sync`` stuck at 1, which lets the link side leave
a core reset on the first ``clk_in`` edge instead of the third. Six control
mutants survive, as in every earlier release. The ten faults of the
configuration, release 1.4's nine on the 1.5 RTL and the grade's added
fault, were all caught.

Trial run T3
------------

The same command ran in a fresh clone of commit ``c11098b``, in which the
record holds the new layout's figures and the grade's crossing entries ask
for three stages (row R72). It rebuilt the same DEF
(``ff26362c30bda859…6c4c``), repeated it in the ECO stage, found the
abstract equal to release 1.4's and passed every own check. Sign-off took
2,053 s, 1,579 s of it in DRC with the kit's extra rules, and every check
passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  crossings    11 of 11 items passed, 70 s
    PASS  slack        36 of 36 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  bench        19 of 19 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 332 s
    PASS  gatesim      24 of 24 items passed, 576 s
    PASS  power        6 of 6 items passed, 576 s
    PASS  ir           2 of 2 items passed, 690 s
    PASS  rtl          7 of 7 items passed, 697 s
    PASS  mutants      2 of 2 items passed, 832 s
    PASS  drc          3 of 3 items passed, 1579 s
    PASS  faults       10 of 10 items passed, 469 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS afyon_rbc_130: 32 passed; not applicable: frozen, levels

Its figures equal T1's (setup +0.309 ns, hold +0.093 ns, 49.66 mW, IR drop
0.092%, coverage 100% and 99.6%, mutants 90% and 70% with the same nine
survivors). T3 ran without the release bars and with a bench that is not
locked, so it is a trial and not the grade's release run. Its lock check
covers only the locked files.

The mutant survivors have better tests outside the bench: the middle stage
of ``u_rst_core_in_sync`` is caught by ``make rtl-proof-1v5-bad-reset``
(NOT-EQUIVALENT at ``in_ready``, 43 s), entry 1's staging gate by the
round ``stage_queue``, and the retransmission gaps of rows R69 and R70 by
the round ``retx_replace`` (*Release 1.4 rounds*). Entry 0's staging gate
has no effect at the ports, since at most three extents are ever staged
(row R45).

Before and after
----------------

Run R1 is release 1.4's release run (*Release 1.4 runs*), F1 the grade's
first release run on release 1.4's RTL, and T1 the trial run of the 1.5
RTL. Power is on the ``workload`` test at the typical corner.

=================================== ======================= ======================= =======================
Figure                              R1 (1.4, 115 MHz)       F1 (1.4 RTL, 130 MHz)   T1 (1.5 RTL, 130 MHz)
=================================== ======================= ======================= =======================
power (goal 48.0 / 55.0 mW)         47.00 mW                49.70 mW                49.66 mW
clock, sequential                   9.29, 25.63 mW          10.25, 27.83 mW         10.17, 27.87 mW
combinational, macro                4.19, 7.90 mW           4.29, 7.34 mW           4.28, 7.34 mW
setup WNS, TNS (func, slow)         +1.130 ns, 0            +0.279 ns, 0            +0.309 ns, 0
hold, fast / typical / slow         +0.076 / +0.154 /       +0.085 / +0.164 /       +0.093 / +0.159 /
                                    +0.252 ns               +0.269 ns               +0.251 ns
cell area                           894,389 um2             903,000 um2             901,691 um2
synthesized cells                   31,355                  31,386                  31,355
hold-fix share                      4.6%                    4.2%                    4.4%
insertion, skew (``clk_core``,      2.175, 0.338 ns         1.886, 0.232 ns         2.136, 0.221 ns
slow, own clock check)
channel difference (slow)           68 ps                   36 ps                   44 ps
IR drop                             0.123% (1.47 mV)        0.214% (2.57 mV)        0.092% (1.10 mV)
DRC, LVS                            clean, clean            clean, clean            clean, clean
coverage, lines and branches        100%, 99.6%             not measured            100%, 99.6%
mutants, all and control            96.7%, 70%              not measured            90.0%, 70%
scan chains                         1,092 and 7 x 1,091     1,092 and 7 x 1,091     6 x 1,094 and 2 x 1,093
throughput (read, write, NAND per   2000, 2000, 2000;       the same                the same
1000 beats; link; NAND latency)     1000; 9
=================================== ======================= ======================= =======================

Worst paths
-----------

From ``scripts/worst_paths.py --every-corner`` on T1's sign-off output, the
worst path of each mode, check and corner:

====== ===== ======= ============ ====================================== ===================================== ==========
Mode   Check Corner  Group        Startpoint                             Endpoint                              Slack (ns)
====== ===== ======= ============ ====================================== ===================================== ==========
func   setup slow    clk_core     ``u_journal.u_bank0.u_macro``          ``u_journal.capture0[1]``             +0.309
func   setup typical clk_nand     ``scan_lockup_2``                      ``u_nand0.queue[1][2]``               +2.261
func   setup fast    clk_nand     ``scan_lockup_2``                      ``u_nand0.queue[1][2]``               +2.598
func   hold  slow    clk_core     ``u_nand2.write_data[12]``             ``u_nand2.u_buffer.u_macro``          +0.251
func   hold  typical clk_core     ``u_nand2.write_data[0]``              ``u_nand2.u_buffer.u_macro``          +0.159
func   hold  fast    clk_core     ``u_journal.memory_write``             ``u_journal.u_bank0.u_macro``         +0.093
shift  setup slow    scan_clk     ``u_nand3.queue[0][31]``               ``nand3_wr_data[31]``                 +15.529
shift  setup typical scan_clk     ``u_nand3.queue[0][31]``               ``nand3_wr_data[31]``                 +16.762
shift  setup fast    scan_clk     ``u_nand3.queue[0][31]``               ``nand3_wr_data[31]``                 +17.437
shift  hold  slow    scan_clk     ``u_nand2.write_data[12]``             ``u_nand2.u_buffer.u_macro``          +0.251
shift  hold  typical scan_clk     ``u_nand2.write_data[0]``              ``u_nand2.u_buffer.u_macro``          +0.159
shift  hold  fast    scan_clk     ``u_journal.memory_write``             ``u_journal.u_bank0.u_macro``         +0.093
====== ===== ======= ============ ====================================== ===================================== ==========

The journal SRAM read into its capture registers stays the worst setup
class (128 endpoints, +0.309 ns), as in F1. The asynchronous group, the
recovery checks of the reset synchronizers' outputs, keeps 1.422 ns at
worst (``u_rst_core_core_sync.stage3`` to ``u_ingress.core_running``). The
own gate timing check passed at all three corners, with the flow's
extraction.

Rebuild of releases 1.0 to 1.4 (B2 to B6)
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
sign-off run F3, gave them in 1,083 s. Run B6, in a fresh clone of
``538603d``, after the scan stitch, reset placement, floorplan check and
synchronizer placement had learnt three-stage synchronizers, gave the same
five lines in 508 s, beside trial run T1. Those scripts leave the
two-stage releases exactly as they were.

Density (D1, D2)
----------------

The sign-off command does not check density at block level, so ``make
rel15-density`` ran the kit's density deck alone on the grade's GDS, with
no fill. D1 measured the earlier layout (DEF ``7c5e6bf8…0627``) at commit
``788c30b`` in 942 s on about one core, and D2 the layout of the 1.5 RTL
(DEF ``ff26362c…5c4c``, T1's GDS) at commit ``e1332d9``. The global
figures:

========== ======= ======= =========== ======
Layer      D1      D2      Limit       Met
========== ======= ======= =========== ======
Activ      31.77%  31.75%  35% to 55%  no
GatPoly    22.15%  22.15%  15% or more yes
Metal1     26.41%  26.44%  35% to 60%  no
Metal2     16.27%  16.26%  35% to 60%  no
Metal3     20.15%  19.91%  35% to 60%  no
Metal4     16.67%  16.66%  35% to 60%  no
Metal5     7.81%   7.79%   35% to 60%  no
TopMetal1  5.67%   5.67%   25% to 70%  no
TopMetal2  0.00%   0.00%   25% to 70%  no
========== ======= ======= =========== ======

In D1 the 800 um windows under 25% were 3 on Metal1, 15 on Metal2, 9 on
Metal3 and 15 each on Metal4 and Metal5. The window counts of D2 were not
read. No layer is over its maximum in either run. The block carries filler
cells but no metal or active fill, and TopMetal2 belongs to the SoC, so
these are the figures that the SoC's fill must raise inside the block's
outline (*Afyon-RBC integration notes*, Release 1.5). Release 1.4's GDS was
not measured.

Not checked
-----------

No SRAM minimum cycle time or write-to-read separation is checked at
7.692 ns, because neither the SRAMs' Liberty views nor their datasheets
give one (row R54). Metastability is now judged by an MTBF figure against
the specification's target, from the resolution time constant and window
of ``sg13g2_sdfrbpq_1`` characterized at five MOS corners (*Synchronizer
MTBF runs*), and the settling slack stays the layout's check. The
characterization covers one flop type with one load, so a synchronizer on
another cell would need its own run. F1 ran with the release
bars, which leave out the kit's extra DRC rules, and F2, F3 and T1 ran
them. No sign-off run checks density, and D1 and D2 measured it without
fill: it fails on every layer but GatPoly, as a block without fill is
expected to. The trial runs T1 and T3 are not release runs: the grade's
bench is not locked, so their lock check covers only the files already
locked. Three mutants of the whole set survive the bench in T1 and T3,
and the tests that catch them lie outside the sign-off configuration
(section Trial run T3).
