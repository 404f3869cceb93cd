Afyon-RBC design review
=======================

The plan was reviewed before design work against the requirements, by
working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, clocks, power, and the
design's own hazards. Each finding below has a failing case, and each led to
a change in *Afyon-RBC plan*, *Afyon-RBC interface* or *Afyon-RBC
integration notes*. No finding relaxes a target. Rows R1 to R8 come from the
review of the first plan, and rows S1 to S6 from a second review of the
corrected plan. Rows I1 and I2 were found while the block was built, and
rows M1 to M9 and P1 to P4 come from the two protocol models.

Rows R66 to R75 come from a review of release 1.5's third synchronizer
stage. Its cases were run on the 1.5 RTL in the grade's bench with three
monitors bound into the block, on the link FIFO alone, and on the grade's
layout (DEF ``ff26362c``) with the timer, the scan checks and the sign-off
command's crossing check, by the ``review15`` make targets. Release 1.4's
layout was not available, so nothing was compared on it.

A bench run named in the last column is one of the twelve runs of the
testbench, each of which passed in sign-off run 1 on the RTL and on the
synthesized and final netlists. Layout runs are cited by their record.

Severity is high where data are lost or corrupted without an error, the
block deadlocks, or a target cannot be met, and medium where a margin or a
test is missing.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A reset of one domain clears only its own side of the FIFO or a toggle
       handshake. After a core reset with two words queued, the link side
       still sees room, accepts 28 words during the reset and overwrites 12.
       A link reset alone lets the core pop 14 stale words. A register reset
       after an odd number of accesses makes every later access answer one
       behind.
     - high
     - Each reset is also synchronized into the domains across each
       crossing, and either side's reset clears both sides. ``in_ready``,
       ``reg_ack`` and ``in_retx_valid`` wait for the other side's reset-done
       flag. A link reset is a synchronous flush in the core.
     - test=reset_core, test=reset_in, test=reset_reg
   * - R2
     - Eight reads are in flight at latency 16 when the core is reset for
       four cycles. The DRAM controller is not reset, five stale beats
       arrive afterwards and fill the slots of new requests. Their check
       bits are clean, so wrong data reach flash with no fault.
     - high
     - After a core reset the block reinitializes the DRAM controller before
       any read. The controller returns nothing after ``dram_init_done`` for
       a request accepted before ``dram_init_req``, and a beat with no
       reserved slot is dropped and counted.
     - test=reset_core (resets of 1 to 20 cycles with eight reads
       outstanding)
   * - R3
     - The north row of descriptor table and both journal banks needs
       2,205 µm even flush with both core edges (2,225 µm with every halo)
       against a core of 2,214 µm, and overflows for any cell area under
       about 0.61 mm². The strip under the lower channel
       buffers, 110 µm high, had to hold about 160,000 µm² of cells in
       153,000 µm².
     - high
     - Only the journal banks stay in the north row (1,599 µm). The
       descriptor table moves to the west. The lower channel row rises to
       320 µm, and the DRAM read and NAND pin groups are placed at fixed
       positions under the channel buffers.
     - *Floorplan runs*, runs 1 to 3, and row I2 below
   * - R4
     - A 32-bit sequence number and a 24-bit address take 56 bits, more
       than the 48-bit descriptor word before length and state. Two words
       per descriptor would leave room for only 128.
     - high
     - Descriptors form a 256-entry ring in arrival order, and the sequence
       number follows from ``OLDEST_SEQ``. The descriptor holds start
       address, length and state. The journal record holds the full
       sequence numbers and beat addresses.
     - test=ring (sequence numbers across the 2^32 wrap, ring wrap,
       descriptor table full), test=workload
   * - R5
     - With the header dropped, a header and 16 payload words take 17 pops
       for 8 beats (2,125 cycles per 1000 beats). With headers kept and
       segments aligned to beats, 3-word segments need 2 beats per 30 ns of
       link time and ingress falls to 1,159 cycles per 1000 words.
     - high
     - Headers stay in the DRAM stream and words are packed across segment
       boundaries. The minimum segment length is 4 words, and the
       descriptor table's port load is checked against it.
     - test=write_capacity, test=workload
   * - R6
     - In sustained traffic the link writes at most 50 M beats/s, so reads
       wait for data (at least 2,300 cycles per 1000 beats), and the
       16-entry FIFO never builds a 1000-beat write backlog.
     - high
     - Capacity is measured in runs of its own. Reads are held by
       ``CTRL.READ_HOLD`` until about 4,096 beats are in DRAM. Writes run
       with ``clk_in`` faster than ``clk_core``. The workload gives the
       ingress figure and the power activity.
     - test=read_capacity, test=write_capacity, test=workload
   * - R7
     - A 2-beat segment is written at edges t and t + 2 and read at t + 5
       and t + 7. A controller that serves reads ahead of posted writes
       returns the previous lap's data with valid check bits.
     - medium
     - The DRAM controller must return every write to the address accepted
       before the read. A segment counts as written only when its last beat
       has been accepted.
     - every bench run (the reference model fails a read beyond the
       accepted writes). No run posts writes, because the bench DRAM model
       applies each write when it is accepted.
   * - R8
     - At an RRB depth of 10 and a loop of L + 4 = 20 cycles the read
       figure is exactly 2000, and one cycle of ``dram_rd_req_ready`` low
       makes it 2100.
     - medium
     - The loop is stated cycle by cycle, and the least depth is 11. The
       cell count chooses only between 11 and 12.
     - test=read_capacity (2000 cycles at latency 16),
       test=backpressure (latencies 1 to 16)
   * - S1
     - A segment starts in the high half of a beat, and a link reset comes
       before it ends. The flush returns the write pointer to that beat and
       drops its low half, which is the last word of the previous complete
       segment.
     - high
     - The packer keeps the word before the open segment and restores it
       on a flush (*Afyon-RBC interface*, section Resets).
     - test=reset_in (reset inside a segment that started mid-beat)
   * - S2
     - After a core reset, a flash controller reports a page that it
       received before the reset. The new page count includes it, and a new
       extent commits before its page is in flash.
     - high
     - Every ``nandk_init_req`` is raised after a core reset, and no word is
       sent until each ``nandk_init_done``. The controller discards partial
       pages and reports no page received before the request.
     - test=reset_core (flash model reporting pages late across the reset)
   * - S3
     - A recording ends after an odd number of words. The last word waits
       in the low half of the packer for a next word that never comes, and
       it never reaches DRAM or flash.
     - medium
     - After ``PAD_TIMEOUT`` core cycles the beat is completed with a zero
       filler word, which can never be taken for a header.
     - test=regs (a lone last word, then a pause)
   * - S4
     - With a ring of 1,024 beats, or with short extents, the ring or the
       journal fills before the ``CKPT_INTERVAL``-th commit. Writes stop,
       no checkpoint frees space, and recording deadlocks.
     - high
     - A checkpoint is forced when the ring has 512 beats or fewer free, or
       the journal holds 511 records since the last checkpoint.
     - test=regs (``CKPT_INTERVAL`` 1023 and ``EXTENT_TARGET`` 1, 530
       segments), test=ring (``RING_LOG2`` 10, ``CKPT_INTERVAL`` 1000,
       page reports held back)
   * - S5
     - The paths between ``clk_core`` and ``clk_nand`` are timed with the
       block's own trees only. Skew between the two clock pins in the SoC
       adds directly to these hold paths and is in no budget.
     - medium
     - *Afyon-RBC integration notes*, section Clocks, limits the pin skew
       to 100 ps at every corner, and the constraints add it to the setup and hold uncertainty of
       these paths in both directions.
     - sign-off run 1 (every hold and setup path passes, with the 100 ps in
       the constraints), and the project's clock check on its database
       (40 ps between the trees at the channel registers, slow)
   * - S6
     - The read capacity run times beats at the DRAM read port only. A NAND
       side that drains slower than one beat every two cycles still passes
       while the RRB and channel buffers fill.
     - medium
     - The same run also counts core cycles for 1000 beats leaving the
       NAND ports, held to 2000.
     - test=read_capacity
   * - I1
     - Segments of the minimum length arrive at the link rate while the
       flash controllers report pages done slowly. The descriptor table
       holds 256 uncommitted segments, which is about 10 µs of link traffic
       at 4 words, and ingress then stops.
     - medium
     - Ingress is held off while the table is full, and no data are lost.
       *Afyon-RBC integration notes*, section Flash controllers, makes the
       page-done time a condition on the flash controllers.
     - test=ring (table full with reads held, the link stops, ``COUNTS``
       reads 256)
   * - I2
     - With the descriptor table level with the lower channel row (the fix
       of R3), global routing overflowed by 1,158 between the table and the
       lower-west buffer. On the RTL, a 40 µm gap between the buffer columns
       overflowed by 16.
     - high
     - The table is placed above the upper channel row, and the columns
       stand 80 µm apart (*Afyon-RBC plan*, section Macro placement).
     - *Floorplan runs*, runs 1 to 3 (overflow 0), and sign-off run 1
       (no router violation)

One case is covered only in part. The top bits of a descriptor's start
address (beats near 0xFF_FFF0) are not reached in a bench run, because the
write pointer starts at beat 0 and a run writes far fewer than 2^24 beats.
They are covered by the field widths in *Afyon-RBC interface*, section
Descriptor.

Protocol model findings
-----------------------

The message model and the commit-pipeline model (*Protocol models*) found
the cases below. Each rule is now part of *Afyon-RBC interface* or, for M3,
of the integration notes. The bench scenario of each is given in *Protocol
models*, section Findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - After an odd segment, even segments all end in a low half. No segment
       end is aligned, the extent grows past a page, and with the ring or
       the table full nothing closes it.
     - high
     - A segment end in a low half is completed with a filler at once when
       128 beats or more have been written since the last aligned end. This
       bounds an extent to 510 beats. The rule in this form was not
       model-checked.
     - test=regs (a 5-word segment, then 254-word segments)
   * - M2
     - A link pause inside a segment puts a filler inside it, and its
       descriptor no longer describes its words.
     - high
     - Only the last word of a segment is completed with a filler.
     - test=regs (pause inside a segment)
   * - M3
     - Two writes to one address are pending, and the controller applies the
       newer first. The older beat is returned with clean check bits.
     - high
     - The DRAM controller applies writes to one address in the order
       accepted (integration requirement).
     - test=ring (ring wraps), test=reset_in (a beat written again). The
       bench DRAM model does not post writes.
   * - M4
     - After a core reset or a rewind, ``nandk_done`` arrives with no page
       outstanding.
     - high
     - From a device interrupt or the release of ``rst_core_n`` until the
       recovery has finished, ``nandk_done`` is ignored, and the extent is
       sent again.
     - test=reset_core, test=flash_fault, test=dram_fault (page reports
       still arriving after the fault or reset)
   * - M5
     - After a link reset the first header carries another number than the
       descriptors give it, and journal records name the wrong segments.
     - high
     - A link reset keeps ``EXPECTED_SEQ`` and raises a retransmission
       request from it. Only a core reset starts a new numbering.
     - test=reset_in
   * - M6
     - A flash fault during the replay waits for a recovery that needs the
       replay, and the block hangs.
     - high
     - A recovery finishes at its last reinitialization handshake. A fault
       during the replay starts a new recovery at once.
     - test=flash_fault (second fault during the replay), test=dram_fault
       (second fault during recovery)
   * - M7
     - Slots held for reads that the reinitialized controller never returns
       are never freed, and reading stops.
     - high
     - Every read-return slot is released when ``dram_init_req`` rises, and
       beats until ``dram_init_done`` falls are dropped and counted.
     - test=dram_fault (eight reads in flight at latency 16),
       test=reset_core
   * - M8
     - A replayed commit builds its record from ``OLDEST_SEQ``, names the
       wrong segments and retires descriptors of uncommitted segments.
     - high
     - A replayed extent commits with the record read for its replay and
       retires no descriptor.
     - test=flash_fault
   * - M9
     - The header of ``CKPT_SEQ`` + 1 is already in the FIFO at a DRAM fault.
       The block accepts it and checkpoints, and the link then resends
       segments behind the checkpoint.
     - high
     - A pending request follows ``EXPECTED_SEQ``. An older header is a
       duplicate and is dropped without a sequence error.
     - test=dram_fault (the link resends before it takes the request),
       test=regs (duplicate header)
   * - P1
     - Two extents complete in consecutive ``clk_nand`` cycles. The second
       commit reads the state that the first is writing, and both records go
       to one index.
     - high
     - One commit at a time. No commit is decided for three core cycles
       after a decision.
     - test=regs (two page reports in consecutive cycles on channel 3)
   * - P2
     - A DRAM interrupt one cycle after a commit decision. The record is
       written past the rewind and a descriptor no longer held is retired.
       A flash interrupt there loses the extent from the replay.
     - high
     - No commit is decided after a device interrupt, and the recovery
       starts once a decided commit has written its record.
     - test=flash_fault and test=dram_fault (the fault from 4 core cycles
       before to 10 after the last page report of an extent).
       test=dram_fault fails on the RTL where the interrupt meets the commit
       decision, an open item.
   * - P3
     - A replay read and a register read of the journal meet in one cycle,
       and an append meets a replay read with 511 records to replay.
     - high
     - The append goes first, then the replay read, then the register
       read, one per cycle.
     - test=flash_fault (``JOURNAL_FIRST`` read during the replay)
   * - P4
     - A second flash fault in the middle of a replay replays only up to the
       moved journal index, and the records not yet replayed are lost.
     - high
     - The journal keeps its end index, and a replay runs from the
       checkpoint to that end.
     - test=flash_fault (second fault after one replayed commit)

Closure findings
----------------

A review of the first signed-off release found the cases below, and two
more (C5, C6) were found while they were fixed. Runs are those of *Sign-off
runs* and *Closure runs*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The ECO rewrote the final database in place and took sign-off's
       parasitics when their file was newer. Two calls gave two rounds, and
       a clean build gave one round on other parasitics, so it did not
       rebuild the layout that was signed off.
     - high
     - The ECO is a stage of its own (``7_eco``), redone when the content
       of its inputs changes. It reads the flow's own extraction at each
       corner and never a file chosen by date, and a second round on its
       own output changes nothing. The hold floor is derived in
       *Afyon-RBC plan*, section ECO and its hold floor.
     - ``make eco-repeat`` (three equal DEF hashes), *Closure runs*
   * - C2
     - DRAM and ingress port registers stood up to 1,339 µm from their pins,
       so the long wire sat between the pin and the first register and in
       the setup times of the Liberty model.
     - medium
     - Port registers are found by query and placed within 50 µm of their
       pins before global placement (*Afyon-RBC plan*, section Port
       registers).
     - ``make check-floorplan`` in CI (fails over 50 µm, and on a test case
       that moves one register)
   * - C3
     - The journal's (64,57) code was never exercised, and the DRAM path saw
       errors only at random bits.
     - medium
     - The ecc run flips every bit of a DRAM beat alone, every neighbouring
       pair (two correctable errors through the interleave), and three
       double errors in one codeword. The sign-off command bars the
       testbench from reaching inside the design, so both codecs are also
       checked as units against a reference encoder, and the journal words
       take their errors through ``ECC_INJECT`` (row C5).
     - test=ecc; ``make secded`` and its bad input; row C5 for the journal
       words
   * - C4
     - The run records gave no worst paths, so the margins could not be
       read from them.
     - medium
     - Each sign-off run record gives the worst setup path of each path
       group at the slow corner and the worst hold path at the fast corner,
       in both modes (``scripts/worst_paths.py``).
     - *Sign-off runs*, runs 6 to 9
   * - C5
     - The journal decoders' single and double error outputs were not
       connected. A journal record with a double error was replayed as read,
       with no count and no interrupt, and *Afyon-RBC interface* stated no
       reaction.
     - high
     - Journal corrections and double errors are counted in
       ``JOURNAL_ECC``, a double error sets ``IRQ_STATUS.JOURNAL``, and
       ``ECC_INJECT`` corrupts one or two bits of the next appended record in
       either bank, so that the code is reached from the register port
       (*Afyon-RBC interface*, section Journal record). A record with a
       double error is still used as read; the host decides.
     - test=ecc (every codeword bit of both banks, three double errors each,
       a replay), test=regs; both journal code mutants are now caught
   * - C6
     - A clock-domain handshake from ``clk_core`` to ``clk_nand`` that takes
       a second core cycle passed every bench run, because the NAND ports
       keep their rate and no latency was stated.
     - medium
     - The latency from a DRAM beat to its words at the NAND ports is
       stated in *Afyon-RBC interface*, section Ports (at most nine
       ``clk_nand`` edges), and checked in the bench for every lane of the
       beats returned at both phases of the two clocks.
     - test=read_capacity, and the project fault
       ``nand_handshake_slow``
   * - C7
     - The scan shift check ran with every clock tree at the same time, so
       a chain that changes tree without its lock-up latch still shifted
       correctly.
     - medium
     - The scan shift testbench delays the link, core and NAND trees by 5,
       10 and 15 ns behind the register tree, in chain order.
     - ``make scan-shift``, and the project fault ``lockup_latch_removed``

Release 1.1 findings
--------------------

The release 1.1 change (a journal double error met by a fetch or a commit
read falls back to DRAM-fault recovery) was reviewed on the requirements,
the plan and the change alone: the specification text, the model change and
the RTL patch. The review read and reasoned and ran nothing. Its findings
are below with J1 to J4 of *Afyon-RBC plan*, section Release 1.1, which
were found while the specification and the models were written. The
review's report ended after its seventh finding, so a second reviewer, who
had seen neither the project nor the first review, read the final change on
the same inputs; its findings are rows R8 to R13, and those that repeat an
earlier row are folded into it. Runs are those of *Release 1.1 runs*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The change had been read against the specification but not
       simulated, and no bench test reached a journal double error in a
       fetch or a commit read.
     - high
     - The flash_fault run injects a double error with ``ECC_INJECT`` into
       the first, a middle and the last record of a replay, and once after
       a replayed checkpoint, and checks the fallback at the ports and
       registers. It fails on the release 1.0 RTL. The patched copy passes
       all twelve runs, coverage and mutants, and the final netlist is
       proved equal to the patched RTL.
     - test=flash_fault; the release 1.1 sign-off run; ``make
       equivalence-final-eco``
   * - R2
     - Two stuck bits in one journal word stop recording for good (J3).
       After each recovery the same record is written to the same word, its
       fetch fails again and a new recovery follows, with no checkpoint.
       The host has no register that names the failing index.
     - high
     - Not fixed in 1.1. Mapping out a journal index needs new state and a
       new register, which is a larger change than this ECO. The failure is
       visible to the host as ``IRQ_STATUS.DRAM`` and ``JOURNAL`` raised
       again after every ``DONE`` with ``CKPT_SEQ`` unchanged. It is listed
       as a known limit of release 1.1 (*Afyon-RBC integration notes*).
       Fixed in release 1.3, which maps the word out at its second failure.
     - closed in release 1.3: test=dram_fault (two stuck cells met first by
       a fetch and by a commit read, in each bank, and a fifth word with the
       map full), test=flash_fault (met first by a replay fetch, in each
       bank); the release 1.3 bench fails on the 1.2 RTL
   * - R3
     - A register read of the journal requested in the cycle of a rewind
       was dropped with its request while the journal was idle after a
       commit read, and the register port then waited for ever. This is in
       release 1.0 as well; the change made the case more likely, because a
       commit read with a double error leaves the journal idle one cycle
       before its rewind.
     - high
     - No register read of the journal starts in a rewind cycle. The
       request waits and starts in the next cycle.
     - test=regs, from the release 1.1 bench with the journal upset model:
       a register read stepped from two cycles before to two after a
       rewind, with a monitor that fails unless one round hits the rewind
       cycle; the project fault ``eco_register_read_in_rewind`` is caught;
       listed as a known limit of release 1.0
   * - R4
     - ``COMMITS`` counted a commit decision, so a commit read with a
       double error raised it although no record was written (J1).
     - medium
     - ``COMMITS`` counts the records that a commit writes.
     - the runs that end with a state check compare ``COMMITS`` with the
       model; test=dram_fault places an upset in a record before its commit
       read and checks that ``COMMITS`` and ``COUNTS`` do not move
   * - R5
     - A commit read with a double error still advanced the append index
       and the replay count, so ``COUNTS`` read one record too many for two
       core cycles, and the scheduler could request a fetch a cycle early
       (J2).
     - low
     - Both stay as they are when the commit read meets a double error.
     - test=dram_fault, the commit-read round of R4
   * - R6
     - A fetch that the journal started before a rewind is still decoded,
       and its double error starts a second DRAM-fault recovery with a
       second retransmission request (J4). A commit read with a double
       error can now let a waiting fetch start one cycle before its rewind.
     - low
     - Not fixed in 1.1, where the second recovery loses no data and
       follows the first at once. Fixed in release 1.2 by one register in
       the journal (*Afyon-RBC plan*, section Release 1.2).
     - release 1.2: test=dram_fault with the release 1.2 bench (a fetch one
       cycle before the rewind), which fails on the 1.1 RTL with two
       recoveries; the project fault ``eco12_stale_fault_reaches_recovery``
   * - R7
     - The message model takes a fetch left in the journal at an interrupt
       as decoded before the recovery's handshakes end. The RTL gives no
       such rule, and the fetch's three cycles end first only because a
       DRAM initialization takes longer.
     - low
     - Not changed. A fetch ends at most three core cycles after its start.
       A DRAM-fault recovery takes at least five, because the request and
       the answer of each init handshake are registered and the flash
       controllers' answers pass synchronizers (``rbc_recovery``).
     - reasoning on the RTL only
   * - R8
     - The second review: a journal word with two stuck bits stops
       recording for good (as R2). A core reset does not get past it, since
       the journal reaches the same index within one lap, and the interface
       text said that a word with a double error is not read again.
     - high
     - Not fixed (R2). The interface text now excepts stuck bits, and the
       integration notes tell the SoC's fault management how to recognize
       a failed journal. Fixed in release 1.3: a core reset clears the map,
       the word is mapped again after two failures, and a map that the host
       restores before the first header costs no recovery.
     - closed in release 1.3: test=reset_core (two core resets with the word
       stuck, and a restore of the map)
   * - R9
     - A fetch can start in the cycle of a rewind while the read purpose
       holds a stale non-commit value, and its double error then starts a
       second recovery (adds to R6).
     - low
     - Fixed in release 1.2, with R6.
     - release 1.2: test=dram_fault with the release 1.2 bench, rewind
       placed in the fetch's first cycle
   * - R10
     - The models hold one record in a replay, so they do not cover a
       replayed commit that moves the checkpoint before the bad record.
     - medium
     - Covered by the bench instead: its fourth round lets the replay
       commit two extents, the second a checkpoint, before the bad record,
       and checks ``CKPT_SEQ``, ``CKPT_BEAT`` and the retransmission.
     - test=flash_fault, round 4
   * - R11
     - The new commit-read path and the fetch of normal reading can be
       reached only with a double error in a staged record, which
       ``ECC_INJECT`` cannot write, and the plan's verification text still
       said that no journal error is injected.
     - medium
     - The plan's text is corrected. The bench's journal model now takes
       upsets in the SRAM array, so the bench reaches both paths.
     - test=dram_fault: a fetch held while a commit retires meets an upset
       record, and a commit read meets another; the project fault
       ``eco_fetch_not_gated``, missed in run E1, is caught
   * - R12
     - ``COMMITS`` was described as extents committed, while the patch
       counts records written at commits, replayed commits included, a few
       cycles after the decision.
     - low
     - The register table now says records written by commits, replayed
       commits included.
     - the runs that end with a state check compare ``COMMITS`` with the
       model
   * - R13
     - Software cannot tell a journal-caused recovery from a DRAM fault by
       ``IRQ_STATUS.DRAM`` alone, and a journal-caused recovery costs a
       full retransmission after the checkpoint, with duplicate pages in
       flash.
     - low
     - Stated in *Afyon-RBC integration notes*, Release 1.1: read
       ``JOURNAL`` and ``JOURNAL_ECC`` with ``DRAM``, and keep everything
       after the last checkpoint for a resend.
     - documentation

Release 1.2 findings
--------------------

The release 1.2 change (a fetch that a DRAM-fault rewind comes upon is
discarded) was reviewed on the requirements, the plan and the change alone:
the RTL patch, its specification and the list of pins that the metal-only
patch moves onto spare cells. The reviewer, who had seen neither the
project nor the earlier reviews, also simulated the journal and recovery
units of both releases in a testbench of its own, not kept, with reads of
each purpose started from ten cycles before a rewind to four after it, and
checked the spare-cell logic against the RTL over every input combination.
It did not run the project's bench, timing or proofs. It found no fault.
Rows R14 to R20 are its findings, with the bench and runs that now cover
them. Runs are those of *Release 1.2 runs*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - At review, no bench run placed a fetch at a rewind, so the change
       had no test at the ports. The ``fetch_done`` gate of a discarded
       fetch cannot be seen at the ports at all, because the read scheduler
       ignores ``fetch_done`` while ``flush`` is high, at least until the
       sixth cycle after the rewind, and the discarded pulse comes in the
       third or fourth.
     - medium
     - The release 1.2 bench places the rewind three, two and one cycles
       after a held fetch starts and in its first cycle, and requires
       exactly one recovery and one retransmission request. It fails on
       the release 1.1 RTL. The ``fetch_done`` gate is kept, because the
       specification says that no field of a discarded fetch is used, and
       it stays shown by no test.
     - test=dram_fault (release 1.2 bench); the project fault
       ``eco12_stale_fault_reaches_recovery`` is caught; the gate alone by
       the proofs of the netlist against the RTL only
   * - R15
     - The flop that holds the new register is on no scan chain, so the
       register and the gates that only it drives cannot be set or seen in
       scan test.
     - low
     - Not changed. A chain would need a link cut in metal, and would
       change a chain's length and every scan pattern for one flop
       (*Afyon-RBC plan*, section Release 1.2 implementation). The chains
       themselves are unchanged.
     - the own scan check on the release 1.2 database (chains unchanged);
       the flop by the functional bench only. Closed in release 1.3, which
       puts the flop on a chain; the own scan check shifts every chain of
       the 1.3 netlist
   * - R16
     - The new nets are long (the new register's output runs 290 µm to
       group 12, and the rewind's inverse gains a load 300 µm away), the
       flop joins a clock leaf of another unit, the plan's rule that no
       spare pin meets a net outside its group no longer holds, and no
       proof of the metal change was stated.
     - medium
     - The metal stage extracts the result at three corners against the
       hold floor of 30 ps and stops on a miss. The paths through the patch
       have at least 1.589 ns of setup and 0.315 ns of hold slack, with no
       slew or capacitance miss. The flop's clock joins the nearest core
       leaf with room for a sink. The rule on spare pins applies to spares
       that are not used. The final netlist is proved against the 1.2
       synthesis and the 1.2 RTL.
     - the metal stage's report; the release 1.2 sign-off run (slack,
       electrical, clocks, equiv); ``make equivalence-final-1v2``
   * - R17
     - The plan said that ``read_stale`` falls after the journal's next
       idle or encode cycle, while the RTL keeps it through an encode
       cycle.
     - low
     - The plan's text is corrected. An encode cycle reads nothing, so the
       behaviour is as specified.
     - documentation
   * - R18
     - A record write started in the rewind cycle (a stage in the decision
       cycle) is not dropped, although the journal's comment says that a
       record write in progress at a DRAM fault is. The record lies past
       the checkpoint, so a new stage overwrites it before a fetch can read
       it, but a register read of that index shows an extent that the
       recovery dropped. This is the behaviour of release 1.0 as well.
     - low
     - Not fixed. It is outside this change, and a register read past the
       append index is not defined to return a record.
     - open; no test
   * - R19
     - The specification's list said that a fetch started in the rewind
       cycle is decoded and counted, while its table says that the fetch
       is dropped before it starts when the journal's last read was a
       commit read or there was none.
     - low
     - The list now refers to the table for the rewind cycle.
     - documentation
   * - R20
     - Gating ``fetch_done`` for a discarded fetch is redundant, because
       the scheduler ignores it during the recovery (R14).
     - low
     - Kept as specified; it costs one spare cell.
     - no test (R14)

Release 1.3 review
------------------

The release 1.3 change (journal words that fail twice are mapped out) was
read against *Afyon-RBC plan*, section Release 1.3, and the earlier release
sections that it cites, and against *Afyon-RBC interface*, sections Commit,
journal and checkpoints, Journal double errors, Reads discarded by a rewind,
Mapped-out records, Resets, Registers and Where requests meet. The patched
journal, read scheduler, register unit and top level were read in full, and
the recovery unit and the descriptor table as far as the change meets them.
The testbench patch, the models and the run records were not read before
these rows were written.

The journal was simulated alone in a testbench of its own, not kept, with a
stand-in for the read scheduler and a journal SRAM model that inverts two
bits of one address. It ran a host-written map entry with four commits at
``CKPT_INTERVAL`` 4, two fetch failures at one index followed by staging,
commits and a register read at that index, and ``ECC_INJECT`` met twice by
replay fetches at one index. The map-out, the suspect, the pass-over by
staging, fetch and append, ``COUNTS`` and the register read behaved as
specified in that testbench. The project's bench, the top level, timing,
the patch stage and the proofs were not run.

The cases that were checked and found right are the failure and upset
rules, the setting and clearing of the suspect, a full map, the pass-over by
all three pointers in normal reading and in a replay, the first index after
the checkpoint at a rewind and a replay, the full journal at the
checkpoint's index, the 511 - n rule, ``COUNTS``, register reads, resets,
the register map with ``RELEASE`` and the interrupt bits, the discarded
fetch, and a fetch that fails during a flash recovery.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - The ``CKPT_INTERVAL`` rule still compares the record's index distance
       from the checkpoint, so a mapped index between counts as a commit and
       the checkpoint comes early. With index 2 mapped and ``CKPT_INTERVAL``
       at 4, the third commit (index 3) became the checkpoint while
       ``COUNTS`` bits 25:16 read 2 (simulated, journal testbench). The
       specification counts commits since the checkpoint.
     - medium
     - Compare the record counter plus one with ``CKPT_INTERVAL`` and keep
       the index distance for the 511 - n rule alone. The counter is a
       register, so the map lookup stays off the checkpoint path.
     - fixed: the interval rule compares the record count plus one. test=regs
       (a host-mapped index and ``CKPT_INTERVAL`` 3); on the RTL with the old
       rule it fails with ``BENCH FAIL CKPT_SEQ after commit 2 with
       CKPT_INTERVAL 3 and journal record 2 mapped out``
   * - R22
     - ``ECC_INJECT`` cannot map an index out or raise ``MAPPED`` or
       ``MAP_FULL``. An injected record is met only by a replay fetch, and
       between two such failures at one index the record is staged again,
       fetched and commit-read clean, which clears the suspect. Two rounds at
       index 0 left the suspect set and the map empty (simulated, journal
       testbench). Software can test only the pass-over, by writing the map.
     - medium
     - No RTL change is proposed. The bench needs a journal SRAM model with
       stuck cells to reach the map-out path, and the interface text on
       ``ECC_INJECT`` should say that it does not reach it.
     - interface text (Mapped-out records) says that ``ECC_INJECT`` does not
       reach the map; no test
   * - R23
     - A commit writes bank 1 again with the valid bit set, so a stuck pair
       can fail on the committed word and read clean on the staged one. The
       fetch and the commit read of the staged word then clear the suspect
       after every failure, and the index is not mapped. Every flash
       recovery whose replay reaches that record then adds a DRAM-fault
       recovery with a retransmission from ``CKPT_SEQ`` + 1. Recording
       still makes progress.
     - low
     - Not fixed. It should be listed as a limit in *Afyon-RBC integration
       notes* beside ``MAP_FULL``.
     - interface text (Mapped-out records) and integration notes list it; no
       test places a pair that fails only on committed records
   * - R24
     - The scheduler's count of extents in flight is the fetch index less
       the append index, which includes mapped indices. When a fetch maps
       its own index out with no extent in flight, the append pointer steps
       past the fetch pointer, which waits on that fetch, and the count
       reads 511 until the rewind. No commit can be decided in that window,
       because the fault is pending and then ``flush`` is high, and the
       rewind resets both pointers. The interface text says that no
       pointer moves while a recovery has stopped the reads, but the
       staging and append pointers do.
     - low
     - No RTL change is proposed. The interface text should limit that rule
       to the fetch pointer and note that the window of 16 extents counts
       mapped indices.
     - interface text limits the rule to the fetch pointer and states the
       window; no test
   * - R25
     - The ring is empty after every DRAM-fault rewind, which follows each
       hardware map entry, so a host that writes a saved copy of the map in
       its recovery handler frees the entry just made. The word then costs
       two further recoveries. The ring also becomes empty when a commit
       makes a checkpoint, one cycle before that record is written again, so
       a host write in that cycle can map the checkpoint's index just before
       a record is written there.
     - low
     - The integration notes should tell software to read the map before
       writing it and to restore a saved map only after a core reset.
     - interface and integration notes tell software to restore a map only
       after a core reset; no test
   * - R26
     - The interface says that with n valid entries the journal holds at
       most 511 - n records after the checkpoint. Two entries may name one
       index, and an entry may name the checkpoint's own index, and in
       either case the journal holds more. The 511 - n rule is then only
       earlier than needed, which is safe.
     - low
     - The text should count distinct mapped indices after the checkpoint
       and state that the rule counts valid entries.
     - interface text counts distinct indices and states that the rule counts
       entries; no test
   * - R27
     - ``COUNTS`` bits 25:16 are described as records written by commits
       since the last checkpoint, but the counter returns to 0 when a replay
       starts, although those records stand, and counts the replayed
       commits again. Release 1.2 behaved the same way through the index
       difference.
     - low
     - The register description should say that a replay restarts the
       count.
     - interface text states the restart; the bench's ``COUNTS`` comparisons
       after replays in test=flash_fault

Release 1.4 review
------------------

The release 1.4 power plan was read against the project requirements,
*Afyon-RBC interface*, *Afyon-RBC plan* (section Release 1.4: power and the
sections on clocks, resets, clock trees, scan, timing budgets and port
registers) and *Afyon-RBC clock gating*, as they stood at the first 1.4
RTL. The RTL, testbench, constraints, flow scripts and run records were not
read, no tool was run, and the figures that the documents quote from runs
were taken as given. The rows below carry the review's findings, with what
was changed and the check that covers each. Rows R28 to R30 changed the RTL
before the release run.

The cases that were worked through and found sound are the counts of gates,
flops and classes, the registers left ungated (no gate on ``clk_nand``, the
core-to-NAND crossing, a synchronizer, the link FIFO or a port register of
the link, DRAM or NAND ports), gating setup at the slow corner and gating
hold at the fast corner for the listed enables, shift with ``scan_en`` on
every gate's test enable, throughput, the SRAM enable rates against the
traffic, the power arithmetic, and static IR drop, which can only fall.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R28
     - ``u_regs.reg_rdata`` was gated, though it drives the ``reg_rdata``
       pins under the register port budgets and takes the held read data of
       the register handshake, against the plan's own rule for port and
       crossing registers.
     - medium
     - Put ``reg_rdata`` back on the free ``clk_reg`` and count the
       register port's registers as port registers.
     - fixed in the RTL; sign-off crossings and slack of the release run
   * - R29
     - The enables of the gates of ``ECC_INJECT``, ``IRQ_ENABLE`` and
       ``JOURNAL_INDEX`` took ``hold_address`` and ``hold_write`` straight
       from ``clk_reg``, so a crossing ended at a gate enable pin.
     - medium
     - Leave the fields that host writes load ungated.
     - fixed in the RTL (83 flops ungated); sign-off crossings of the
       release run
   * - R30
     - A register behind a closed gate takes its reset value in no
       simulation that starts in reset, since neither a clock nor a reset
       edge reaches it. It reads zero in the testbench only because the
       simulator starts it at zero, and the sign-off netlist runs start from
       random states.
     - high
     - Enable each gate while its registers' reset is asserted.
     - fixed in the RTL: without it the netlist runs failed in four tests
       (attempt A1 of *Release 1.4 runs*); sign-off gatesim and the
       four-state check of the release run
   * - R31
     - Release 1.3's function rests on the locked testbench alone, which
       cannot corrupt a staged record from the ports, where the newly gated
       journal registers sit.
     - medium
     - Prove the 1.4 RTL against the 1.3 RTL with each gate read as an
       enable.
     - closed: ``make rtl-proof-1v4`` ends EQUIVALENT, unbounded, with the
       assumptions and the one stated difference of R39 listed in *Release
       1.4 proof and completed bench*, and ``make rtl-proof-1v4-bad`` ends
       NOT-EQUIVALENT on a gate enable that misses a load term
   * - R32
     - The small leaf buffers and 150 um leaves were chosen on power and
       latency alone, with no figure for skew, the channel difference,
       the port-register window or hold.
     - medium
     - Run the own clock check and sign-off timing on the 1.4 layout.
     - own clock check and sign-off slack and clocks of the release run
   * - R33
     - Gated and ungated flops of one path share less clock path, so OCV
       adds to hold, the SRAM data pins included, and the hold-fix share
       can grow.
     - medium
     - Check hold at three corners in both modes and the hold-fix share.
     - own hold check and sign-off slack of the release run
   * - R34
     - Nothing showed that the tree builder balances the gated subtrees,
       and the gates' own clock pins must not count as sinks.
     - medium
     - Judge insertion delay and skew over all register clock pins behind
       the gates.
     - own clock check (register and SRAM clock pins only) and sign-off
       clocks of the release run
   * - R35
     - The power goal left 1 mW for the data pins of gated flops, which
       still toggle behind a closed gate.
     - medium
     - Check the goal on the first routed layout.
     - sign-off power on attempts A1 to A3 and the release run (goal
       ``power_mw`` at most 48.0)
   * - R36
     - Rebuilt from RTL, release 1.4 changes its timing views, scan order
       and patterns, and the antenna figures of its abstract, so it replaces
       release 1.3 without change only in pins, outline and function.
     - medium
     - Compare the abstract with release 1.0's and tell integration what
       changes.
     - ``make rel14-lef-check`` (pins and shapes equal, antenna figures
       differ); *Afyon-RBC integration notes*, Release 1.4
   * - R37
     - ``RELEASE`` stays 0x00010003, so software cannot tell release 1.4
       from 1.3.
     - low
     - State that ``RELEASE`` names the behaviour and register map, and say
       how the SoC tells the layouts apart.
     - *Afyon-RBC interface*, Registers, and *Afyon-RBC integration notes*,
       Release 1.4; no test
   * - R38
     - The plan said that long enables would miss the gate's setup, though
       they were not checked.
     - low
     - Say that they were not checked.
     - plan text
   * - R39
     - The one removed journal access changes the bank enable against
       release 1.3 and saves no measurable power.
     - low
     - Name it as an expected difference of the RTL proof.
     - plan text; no test reaches it
   * - R40
     - In shift every gate is held open, so no scan check reaches the
       enable logic, and capture is timed in no mode.
     - low
     - None planned.
     - open: the own scan check covers shift only
   * - R41
     - Leaves filled to eight sinks leave few free clock loads for a later
       ECO flop.
     - low
     - Record how a later ECO flop takes its clock.
     - open: a later ECO takes a leaf of fewer than eight sinks, as release
       1.3 did, or a buffer of its own

Release 1.4 test review
-----------------------

The section Mapped-out records and the other journal map rules of
*Afyon-RBC interface*, *Afyon-RBC clock gating* and the clock gates of the
release 1.4 RTL were read against the test list of the completed testbench
(``tb/complete``: the twelve runs and the map rounds that follow their older
rounds) and against rows R1 to R41. No simulation was run for the review.
The cases worked through and found covered are P7's replay past a mapped
index, host map writes under the pointers and one that frees an entry,
duplicate entries with a full journal under the 511 - n rule, a second
failing word behind a suspect, ``MAP_FULL`` with the map full, a replayed
commit read that meets stuck cells, the map through register and link
resets, and the staging of a record at a mapped index. The rows below are
the cases that the list misses.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R42
     - No test accepts the last beat of a segment at the DRAM port in the
       cycle in which a DRAM-fault recovery is decided. This is the only
       case in which the ``!clear`` term of ``u_desc_table.u_gate_tail``
       matters, since the append then falls in the rewind cycle.
     - medium
     - Step a DRAM fault over the cycles around the acceptance of a
       segment's last beat, as the commit fault series does around a commit
       decision, and add ``rel14_tail_gate_term.patch`` to the 1.4 faults
       once a run catches it.
     - ``tail_gate`` run of the release 1.4 rounds (``make rounds``,
       *Release 1.4 rounds*): a DRAM fault stepped from 4 cycles before to 6
       after the descriptor append of a segment's last beat, with the
       append in the rewind cycle at offset 0. ``rel14_tail_gate_term.patch``
       fails it (``make rounds-faults``). The locked bench catches that
       patch only when a random DRAM fault meets a segment end.
   * - R43
     - No test maps the checkpoint's own journal index, so the
       ``stage_index != checkpoint_index`` term of
       ``u_journal.u_gate_stage_index`` and the ``fetch_index !=
       stage_index`` term of ``u_read_sched.u_gate_fetch_index`` are never
       met with the journal full at a mapped checkpoint index.
     - medium
     - Add a full-journal round whose map names the checkpoint's record, and
       check ``CKPT_SEQ`` and ``COUNTS`` at the checkpoint that the 511 - n
       rule takes with one entry.
     - ``map_checkpoint`` run of the rounds: the checkpoint's own record
       mapped (n = 1), the journal full, its first and last records read
       back, ``CKPT_SEQ`` and ``COUNTS`` compared one commit short of and
       at the checkpoint at 510 indices. The new
       ``rel14_stage_index_checkpoint_term.patch`` and
       ``rel14_fetch_index_stage_term.patch`` fail it, and the locked bench
       misses both.
   * - R44
     - No test reads the suspect index clean while the suspect is valid
       through the registers, or by a fetch that a rewind discards, so the
       rule that such reads never clear the suspect is not checked, nor is
       the ``!read_stale`` term of ``fetch_done``.
     - medium
     - Fail one index once, let the cells go in that recovery, read the
       record through ``JOURNAL_INDEX`` and place a DRAM fault so that the
       rewind discards the clean fetch. ``MAP_STATE`` must still name the
       suspect.
     - ``suspect_clean_read`` run of the rounds: register reads of the
       suspect's record during and after its recovery, then clean fetches
       discarded by rewinds one cycle after and in the fetch's first cycle,
       with ``MAP_STATE`` still naming the suspect, and the next fetch
       clearing it. ``rel14_stale_fetch_reported_done.patch``,
       ``rel14_register_read_clears_suspect.patch`` and
       ``rel14_suspect_kept_on_clean_read.patch`` fail it.
   * - R45
     - Mutant 28 of release 1.4 (``rel14_stage_entry0_gate.patch``) harms a
       record only with all four staging entries full and the head at entry
       0, and the RTL never holds more than three staged extents (see
       below), so no test can catch it.
     - medium
     - State that mutant 28 has no reachable effect, and keep
       ``make rtl-proof-1v4-bad`` as the proof's bad input.
     - reasoning below; no test can. The proof with mutant 28 ended
       INCONCLUSIVE after 1,301 s.
   * - R46
     - Every comparison of ``MAP_STATE`` masks bits 24:16 while bit 31 is 0,
       so the last suspect index that ``u_journal.u_gate_suspect`` holds
       after a map-out or a clean read is not checked.
     - low
     - Let the model keep the last suspect index and compare bits 24:16 at
       all times.
     - the rounds: every ``MAP_STATE`` comparison unmasked through a
       subclass of the model, and the ``map_state_suspect`` run (clean
       read, a move, a map-out, resets and host writes).
       ``rel14_map_state_index_masked.patch`` fails it. The locked bench
       still masks.
   * - R47
     - The 511 - n rule is reached only with no map entry and with four
       host entries, two of which name one index, and never with one to
       three entries or with entries that a failure made.
     - low
     - Extend the full-journal round to maps of one and of three entries.
     - regs run (n = 0) and the full-journal round of the regs run (n = 4);
       ``map_sizes`` run of the rounds for n = 1 (made by failures), 2 (one
       added by the host) and 3 (a second made by failures).
       ``rel14_records_limit_full_map_only.patch`` fails it.
   * - R48
     - Several enable terms of the 1.4 gates have no effect at the ports or
       registers, because the registers behind them are not read before
       their next load: ``!rewind`` of ``u_journal.g_entry[N].u_gate``,
       ``!rewind && !replay_start`` of ``u_journal.u_gate_fetch_index``,
       ``!clear``, ``!retiring`` and ``!retire_skip`` of
       ``u_desc_table.u_gate_extent``, and ``!operation_abort`` in the
       staging term of ``record_load``.
     - low
     - Name them as release 1.3 load terms without effect, so that a mutant
       that drops one counts as equivalent.
     - no test can; the RTL proof of R31 covers them
   * - R49
     - A clean commit read is never the read that clears the suspect (the
       ``retire`` term of the clear), because every commit read of an index
       follows a fetch of the same record, which has either cleared the
       suspect or failed.
     - low
     - State in *Afyon-RBC interface* that the fetch of a record clears the
       suspect before its commit read can.
     - no test can (from reading ``rbc_read_sched.v`` and ``rbc_journal.v``)

The bound of R45 follows from the write path and the read scheduler. A beat
that ``load`` passes in cycle t, which needs fewer than two staged extents
because ``extents_full`` is the journal's ``stage_full``, is accepted at the
DRAM port in t + 2 at the earliest, closes its extent in t + 3 and is
counted in t + 5. ``load`` needs ``dram_wr_valid`` low, so beats enter the
port at least two cycles apart, and a segment of four words or more puts
two aligned ends at least two beats apart. ``close_idle`` is blocked while
``stage_full`` is high and cannot follow a close in the next cycle, since
every close clears ``candidate_valid``. Let T be the first cycle with a
count of 2. The close that made it 2 fell in T - 2, and from T on loads and
idle closes are blocked, so only a close in T - 1 and the beats loaded
before T can still add. Those beats are the one in the port in T - 1 and one
loaded in T - 1, and at most one of them is an aligned end. If the close in
T - 2 was a close event, no close falls in T - 1 and the two beats add one
at most. If it was an idle close, a close event in T - 1 adds one, and the
beat after that end is no end. Either way the count stops at 3. It reaches 3 with staging held (the
journal full, or a commit read in progress) when ``EXTENT_IDLE`` runs out in
the cycle before the port accepts the last beat of a segment. Entry 0 is
still written in its turn, so ``u_journal.g_entry[0].u_gate`` opens in every
run, but never while the entry holds a waiting extent.

Release 1.5 timing review
-------------------------

The section Release 1.5: 130 MHz speed grade of *Afyon-RBC plan* was read
against the requirements, the architecture's clocks, ports, budgets and scan
chains, the grade's locked limits and the constraints. The evidence read was
the timing plan's classes and path reports on release 1.4's database at the
grade's clocks (``make rel15-plan``), the sign-off command's timing checks of
the grade's first layout (DEF ``7c5e6bf8``, timing checks only, with their
per-endpoint slack tables), the hand-off views of releases 1.4 and 1.5, and
*Afyon-RBC hold closure*. The timer was also run on the ECO databases of the
grade and of release 1.4, loaded as ``scripts/read_design.tcl`` loads them
with the flow's extraction, for the paths between ``clk_core`` and
``clk_nand``, the paths out of the SRAM capture registers, the DRAM ports,
the lock-up latches, the 34 clock gate enables at three corners in both
modes, and the settling slack of every synchronizer. Figures marked "flow
extraction" come from these sessions, and the others from the sign-off
checks. The hold-fix share was counted from the grade's DEF. IR drop, power
analysis, the scan shift simulation and the bench were not run for the
review, and the SoC's own timing was not seen. OCV is the flat 5% of the
requirements in every report read.

The first layout meets every timing check of the grade, with +0.279 ns of
setup on the journal read and +0.085 ns of hold in ``shift`` mode at the
fast corner. The rows below are the classes and concerns that the plan
misses or misstates, each worked through on that layout or on release 1.4's
database.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R50
     - The plan gives the ``clk_core`` to ``clk_nand`` paths 15.384 ns and
       more than 1.7 ns of slack. The timer gives both directions one core
       period. A path launched at the ``clk_core`` edge at 7.692 ns is
       captured by the ``clk_nand`` edge at 15.384 ns, with 0.562 ns of
       inter-clock uncertainty, and hold is checked on the shared edge with
       0.15 ns. A half-cycle path crosses too: ``scan_lockup_2``, open while
       ``clk_core`` is low, launches at the falling edge at 11.538 ns into
       the scan input of ``u_nand0.queue[1][*]``, a 3.846 ns window in
       ``func`` mode. On release 1.4's database at the grade's clocks that
       path keeps +1.532 ns and the worst functional one
       (``u_recovery.flush`` to ``u_nand2.nand_wr_valid``, the flash-fault
       kill) +1.675 ns, both under the plan's figure.
     - medium
     - State the window of each crossing in the plan (one core period each
       way, the shared edge for hold, half a core period through
       ``scan_lockup_2``) and list these paths as classes of their own. On
       the first layout they keep: the lock-up latch +1.799 ns,
       ``u_nand0.page_end`` to ``u_nand0.end_read`` (11 cells) +2.216 ns,
       ``clk_nand`` to ``clk_core`` +5.002 ns (``fault_input`` to
       ``fault_seen``), and at the fast corner hold +0.157 ns
       (``write_pointer_public`` to ``write_pointer_nand``) and +0.167 ns
       (``done_count`` to ``pages_done``). The 96 channel register pairs lie
       within 0.091 ns of each other at the slow corner and 0.035 ns at the
       fast one.
     - sign-off slack of the grade's release run, ``func`` at the slow and
       fast corners. The timer's worst path from ``clk_core`` to
       ``clk_nand`` and back on both databases (slow, flow extraction).
   * - R51
     - The plan says that a later clock on ``capture0``, ``capture1`` and
       ``read_word`` gains hold at those registers. It costs hold there, by
       the whole skew, at every input that the SRAM does not drive, and
       those are the scan inputs, which are timed in both modes. At the fast
       corner of the first layout ``scan_in[7]`` reaches
       ``u_journal.capture0[16]`` with +0.138 ns in ``shift``,
       ``u_journal.memory_wdata0[50]`` reaches ``capture0[46]`` with
       +0.164 ns in both modes, ``memory_wdata1[20]`` reaches
       ``capture1[13]`` with +0.212 ns and ``u_regs.ring_mask[7]`` reaches
       ``u_desc_table.read_word[32]`` with +0.207 ns. A skew of 0.04 ns at
       the fast corner takes ``capture0[16]`` under the flow's 0.1 ns margin,
       and 0.14 ns fails it.
     - medium
     - Correct the plan. Skew on the capture side costs hold at the chain
       entries into the group and gains it at the chain exits (among them
       ``scan_lockup_2``, whose input is ``capture0[0]``). Chain hops inside
       the group, the SRAM outputs (+2.15 ns) and removal (+0.757 ns) keep
       their slack, and the outgoing setup allows over 1 ns (worst
       ``capture0[17]`` to ``u_journal.checkpoint_seq[27]`` +1.457 ns and
       ``read_word[1]`` to ``last_beat[23]`` +1.456 ns, slow, flow
       extraction). Any skew must be followed by the ECO hold repair in both
       modes at three corners, because 1,194 ``func`` and 1,290 ``shift``
       hold endpoints lie under 0.15 ns at the fast corner. R52 gains the
       same margin without it.
     - per-endpoint hold of the first layout's sign-off checks (fast, both
       modes), the timer's paths out of the capture registers. Then the
       sign-off hold of the grade's release run in ``shift`` at the fast
       corner.
   * - R52
     - The plan takes the journal read's margin at the capture registers,
       but part of the loss is at the SRAM clock. The architecture taps SRAM
       clock pins on the early side of the spread, and they are reached
       late: ``u_journal.u_bank0`` at 2.126 ns against 1.908 ns at
       ``capture0`` in release 1.4's database, and ``u_bank1`` at 1.718 ns
       against 1.588 ns at ``capture1[59]`` on the first layout (slow). The
       journal read is the only class under 0.8 ns on the first layout
       (128 endpoints, +0.279 ns), and the grade's view gives ``clk_core`` a
       minimum period of 7.424 ns at the slow corner (release 1.4:
       7.584 ns).
     - medium
     - Tap the clocks of the journal banks and the descriptor table ahead of
       the leaves of their capture registers, as the architecture states.
       Each 0.1 ns taken there adds 0.1 ns to the read and to hold at the
       SRAM inputs, whose worst ``func`` path is the tightest hold of the
       block (+0.097 ns, ``u_journal.memory_address[5]`` to ``A_ADDR[5]``,
       fast). It costs SRAM input setup, which keeps +4.603 ns
       (``u_bank1`` ``A_WEN``, slow). Keep the capture-side skew of R51 as
       the last resort.
     - sign-off setup slack of the grade's release run, and the SRAM clock
       pin arrivals in its clock report.
   * - R53
     - The plan says that the capture registers sit behind one buffer, so
       that placement and sizing gain nothing. In release 1.4's database
       each of the 31 descriptor-table read paths under 1.0 ns passes a
       ``max_cap`` ``sg13g2_buf_1`` of 0.40 to 0.89 ns, whose slow edge
       raises the register's setup time to 0.43 to 0.57 ns
       (``read_word[29]``: 0.890 ns and 0.573 ns, +0.318 ns).
     - low
     - Drop the statement and leave the class to sizing. The grade's
       repair took it to +0.797 ns (``read_word[9]``) on the first layout.
     - sign-off setup slack of the first layout. ``make rel15-plan`` on the
       grade's database.
   * - R54
     - Nothing checks the SRAMs' own cycle time at 7.692 ns. Their Liberty
       models give a minimum pulse width of 0.4 ns and no minimum period,
       so the sign-off minimum-period report is empty, and their datasheets
       state a one-cycle access with 6.48 ns from clock to data out at
       1.08 V and 125 °C but no cycle time. The two-port datasheet states
       that the ports have no conflict handling and gives no
       write-to-read separation, which the channel keeps as a fixed number
       of core cycles and so shortens by 11.5% in ns. The fast corner also
       times the macros at -55 °C beside cells at -40 °C.
     - medium
     - Obtain the minimum cycle time of the three macros and the
       write-to-read separation of the two-port macro at the slow corner
       from the macros' provider, and state them in the plan beside
       7.692 ns. Mark the grade's SRAM timing as an estimate until then.
     - open, the timer cannot check it and no macro was swept. One
       transistor-level run of the 256x48 macro at the slow corner and
       7.692 ns wrote two words and read both back correctly, with 4.15 ns
       from clock to data against 5.34 ns in the Liberty, since the kit's
       schematic holds no wiring (*SRAM cycle runs*, run S3, 57 minutes),
       and run S4 read a word in the cycle after its write (86 minutes). The
       same deck on the 512x64 and two-port macros was stopped after an
       hour, and a sweep of the three macros would take about 40 hours. The channel
       keeps six or seven core cycles (46.2 or 53.8 ns) between the port A
       write and the port B read of a word, read from the RTL. The access
       itself is covered by the sign-off setup slack (+0.279 ns).
   * - R55
     - The plan gives the gate enables' setup at the slow and typical
       corners in ``func`` only (1.09 ns), with no hold, no fast corner and
       no ``shift`` mode. Each gate sits high in its tree, so its enable
       loses the difference: ``u_journal.u_gate_record`` is clocked at
       0.960 ns and ``u_recovery.rewind``, which starts its 13-cell enable
       path, at 1.759 ns (slow).
     - low
     - Add the gates to the plan's classes with both checks at three
       corners in both modes, and run ``scripts/gate_timing.tcl`` in
       ``shift`` as well, which ``make gate-timing`` does not. On the first
       layout every check holds (flow extraction). Setup keeps +1.151,
       +3.662 and +5.066 ns at the slow, typical and fast corners, and hold
       +0.997, +0.588 and +0.358 ns (``u_read_sched.fetch`` to
       ``u_journal.u_gate_fetch_index``). In ``shift`` setup keeps over
       32 ns and hold +0.359 ns at the fast corner. The sign-off extraction
       gives +1.298 ns of setup.
     - the timer on the grade's ECO database, 34 gates, six runs.
       ``make gate-timing`` of the grade's release run.
   * - R56
     - The settling slack is the right resolution time (first to second
       stage, slow corner, after uncertainty and derate), but the plan
       weighs it against a resolution time constant τ that it does not
       state, and the failure rate is what changes. From 115 to 130 MHz the
       worst ``clk_core`` stage loses 0.97 ns (7.41 to 6.44 ns in the plan,
       6.461 ns at ``u_ingress.u_retx_valid_sync`` on the first layout) and
       is clocked 13% faster, so its MTBF falls by exp(0.97 ns / τ) ×
       130/115: 1.9e4 times at τ = 0.1 ns and 3.1e8 times at τ = 50 ps.
     - low
     - State τ and the window T0 of ``sg13g2_sdfrbpq_1`` at the slow
       corner, which the PDK's Liberty does not carry, and give the MTBF of
       each of the 27 second stages, reset synchronizers included (12 on
       ``clk_core``, 9 on ``clk_in``, 5 on ``clk_reg``, 1 on ``clk_nand``),
       and of all together at their data rates, against a life goal for the
       payload. Keep the settling slack as the layout's check.
     - ``make rel15-mtbf`` (*Synchronizer MTBF runs*). The flop's τ and T0
       from ngspice on the kit's netlist are 109.5 ps and 51 ps at the slow
       corner (falling data, the worse edge) and 59.0 ps and 29 ps at
       typical. With the settling slack of the grade's layout and data
       rates bounded by each crossing's protocol, all 27 second stages keep
       6.0e11 years at the slow corner, against 1.5e7 years assumed as the
       goal (15 years with a margin of 1e6), and
       ``u_ingress.u_retx_valid_sync`` alone 3.6e12 years. ``make
       rel15-mtbf-bad`` fails on 0.2 ns of settling. The cold slow corner
       is row R65.
   * - R57
     - The plan keeps release 1.4's trees and calls their insertion delay of
       2.2 ns and skew of 0.34 ns limits, while the specification's limits
       are 2.7 ns and 0.6 ns. The grade's layout builds its trees anew with
       release 1.4's script, and their latencies differ. At the slow corner
       the views give ``clk_core`` a tree latency of 1.56 to 1.83 ns against
       1.75 to 2.12 ns in release 1.4, and ``clk_nand`` 1.60 to 1.72 ns
       against 1.84 to 1.99 ns. At the
       fast corner ``clk_core`` and ``clk_nand`` arrive about 0.1 ns
       earlier and ``clk_reg`` 0.03 to 0.04 ns later. With an SoC tree
       balanced to release 1.4, the NAND output hold of +0.171 ns
       (``nand3_wr_data[9]``, fast) shrinks by about 0.1 ns and the register
       port's input hold of +0.098 ns (``reg_wdata``) by about 0.04 ns.
     - medium
     - Give the specification's limits and the grade's own tree in the plan
       (first layout: ``clk_core`` 1.634 to 1.870 ns over 6,217 register
       clock pins, gated ones included, skew 0.236 ns, slow), and the
       grade's mean arrivals (slow: 1.736, 1.740, 1.237 and 1.088 ns on
       ``clk_core``, ``clk_nand``, ``clk_in`` and ``clk_reg``) in
       *Afyon-RBC integration notes*, section Clocks, whose table is an
       earlier release's.
     - clock report of the grade's release run. The clock tree paths of the
       views of releases 1.4 and 1.5.
   * - R58
     - The plan's hold figures come from release 1.4's database at the fast
       corner, on the ground that hold does not depend on the period. It
       depends on the layout, and the grade has its own tree and repair.
       ``make rel15-plan`` checks no hold at the typical or slow corner and
       none in ``shift`` at the typical corner, which the specification
       requires.
     - low
     - Take hold from the grade's layout at three corners in both modes,
       and add the typical and slow hold runs to ``make rel15-plan``. The
       first layout holds: ``func`` +0.097 ns (``u_journal`` bank 0 address,
       fast), ``shift`` +0.085 ns (``reg_wdata[18]``, fast), +0.164 ns at
       the typical and +0.269 ns at the slow corner in both modes, with 2
       and 7 endpoints under 0.1 ns. Hold-fix cells take 37,275 µm², 4.15%
       of 897,252 µm² of standard cells, against 8%.
     - sign-off hold of the grade's release run, ``make hold-record`` on its
       database. The hold-fix count from the grade's DEF (instances named
       ``hold*``).
   * - R59
     - Worked through: the bounds that follow ``clk_core``. The Gray write
       pointer (``clk_in`` to ``clk_core``) must keep its bits within the
       shorter period, 7.692 ns, and the Gray read pointer within its
       source period, also 7.692 ns. The FIFO words and held register data
       read on ``clk_core`` wait for a two-stage synchronizer on
       ``clk_core``, so their bound scales with the core period, as it does.
       The data that ``clk_core`` hands to ``clk_in`` and ``clk_reg`` wait
       for synchronizers on 10 ns and 40 ns clocks, so 7.692 ns is tighter
       than needed and costs nothing. The rule would fail only for a grade
       with a core period over 10 ns. The ``in_`` and ``reg_`` budgets are
       untouched, because their port registers sit on their own clocks.
     - low
     - Give this reasoning in the plan. On the first layout (slow)
       ``clk_reg`` to ``clk_core`` keeps +1.475 ns
       (``u_regs.hold_address[4]`` to ``rdata_hold[11]``), ``clk_in`` to
       ``clk_core`` +5.061 ns, ``clk_core`` to ``clk_in`` +6.069 ns,
       ``clk_core`` to ``clk_reg`` +6.413 ns, the reset pins to their
       synchronizers +5.606 ns or more and ``scan_out`` in ``func``
       +6.067 ns. The ``scan_mode`` bound stands only in the flow's
       constraints, since both sign-off modes hold ``scan_mode`` constant.
     - sign-off crossings check and slack of the grade's release run.
   * - R60
     - Worked through: with the budgets fixed in ns, the block's share of a
       DRAM port cycle falls from 4.53 to 3.56 ns for inputs
       (7.692 - 3.9 - 0.231) and from 4.93 to 3.96 ns for outputs
       (7.692 - 3.5 - 0.231), where the architecture states 4.5 and 4.9 ns.
       The outputs also carry the padding for the neighbour's 0.4 ns hold.
       ``dram_wr_data[123]`` passes three delay cells of 2.01 ns together
       after its port register at the slow corner.
     - low
     - State both budgets at 130 MHz in the plan and bound the hold padding
       on DRAM outputs by the output setup slack. The first layout fits:
       inputs +2.187 ns (``dram_rd_data[41]``, behind a 0.69 ns delay
       cell), outputs +1.450 ns (``dram_wr_data[123]``), input hold
       +0.637 ns and output hold +0.277 ns at the fast corner. The NAND,
       ingress and register budgets keep their own clocks' periods.
     - sign-off input and output slack of the grade's release run.
   * - R61
     - The plan does not mention the resets. Recovery scales with the core
       period: ``u_rst_core_core_sync.stage2`` reaches 6,210 ``clk_core``
       registers through the scan bypass mux and a buffer tree, and must
       release all of them within 7.692 ns.
     - low
     - Add recovery and removal to the plan's classes. The first layout
       keeps recovery +2.282 ns (``u_nand1.page_end[1][6]``, slow) and
       removal +0.347 ns (``u_nand2.write_pointer_delayed[6]``, fast).
     - sign-off recovery and removal of the grade's release run.
   * - R62
     - The constraints give the clocks an ideal duty cycle, and at 130 MHz
       ``func`` mode has paths that start or end at a falling edge: the
       lock-up latches (``capture0[0]`` to ``scan_lockup_2`` +2.879 ns,
       ``scan_lockup_2`` to ``u_nand0.queue[1][*]`` +1.766 ns in 3.846 ns,
       flow extraction) and the latch in each clock gate. Nothing states how
       far the SoC may move the falling edge of ``clk_core``.
     - low
     - State the duty cycle that the SoC must hold on ``clk_core`` and
       ``clk_nand`` in the integration notes. A falling edge 0.38 ns off
       (45/55 at 7.692 ns) leaves over 1.3 ns on these paths. Minimum pulse
       width holds with +3.443 ns at the slow corner (``capture1[35]``),
       and the grade's view asks 0.57 ns high and 0.63 ns low at the
       ``clk_core`` pin.
     - sign-off pulse width of the grade's release run. The duty cycle is
       open.
   * - R63
     - The plan gives scan shift only its setup (over 15 ns). The grade's
       layout stitches the chains in a new order on a new tree, so shift
       hold at the fast corner and the lock-up latches are new figures, and
       the chain entries that R51 names are among them.
     - low
     - Add shift hold and the lock-up latches to the plan's classes. At the
       fast corner of the first layout the worst shift hold is +0.085 ns at
       the ``reg_wdata`` input registers (all 7 endpoints under 0.1 ns are
       there), the worst chain hop +0.113 ns
       (``u_desc_table.memory_wdata[43]`` to ``u_regs.target_field[3]``),
       the lock-up latch inputs +0.155 ns (``scan_lockup_1``, from
       ``u_rst_in_in_sync.stage2``), +0.227 and +0.251 ns, and the latch
       outputs +20.25 ns. Shift setup keeps +15.405 ns
       (``nand0_wr_data[11]``, slow).
     - sign-off ``shift`` hold of the grade's release run.
       ``make scan-shift`` on the grade's netlist, not run for the review.
   * - R64
     - Worked through: 47.00 mW × 130/115 is 53.13 mW, so the plan's
       allowance of under 2 mW for the faster clock's upsizing and
       buffering reaches up to 55.13 mW, over the 55.0 mW goal.
     - low
     - State the headroom as 1.87 mW and take the figure from the grade's
       layout. The first layout records 49.70 mW on the workload, under the
       scaled 53.13 mW.
     - power figure of the grade's first layout in ``runs/signoff.csv``.
       Power of the grade's release run.
   * - R65
     - The synchronizers' resolution time constant grows as the slow
       devices cool, because the latch hovers at mid-rail close to their
       threshold. At the slow MOS corner and 1.08 V, τ is 109 ps at 125 °C,
       171 ps at 25 °C and 274 ps at -40 °C, a point inside the
       specification's temperature range that no Liberty corner of the kit
       covers. With the slow corner's settling slack, the 12 ``clk_core``
       second stages together keep 477 years at 25 °C and 3.4 hours at
       -40 °C, and the 9 ``clk_in`` stages 4.7 years at -40 °C. Release 1.4
       and the earlier releases, with 0.97 ns more settling on
       ``clk_core``, keep about 32 times longer (an estimate from τ, not a
       run).
     - high
     - A third stage on the ``clk_core`` and ``clk_in`` crossings gives each
       about one more period of settling (about 26 τ at -40 °C on
       ``clk_core``). It adds a cycle to the link FIFO's flags, the
       retransmission handshake and the register port, which changes the
       cycle timing at those ports, so it is a change of the interface and
       not open to release 1.5, whose function must equal release 1.4's.
       The kit has no flop made for synchronizing. Decide the temperature
       range and the goal for the synchronizers, and the release that takes
       the third stage.
     - closed by release 1.5. The specification now sets the target at
       1.5e7 years per receiving domain at every characterized point, and
       ``rtl/release-1.5`` gives every synchronizer into ``clk_core`` and
       ``clk_in`` a third stage. On its layout ``make rel15-mtbf-cold``
       passes with 1.0e8 years on ``clk_core`` and 1.7e15 years on
       ``clk_in`` at -40 °C, and ``make rel15-mtbf`` with 8.7e39 years at
       125 °C (*Synchronizer MTBF runs*). Releases 1.0 to 1.4 keep two
       stages and miss the target cold, 0.0409 and 0.0488 years on
       ``clk_core`` (``make rel14-mtbf-cold``), a known erratum stated in
       *Afyon-RBC integration notes*.
   * - R66
     - Worked through: the link FIFO at full ingress, a word written at
       every ``clk_in`` edge and popped at every core edge that shows one.
       With three stages each way the write side sees at most 6 of the 16
       entries taken at 7.692 ns and 7 at 8.695 ns (5 with two stages), and
       ``wr_ready`` never falls in 2,000 words at either period and three
       clock phases. A word is popped 5 or 6 core edges after its write (4 or
       5 with two stages). The simulation has no metastability, so silicon
       can add one cycle on each side, which stays within the plan's bound
       of 10 entries. A FIFO of 8 entries would stall at 8.695 ns (``wr_ready`` low
       in 219 or 220 of 2,000 cycles).
     - low
     - None needed.
     - ``make review15-fifo`` (the FIFO alone), which fails at a depth of 4
       (``make review15-fifo-bad``). At the ports test=workload keeps
       ``FIGURE ingress_cycles_per_kword 1000`` at 7.692 and 8.695 ns
       (``make review15-bench``).
   * - R67
     - Worked through: a reset of each domain alone in mid-traffic, and an
       access in the first cycle after it ends. The bench reads a register
       in the cycle in which ``rst_core_n`` is released while the link
       offers words from its first edge (pulses of 0.7 to 180 ns), offers
       ``in_valid`` at the first ``clk_in`` edge after a mid-segment
       ``rst_in_n`` (three rounds), and reads a register in the first
       ``clk_reg`` cycle after ``rst_reg_n`` (three rounds). A monitor bound
       into the block found no link word, retransmission handshake,
       ``reg_ack`` rise or NAND word with either side of its crossing in
       reset in the 24 runs, and ``in_ready`` rose 60.6 to 71.7 ns after
       the reset pin. The NAND domain keeps two stages and now leaves reset
       in the same edge as the core domain (5 of 10 core resets at
       7.692 ns), and with a cycle of uncertainty one core cycle before it.
       It then samples the core's reset values, ``flush`` high and
       ``init_request`` low, which keep its queue and page count cleared.
     - low
     - None needed.
     - test=reset_core, test=reset_in and test=reset_reg at 7.692 and
       8.695 ns with ``reset_window_monitor`` (``make review15-bench``). The
       monitor fails on an RTL whose link side ignores a core reset (``make
       review15-bench-bad``). The NAND order by reading ``rbc_nand_channel.v``
       and ``rbc_recovery.v``.
   * - R68
     - Worked through: the register port's round trip. The request toggle
       leaves the core's synchronizer at edge c3, counting the first edge
       that samples it as c1, in every counted access (1,302 in test=regs
       at 7.692 ns), so a journal read starts at c1 + 4, where the bench's
       sweep across a rewind places it. Reads and writes take 5 ``clk_reg``
       edges from the first edge that samples ``reg_req`` to ``reg_ack`` at
       both periods (6 in a few accesses after a reset), as with two
       stages. Journal reads take 6 at 7.692 ns. At 8.695 ns 195 of 273
       take 7 against 6 with two stages, one ``clk_reg`` cycle more, as
       *Afyon-RBC interface*, section Clock domain crossings, allows.
     - low
     - None needed.
     - ``register_round_trip_probe`` in every bench run (``make
       review15-bench``). It fails on the 1.5 RTL with the request
       synchronizer at two stages (``rel15_request_sync_two_stages.patch``,
       ``make review15-bench-bad``), which passes the bench. The RTL proof's
       bad input is the same patch (``make rtl-proof-1v5-bad``, not run for
       the review).
   * - R69
     - No bench run makes a retransmission request while another waits for
       the toggle handshake, so the rule that a newer request replaces a
       waiting one is not exercised in the block, and the third stage
       lengthens that wait to a toggle round trip of 4 to 5 ``clk_in`` and
       4 to 5 core edges. Of 62 requests in each test=dram_fault run, 21
       found the handshake busy, none while a request was pending and at
       most 2 with a toggle in flight, none of them a rewind. An RTL that
       keeps the older number (``retx_newer_request_dropped.sed``) passes
       all 24 runs. The ingress alone holds the rule: a DRAM fault's rewind
       0 to 24 core cycles after a sequence error's request meets it
       pending, with its toggle in flight (7 offsets at 7.692 ns, 6 at
       8.695 ns) and held by the link, and its number reaches
       ``in_retx_seq`` 5 to 13 core cycles after the rewind with nothing
       after it.
     - medium
     - Add a dram_fault round to the bench that makes a sequence error and
       raises ``dram_fault`` 0 to 20 core cycles after it at both periods,
       and checks that the link takes ``CKPT_SEQ`` + 1 last. Add the fault
       to the release 1.5 fault patches once a run of the bench catches it.
     - ``make review15-retx`` (the ingress alone, both periods, the link
       holding or taking requests), which fails on the older number kept
       and on the link keeping its number (``make review15-retx-bad``). In
       the bench the gap stays open: ``make review15-retx-replace`` passes
       every run on the faulty RTL. The round ``retx_replace`` of *Release
       1.4 rounds* places the case through the link and ``dram_fault``
       ports on release 1.4 and 1.5 at both periods, and fails on the
       older number kept (``rel15_retx_newer_request_dropped.patch``,
       ``make rounds-faults``).
   * - R70
     - After a DRAM fault in test=dram_fault the link resends before it
       takes the request, and each header accepted meanwhile moves the
       request to the next number, which must replace the one on
       ``in_retx_seq``. An RTL whose link side keeps the number that it
       holds (``retx_held_request_kept.sed``) passes test=dram_fault at both
       periods, because the bench does not compare ``in_retx_seq`` with the
       newest request.
     - medium
     - Let the bench's link compare ``in_retx_seq`` with the newest number
       that the model expects when it takes a request, and add the fault to
       the release 1.5 fault patches.
     - ``retx_rewind_monitor`` (``make review15-bench``, all runs pass) fails
       on that RTL with a request not on the port 41 core cycles after it
       was made (``make review15-bench-bad``), and so does ``make
       review15-retx-bad``. The bench's own check is open. The round
       ``retx_replace`` checks that every number the link takes is the
       model's newest request, and fails on the held number
       (``rel15_retx_held_request_kept.patch``, ``make rounds-faults``).
   * - R71
     - Worked through: the new flops on the scan chains. In the ECO netlist
       each of the 27 synchronizers has its stages in order on one chain with
       no chain ending inside it, three stages on ``clk_core`` and
       ``clk_in`` and two on ``clk_reg`` and ``clk_nand``, and the 8 chains
       hold 1,094 and 1,093 flops (8,750). Every chain shifts a pattern
       through in exactly its length with the trees delayed as in row C7.
       In ``shift`` the stage-to-stage paths keep +0.160 ns of hold at the
       fast corner (``u_ingress.u_fifo.u_rd_gray_sync.stage2[4]``, scan
       input) and +38.032 ns of setup at the slow corner.
     - low
     - None needed.
     - ``make review15-scan``, which fails on a netlist with a stage skipped
       on its chain and one with a third stage renamed (``make
       review15-scan-bad``). ``make review15-scan-shift`` (the project's
       shift simulation on the grade's netlist), ``make
       review15-sync-timing`` in ``shift``.
   * - R72
     - The sign-off command's crossing check passes the grade's layout (9 of
       9 items, 4,268 crossings) and passes it as well with
       ``u_regs.u_request_sync`` cut back to two stages, because no crossing
       entry of the grade's configuration asks for three. A synchronizer into
       ``clk_core`` or ``clk_in`` that loses its third stage in a later ECO
       or rebuild passes the check. ``u_ingress.u_link_reset_sync`` is no
       crossing to the check, since its input comes from a ``clk_core``
       reset synchronizer, and the reset entry counts no stages.
     - medium
     - Give the synchronizer entries of the grade's configuration
       ``stages = 3`` for ``wr_gray``, ``rd_gray``, ``retx_toggle``,
       ``retx_seen``, ``request_toggle``, ``in_retx_valid`` and the
       ingress ``core_running``. With that entry the grade's layout passes
       and the two-stage layout fails (``stage 2 of 3
       (u_regs.u_request_sync.stage2) must feed one flip-flop of its own
       clock and nothing else``).
     - closed. The grade's configuration gives these entries
       ``stages = 3`` (commit ``b73d4bd``), and ``make
       review15-crossings-stages`` shows it passing the grade's layout
       (11 of 11 items) and failing the two-stage copy (10 of 11).
   * - R73
     - Worked through: hold on the 48 stage-to-stage paths at the fast
       corner, at the functional and the scan input of each stage, with the
       ECO stage's extraction. The worst is +0.160 ns in both modes
       (``u_ingress.u_fifo.u_rd_gray_sync.stage1[4]`` to ``stage2[4]``,
       scan input), and no path is under the flow's 0.1 ns margin: +0.161 ns
       on ``clk_core``, +0.160 ns on ``clk_in``, +0.176 ns on ``clk_reg`` and
       +0.165 ns on ``clk_nand``. Setup at the slow corner keeps 6.717 ns on
       ``clk_core`` (``u_wr_gray_sync`` bit 2, stage 2 to 3), 8.941 ns on
       ``clk_in``, 14.206 ns on ``clk_nand`` and 38.032 ns on ``clk_reg``.
     - low
     - None needed.
     - ``make review15-sync-timing`` (the timer on the grade's ECO database
       with its SPEF, four sessions), which fails with a hold limit of 1 ns
       (``make review15-sync-timing-bad``).
   * - R74
     - Worked through: the stages of one chain placed together. On the
       grade's DEF every stage lies within 18.7 µm of the one before it
       (``u_rst_core_core_sync`` stage 1 to 2) over 27 chains and 48 paths,
       and the longest stage-to-stage wire is 30.0 µm
       (``u_ingress.u_fifo.u_wr_gray_sync[3]``).
     - low
     - None needed.
     - ``make review15-chains`` (``scripts/sync_chains.py`` with its 30 µm
       limit), which also fails on the project's bad input, a third stage
       moved 538.4 µm away.
   * - R75
     - *Afyon-RBC integration notes*, section Release 1.5, as the review read
       it, said that the grade's RTL is release 1.4's unchanged with release
       1.4's cycle timing at every port, that every crossing has two flops
       and that the ``clk_core`` synchronizers keep 3.4 hours cold until a
       release with a third stage. The grade has the third stage and the
       latencies of *Afyon-RBC interface*, section Clock domain crossings,
       and a link layer or host built to the notes would expect the wrong
       ``in_ready``, ``in_retx_valid`` and ``reg_ack`` timing.
     - medium
     - Give the third stage, each port's added cycle and the MTBF figures
       of *Synchronizer MTBF runs* in that section.
     - closed: the section now gives the third stage, the added cycle at
       each interface, the grade's chains and the MTBF per domain. The
       latencies at the ports by ``make review15-bench`` and ``make
       review15-fifo``.
