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

Release 1.5 staging survivors
-----------------------------

Sign-off run T1 of release 1.5 (*Release 1.5 runs*, section Trial run T1)
left two mutants uncaught, both in the clock gate enables of the journal's
staging entries, ``rtl/release-1.5/rbc_journal.v`` line 252. Each is kept
as a fault patch on one entry of the generate loop.

========================================= ============================= ===============================================
Patch (``tests/cases/faults``)            Mutant                        Effect
========================================= ============================= ===============================================
``rel15_stage_entry1_tail_ignored``       ``stage_tail == g`` held at   entry 1 loads on every staged extent, so a
                                          1 in ``g_entry[1].u_gate``    later extent overwrites it while it waits
``rel15_stage_entry0_loads_unstaged``     ``!rewind && stage`` held at  entry 0 loads the scheduler's staging outputs
                                          1 in ``g_entry[0].u_gate``    whenever the tail stands on it
========================================= ============================= ===============================================

``make rel15-bench-faults`` with these two patches (``REL15_JOBS=3``,
build folder ``build/rounds15/bench``) confirmed that ``tb/release-1.5``
misses both. The locked bench catches entry 1's mutant at 8.695 ns, in two
of its twelve runs::

    rel15_stage_entry1_tail_ignored      tb/release-1.5 MISSED
    rel15_stage_entry1_tail_ignored      tb/complete  caught by 2 runs of 12: ecc  8.695  4 s
      [863227000] BENCH FAIL nand0 beat 3146 (address 000c4a): ffffffbf, expected ffffffbe
    rel15_stage_entry0_loads_unstaged    tb/release-1.5 MISSED
    rel15_stage_entry0_loads_unstaged    tb/complete  MISSED

The ``stage_queue`` round
~~~~~~~~~~~~~~~~~~~~~~~~~

The staging queue fills when the journal cannot stage, and the write path
stops taking beats once two extents wait. The round fills the journal with
page reports held, as ``map_checkpoint`` does without a map: 300 commits
of four-word segments with ``CKPT_INTERVAL`` 1023 and ``EXTENT_TARGET`` 1,
then 227 more segments, of which 211 fill the 511 records after the
checkpoint and the rest wait or stay on the link. The round fails unless
the link stalls. It reads the last record before the checkpoint's index
and ``CKPT_SEQ``, lets the reports through up to the 511th commit, which
becomes the checkpoint, and checks ``CKPT_SEQ`` and ``CKPT_BEAT``. The
first four records staged after it (the waiting extents and the next) are
then read through ``JOURNAL_INDEX`` before their commits, with the valid bit
and checkpoint flag at 0, and ``check_state`` compares the registers and the
last 24 records once everything has committed. The reference model checks
every word and page at the NAND ports throughout.

With no rewind and no mapped index since the core reset, the staging entry
of record i is i modulo 4, so the first waiting extent takes entry c modulo 4
for checkpoint record c. The round runs four times, at checkpoint records 0,
17, 34 and 51, so that the queue starts once at each entry. The queue depth
itself is not visible at the ports. ``WRITE_BEAT`` gives the next beat that
the write path takes, so the 6 or 7 beats logged behind the full journal
include the beat held in its first stage.

``make rounds ROUNDS_DIR=build/rounds15/r14`` and ``make rel15-rounds
REL15_BENCH_DIR=build/rounds15/r15`` passed all twelve runs each, with
``stage_queue`` added to ``ROUNDS_TESTS``. The target times were 58 s and
60 s with their builds.

========================= ================= ================== ================= ==================
``stage_queue``           8.695 ns          cycles, time       7.692 ns          cycles, time
========================= ================= ================== ================= ==================
``rtl/release-1.4``       BENCH PASS        85,852, 3.4 s      BENCH PASS        90,261, 3.3 s
``rtl/release-1.5``       BENCH PASS        87,269, 3.5 s      BENCH PASS        90,318, 3.5 s
========================= ================= ================== ================= ==================

The lines of the first two fills, from release 1.5 at 7.692 ns::

    [171564000] journal full at record 0 (staging entry 0 first): 6 beats taken behind it,
      records 0 to 3 read back staged, CKPT_SEQ 100001ff
    [346004000] journal full at record 17 (staging entry 1 first): 6 beats taken behind it,
      records 17 to 20 read back staged, CKPT_SEQ 10000410

Fault runs
~~~~~~~~~~

``make -f tests/rounds/rounds.mk rounds-faults ROUNDS_JSON=design_130.json``
with both patches (build folder ``build/rounds15/f15``) ran ``stage_queue``
at 8.695 ns on copies of the 1.5 RTL. The target failed, as it must, on
entry 0's patch. The same binaries were run by hand at 7.692 ns.

====================================== ======== ============================================================
Patch                                  Period   First failure of ``stage_queue``
====================================== ======== ============================================================
``rel15_stage_entry1_tail_ignored``    8.695    ``[9836000] BENCH FAIL nand0 beat 74 (address 00004a):
                                                10000026, expected 10000025``
``rel15_stage_entry1_tail_ignored``    7.692    ``[259152000] BENCH FAIL nand0 beat 2089 (address 000829):
                                                10000412, expected 10000411``
``rel15_stage_entry0_loads_unstaged``  8.695    none, ``BENCH PASS``
``rel15_stage_entry0_loads_unstaged``  7.692    none, ``BENCH PASS``
====================================== ======== ============================================================

At 7.692 ns the failure comes at the fill that starts the queue at entry 1
(checkpoint record 17). Its first waiting extent, sequence 10000411, is sent
as the next one, 10000412, which overwrote entry 1 when it went to entry 2. At
8.695 ns it comes earlier, in the 300 commits before the first fill, where a
commit read holds staging while two extents close with the head on entry 1.
On the 1.5 copy the patch also fails ``map_checkpoint`` at 8.695 ns and
``map_sizes`` at both periods, and passes the other rounds.

Entry 1's patch is added to ``ROUNDS_FAULTS``. ``make rounds-faults
ROUNDS_DIR=build/rounds15/f14`` then ran all nine patches on copies of the
1.4 RTL, whose journal is release 1.5's, and each made its round fail
(6 min 24 s). The new line::

    rel15_stage_entry1_tail_ignored        stage_queue          caught: [8706000] BENCH FAIL nand0
      beat 58 (address 00003a): 1000001e, expected 1000001d

Scratch copies with ``stage_tail == g`` held at 1 on entries 0, 2 and 3
(built in ``build/rounds15/scratch``, not kept) also failed
``stage_queue`` at both periods. At 7.692 ns entries 0 and 2 failed at the
fill that starts the queue at that entry (``10000201, expected 10000200``
and ``10000623, expected 10000622``), and entry 3 in the first commits.

Entry 0's mutant
~~~~~~~~~~~~~~~~

No round can catch ``rel15_stage_entry0_loads_unstaged``, and it is left out
of ``ROUNDS_FAULTS``. The extra loads of entry 0 come with ``stage`` low
(or in a rewind cycle), when the tail, ``stage_head + stage_count[1:0]``,
stands on entry 0. A staging entry is read only through ``stage_next``, from
the head, at ``start_stage``. Entry 0 therefore holds a waiting extent while
the tail stands on it only with ``stage_count`` at 4 and the head at entry
0. The write path's ``load`` is blocked by ``extents_full``, the journal's
``stage_full`` (``stage_count`` of 2 or more), and at most one more close
follows, so ``stage_count`` stops at 3 (the bound of row R45 of *Afyon-RBC
design review*). A rewind cycle sets ``stage_count`` to 0 at the same edge,
which drops whatever entry 0 loads. The mutant therefore changes no port.

A scratch copy of the bench (``build/rounds15/probe``, not kept) counted
the cycles at each ``stage_count`` through the hierarchy. A sweep of 189
settings at each period, with DRAM write ready 100, 70 or 40 percent of
cycles, ``EXTENT_IDLE`` from 1 to 64, segment lengths from 4 to 30 words and
``CKPT_INTERVAL`` 1023, so that the journal fills every 511 records, made
about 133,600 commits per period:

=========== ========================= ============================ ===============
Period      Cycles at count 3         of them with head at entry 0 Cycles at count 4
=========== ========================= ============================ ===============
7.692 ns    21,798                    7,073                        0
8.695 ns    19,815                    5,243                        0
=========== ========================= ============================ ===============

On a draft of ``stage_queue`` that read back fewer records, the count
reached 3 in one fill only (8.695 ns, queue starting at entry 1) and never
at 7.692 ns, where every fill held two extents.

Not run
~~~~~~~

* The sign-off command was not run again. Its mutant run takes
  ``tb/release-1.5``, which is unchanged, so it still reports both
  survivors.
* ``stage_queue`` ran in Verilator on the RTL with seed 1 only, not in the
  simulator of ``make bench-sim``, on the netlists or with other seeds.
* ``rel15-bench-faults`` was run on the two new patches only.
* The probe counts support the bound but do not prove it for every input.

Release 1.5 retransmission requests
-----------------------------------

The ingress keeps one retransmission request. A request made while an
older one waits for the toggle handshake replaces its number, and a header
accepted while a request is outstanding moves the request to the next
number, which must then replace the number that the link holds on
``in_retx_seq`` (*Afyon-RBC interface*, sections Ports and Segment format).
Rows R69 and R70 of *Afyon-RBC design review* found that no run of
``tb/release-1.5`` makes a request while another waits for the handshake,
and that the bench's model accepts any number that the link takes between
the oldest and the newest request, so a stale number on ``in_retx_seq`` costs only duplicates
that the block drops. The two faults of the review are kept as patches.

========================================= ================================== ==============================================
Patch (``tests/cases/faults``)            Change in ``rbc_ingress.v``        Effect
========================================= ================================== ==============================================
``rel15_retx_newer_request_dropped``      ``retx_pending_seq`` loads only    a request that comes while another waits for
                                          with no request pending            the handshake is lost, a rewind included
``rel15_retx_held_request_kept``          ``in_retx_seq`` loads only with    the link keeps the number that it holds when
                                          ``in_retx_valid`` low              a newer request replaces it
========================================= ================================== ==============================================

The 1.4 ingress differs from 1.5's only in its synchronizer stages, so
both patches apply to a flat copy of either RTL (with a line offset on
1.4's).

The ``retx_replace`` round
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sub-round starts from an empty ring with ``CKPT_INTERVAL`` 64 and
``EXTENT_TARGET`` 1, commits three four-word segments after the checkpoint
and holds the page reports, as ``tail_gate`` does. The link holds every
request. It then sends a segment whose header carries its number + 7,
followed at once by twelve segments from the expected number on. The error
asks for the expected number, and each header accepted after it asks for
the next one, often while the toggle of the request before it is in flight.
``dram_fault`` is raised 0 to 20 core cycles after the ingress flags the
error, one sub-round for each offset, and one more sub-round raises it with
the link idle. The sequence error reaches no port until ``SEQ_ERRORS`` is
read through the register port, so the round times the fault from the
ingress's ``seq_error`` flag, read through the hierarchy. The state of the
handshake in the rewind cycle is read the same way for the record. The
stimulus and the three checks below use the ports only.

Three checks are made against the reference model:

* Once the recovery has finished and the link has been idle for 200 core
  cycles, ``in_retx_valid`` is high with ``CKPT_SEQ`` + 1, and the model's
  newest request is the same number (R69).
* The link then resends six segments from ``CKPT_SEQ`` + 1 before it takes
  the request. After 200 idle core cycles it must hold the model's newest
  request, ``CKPT_SEQ`` + 7 (R70).
* Every number that the link takes in the round, when ``in_retx_valid``
  and ``in_retx_ready`` are both high, must be the model's newest request.
  Every take in the round comes after such an idle wait, so no crossing
  delay is allowed for.

``check_state`` compares the registers after each sub-round. The round
fails if no rewind met a request waiting for the handshake. The rewind came
3 to 24 core cycles after the error's request. At offsets below 13 it came
two cycles after ``dram_fault`` in every run, and at higher offsets up to
three cycles later than that.

``make rounds ROUNDS_DIR=build/rounds16/r14`` and ``make rel15-rounds
REL15_BENCH_DIR=build/rounds16/r15`` passed all fourteen runs each, with
``retx_replace`` added to ``ROUNDS_TESTS``. The targets took 1 min 11 s
and 1 min 12 s with their builds.

========================= ================= ================== ================= ==================
``retx_replace``          8.695 ns          cycles, time       7.692 ns          cycles, time
========================= ================= ================== ================= ==================
``rtl/release-1.4``       BENCH PASS        61,588, 2.4 s      BENCH PASS        67,198, 2.6 s
``rtl/release-1.5``       BENCH PASS        62,236, 2.5 s      BENCH PASS        67,250, 2.5 s
========================= ================= ================== ================= ==================

State of the handshake at the rewinds of the 21 sub-rounds after an error,
from the same runs (a rewind can count in more than one column):

=================== ======== =============== ================ ======================
RTL                 Period   Request waiting Toggle in flight Link holding a request
=================== ======== =============== ================ ======================
``release-1.4``     8.695    10              16               17
``release-1.4``     7.692    11              17               17
``release-1.5``     8.695    15              18               16
``release-1.5``     7.692    12              19               15
=================== ======== =============== ================ ======================

Lines from release 1.5 at 8.695 ns::

    [24444000] dram fault with the link idle after segment 10000003 (pending 0, toggle in flight 0,
      link holding 0): CKPT_SEQ + 1 = 10000001 held, 10000007 taken after the resend
    [122764000] dram fault  3 cycles after the sequence error at 10000020, rewind  6 cycles after
      its request (pending 1, toggle in flight 1, link holding 0): CKPT_SEQ + 1 = 1000001d held,
      10000023 taken after the resend
    [541204000] rewinds after a sequence error with a request pending 15, with a toggle in flight
      18, with the link holding one 16, of 21

Fault runs
~~~~~~~~~~

``make rounds-faults ROUNDS_DIR=build/rounds16/f14all`` ran all eleven
patches on copies of the 1.4 RTL, and each made its round fail (8 min
24 s). ``make -f tests/rounds/rounds.mk rounds-faults
ROUNDS_JSON=design_130.json`` with the two new patches (build folder
``build/rounds16/f15``) ran them on copies of the 1.5 RTL. The same
binaries were run by hand at 7.692 ns. Every run failed:

==================================== ====== ======== ===================================================
Patch                                Copy   Period   First failure of ``retx_replace``
==================================== ====== ======== ===================================================
``rel15_retx_newer_request_dropped`` 1.4    8.695    ``[60108000] in_retx_seq 10000014 after six segments
                                                     resent from 1000000f, expected 10000015``, offset 1
``rel15_retx_newer_request_dropped`` 1.4    7.692    ``[102705000] in_retx_seq 10000021 after the dram
                                                     fault 3 cycles after the sequence error ... (pending
                                                     1, ...), expected CKPT_SEQ + 1 = 1000001d``
``rel15_retx_newer_request_dropped`` 1.5    8.695    ``[11097000] in_retx_seq 10000006 after six segments
                                                     resent from 10000001, expected 10000007``, link idle
``rel15_retx_newer_request_dropped`` 1.5    7.692    ``[81105000] in_retx_seq 1000001b after six segments
                                                     resent from 10000016, expected 1000001c``, offset 2
``rel15_retx_held_request_kept``     1.4    8.695    ``[11123000] in_retx_seq 10000001 after six segments
                                                     resent from 10000001, expected 10000007``, link idle
``rel15_retx_held_request_kept``     1.4    7.692    ``[10585000]``, the same line
``rel15_retx_held_request_kept``     1.5    8.695    ``[11097000]``, the same line
``rel15_retx_held_request_kept``     1.5    7.692    ``[10570000]``, the same line
==================================== ====== ======== ===================================================

The resend check catches the dropped newer request as well, because the
headers of the resend make requests faster than the toggle returns, and the
last one is lost when it comes while the one before it waits. Both patches
are added to ``ROUNDS_FAULTS``.

Three scratch copies of the bench (``build/rounds16/scratch`` and
``build/rounds16/scratch2``, not kept) showed each of the other checks fail
once on the 1.5 RTL:

* With the resend left out, the rewind check alone fails on the dropped
  newer request at the first rewind that meets a waiting request::

      [46751000] BENCH FAIL in_retx_valid 1, in_retx_seq 10000039 after the dram fault  3 cycles
        after the sequence error at 10000038, rewind  6 cycles after its request (pending 1,
        toggle in flight 1, link holding 0), expected CKPT_SEQ + 1 = 10000035

  At 7.692 ns it failed at offset 4 (``in_retx_seq 10000049``, expected
  ``10000045``).
* With both held-number checks removed, the check at the take fails on the
  held request kept, ``[11112000] BENCH FAIL the link took a request for
  10000001, the newest request is 10000007`` (8.695 ns, and at 10582000 at
  7.692 ns).
* With no good segments after the error, so that the error makes the only
  request, no rewind meets a waiting request on the unchanged RTL, and the
  round fails with ``no rewind met a request waiting for the toggle
  handshake`` (0 of 21 at both periods).

Not run
~~~~~~~

* The link holds every request until the recovery is over. A link that
  takes the error's request before the rewind is placed only by the review's
  ingress test.
* No rewind is placed before the ingress flags the error, so a bad header
  still in the link FIFO at the rewind is not covered.
* ``retx_replace`` ran in Verilator on the RTL with seed 1 only, not in the
  simulator of ``make bench-sim``, on the netlists or with other seeds.
* ``tb/release-1.5`` and the locked bench were not run on the two patches.
  They are not in the fault list of ``rel15-bench-faults``, and the
  sign-off command was not run again.
