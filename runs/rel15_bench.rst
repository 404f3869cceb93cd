Release 1.5 testbench runs
==========================

Release 1.5 gives every synchronizer into ``clk_core`` and ``clk_in`` a
third stage (*Afyon-RBC plan*, section Synchronizer MTBF), mends seven
faults of the 1.4 RTL, and runs its core at 7.692 ns. Its bench,
``tb/release-1.5``, is the locked bench ``tb/complete`` changed only where
release 1.5 differs. The journal SRAM model is unchanged, and the
reference model ``rbc_model.sv`` changes only for the mends of the ingress.
``design_130.json`` names ``rtl/release-1.5`` and ``tb/release-1.5``, and
``tb/complete`` stays as locked for releases 1.3 and 1.4. The runs below
were made with ``tests/rel15/bench.mk``, seed 1, on the RTL, on the files
of commit ``39b0594`` (the mends) and before them of commit ``538603d``.

Changes against the locked bench
--------------------------------

``diff -r tb/complete tb/release-1.5`` shows three groups of lines, all in
``afyon_rbc_tb.sv``:

========================= ====================================================================
Lines                     Change and reason
========================= ====================================================================
core reset check          the block must leave a core reset by the core edge after
(about line 616)          ``release_cycle + 7``, one later than before, because the core's
                          reset synchronizer has a third stage
``flash_fault``, second   the six ``JOURNAL_FIRST`` reads run beside the replay instead of
fault (task               before the fault, and the second fault is raised once the replay
``replay_fault_on`` and   has committed one extent again, as the model sees it on
lines 1418 to 1441)       ``clk_nand``. The premise check stays: with the page reports held,
                          just before the fault, it fails the run when the replay has taken a
                          checkpoint or committed fewer records than at its start. The run
                          prints a ``CASE`` line at the fault. In the locked bench the reads
                          took a fixed time at the 40 ns port, in which a 130 MHz replay can
                          reach its next checkpoint first
journal read probe        the journal read is started in the cycle of edge ``c1 + 4`` and the
(about line 2806)         sweep of rewinds around it one cycle later, because the register
                          request synchronizer has a third stage
held-fetch setup          the second held extent has 8 words instead of 4, and the refused
(``held_fetch_setup``)    request is found by its held offer, because the record after an
                          extent of fewer than four beats is now fetched while the extent
                          before it is read, which fetched the held record early
full-journal round        300 quiet core cycles before ``COUNTS`` is read after 300 commits,
                          because 2-beat extents now read faster than their commits retire
                          (``COUNTS`` read ``01280005`` at once and ``012c0000`` 520 ns later)
DRAM model                an offer not taken must stay on the port unchanged, except at a
                          device interrupt or a reset
five rounds, one for      ``dram_alternate`` in ``write_capacity``, ``resent_header`` in
each mend that a bench    ``reset_in``, ``fault_before_header`` at the start of
can place                 ``dram_fault``, ``cut_replay`` in ``flash_fault``, and a 2-beat
                          extent with limits of 2000 and 1000 cycles in ``read_capacity``;
                          the sign-off command takes at most twelve runs, so the rounds run
                          inside the twelve tests
reference model           a header with the expected number ends a drop, and a DRAM fault
                          before the first header requests nothing
========================= ====================================================================

The five rounds fail on the RTL before the mends (commit ``428b040``) at
both core periods and pass on the mended RTL:

==================== ============================================================================
Round (test)         First failure on the RTL before the mends, 7.692 ns
==================== ============================================================================
dram_alternate       [42930000] dram write offer of beat 0005f4 withdrawn at core edge 5582,
(write_capacity)     untaken since edge 5581
resent_header        [78044000] SEQ_ERRORS after segment 1000010a was resent with length field
(reset_in)           0 reads 00000001, expected 00000002
fault_before_header  [2722000] retransmission request from 00000001 after a dram fault before
(dram_fault)         the first header after power-up
cut_replay           [1022364000] OLDEST_SEQ after the replayed commit of segment 100002fd
(flash_fault)        reads 100002fe, expected 10000300
short extent         [126511000] 1000 read requests from request 145 after the release take
(read_capacity)      2003 core cycles, above 2000
==================== ============================================================================

Runs on the 1.5 RTL
-------------------

``make rel15-bench`` built the bench into ``build/rel15_bench/release`` and
ran every test at both core periods, and ``flash_fault`` also at 7.3 and
8.0 ns. All 26 runs ended ``BENCH PASS`` on the mended RTL. The ``CASE`` line of
``flash_fault`` is the fifth line of each log, and shows the second fault
raised after the replay committed one of its three extents again, with two
of the six journal reads done:

========== ================== ==============================================
Period     Fault at (ps)      Log line 5
========== ================== ==============================================
7.3 ns     145,987,000        CASE second flash fault in the replay before
                              its checkpoint: 1 of 3 extents committed
                              again, 2 of 6 journal reads done
7.692 ns   151,104,000        the same
8.0 ns     158,386,000        the same
8.695 ns   170,722,000        the same
========== ================== ==============================================

The trial release run T1 (*Release 1.5 runs*) ran the same twelve tests
through the sign-off command on the RTL and both netlists, with coverage
and mutants.

The locked bench at 7.692 ns
----------------------------

``make rel15-bench-complete`` runs the locked bench's ``flash_fault`` at
six core periods. With ``REL15_COMPLETE_RTL=rtl/release-1.4`` it repeats
the failure of release run F1, at the same time, and the run at 7.3 ns
passes, so the case is reached or missed by where the fixed-time reads end
against the replay's commits:

========== =============================================== ====================
Period     Locked bench, release 1.4 RTL                   Locked bench, 1.5 RTL
========== =============================================== ====================
7.3 ns     BENCH PASS                                      BENCH PASS
7.692 ns   BENCH FAIL at 158,810,000 ps, the replay took   BENCH PASS
           a checkpoint before the second fault
7.8 ns     BENCH PASS                                      BENCH PASS
8.0 ns     BENCH PASS                                      BENCH PASS
8.3 ns     BENCH PASS                                      BENCH PASS
8.695 ns   BENCH PASS                                      BENCH PASS
========== =============================================== ====================

On the 1.5 RTL the locked bench passes at every period. Its margin there
was not measured, and the grade does not rest on it.

Faults
------

``make rel15-bench-faults`` applies each fault patch to a copy of
``rtl/release-1.5`` and runs all twelve tests of ``tb/release-1.5`` at
7.692 ns and of ``tb/complete`` at 8.695 ns, where its ``flash_fault``
passes. They are release 1.4's nine project faults, which include release
1.3's staging fault and the four map-rule faults, and the grade's added
fault. Each of the nine was caught by both benches, and the added fault by
the grade's bench alone:

=================================== ============ ============================================
Fault                               Caught by    First failing run of ``tb/release-1.5``
                                    (runs of 12,
                                    1.5/locked)
=================================== ============ ============================================
``rel15_fetch_not_gated``           1 / 1        ``dram_fault``, read of a record with a
                                                 double error
``rel15_stale_fault_reaches_``      1 / 1        ``dram_fault``, ``MAP_STATE`` after a
``recovery``                                     rewind placed after the fetch start
``rel15_mapped_fetch_not_skipped``  4 / 4        ``flash_fault``, recovery met first by a
                                                 fetch in a replay
``rel15_gate_enable_missing``       4 / 4        ``ecc``, read of a word never written
``rel15_mapped_stage_not_skipped``  1 / 1        ``regs``, ``nand0`` beat 3411
``rel15_records_limit_no_map``      1 / 1        ``regs``, ``CKPT_SEQ`` after 507 commits
``rel15_map_full_not_flagged``      1 / 1        ``dram_fault``, ``IRQ_STATUS`` in recovery 2
``rel15_suspect_kept_on_clean_``    2 / 2        ``flash_fault``, ``MAP_STATE`` reads
``read``                                         80f40000
``rel15_map_write_cannot_free``     4 / 4        ``flash_fault``, ``JOURNAL_MAP_A`` cleared
                                                 with the ring empty
``rel15_second_replay_not_``        1 / missed   ``flash_fault``, stream not committed:
``rewound`` (added)                              written to beat 6468, committed to 4210
=================================== ============ ============================================

The added fault lets the journal take a flash replay only while no replay
is in progress, so a second flash fault during a replay leaves the commit
point where the first replay had brought it. ``make rel15-bench-bad``
applies it and requires ``make rel15-bench`` to fail. All four
``flash_fault`` runs failed, for example at 7.692 ns::

    flash_fault    7.692      1 s  [192539000] BENCH FAIL stream not committed: written to beat 6468, committed to 4210, 205 of 205 segments placed

The locked bench's ``flash_fault`` raises its second fault after a fixed
time and does not fail on it at 8.695 ns. The other eleven runs of both
benches pass with it.

Mutant survivors
----------------

Trial runs T1 and T3 (*Release 1.5 runs*) left three mutants of the whole
set uncaught by this bench. Each was written as a fault patch and run
through ``make rel15-bench-faults``, where ``tb/release-1.5`` misses all
three at 7.692 ns:

======================================== ======================= ===============================================
Patch                                    Locked bench, 8.695 ns  Test that catches it
======================================== ======================= ===============================================
``rel15_core_link_reset_stage_stuck``    not run                 ``make rtl-proof-1v5-bad-reset``
                                                                 (NOT-EQUIVALENT at ``in_ready``)
``rel15_stage_entry1_tail_ignored``      caught by 2 runs of 12  round ``stage_queue`` at both periods,
                                                                 both benches at 8.695 ns
``rel15_stage_entry0_loads_unstaged``    missed                  none; no effect at the ports, since at most
                                                                 three extents are staged (row R45)
======================================== ======================= ===============================================

The locked bench catches entry 1's patch in ``ecc`` and ``regs`` at
8.695 ns, and so does ``tb/release-1.5`` at 8.695 ns, run by hand on the
same build (``ecc`` fails at 863,227,000 ps on ``nand0`` beat 3146,
``regs`` at 459,524,000 ps on beat 1365). At the grade's 7.692 ns every
run of ``tb/release-1.5`` passes on it, so the catch depends on the
period. The locked bench was not run on it at 7.692 ns.

Rounds
------

``make rel15-rounds`` built the rounds of *Release 1.4 rounds* on
``rtl/release-1.5`` and ran each at 8.695 and 7.692 ns. All ten runs
ended ``BENCH PASS``:

====================== ============ ============
Round                  8.695 ns     7.692 ns
====================== ============ ============
``tail_gate``          BENCH PASS   BENCH PASS
``map_checkpoint``     BENCH PASS   BENCH PASS
``suspect_clean_read`` BENCH PASS   BENCH PASS
``map_state_suspect``  BENCH PASS   BENCH PASS
``map_sizes``          BENCH PASS   BENCH PASS
====================== ============ ============

Not checked
-----------

The bench ran with seed 1 alone. The locked bench's own margin at 7.692 ns
on the 1.5 RTL was not measured.
