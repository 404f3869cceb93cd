Release 1.4 rounds
==================

The rows R42 to R47 of *Afyon-RBC design review*, section Release 1.4 test
review, list cases of the release 1.4 journal and descriptor rules that no
run of the locked bench reaches. They are placed by a second testbench of
the same top, ``tests/rounds/afyon_rbc_rounds_tb.sv``, which starts from the
text of the locked bench ``tb/complete``, keeps its link, DRAM, flash and
register models and the helpers of its map rounds, and takes the reference
model and the journal SRAM model of ``tb/complete`` unchanged. The locked
bench itself is not touched. Each case is one run, chosen with
``+test=NAME``, and ``make rounds`` (``tests/rounds/rounds.mk``) builds the
bench in Verilator into ``build/rounds`` and runs every round on
``rtl/release-1.4`` at ``+period_ns=8.695`` and at ``+period_ns=7.692``.
The runs below were made with ``make -f tests/rounds/rounds.mk``. The top
Makefile includes the file, and ``make rounds`` from it, as CI runs it, gave
the same ten verdicts.

The reference model is used through a subclass in the bench file, whose
``MAP_STATE`` carries the last suspect index in bits 24:16 whether or not
bit 31 is set, with no mask. Every comparison of ``MAP_STATE`` in every round
therefore checks the last suspect index (R46).

Rounds
------

====================== ===== =====================================================================
Run                    Row   Case placed
====================== ===== =====================================================================
``tail_gate``          R42   Writes are held while a four-word segment follows a checkpoint, and
                             its last beat is let through the DRAM port at a chosen edge E.
                             ``dram_fault`` is stepped from 4 cycles before to 6 cycles after the
                             descriptor append (the cycle of edge E + 1), one round each. The
                             round at offset 0 puts the append in the rewind cycle. Each round
                             checks ``WRITE_BEAT`` and ``COUNTS`` after the recovery and the
                             whole register state once the resent segment has committed.
``map_checkpoint``     R43   The host maps the checkpoint's own record (n = 1), so all 511
                             indices after it are free. The journal fills with page reports
                             held, and the first and last records after the checkpoint are read
                             back. ``CKPT_SEQ`` and ``COUNTS`` are compared one commit short of
                             the checkpoint that the 511 - n rule takes at 510 indices, and at it.
``suspect_clean_read`` R44   A held fetch fails at two stuck cells, the record is read through
                             ``JOURNAL_INDEX`` in that recovery, and the cells are then let
                             go. The resent record is staged clean, read through the registers,
                             and fetched with a rewind one cycle after the fetch starts, then
                             again with the rewind in the fetch's first cycle. ``MAP_STATE`` must
                             name the suspect after each read. A single upset in bank 1 shows in
                             ``JOURNAL_ECC`` that each discarded fetch was decoded. The fetch
                             after the last recovery clears the suspect.
``map_state_suspect``  R46   The last suspect index after a clean fetch clears the suspect,
                             after the suspect moves from one record to another and is mapped
                             out, through ``rst_reg_n`` and ``rst_in_n``, through host map
                             writes, and back to 0 after ``rst_core_n``.
``map_sizes``          R47   The full-journal round with maps of one entry (made by two
                             failures), two entries (a host entry added) and three entries (a
                             second index made by failures).
====================== ===== =====================================================================

The rounds at offsets -4 and -3 of ``tail_gate`` take the last beat off the
port before it is accepted. From offset 2 on, the recovery may be decided a
cycle late while the journal stages the segment's record, so the round
allows up to two cycles of delay there. At both periods the delay came at
offset 4 only, one cycle.

Verdicts
--------

All ten runs pass on ``rtl/release-1.4``. No round failed on the unchanged
RTL, so there is no RTL finding. The times are Verilator's wall time of each
run in the last ``make rounds``, one core each. That target took 1 min 34 s
with its build (four threads, -O0).

====================== ================= ================== ================= ==================
Run                    8.695 ns          cycles, time       7.692 ns          cycles, time
====================== ================= ================== ================= ==================
``tail_gate``          BENCH PASS        27,117, 1.8 s      BENCH PASS        30,006, 1.9 s
``map_checkpoint``     BENCH PASS        18,074, 1.3 s      BENCH PASS        18,966, 1.4 s
``suspect_clean_read`` BENCH PASS        4,881, 0.3 s       BENCH PASS        5,378, 0.4 s
``map_state_suspect``  BENCH PASS        13,156, 0.9 s      BENCH PASS        14,863, 1.0 s
``map_sizes``          BENCH PASS        63,579, 4.6 s      BENCH PASS        68,248, 4.8 s
====================== ================= ================== ================= ==================

Lines from the logs at 8.695 ns::

    dram fault placed 0 core cycles from the descriptor append of segment 10000009 (last beat
      accepted at edge 10450, rewind in cycle 10451): segment resent and committed, COUNTS 00010000
    the checkpoint's own record 0 mapped by the host, map 0, checkpoint's record 0: n = 1,
      511 records staged after the checkpoint's record, 6 beats written behind them,
      checkpoint at record 510 (510 indices), CKPT_SEQ 100001fe
    records 2 and 41 mapped by failures, 222 by the host, map 2, 41, 222, checkpoint's record 44:
      n = 3, 508 records staged after the checkpoint's record, 7 beats written behind them,
      checkpoint at record 506 (508 indices), CKPT_SEQ 10000621

Fault patches
-------------

``make rounds-faults`` applies each patch to a copy of the 1.4 RTL in
``build/rounds/faults``, builds the bench on it and runs the targeted round
at 8.695 ns. The target fails when a round passes, when a patch does not
apply, when a build fails or when a run ends without a verdict. Six patches
are new. Every patch made its round fail, and the target took 10 min 43 s,
almost all of it in the eight builds. The first failure of each run, with
its simulation time:

======================================== ====================== ========== =======================================
Patch (``tests/cases/faults``)           Round                  Time (us)  First failure
======================================== ====================== ========== =======================================
``rel14_tail_gate_term``                 ``tail_gate``          95.9       ``COUNTS reads 00010001, expected
                                                                           00010000``, in the round at offset 0
``rel14_stage_index_checkpoint_term``    ``map_checkpoint``     70.2       the link sent every segment while
                                                                           the journal was full
``rel14_fetch_index_stage_term``         ``map_checkpoint``     98.3       ``nand0 beat 1024 (address 000400):
                                                                           10000001, expected 10000200``
``rel14_stale_fetch_reported_done``      ``suspect_clean_read`` 18.8       ``MAP_STATE`` after the clean fetch
                                                                           with a rewind one cycle after its
                                                                           start reads ``00030000``, expected
                                                                           ``80030000``
``rel14_suspect_kept_on_clean_read``     ``suspect_clean_read`` 32.0       ``MAP_STATE`` at the end reads
                                                                           ``80030000``, expected ``00030000``
``rel14_register_read_clears_suspect``   ``suspect_clean_read`` 13.9       ``MAP_STATE`` after the register read
                                                                           in the first recovery reads
                                                                           ``00030000``, expected ``80030000``
``rel14_map_state_index_masked``         ``map_state_suspect``  23.8       ``MAP_STATE reads 00000000, expected
                                                                           00040000``
``rel14_records_limit_full_map_only``    ``map_sizes``          143.4      ``CKPT_SEQ`` after the commit 510
                                                                           indices after the checkpoint's
                                                                           record (n = 1) reads ``10000005``,
                                                                           expected ``10000202``
======================================== ====================== ========== =======================================

The stage-index and fetch-index patches drop the terms that row R43 names.
The first lets the staging point pass the mapped checkpoint index with the
journal full, so records are staged over those after the checkpoint. The
second lets the fetch pointer pass it, so the extents after the checkpoint
are read again. The register-read patch passed the first version of
``suspect_clean_read``, whose register reads came after other fetches. The
suspect clear compares the index of the last fetch or commit read, which a
register read does not load, so the round gained a register read in the
first recovery, right after the failing fetch.

The locked bench was also run once on each new patch and on
``rel14_tail_gate_term``, all twelve runs at seed 1 through ``make bench``
with a configuration naming the patched copy (a scratch step in the build
folder, not kept). It misses every new patch. It catches the tail-gate
patch only because a random DRAM fault of ``flash_fault`` happened to meet
a segment end (``[939004000] BENCH FAIL COUNTS reads 00030003, expected
00030000``), which is the chance that row R42 describes.

============================================ =====================================
Patch                                        Locked bench, twelve runs
============================================ =====================================
``rel14_tail_gate_term``                     ``flash_fault`` fails, eleven pass
``rel14_stage_index_checkpoint_term``        all pass
``rel14_fetch_index_stage_term``             all pass
``rel14_stale_fetch_reported_done``          all pass
``rel14_register_read_clears_suspect``       all pass
``rel14_map_state_index_masked``             all pass
``rel14_records_limit_full_map_only``        all pass
============================================ =====================================

Not placed
----------

* Rows R45, R48 and R49 name cases that no test can reach, as the review
  states, and no round was written for them.
* The rounds run only in Verilator on the RTL, with seed 1. They were not
  run in the simulator of ``make bench-sim``, on the netlists or with other
  seeds.
* ``map_checkpoint`` fills the journal with the checkpoint's index mapped,
  but no flash fault replays from that state. ``map_sizes`` has no duplicate
  entry below n = 4.
* ``tail_gate`` steps the fault against one segment end with writes held by
  the bench. Other DRAM write ready patterns around a segment end are not
  placed.
* No one-line fault was found for R46 in the suspect index register itself.
  The patch used masks the index in the register read.
