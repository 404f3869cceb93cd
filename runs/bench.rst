Bench runs
==========

Sign-off run 1 caught 24 of 30 drawn mutants and 12 of 20 control mutants,
under the 85% and 70% bars. Each survivor was traced to the behaviour at the
ports that it breaks, and the testbench gained the check or stimulus that
shows it. Every added check is a rule of *Afyon-RBC interface* or of
*Protocol models*.

========================================== ============================================================
Survivor                                   Check added, run that now catches it
========================================== ============================================================
``clk_reg`` inverted at its clock mux      register port outputs change only at rising ``clk_reg``
                                           edges, every run
``checkpoint_beat[10]`` in the ring-empty  ``RING_LOG2`` written at each register comparison, taken
compare                                    only with the ring empty, ``write_capacity``
``IRQ_STATUS.SEQ`` cleared by any write    ones written to every other bit leave SEQ set, ``regs``
``hold_address[8]`` in the read decode     unlisted addresses one bit away from each register read 0
                                           and ignore writes, ``regs``
``OLDEST_SEQ`` not loaded at the first     ``OLDEST_SEQ`` read with 256 descriptors held and reads
append                                     held, ``ring``
``hold_realign`` toggling                  an extent must end at an aligned end after which no segment
                                           was written for ``EXTENT_IDLE`` cycles, ``read_capacity``
========================================== ============================================================

The changed timing of the new register accesses lost one mutant that run 1
had caught by chance, ``retire_start`` never updated. It matters only for an
extent of several segments across the end of the ring, and ``ring`` now ends
with such extents.

The scenario of finding P2 was added as a series in ``flash_fault`` and
``dram_fault``. Channel 3 reports the last page of a one-segment extent at a
fixed edge, and ``nand0_fault`` or ``dram_fault`` is seen from 4 core cycles
before to 10 after it. ``COMMITS`` shows afterwards whether the commit was
decided. The flash series passes at every offset. The DRAM series fails at
the one offset where the interrupt meets the commit decision, in Verilator
and in the simulator of ``make bench-sim`` alike::

    [355604000] dram fault 4 core cycles from the last page done, commit taken
    [356804000] BENCH FAIL COUNTS after a dram fault reads 00010000, expected 00000000

The commit writes its journal record after the rewind, and the extent that
the link then resends is written but never read, so the run hangs if it is
let go on. This is an RTL fault against *Afyon-RBC interface*, section
Commit, journal and checkpoints. It is listed as an open item, and the RTL
is not changed here.

The mutant and coverage checks need every run to pass, so they cannot run
on this bench until the RTL is mended. The figures below were taken on a
copy of the bench with only the DRAM series of ``dram_fault`` left out.

================================ ============== ===========================
Figure                           Sign-off run 1 Bench, DRAM series left out
================================ ============== ===========================
mutants caught, all              24 of 30       28 of 30
mutants caught, control          12 of 20       14 of 20
line coverage                    99.8%          99.8%
branch coverage                  99.3%          99.3%
RTL simulation, twelve runs      not recorded   1.8 s
================================ ============== ===========================

The control figure stands exactly at its bar. The eight survivors were read
in the RTL and have no effect at the ports under stimulus that keeps to the
interface:

* the journal's (64,57) decoder correction of one bit, and one check-bit
  mask of its encoder, act only on errors in journal words, which the bench
  cannot inject;
* ``read_last`` updated during a flush is always paired with a cleared valid;
* ``kill`` stuck at 0 stops nothing that the held ``nandk_fault`` does not
  stop already, because the flush rises before ``nandk_init_req``;
* ``read_pointer``, ``ready_seen`` and ``flash_init_req`` without reset take
  their reset-like values at the clock edges of the reset synchronizers,
  before any output reads them;
* ``flush`` falling at the start of the last init phase after a core reset
  leaves nothing that can reach a port, because reads and writes stay
  stopped and a controller that keeps to the interface reports no page then.

Gate-level simulation was not run. It repeats the bench runs, so
``dram_fault`` is expected to fail there too until the RTL is mended.

Error injection and remaining survivors
---------------------------------------

The ``ecc`` run now injects its DRAM errors by position instead of at
random. Every one of the 144 bits of a returned beat is flipped once, alone,
and every pair of neighbouring bits once, one beat each. Each single flip
must be corrected and counted once in ``ECC_CORRECTED``. Each neighbouring
pair must be counted twice, because the bit interleaving of *Afyon-RBC
interface*, section Beat encoding, makes it one error in each codeword. The
run then places three double errors in one codeword: two data bits in
codeword 0, a data bit and a check bit in codeword 1, and a check bit and the
parity bit in codeword 0. Each must be counted in ``ECC_DOUBLE`` and start
DRAM-fault recovery, no word of the beat may reach a NAND port, and the link
must be asked to resend from ``CKPT_SEQ`` + 1. The reference model checks
every NAND word against the written data, and the registers are compared
after each part.

No error is injected into the journal. The sign-off's design check fails a
bench that reaches inside the design, as a trial reference to the array of
a journal bank showed::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/afyon_rbc_tb.sv:1890 dut.u_journal

No port can put an error into a journal word, so the two journal SEC-DED
survivors stay. *Afyon-RBC interface* states neither a count nor a reaction
for an error in a journal word, and the RTL leaves the single and double
outputs of both journal decoders unconnected. A record with a double error
would be used as read, with no interrupt. This is an open item for the
interface.

The six control survivors were read in the RTL, and each was applied by
hand to a copy of the RTL and run through all twelve runs, which passed. None
of the six changes a port or a register under stimulus that keeps to the
interface.

=================================== =====================================================================
Survivor                            Reason that no check shows it
=================================== =====================================================================
``u_nand0.read_last`` taken during  the value is paired with the read enable that the flush clears, so it
a flush (93)                        never enters the output queue
``u_nand2.kill`` stuck at 0 (97)    a held ``nandk_fault`` stops the channel until the flush, which rises
                                    before ``nandk_init_req``
``u_nand1.read_pointer`` without    ``flush_nand`` resets to 1, so the first ``clk_nand`` edge after release
reset (98)                          clears the pointer before any read
``u_ingress.ready_seen`` without    ``port_valid`` shares its reset, and the first ``clk_in`` edge after
reset (103)                         release loads ``in_ready``, which is still low
``u_recovery.flash_init_req``       the core domain sets the request at its first edge after release, at
without reset (105)                 least one core cycle before the first ``clk_nand`` edge that samples
                                    it, and a register read is performed later still
``flush`` falling on entry to the   after a core reset nothing is sent or read then, and a controller that
last init phase (108)               keeps to the interface reports no page once it has seen
                                    ``nandk_init_req``
=================================== =====================================================================

Survivor 108 would show with a ``nandk_done`` pulse after the controller
has seen ``nandk_init_req``, which *Afyon-RBC interface*, section NAND
channels, excludes, so no such check was added.

Two faults were written as patches (``tests/cases/faults``) and run with
the bench on a copy of the repository.

=============================== ================ ==========================================================
Fault                           Run that fails   Line printed
=============================== ================ ==========================================================
``flash_fault_late_stop.patch`` ``flash_fault``  ``[9132000] BENCH FAIL nand0_wr_valid high 5 clk_nand edges
                                                 after a flash fault``
``nand_handshake_slow.patch``   none             ``read_capacity`` prints ``nand_cycles_per_kbeat 2000``
=============================== ================ ==========================================================

The slower handshake is a miss. The extra core cycle delays each word on
its way to the ``clk_nand`` side by one core cycle, at most one ``clk_nand``
cycle at the port, and leaves one word per ``clk_nand`` cycle on each
channel. *Afyon-RBC interface* gives the rate but
no latency from a returned beat to the NAND ports, so no check can fail it
until a latency is stated.

The figures below were read from the sign-off report of the bench with these
changes (``--only design,bench,coverage,mutants``) and from the report
before them.

================================ =================== ===================
Figure                           Before              With these changes
================================ =================== ===================
mutants caught, all              28 of 30 (93.3%)    28 of 30 (93.3%)
mutants caught, control          14 of 20 (70%)      14 of 20 (70%)
line coverage                    99.826%             99.826%
branch coverage                  99.301%             99.301%
================================ =================== ===================

The control figure still stands exactly at its bar. Every run passed in
Verilator and in the simulator, including the DRAM series of ``dram_fault``
that was an open item above. The wall times of the Verilator runs were:

================== ======= ================== =======
Run                Time    Run                Time
================== ======= ================== =======
``workload``       0.18 s  ``reset_core``     0.10 s
``read_capacity``  0.19 s  ``reset_in``       0.13 s
``write_capacity`` 0.04 s  ``reset_reg``      0.13 s
``ecc``            0.08 s  ``regs``           0.36 s
``flash_fault``    0.40 s  ``backpressure``   0.41 s
``dram_fault``     0.36 s  ``ring``           0.27 s
================== ======= ================== =======

The twelve runs took 26 s together in the simulator.

Latency to the NAND ports
-------------------------

The ``read_capacity`` run now times every returned beat to the NAND ports.
For a beat at the DRAM read port (``dram_rd_valid`` high at a rising
``clk_core`` edge), the testbench counts the rising ``clk_nand`` edges from
that edge to the first edge at which ``nandk_wr_valid`` is high with lane k
of the beat. The beat's own edge is counted when ``clk_nand`` rises with it.
A lane is counted only while the flash controller has held
``nandk_wr_ready`` high since the channel last held no word, so that no
earlier word waits at the port. Each offered word is compared with lane k of
the next returned beat, which ties the word to its beat. *Afyon-RBC
interface*, section Ports, states the bound of nine edges, which is the
maximum measured on the RTL.

At full rate the block offers a read request every other core cycle, so at a
fixed DRAM latency every beat returns at the same phase of ``clk_nand``. Once
the throughput figures are taken, the run reads the remaining beats with
``dram_rd_req_ready`` high in half the cycles at random and a latency of 15
or 16 for each request. Two beats never return in adjacent cycles, because
the words of the second could then wait behind those of the first. The run
fails when fewer than 1000 lanes are counted at either phase, and prints
``FIGURE nand_latency_max_edges``.

The RTL and a copy with ``nand_handshake_slow.patch`` applied were measured
with the same bench (seed 1, the patched copy with ``+keep_going``). Lanes
are summed over the four channels.

========================== ================== ==================
Phase of the beat's edge   RTL                Patched copy
========================== ================== ==================
``clk_nand`` rises with it 9 to 9, 3,932      10 to 10, 3,912
between ``clk_nand`` edges 9 to 9, 12,832     9 to 9, 12,852
========================== ================== ==================

Seeds 2 to 7 gave the same minima and maxima. A copy of the bench with extra
prints gave them in ``workload`` as well, where the beats fall at both phases
at latency 8 without any change to the stimulus. The extra core cycle of the
patch costs a ``clk_nand`` edge only when the beat's edge is aligned with
``clk_nand``. Without the beat's own edge in the count, the aligned figures
would be one lower (8 on the RTL, 9 on the patched copy), and no single limit
would separate the two.

Of the twelve runs in Verilator, the patched copy now fails ``read_capacity``
alone, in the mixed-latency part::

    [106944000] BENCH FAIL nand0 offers the word of a dram beat 10 clk_nand edges from its return, limit 9

The simulator prints the same line at 106892000 ps in ``read_capacity``. The RTL passes all twelve
runs in both. ``read_capacity`` takes 0.21 s in Verilator, and the twelve
runs 2.3 s together.

The sign-off function checks were run once with this bench (``--only
design,bench,coverage,mutants``, out folder ``build/nl_helper_signoff``).

================================ ========================
Figure                           Value
================================ ========================
design                           14 of 14 items passed
bench                            19 of 19 items passed
line coverage                    99.826% (1150 of 1152)
branch coverage                  99.301% (426 of 429)
mutants caught, all              28 of 30 (93.3%)
mutants caught, control          14 of 20 (70%)
================================ ========================

The figures are those of the previous section, and the control figure still
stands exactly at its bar. The check is armed only in ``read_capacity``,
where every flash controller holds ``nandk_wr_ready`` high and no beat is
dropped or has a double error. The rule that stops counting a lane after
``nandk_wr_ready`` falls is therefore never exercised, and the latency under
back-pressure or after a recovery is not checked.

Journal error counts and injection
----------------------------------

*Afyon-RBC interface*, section Journal record, now gives each journal read
a decode with counts in ``JOURNAL_ECC``, an interrupt for a double error
(``IRQ_STATUS.JOURNAL``, bit 6) and the ``ECC_INJECT`` register, which
inverts chosen codeword bits of the next record that a commit appends. This
closes the open item on journal errors in section Error injection and
remaining survivors, and the ``ecc`` run now puts errors into journal words
from the register port.

The reference model keeps, for each record, the bits that the injection
inverted in each bank. At every read it encodes the record's fields, applies
those bits and decodes the word as the (64,57) decoder must, which gives the
fields that the registers must return and the count that the read adds. A
read of any of ``JOURNAL_FIRST`` to ``JOURNAL_END`` reads both words, so a
record read through the four registers counts four times for each word with
an error. A replay reads each word of a replayed record once.

The journal part of ``ecc`` follows the DRAM part. ``CKPT_INTERVAL`` and
``EXTENT_TARGET`` are 1, so each segment is an extent and every record is a
checkpoint, and ``IRQ_ENABLE`` holds only ``JOURNAL``. For each record the
run writes ``ECC_INJECT``, reads it back armed, sends one segment and waits
for its commit. It then reads ``ECC_INJECT`` with ``ARM`` at 0 and the other
fields as written, reads the record through ``JOURNAL_INDEX`` and the four
field registers, and compares ``JOURNAL_ECC`` with the model.

================================ ================================================================
Part                             Errors and checks
================================ ================================================================
single errors                    each of the 64 codeword bits of each bank, one record each, and
                                 ``TWO`` with ``SECOND`` equal to ``FIRST`` once; fields true,
                                 bits 15:0 count, bits 31:16 stay, ``reg_irq`` low
replay                           a start-beat bit in bank 0 and an end-beat bit in bank 1 of two
                                 records after the last checkpoint, then a flash fault on channel
                                 2; the replayed pages must have the true bounds, each word counts
                                 once, and the rewritten records read clean
double errors                    two data bits, a data and a check bit, a check bit and the
                                 parity bit, in each bank; fields as stored, bits 31:16 count,
                                 bits 15:0 stay, ``JOURNAL`` set and ``reg_irq`` high, both cleared
                                 by a one written to bit 6
clearing                         a write to ``JOURNAL_ECC`` clears both counts
================================ ================================================================

``check_state`` now also compares ``JOURNAL_ECC`` after its journal reads in
every run. The ``regs`` run knows the two new registers and the seventh
interrupt bit: ``IRQ_ENABLE`` keeps bits 6:0, ``ECC_INJECT`` keeps bits
0x113F3F01, ``JOURNAL_ECC`` reads 0 after a write, both read 0 after reset,
and the unlisted addresses start at 0x074. The reset values of both
registers are read before any journal field, because record 0 has never been
written then and reads as unknown in the simulator.

The injection at every data position finds a decoder that does not correct,
or whose check-bit cover or correction position is wrong at any data bit. A
wrong cover bit in the encoder shows only in a record that holds a 1 at that
data bit, whatever the injection. The run starts the link at sequence number
0xFFFFFE40, so the records read hold every sequence bit at 1 and one wrap to
zero. The run prints the data bits that were 1 in some word read::

    journal data bits read as 1: bank 0 1000fffffffffff, bank 1 1000fffffffffff

Beat bits 12 to 23 (data bits 44 to 55) are never 1, because the run writes
fewer than 4096 beats. An encoder cover bit there cannot be seen in any run
of this length, and is listed as a weakness.

Four faults were applied by hand to copies of the RTL, and the ``ecc`` and
``regs`` runs were repeated on each in Verilator.

=============================================== ===================================================================
Fault                                           Line printed
=============================================== ===================================================================
journal decoder without correction              ``[131844000] BENCH FAIL journal record 71 reads ffffff10 ffffff11
                                                80000975 80000977, expected ffffff11 ffffff11 80000975 80000977``
encoder cover of check bit 3 with data bit 7    ``[43764000] BENCH FAIL IRQ_STATUS reads 00000050, expected
inverted                                        00000010``, and ``regs`` fails on ``IRQ_STATUS`` too
bank 1 corrections not counted                  ``[477084000] BENCH FAIL JOURNAL_ECC reads 00000100 after record
                                                135, written with bit 0 of bank 1 inverted, was read, expected
                                                00000104``
encoder cover of check bit 3 with data bit 50   none, both runs pass
inverted
=============================================== ===================================================================

Every run passed in Verilator and in the simulator of ``make bench-sim``.
``ecc`` now simulates 916 us (105,383 core cycles) in 0.75 s in Verilator,
and the twelve runs take 3.3 s together.

The sign-off function checks were run once with this bench and the RTL
that counts journal errors (``--only design,bench,coverage,mutants``, out
folder ``build/tb_c5_signoff``). The first column repeats the figures of the
previous section, taken on the RTL before the journal counts.

================================ ======================== ========================
Figure                           Before                   With journal injection
================================ ======================== ========================
design                           14 of 14 items passed    14 of 14 items passed
bench                            19 of 19 items passed    19 of 19 items passed
line coverage                    99.826% (1150 of 1152)   99.832% (1185 of 1187)
branch coverage                  99.301% (426 of 429)     99.324% (441 of 444)
mutants caught, all              28 of 30 (93.3%)         30 of 30 (100%)
mutants caught, control          14 of 20 (70%)           14 of 20 (70%)
================================ ======================== ========================

Both journal survivors of the draw are now caught. The mutant list names
``ecc`` for the missing correction in ``u_journal.u_decode1``
(``syndrome == POSITION`` stuck at 0, mutant 12) and ``reset_reg`` for bit
22 of a check-bit cover in ``u_journal.u_encode0`` (mutant 16). The six
control survivors are those of section Error injection and remaining
survivors, and the control figure still stands exactly at its bar.

Not checked: ``ARM`` left at 1 when a DRAM-fault rewind drops its record,
the saturation of both counts, counts during a replay that a second fault
cuts short, and a register read of a journal field in the cycle of an
append.

Release 1.1 bench
-----------------

In release 1.1 a journal fetch or commit read that meets a double error uses
no field of its record and starts DRAM-fault recovery (*Afyon-RBC
interface*, sections Journal record and Journal double errors). The bench
change is kept as a patch, ``eco/tb.patch``, which ``make eco-bench`` applies
with the RTL patch to a copy in the build folder. The ``flash_fault`` run
ends with four rounds of a new case, and no run is added.

Each round commits one extent as a checkpoint, sets ``CKPT_INTERVAL`` to 100
and ``EXTENT_TARGET`` to 1, and commits five one-segment extents of 40 to 60
words (4 to 12, 4 to 12, 254, 254 and 40 to 60 in round 4). ``ECC_INJECT`` is armed with ``TWO`` set before one of the five, and
that record is read back through the registers as in the ``ecc`` run.
``JOURNAL_ECC``, ``DROPPED_BEATS`` and ``IRQ_STATUS`` are then cleared, and
``IRQ_ENABLE`` holds ``JOURNAL``. With page reports held and the link
holding any retransmission request, three segments of 100 to 200 words are
sent, and ``nandk_fault`` is raised while channel k offers a word. The
flash controllers reinitialize, and the replay then fetches the records after
the checkpoint.

===== ====================== ======= ==== ===================================
Round Bad record             Channel Bank Codeword bits inverted
===== ====================== ======= ==== ===================================
1     first after checkpoint 3       0    5 and 20, two sequence-number bits
2     third of five          1       1    40 and 59, an end-beat bit and check
                                          bit 2
3     fifth, before the      2       0    60 and 63, check bit 3 and the
      journal end                         overall parity
4     fifth, after two long  0       1    12 and 33, a last-sequence bit and
      extents                             an end-beat bit
===== ====================== ======= ==== ===================================

At the flash fault, the reference model reads the records after the
checkpoint in order, counts each word once and stops at the first record
with a double error in either word. It keeps the beats of that record's
extent, and until the recovery has finished a DRAM read request for one of
them, or a NAND word at one of them, fails the run. This holds on the normal
path and while a channel drains after a fault. The bench takes the DRAM-fault
recovery when ``dram_init_req`` rises, which in this case follows no input of
the bench. The model then discards everything after the checkpoint and
expects a request for ``CKPT_SEQ`` + 1, as for a rising ``dram_fault``.
In rounds 1 to 3, page reports stay held during the replay, so that no
replayed extent commits before the block reads the bad record. Round 4 sets
``CKPT_INTERVAL`` to 2 before the fault, and channel 3 reports only the
first two replayed pages. The replay then commits the two short extents, the
second as a checkpoint, well before it reads the bad record behind the two
long ones, and commits nothing after them. ``CKPT_SEQ`` and ``CKPT_BEAT``
must then name that checkpoint, and the request must name the sequence number
after it. In every round the DRAM controller holds ``dram_init_done`` low
until the registers have been read.

=================================================== =======================================================
Check                                               When
=================================================== =======================================================
no DRAM read request and no NAND word of the bad    from the flash fault until the recovery has finished
extent
``dram_init_req`` rises                             within 20,000 core cycles of the flash fault
``STATUS`` bits 0 and 2 set, ``IRQ_STATUS`` with    while ``dram_init_done`` is held low
``FLASH``, ``DONE``, ``JOURNAL`` and ``DRAM``,
``reg_irq`` high
``DONE`` cleared by a write of 1, then set again    write during the hold, read after the handshakes
``CKPT_SEQ`` and ``CKPT_BEAT`` as before the fault, while ``dram_init_done`` is held low
or at the replayed checkpoint in round 4,
``WRITE_BEAT`` at ``CKPT_BEAT``, ``COUNTS`` 0,
``JOURNAL_ECC`` 0x00010000
one DRAM reinitialization and two of each flash     after the handshakes
controller
``in_retx_seq`` is ``CKPT_SEQ`` + 1                 while the link holds the request
the bad record reads as stored through the          after the handshakes, before the link resends
registers, adds four double errors and starts no
recovery
every NAND word equal to the written data, the      after the link has resent and all is committed
registers of ``check_state`` and the last four
records, the bad record's slot written clean
=================================================== =======================================================

The run prints where each replay stopped, with the beats that every channel
had taken from the replay by the time ``dram_init_req`` rose, both counted
from the checkpoint in force then::

    [500995000] replay stopped at journal record 251, 1 after the checkpoint, bits 5 and 20 of bank 0, beats 0 to 26 of the replay barred, channels 0 to 3 at 0 0 0 0, CKPT_SEQ 100002b8 to 100002b8
    [570754000] replay stopped at journal record 257, 3 after the checkpoint, bits 40 and 59 of bank 1, beats 47 to 70 of the replay barred, channels 0 to 3 at 14 16 10 14, CKPT_SEQ 100002c1 to 100002c1
    [642314000] replay stopped at journal record 265, 5 after the checkpoint, bits 60 and 63 of bank 0, beats 97 to 122 of the replay barred, channels 0 to 3 at 44 64 39 46, CKPT_SEQ 100002ca to 100002ca
    [725473000] replay stopped at journal record 270, 5 after the checkpoint, bits 12 and 33 of bank 1, beats 254 to 284 of the replay barred, channels 0 to 3 at 88 118 69 87, CKPT_SEQ 100002d3 to 100002d5

In rounds 2 to 4 the replay had sent part of the extents before the bad
record, which the specification allows, and the flash controllers discarded
the partial pages.

The bench first took the drain positions and rewound the model in one step
of an ``always`` block, and Verilator then read the positions of channels 2
and 3 after the rewind. The rewind now follows half a core cycle later. The
DRAM double errors of the ``ecc`` run still do both in one step. A copy of
the bench with prints around that step showed the positions of all four
channels taken before the rewind in each of the three double errors, so it
was left as it is.

Release 1.0 RTL
~~~~~~~~~~~~~~~

``make eco-bench ECO_DIR=build/eco_tb10 ECO_PATCHES=eco/tb.patch`` runs the
patched bench on the 1.0 RTL. Eleven runs pass, and ``flash_fault`` fails at
the first DRAM read of the bad extent in round 1::

    flash_fault      [493977000] BENCH FAIL dram read of 001e0c, beat 7692 of the extent of journal record 251, which has a double error

With ``+keep_going`` the 1.0 RTL goes on to send the bad extent's beats on
the NAND ports and raises no ``dram_init_req`` within 20,000 core cycles.
``STATUS`` then reads 0x08, ``COUNTS`` 0x3 and ``WRITE_BEAT`` 0x1F67 against
0x1E0C for ``CKPT_BEAT``, and each flash controller is reinitialized once. The
simulator of ``make bench-sim`` fails the same run on the same check at
485786000 ps, on record 232 of its own random stream.

Runs on the patched RTL
~~~~~~~~~~~~~~~~~~~~~~~

``make eco-bench ECO_DIR=build/eco_tb`` passed all twelve runs with
``eco/rtl.patch`` at commit 3783a5b, and ``make bench-sim`` on the same copy
(``BENCH_JSON=build/eco_tb/design.json``) passed all twelve too. The
figures are those that the sign-off records for release 1.0 in
``runs/signoff.csv``.

============================== ======== ============
Figure                         1.0      1.1 patched
============================== ======== ============
``ingress_cycles_per_kword``   1000     1000
``read_cycles_per_kbeat``      2000     2000
``nand_cycles_per_kbeat``      2000     2000
``write_cycles_per_kbeat``     2000     2000
``nand_latency_max_edges``     9        9
``cycles`` of ``workload``     12936    12936
============================== ======== ============

``flash_fault`` now simulates 87,986 core cycles in 0.71 s of Verilator wall
time, against 53,667 cycles with the 1.0 bench on the patched RTL. The
twelve runs took 3.9 s together. Every other run simulates the same number
of cycles on the 1.0 RTL and on the patched RTL with this bench.

Sign-off function checks
~~~~~~~~~~~~~~~~~~~~~~~~

The figures were read from the report of ``make eco-src ECO_DIR=build/eco_tb
&& signoff run signoff/afyon_rbc_eco.toml -D eco_dir=build/eco_tb --only
design,bench,coverage,mutants -j 8 --out build/eco_tb_sign``. The first
column repeats the 1.0 figures of section Journal error counts and
injection.

================================ ======================== ========================
Figure                           1.0                      1.1 patched
================================ ======================== ========================
design                           14 of 14 items passed    14 of 14 items passed
bench                            19 of 19 items passed    19 of 19 items passed
line coverage                    99.832% (1185 of 1187)   99.832% (1186 of 1188)
branch coverage                  99.324% (441 of 444)     99.103% (442 of 446)
mutants caught, all              30 of 30 (100%)          30 of 30 (100%)
mutants caught, control          14 of 20 (70%)           14 of 20 (70%), one more
                                                          proved equivalent
================================ ======================== ========================

The new uncovered branch is the ``cond_then`` of ``rbc_journal.v`` line 296,
``state <= read_double ? IDLE : ENCODE``. Its text places it on a double
error met on the way to a record write, that is a commit read, which the
bench cannot corrupt (see Not checked). The RTL change itself was not read.
The other three uncovered branches have the same source text as those in
the reports of the earlier 1.0 sign-off runs in the build folder. The control
figure still stands exactly at its bar.

Every drawn mutant in the journal's fetch, commit read and rewind logic was
caught (0, 22, 94, 101 and 103), apart from mutant 91, which the sign-off
proved equivalent. It holds the rewind condition ``rewind && ((state ==
ENCODE) || (read_purpose == FOR_COMMIT))`` at 0 in the logic of
``u_journal.record_index``. The six survivors are the six control survivors
of 1.0, three of them under new numbers. None is in the journal, and the two
in the recovery unit concern the start after a core reset, as stated for
them in section Error injection and remaining survivors.

=========== =========== ===============================================================
1.0 number  1.1 number  Survivor
=========== =========== ===============================================================
93          93          ``u_nand0.read_last`` taken during a flush
97          97          ``u_nand2.kill`` stuck at 0
98          98          ``u_nand1.read_pointer`` without reset
103         104         ``u_ingress.ready_seen`` without reset
105         106         ``u_recovery.flash_init_req`` without reset
108         109         ``flush`` falling on entry to the last init phase
=========== =========== ===============================================================

No check was added for them. Their reasons are given for the 1.0 RTL in
section Error injection and remaining survivors, and the hand-applied
mutants of that section were not repeated on the patched RTL.

Not checked
~~~~~~~~~~~

``ECC_INJECT`` corrupts only the record that a commit writes, and the
specification states that such an error is met only by a replay fetch. A
double error met by a commit read, or by a fetch in normal reading, cannot
be placed from the ports, so the following are not checked: ``ARM`` staying
at 1 after a commit read with a double error, ``COMMITS`` and ``COUNTS``
after one, and the uncovered branch above. Replayed commits are let through
only in round 4, and only far from the read of the bad record, so a commit
decided close to that read is not exercised. How much of the earlier extents
is replayed is printed and not checked, because the specification leaves it
open. Not exercised either: a journal
double error that meets another interrupt or the init handshakes of a
recovery, a fetch decoded after a rewind, each reset during the fallback, and
the one-cycle delay from the read to the interrupt. ``OLDEST_SEQ`` is not
compared while no descriptor is held after the rewind, because the
specification gives no value for it with the table empty. A copy of the
bench with an extra read showed ``CKPT_SEQ`` + 6 in each round, the number
after the last retired segment, where the model's rewind gives ``CKPT_SEQ``
+ 1.
