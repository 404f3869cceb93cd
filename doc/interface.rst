Afyon-RBC interface
===================

This page defines what is seen at the ports and registers of ``afyon_rbc``.
It is the reference for the testbench, the reference model and the
integration of the block. Every functional output is driven by a flip-flop,
and every functional input is captured by a flip-flop before any logic,
except ``nandk_wr_ready`` and ``in_retx_ready``. These two pass one level of
logic into their output registers, so that a word can move in every cycle
and a request stays valid until it is taken.

Ports
-----

Ingress (south edge, ``clk_in``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== =================================================
Port                Dir   Width  Meaning
=================== ===== ====== =================================================
``in_valid``        in    1      word offered
``in_ready``        out   1      word accepted at a rising edge with ``in_valid``
``in_data``         in    64     segment word
``in_sop``          in    1      word is a segment header
``in_eop``          in    1      word is the last word of its segment
``in_retx_valid``   out   1      retransmission request pending
``in_retx_ready``   in    1      request taken at a rising edge with valid
``in_retx_seq``     out   32     first sequence number to send again
=================== ===== ====== =================================================

A transfer takes place at each rising edge of ``clk_in`` at which
``in_valid`` and ``in_ready`` are both 1. ``in_ready`` does not depend on
``in_valid`` in the same cycle. The link may raise or drop ``in_valid`` at
any time.

A retransmission request stays on ``in_retx_valid`` and ``in_retx_seq``
until it is taken. Once taken, the link must send segments again starting
with the segment whose sequence number is ``in_retx_seq``. A new request
while one is pending replaces its sequence number (there is one pending
request at most). When a header is accepted while the link's take of a
request is still crossing to the core, the block raises the request again
with the new expected number. It can appear on ``in_retx_valid`` as soon as
the ``clk_in`` cycle after the take, so the link may take two requests in a
row.

DRAM (south edge, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== ===============================================
Port                  Dir   Width  Meaning
===================== ===== ====== ===============================================
``dram_wr_valid``     out   1      write beat offered
``dram_wr_ready``     in    1      beat accepted at a rising edge with valid
``dram_wr_addr``      out   24     beat address
``dram_wr_data``      out   144    encoded beat
``dram_rd_req_valid`` out   1      read request offered
``dram_rd_req_ready`` in    1      request accepted at a rising edge with valid
``dram_rd_req_addr``  out   24     beat address
``dram_rd_valid``     in    1      returned beat, one cycle, no back-pressure
``dram_rd_data``      in    144    encoded beat
``dram_fault``        in    1      DRAM controller fault, level
``dram_init_req``     out   1      reinitialization request
``dram_init_done``    in    1      reinitialization done
===================== ===== ====== ===============================================

The DRAM latency L is counted at the pins. A request accepted at rising
edge t returns its beat with ``dram_rd_valid`` high at rising edge t + L,
with L from 1 to 16. Beats return in request order.

A write beat or read request stays offered, with the same address and
data, until a rising edge with its ready high takes it. The block withdraws
an offer that has not been taken only when it stops for a device interrupt,
and a read request also while ``CTRL.READ_HOLD`` is set, after which the
request is offered again unchanged. The block learns of a take one cycle
after its edge, so each port carries at most one beat or request every two
core cycles, and it does so whenever its ready is high at every other edge.

The DRAM controller must return, for a read request, the data of the last
write to that address that it accepted before the read request. Writes to
one address take effect in the order in which they were accepted, because
the ring wraps and a link reset rewrites a beat. The block never requests
a beat whose write has not been accepted.

Reinitialization is a four-phase handshake. The block raises
``dram_init_req``. The controller raises ``dram_init_done`` when it is
ready, the block then drops ``dram_init_req``, and the controller drops
``dram_init_done``. While ``dram_init_req`` is high, and until
``dram_init_done`` has fallen again, the block offers no read request and
no write beat. The controller returns nothing after ``dram_init_done`` rises
for a request accepted before ``dram_init_req`` rose. A beat that arrives
while no read-return slot is reserved for it is dropped, without decoding,
and counted in ``DROPPED_BEATS``.

``dram_fault`` is held by the controller from the fault until it sees
``dram_init_req`` high. The block reacts to its rising edge as seen at the
input register.

NAND channels k = 0 to 3 (south edge, ``clk_nand``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== ===============================================
Port                  Dir   Width  Meaning
===================== ===== ====== ===============================================
``nandk_wr_valid``    out   1      page word offered
``nandk_wr_ready``    in    1      word accepted at a rising edge with valid
``nandk_wr_data``     out   32     page word
``nandk_wr_last``     out   1      word is the last of its page
``nandk_done``        in    1      one-cycle pulse, one page programmed
``nandk_fault``       in    1      program fault, level
``nandk_init_req``    out   1      reinitialization request
``nandk_init_done``   in    1      reinitialization done
===================== ===== ====== ===============================================

``nandk_done`` pulses once for each page in the order in which the pages
were sent, at any time after the page's last word. Reinitialization is the
same four-phase handshake as the DRAM's. A flash controller that is
reinitialized discards any partial page and reports no page that it
received before ``nandk_init_req`` rose. ``nandk_fault`` is held until
``nandk_init_req`` is seen high.

Once ``nandk_fault`` is high at the pin at a rising edge of ``clk_nand``,
``nandk_wr_valid`` of every channel is low at the pin from the fourth
rising edge after it at the latest (input register, one level of logic,
output register). No word is accepted on any channel after that until the
recovery described below has finished.

Each lane of a beat returned at the DRAM read port is offered on
``nandk_wr_valid`` no later than the ninth rising edge of ``clk_nand``,
counted from the ``clk_core`` edge at which the beat is taken. That edge
counts as the first when ``clk_nand`` rises with it. A beat taken less than
two ``clk_core`` cycles after the edge from which the beat before it is
counted is counted from two ``clk_core`` cycles after that edge, because a
channel sends one word per ``clk_nand`` cycle. The bound holds while every
flash controller has held ``nandk_wr_ready`` high since its channel last
held no word.

Register port (west edge, ``clk_reg``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ===================================================
Port            Dir   Width  Meaning
=============== ===== ====== ===================================================
``reg_req``     in    1      access request, four-phase
``reg_ack``     out   1      access done; read data valid while high
``reg_write``   in    1      1 for a write
``reg_addr``    in    12     byte address, bits 1:0 ignored
``reg_wdata``   in    32     write data
``reg_rdata``   out   32     read data
``reg_irq``     out   1      level interrupt, any enabled status bit set
=============== ===== ====== ===================================================

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until ``reg_ack`` rises. The block
performs the access and raises ``reg_ack``. The host drops ``reg_req``, and
the block drops ``reg_ack``. A new request starts only after ``reg_ack``
has fallen. A request may start in the first ``clk_reg`` cycle after
``rst_reg_n`` is released, and it completes as soon as the core domain is
out of reset.

Clocks, resets and scan (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===================================================================
Port            Dir   Meaning
=============== ===== ===================================================================
``clk_core``    in    115 MHz, period 8.695 ns
``clk_nand``    in    57.5 MHz, period 17.39 ns, rising edges aligned with ``clk_core``
``clk_in``      in    100 MHz, asynchronous
``clk_reg``     in    25 MHz, asynchronous
``scan_clk``    in    25 MHz, shift mode only
``rst_core_n``  in    asynchronous reset of the core and NAND domains, active low
``rst_in_n``    in    asynchronous reset of the link domain, active low
``rst_reg_n``   in    asynchronous reset of the register domain, active low
``scan_mode``   in    1 in shift mode, selects ``scan_clk`` and bypasses reset synchronizers
``scan_en``     in    1 while shifting
``scan_in``     in    8 chain inputs
``scan_out``    out   8 chain outputs, driven low in the RTL
=============== ===== ===================================================================

``scan_mode`` and ``scan_en`` are 0 in functional operation.

Segment format
--------------

A segment is a header word followed by payload words. ``in_sop`` marks the
header and ``in_eop`` the last word, so a segment has at least one word
with ``in_eop``.

========== ===========================================================
Bits       Header field
========== ===========================================================
31:0       sequence number
39:32      length in words, header included, 4 to 254
63:40      zero
========== ===========================================================

Sequence numbers are consecutive modulo 2^32. The first header accepted
after a core reset may carry any sequence number.
It sets the expected number, and every later header must carry the number
after that of the previous accepted segment. A header whose number lies 1
to 2^31 - 1 before the expected one (modulo 2^32) is a duplicate, usually
sent before the link took a retransmission request. It is dropped with
every word after it up to the next header, with no sequence error and no
new request. A header 2^31 away from the expected number is a sequence
error.

Before the first header after a core reset, a word without ``in_sop``, or a
header with ``in_eop`` or a length outside 4 to 254, is dropped and counted
in ``SEQ_ERRORS``, and ``IRQ_STATUS.SEQ`` is set. The words after it are
dropped without a further count. No expected number is set and no request is
raised, and the next good header is taken as the first.

A segment is in error when its header carries another sequence number or a
length outside 4 to 254, when ``in_eop`` comes on another word than the
one that the length gives, when ``in_sop`` comes inside a segment, or when a
word without ``in_sop`` comes between segments. A segment in error is
dropped whole, ``SEQ_ERRORS`` counts it and ``IRQ_STATUS.SEQ`` is set. The
block then drops every word until a header with the expected sequence
number, and requests retransmission from that number. Such a header ends
the drop also when its length is outside 4 to 254 or ``in_eop`` is set on
it, and its segment is then in error as above, with a new request for the
same number. When a header is
accepted while a request is still pending, the pending request takes the new
expected number, so that a request never names a segment that has already
been accepted. A header that comes inside a segment is dropped with that
segment, also when it carries the segment's own number, and the request
names the segment in error.

DRAM stream
-----------

Accepted words form one stream in DRAM with no gaps, header words included.
Word address w is held in beat w / 2, in its low half (data bits 63:0) when
w is even and its high half (bits 127:64) when w is odd. Segments follow one
another without alignment, so a segment may start in the high half of a
beat.

When the last word of a segment waits alone in the low half of a beat for
``PAD_TIMEOUT`` core cycles with no next word, the beat is completed with a
filler word, which is zero, and the next segment starts in the low half of
the next beat. A pause inside a segment never inserts a filler. A word
that the block drops neither ends nor restarts this wait. A filler word is
never a header, because its length field is zero.

A segment's last word that lands in the low half of a beat is also
completed with a filler at once when 128 beats or more have been written
since the last beat-aligned segment end. Without this rule a run of
even-length segments that starts in a high half has no aligned end, and no
extent could close.

A segment is written once the beat with its last word (and the filler, if
any) has been accepted at the DRAM port. The write pointer starts at beat 0
after a core reset, and the ring holds 2^``RING_LOG2`` beats. At most
2^``RING_LOG2`` - 2 beats after ``CKPT_BEAT`` are written (1022 in a ring
of 1024), and the block offers no further write beat until a checkpoint
frees space.

Beat encoding
~~~~~~~~~~~~~

A 128-bit beat d is written as two (72,64) SEC-DED codewords. Codeword 0
protects the even data bits (its data bit i is d[2i]) and codeword 1 the
odd ones (its data bit i is d[2i+1]). DRAM bit 2j holds bit j of codeword 0
and DRAM bit 2j+1 bit j of codeword 1, for j from 0 to 71. A double upset of
two adjacent DRAM bits is therefore a single error in each codeword.

Both codes in the block, (72,64) for DRAM beats and (64,57) for journal
words, are extended Hamming codes built the same way. With r check bits
(7 or 6), data bit i is placed at the i-th position, counted from 0, among
the positions 1 to 2^r - 1 that are not powers of two, in rising order.
Check bit k is the exclusive OR of the data bits whose position has bit k
set. The overall parity is the exclusive OR of all data and check bits.
The codeword is laid out as data bits first (bits 63:0 or 56:0), then check
bits 0 to r - 1, then the overall parity as the top bit.

Decoding computes the syndrome and the overall parity. A zero syndrome with
even parity is clean. Odd parity is a single error, corrected when the
syndrome names a data bit (a check-bit or parity-bit error leaves the data
as it is). A nonzero syndrome with even parity is a double error.

Read path and flash pages
-------------------------

Segments are grouped, in order, into extents. An extent is a range of whole
beats. It ends at a segment end that is beat-aligned (the segment's last
word is in the high half of a beat, or the low half was completed with a
filler), and it holds at most 512 beats. An extent is closed at the first
aligned segment end at which it holds at least ``EXTENT_TARGET`` beats, or
at an aligned end after which no segment has been written for
``EXTENT_IDLE`` core cycles. An extent starts at an aligned end and is held
open for fewer than 256 beats. With at most 254 words in a segment and the
forced filler after 128 beats, the next aligned end follows within 255
beats, so an extent never exceeds 512 beats.

Each closed extent is read from DRAM beat by beat, decoded and split into
four lanes. Lane k (data bits 32k + 31 to 32k) goes to NAND channel k, so
each extent is one page of up to 512 words on each channel, and
``nandk_wr_last`` marks the lane of the extent's last beat.

A single error in a codeword is corrected and counted in ``ECC_CORRECTED``
(each codeword counts once). A double error is counted in ``ECC_DOUBLE`` and
starts DRAM-fault recovery. No word of a beat with a double error reaches a
NAND port, and no beat behind it is decoded or counted in ``ECC_CORRECTED``
or ``ECC_DOUBLE``. Beats behind it that arrive before ``dram_init_req``
rises are discarded without a count, and later ones are dropped and counted
as stated in Recovery.

A beat is decoded, and its errors counted, as it leaves the read-return
buffer, which it does only when all four channels have room for its lanes.
Back-pressure from the flash controllers can therefore delay the count, and
the recovery from a double error, by hundreds of core cycles.

Read requests are issued only while ``CTRL.READ_HOLD`` is 0 and a
read-return slot is free. The block sustains one beat every two core cycles
at latency 16 with the NAND ports always ready, and the four NAND channels
together carry one beat every two core cycles. This holds across runs of up
to eight extents of fewer than four beats between extents of at least 48
beats. Each extent is read from its journal record, and record fetches
start at most one every seven core cycles, which is longer than an extent
of two or three beats takes to read. Records are therefore fetched ahead,
up to eight of them, for as long as every record waiting is of an extent
of fewer than four beats, and the extent before a run is long enough for
the run's records to be fetched while it is read.

Commit, journal and checkpoints
-------------------------------

An extent is committed when each of the four channels has reported its page
done. Extents commit in order. At commit, the journal appends the extent's
record, the descriptors of the segments whose last word lies in the extent
are retired, and ``OLDEST_SEQ`` moves past them.

The commit unit takes one extent at a time. A commit is decided once all
four page-done reports of the extent are in, the journal is idle with no
commit pending, the descriptors of the commit before it are retired, and no
device interrupt is waiting. Page-done reports that arrive meanwhile are
counted. The journal then starts the commit read as soon as it has finished
any read or record write under way. The record count and the checkpoint
registers take their new values three core cycles after that start, and
within eight core cycles of the decision, and the record is written to both
banks two cycles later.

The descriptors are then read from the SRAM one at a time, an append taking
the port first, and retired at about one a core cycle. ``OLDEST_SEQ`` and
``COUNTS`` bits 8:0 move with each. The n descriptors of an extent are all
retired within 13 + 2n core cycles of the decision. From a
device interrupt no further commit is decided, and recovery starts once a
commit already decided has written its record and retired its descriptors.

A committed extent becomes a checkpoint when its commit count since the last
checkpoint reaches ``CKPT_INTERVAL`` or more (the host may write the
register below the count), when the ring's free space after its commit is
512 beats or fewer, or when the journal then holds 511 records since the
last checkpoint (in release 1.3, 511 - n indices with n indices mapped out,
section Mapped-out records). The free space is 2^``RING_LOG2`` - 1 - (``WRITE_BEAT`` -
``CKPT_BEAT``) modulo the ring size, with ``CKPT_BEAT`` as it was before
that commit. The DRAM space up to the end of the last
checkpoint is free, and ``CKPT_SEQ`` and ``CKPT_BEAT`` give its last
sequence number and the beat after it. Before the first checkpoint,
``CKPT_SEQ`` is one less than the first accepted sequence number and
``CKPT_BEAT`` is 0.

Journal record
~~~~~~~~~~~~~~

Record i is held at address i (0 to 511) of both journal banks, each word
as a (64,57) codeword. The journal is a ring, and a record older than the
last checkpoint may be overwritten. The block keeps the index after the last
record appended since the last checkpoint (the journal end), because the
valid bit cannot mark it (records of the previous lap keep it set).

====== ======== ==========================================
Bank   Bits     Field
====== ======== ==========================================
0      31:0     first sequence number of the extent
0      55:32    start beat
0      56       checkpoint flag
1      31:0     last sequence number of the extent
1      55:32    end beat, the beat after the extent
1      56       valid, 1
====== ======== ==========================================

A record is written twice: when its extent is staged, with the checkpoint
flag and the valid bit at 0, and by its commit, with the valid bit at 1 and
the checkpoint flag as the commit decides.

A journal word is decoded each time it is read. Every read takes both words
of a record and is one of three kinds.

=============== ================================================================
Read            Made
=============== ================================================================
fetch           by the read scheduler, for the record of the next extent to be
                read from DRAM, in normal reading and in a replay
commit read     by the commit unit, at the append point, before the record is
                written again with its checkpoint flag
register read   for a read of any of ``JOURNAL_FIRST`` to ``JOURNAL_END``, at
                ``JOURNAL_INDEX``
=============== ================================================================

A single error is corrected. It is counted in ``JOURNAL_ECC`` bits 15:0 for a
fetch or a register read, and not counted for a commit read. A double error
in a read of any kind is counted in ``JOURNAL_ECC`` bits 31:16 and sets
``IRQ_STATUS.JOURNAL``. Each read of a word counts once, so a read of a
record with an error in both words counts two.

A register read returns the fields of a word with a double error as read and
has no further effect. A fetch or a commit read that meets a double error in
either word uses no field of the record:

* The fetch is never completed. The read scheduler does not load the start
  and end beats, issues no DRAM read from them and sends nothing of the
  extent.
* The commit read writes no record and retires no descriptor. ``OLDEST_SEQ``,
  ``CKPT_SEQ``, ``CKPT_BEAT`` and the checkpoint index keep their values.

In the next core cycle the error is a device interrupt of the DRAM kind
(Recovery), unless a DRAM-fault rewind has discarded the read (changed in
release 1.2, Journal double errors). In release 1.3 a second such error at
one index maps the index out (section Mapped-out records).

``ECC_INJECT`` corrupts the next record that the journal appends at a
commit, to test this path from the register port. While its ``ARM`` bit is
1, the codeword of that record written to bank ``BANK`` has bit ``FIRST``
inverted, and bit ``SECOND`` too when ``TWO`` is 1 and ``SECOND`` differs
from ``FIRST``, before it is stored. ``ARM`` returns to 0 when that record
is written, and the other bank's word is written unchanged. A record
dropped by a DRAM-fault rewind before it is written leaves ``ARM`` at 1, and
so does a commit whose read met a double error. Bit positions are those of
the codeword (Beat encoding). Apart from a register read, an injected double
error is met only when a replay fetches the record, and never when the record
became a checkpoint.

Descriptor
~~~~~~~~~~

The descriptor table is a ring of 256 entries in arrival order, one for each
written segment that is not yet retired. The sequence number of the entry at
the oldest position is ``OLDEST_SEQ``, and those of the others follow.
With no descriptor held, ``OLDEST_SEQ`` keeps its last value, for example
after a DRAM-fault rewind has emptied the table.
While 256 descriptors are held, no further segment can be written, and the
ingress FIFO fills.

====== ==========================================
Bits   Field
====== ==========================================
24:0   start word address
32:25  length in words
33     pad, the last beat was completed with a filler
35:34  state, 01 for written, other codes unused
47:36  zero
====== ==========================================

Recovery
--------

A device interrupt is a rising edge of ``dram_fault``, a double error in a
returned beat, a double error met by a journal fetch or commit read that no
rewind has discarded (changed in release 1.2), or a rising edge of any
``nandk_fault``. The first three are of the DRAM kind and
the last is of the flash kind. ``IRQ_STATUS.DRAM`` records a journal double
error as it does the other two, and ``ECC_DOUBLE`` does not count it.

After a flash fault, every channel stops as stated for ``nandk_fault``. The
block discards the channel buffers and the read-return buffer, lets every
read in flight return and drops it, and reinitializes all four flash
controllers together. It then replays: every extent from the last checkpoint up to the journal
end is read again with the same bounds from its journal record, also when
an earlier replay was cut short,
and is sent again as one page on each channel, in the original order.
Segments that were sent but not committed are formed into extents again.
Records after the last checkpoint are appended again as the replayed
extents commit. Such a commit writes the record that was read for its
replay (only the checkpoint flag may change), retires no descriptor and
leaves ``OLDEST_SEQ`` as it is.

After a DRAM fault, the block raises ``dram_init_req`` and reinitializes
all four flash controllers as well. Every segment after the last checkpoint
is discarded: the write pointer returns to ``CKPT_BEAT``, the descriptors
are emptied and the journal keeps only the records up to the last
checkpoint. The block requests retransmission from ``CKPT_SEQ`` + 1 and
drops words until that header arrives. A DRAM fault before the first header
after a core reset discards nothing and requests nothing. ``EXPECTED_SEQ``
stays unknown (``STATUS`` bit 3 clear), and the next header starts the
stream as after the core reset.

From a device interrupt or a core reset until recovery has finished,
``nandk_done`` pulses are ignored, because a flash controller can report a
page before it sees ``nandk_init_req``. When ``dram_init_req`` rises, every
read-return slot is released, including slots held for reads that a flash
recovery was waiting to drop, and every beat that arrives until
``dram_init_done`` has fallen is dropped and counted.

Recovery has finished when the last of its init handshakes has finished.
Replay is normal reading after that, so a device interrupt during replay
starts a new recovery at once. ``IRQ_STATUS`` records each interrupt, and
``IRQ_STATUS.DONE`` is set when recovery has finished. A device interrupt
during the init handshakes of a recovery is served when that recovery has
finished, a DRAM fault first where both are waiting. Interrupts of both kinds
that reach the recovery unit in one cycle, or wait together, start one
DRAM-fault recovery, which also reinitializes the flash controllers. Nothing
is then replayed, because everything after the checkpoint is discarded. A
``nandk_fault`` reaches the recovery unit one ``clk_core`` cycle later than
a ``dram_fault`` rise seen at the same edge. The two therefore arrive in one
cycle when the first ``clk_nand`` edge at which ``nandk_fault`` is high
comes one ``clk_core`` cycle before the first edge at which ``dram_fault``
is high. When both are first high at one edge, a DRAM-fault recovery is
followed by a flash recovery, unless the recovery decision waits for a
commit.

Journal double errors
~~~~~~~~~~~~~~~~~~~~~

A journal double error in a fetch or a commit read turns the fault of one
journal word into a DRAM-fault recovery, so that no field of the record
addresses DRAM, reaches flash or moves the checkpoint. The link then resends
every segment after ``CKPT_SEQ``, and these are written, formed into extents
and sent as new data.

A replay fetches the records from the one after the checkpoint up to the
journal end, in order. The record of an extent is fetched while the extent
before it is read or, when every extent between them has fewer than four
beats, up to eight extents earlier. The extents before a record with a
double error may already have been sent again, in whole or in part, and may have committed
again. A replayed commit that becomes a checkpoint moves ``CKPT_SEQ`` and
``CKPT_BEAT`` as usual, and the recovery then discards only what follows it.

=============================== ================================================================
Double error met by             NAND ports
=============================== ================================================================
fetch of the first record after No replayed word. After the recovery every segment after the
the checkpoint                  checkpoint is sent once the link has resent it.
fetch of a record in the middle Extents of the records before it may have been sent again,
of the replay                   whole or cut short. Nothing of the bad record's extent is sent.
                                After the recovery every segment after the checkpoint is sent
                                again once the link has resent it.
fetch of the last record before As for a record in the middle. Every earlier replayed extent may
the journal end                 have been sent.
commit read in a replay         The extent has been sent again whole and reported done by every
                                channel, but it is not committed, and it is sent again after the
                                recovery like every other segment after the checkpoint.
fetch in normal reading         Extents before the record may have been sent, whole or cut short,
                                and may have committed. Nothing of the bad record's extent is
                                sent, and it is sent after the recovery with every segment after
                                the checkpoint.
commit read in normal reading   As for a commit read in a replay.
=============================== ================================================================

Partial pages are discarded by the flash controllers when they are
reinitialized, and pages reported from the interrupt until the recovery has
finished are not committed.

As for every device interrupt, recovery starts once a commit already decided
has written its record and retired its descriptors, and no further commit is
decided from the interrupt on. A flash recovery does not rewind the journal. A fetch that
is in the journal while a flash recovery runs is still decoded, and a double
error in it is served as a DRAM fault when the recovery has finished, whose
replay is then abandoned. A DRAM-fault recovery discards such a fetch
(changed in release 1.2, below).

Reads discarded by a rewind
^^^^^^^^^^^^^^^^^^^^^^^^^^^

*New in release 1.2.* A DRAM-fault recovery rewinds the journal in the core
cycle after the one in which it is decided, and ``dram_init_req`` rises at
the end of that rewind cycle. The recovery is decided only in a cycle in
which the journal is idle and no commit is pending. A read is started in the
cycle in which the journal leaves idle for it, and its result (fetch done,
corrected data, error counts, interrupt) follows four cycles later. A fetch
that is started in the cycle before the rewind, or in the rewind cycle where
the table below lets it start, is decoded after the rewind and is then
discarded:

* The fetch is not completed, and no field of the record is used.
* A double error in it is counted in ``JOURNAL_ECC`` bits 31:16 and sets
  ``IRQ_STATUS.JOURNAL``, and a corrected word is counted in bits 15:0, as
  for every fetch. The double error is not a device interrupt. It starts no
  recovery, raises no retransmission request and does not set
  ``IRQ_STATUS.DRAM``.

A commit read is never in the journal at a rewind. A register read is never
discarded, and one in flight at a rewind returns its data and counts its
errors as in release 1.1.

=================== ==========================================================================
Read started        Outcome
=================== ==========================================================================
five or more cycles Decoded as usual, with its result in the decision cycle at the latest. A
before the rewind   double error in a fetch or a commit read is a DRAM-kind interrupt, and it
cycle               may be the one that starts this recovery.
two, three or four  Not possible. Such a read is still in the journal in the cycle in which
cycles before       the recovery would be decided, so the decision waits until the read has
                    been decoded, and the read falls in the row above. Its double error joins
                    this recovery.
one cycle before    A fetch is discarded. A register read completes. No commit read can start,
                    because none is pending in the decision cycle.
in the rewind cycle A fetch is discarded. When the journal's last read since the core reset was
                    a commit read, or there was none, the rewind keeps the journal idle and the
                    fetch is dropped before it starts. A register read waits for a later cycle.
                    No commit read can start.
after the rewind    No fetch or commit read starts until the recovery has finished. A
cycle               register read completes.
=================== ==========================================================================

A discarded double error is not merged with any other interrupt. A
``dram_fault`` rise, a beat double error or a flash fault seen in the
decision cycle joins the recovery being decided, as in release 1.1. A
``dram_fault`` rise or a flash fault seen later, including in the cycle in
which a discarded fetch reports its double error, is served when the
recovery has finished: a DRAM fault by a second DRAM-fault recovery, and a
flash fault by a flash recovery with its replay. In release 1.1 the
discarded error and a flash fault in one cycle were served as one DRAM-fault
recovery with no replay.

``rst_core_n`` clears the journal, the recovery unit and the counts. A read
whose result has not come by the core reset is neither decoded nor counted,
and no read is discarded after the release, because the block then runs its
initialization handshakes without a rewind. ``rst_in_n`` and ``rst_reg_n``
do not reach the journal or the recovery unit, so a read is discarded and
counted during either reset as without it.

Mapped-out records
~~~~~~~~~~~~~~~~~~

*New in release 1.3.* A journal word that fails at every read, because two
of its cells are stuck, is mapped out, so that recording passes it. In
releases 1.1 and 1.2 every recovery falls back at such a word and
``CKPT_SEQ`` never moves past it again.

A failure is a double error in either word of a record, met by a fetch or a
commit read that no rewind discards. Register reads and discarded fetches
never count as failures and never clear one. The journal keeps the index of
the last failure, the suspect:

* A failure at an index that is not the suspect makes that index the suspect.
* A failure at the suspect index maps the index out, and the suspect is
  cleared. The record there was written again between the two failures,
  because a failure always leads to a DRAM-fault recovery, which drops every
  record after the last checkpoint, and the index lies after it.
* A fetch or commit read of the suspect index with no double error in either
  word clears the suspect. An upset that the rewrite has cured therefore maps
  nothing out.

The suspect, the map, ``IRQ_STATUS.MAPPED`` and ``MAP_FULL`` take their new
values at the clock edge at which ``IRQ_STATUS.JOURNAL`` is set for the
failure, or at which the clean read completes. Every failure, the one
that maps the index out included, leads to a DRAM-fault recovery exactly as
in release 1.2, because no field of the record can be used. A word that
fails at every read therefore costs two DRAM-fault recoveries, each with its
retransmission request from ``CKPT_SEQ`` + 1, and after the second the
record is written at the next index that is not mapped, and recording goes
on. A single stuck bit is corrected at every read, counted in ``JOURNAL_ECC``
bits 15:0 for a fetch or a register read, and never mapped. Two stuck bits
fail only while the record written over them differs from both stuck
values, so a word may fail at some records and not at others.

The map holds four indices (*Afyon-RBC plan*, Release 1.3). The hardware
enters an index in the lowest-numbered entry that is not valid, and sets
``IRQ_STATUS.MAPPED``. When all four entries are valid and a word fails at
the suspect index, nothing is mapped, the suspect stays, and
``IRQ_STATUS.MAP_FULL`` is set, again at each further failure there. The
recovery runs as in release 1.2, so recording falls back at that record after
every recovery and no longer makes progress; the host sees ``MAP_FULL``
with ``CKPT_SEQ`` unchanged and treats the journal as failed.

An index that is mapped out holds no record:

* No record is staged there. The append point, the commit reads, and the
  fetches in normal reading and in a replay pass over it, from the index
  before it to the next index that is not mapped. A pointer that stands on a
  mapped index moves on by one index a core cycle, and no staging, commit
  read or fetch starts at a mapped index. The fetch pointer first waits for
  its own fetch to end and for a recovery to restart the reads. The read
  scheduler's window of 16 extents in flight counts mapped indices too.
* The first record after the checkpoint, where a rewind or a replay starts,
  is at the first index after the checkpoint's that is not mapped.
* The journal is full when the next index to be staged is the checkpoint's
  own, whether or not indices between are mapped. With n distinct indices
  mapped, none of them the checkpoint's, the journal holds at most 511 - n
  records after the checkpoint, 512 - n with the checkpoint's record: this is
  its degraded capacity.
* The 511-record checkpoint rule counts indices: a committed extent becomes a
  checkpoint when its record lies 511 - n or more indices after the
  checkpoint's record, n being the number of valid map entries, duplicates
  included. With no entry this is the rule of release 1.2, and with entries
  it may make a checkpoint up to n records earlier than the full journal
  needs. The ``CKPT_INTERVAL`` rule counts commits, so a mapped index does
  not count towards it.
* ``COUNTS`` bits 25:16 count the records written by commits since the last
  checkpoint, so a mapped index is not counted. As in release 1.2, the count
  restarts at 0 when a replay starts and counts the replayed commits again.
* A register read at a mapped ``JOURNAL_INDEX`` reads the words stored there
  as in release 1.2: the last record written there before the map-out, with
  its errors counted in ``JOURNAL_ECC`` and a double error setting
  ``IRQ_STATUS.JOURNAL``, and no other effect.

The map is in the core domain. ``rst_core_n`` clears every entry and the
suspect, as it clears the journal. After a core reset a word that still
fails is therefore mapped out again at its first two failures, with two
recoveries, unless the host restores the map first. ``rst_in_n`` and
``rst_reg_n`` leave the map and the suspect as they are.

The host reads the map in ``JOURNAL_MAP_A`` and ``JOURNAL_MAP_B`` and its
state in ``MAP_STATE``, and may write the two map registers while
the ring is empty (``WRITE_BEAT`` equal to ``CKPT_BEAT``), as ``RING_LOG2``:
for example after a core reset and before the link sends its first segment,
to restore the map that it read before the reset, or to map out words that
the SRAMs' built-in self test found failing. A write at any other time is
ignored. The ring is empty after every DRAM-fault rewind too, so a write
from a recovery handler replaces what the hardware has just entered: the
host reads the map before it writes it, and restores a saved map only after
a core reset. A written entry with its valid bit set maps its index out, one with
the bit clear frees it, and two valid entries may name one index. The write
changes no record, and a pointer that stands on an index newly mapped moves
on as above. The hardware fills entries only after failures, which come
while the ring holds records, so a host write and a hardware entry never
meet in one cycle.

``ECC_INJECT`` cannot reach the map. An injected double error is met only by
a replay fetch, and the record is staged again and read clean before the
same index can fail again, which clears the suspect. Software can try the
pass-over by writing the map.

A stuck pair whose cells match every staged record but not the committed
one (bank 1 bit 56 is written 0 at staging and 1 at the commit) fails only
when a replay fetches the committed record. The rewrite then reads clean,
which clears the suspect, so that index is not mapped, and each flash
recovery whose replay reaches the record adds a DRAM-fault recovery.
Recording still makes progress.

Software tells release 1.3 from the earlier releases by ``RELEASE``, which
reads 0x00010003 in release 1.3 and 0, as any unused address, in releases
1.0 to 1.2. ``ID`` is unchanged. ``RELEASE`` names the behaviour and the
register map that software sees, so release 1.4, which has release 1.3's,
reads 0x00010003 too.

Resets
------

Each reset is asynchronous at its pin and is released synchronously in every
domain that it reaches. Either side's reset clears both sides of the
ingress FIFO and of each handshake between domains.

=============== ================================================================================
Reset alone     What happens
=============== ================================================================================
``rst_core_n``  Every core and NAND register returns to its reset value, registers in the
                register map included. The ingress FIFO is emptied, ``in_ready`` and
                ``in_retx_valid`` are low, and a register access waits. After release the
                block raises ``dram_init_req`` and every ``nandk_init_req``, and issues no
                DRAM access and no NAND word until those handshakes have finished. The next
                header accepted starts a new stream at beat 0.
``rst_in_n``    The link side and the FIFO are emptied, and ``in_ready`` and
                ``in_retx_valid`` stay low until the core side has seen the reset. The core
                drops the open segment (the one whose last word it has not yet taken), returns the write pointer to its first word and
                restores the beat that it shares with the previous segment, so that segment
                stays intact. Segments already written are kept. ``EXPECTED_SEQ`` is kept
                (it names the dropped segment), a retransmission request from it is raised
                once the link side is out of reset, and words are dropped until that
                header arrives.
``rst_reg_n``   The register port and its handshake return to idle, ``reg_ack`` is low and
                an access in flight is abandoned before or after it takes effect (the
                host cannot tell which). Register contents in the core domain are kept.
=============== ================================================================================

The journal, the recovery unit, ``IRQ_STATUS`` and ``JOURNAL_ECC`` are in
the core domain. A core reset therefore drops a journal double error that
waits for its recovery, together with its counts and status bits, and the
block starts as after any core reset. The journal then starts at record 0,
and every record is written whole before it is fetched, so a word with a
double error from an upset is not read again. A word that holds two stuck
bits fails again when the journal reaches its index. In releases 1.1 and
1.2 every recovery then stops at it (*Afyon-RBC integration notes*, Release
1.1). In release 1.3 the core reset clears the map, and the word is mapped
out again after two failures (section Mapped-out records). A link reset does not touch a waiting
journal double error. Its recovery runs, and the retransmission request that
the link takes once its side is out of reset names ``CKPT_SEQ`` + 1 or a later
number accepted since. A register-domain reset leaves the fallback, the counts
and the status bits as they are. A register read of the journal that it
abandons may or may not have been counted.

No port accepts a transfer while the logic behind it is in reset:
``in_ready`` is low until both sides of the FIFO are out of reset, and
``reg_ack`` does not rise until the core domain has performed the access.

Clock domain crossings
----------------------

Every signal that passes from one of the four functional clocks to another
goes through a synchronizer of S flops in the receiving domain. A change at
its input appears at its output on the S-th receiving edge after the first
edge that samples it. That first edge is the one just after the change, or
the next one when the change comes too close to it, so each crossing has one
receiving cycle of uncertainty. Release 1.5 takes three stages on every
crossing into ``clk_core`` and ``clk_in``, where releases 1.0 to 1.4 take
two, because those domains would otherwise miss the MTBF target at the slow
MOS corner, 1.08 V and -40 °C (*Afyon-RBC plan*, section Synchronizer MTBF).
Pins, protocols and the clock periods do not change.

The latency below counts receiving edges from the first one that samples the
sending register's change to the first receiving register that acts on it
(S + 1, or S where the synchronizer drives a port), with the cycle of
uncertainty as the second figure.

=================================== ============= ====== ====== ====== ====== ==================================
Crossing                            From, to      S 1.4  S 1.5  1.4    1.5    Seen at the ports in 1.5
=================================== ============= ====== ====== ====== ====== ==================================
ingress FIFO write pointer (Gray)   in, core      2      3      3, 4   4, 5   a word reaches the core one
                                                                              ``clk_core`` cycle later
ingress FIFO read pointer (Gray)    core, in      2      3      3, 4   4, 5   room freed by the core reaches
                                                                              ``in_ready`` one ``clk_in``
                                                                              cycle later
retransmission request toggle       core, in      2      3      3, 4   4, 5   ``in_retx_valid`` rises one
                                                                              ``clk_in`` cycle later
retransmission seen toggle          in, core      2      3      3, 4   4, 5   the next request can be raised
                                                                              one ``clk_core`` cycle later
link request pending level          in, core      2      3      3, 4   4, 5   as the row above
register request toggle             reg, core     2      3      3, 4   4, 5   ``reg_ack`` rises one
                                                                              ``clk_core`` cycle later, in the
                                                                              same or the next ``clk_reg``
                                                                              cycle
register acknowledge toggle         core, reg     2      2      3, 4   3, 4   unchanged
interrupt level                     core, reg     2      2      2, 3   2, 3   ``reg_irq`` unchanged
core reset done, to the register    core, reg     2      2      3, 4   3, 4   unchanged
port
core reset done, to the link        core, in      2      3      3, 4   4, 5   ``in_ready`` after a core reset
                                                                              one ``clk_in`` cycle later
link reset level                    in, core      2      3      3, 4   4, 5   the open segment is dropped one
                                                                              ``clk_core`` cycle later
=================================== ============= ====== ====== ====== ====== ==================================

Each reset is released through a reset synchronizer in every domain that it
reaches, which ends the reset on the S-th edge after the pin rises, with the
same cycle of uncertainty. ``rst_in_n`` and ``rst_reg_n`` also assert in the
core domain through their synchronizer, at the second ``clk_core`` edge after
the pin falls, because the core side of the ingress FIFO and of the register
handshake is read by registers that only a core reset clears. A core reset
holds these two synchronizers too, so after it the core side of the FIFO
and of the handshake leaves reset two ``clk_core`` edges after the rest of
the core. The held register access has no reset, and a port reset leaves
it as it is.

=============== ================= ================= ============ ============
Reset           ``clk_core``      ``clk_in``        ``clk_reg``  ``clk_nand``
=============== ================= ================= ============ ============
``rst_core_n``  2 in 1.4, 3 in    2 in 1.4, 3 in    2            2
                1.5               1.5
``rst_in_n``    2 in 1.4, 3 in    2 in 1.4, 3 in
                1.5               1.5
``rst_reg_n``   2 in 1.4, 3 in                      2
                1.5
=============== ================= ================= ============ ============

In shift mode every reset synchronizer is bypassed, so the stage count does
not reach the scan protocol.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4. An
address not listed reads 0 and ignores writes. Unused bits read 0.

========= ================= ====== ========== ===================================================
Address   Name              Access Reset      Contents
========= ================= ====== ========== ===================================================
0x000     ``ID``            RO     0x52424301 block identifier
0x004     ``CTRL``          RW     0          bit 0 ``READ_HOLD``, 1 holds all DRAM read requests
0x008     ``CKPT_INTERVAL`` RW     4          bits 9:0, commits between checkpoints, 0 counts as 1
0x00C     ``EXTENT_TARGET`` RW     256        bits 8:0, beats, 0 counts as 1, above 256 as 256
0x010     ``EXTENT_IDLE``   RW     64         bits 15:0, core cycles
0x014     ``PAD_TIMEOUT``   RW     32         bits 15:0, core cycles
0x018     ``RING_LOG2``     RW     24         bits 4:0, 10 to 24, others count as 24; written
                                              only while the ring is empty
0x01C     ``STATUS``        RO     0          bit 0 DRAM init busy, bit 1 flash init busy,
                                              bit 2 recovering, bit 3 expected sequence known,
                                              bit 4 ring full, bits 11:8 channels that faulted
0x020     ``IRQ_STATUS``    W1C    0          bit 0 ``DRAM``, 1 ``FLASH``, 2 ``SEQ``,
                                              3 ``DONE``, 4 ``CORRECTED``, 5 ``DROPPED``,
                                              6 ``JOURNAL``, 7 ``MAPPED`` and 8
                                              ``MAP_FULL`` (both from release 1.3)
0x024     ``IRQ_ENABLE``    RW     0          bits 6:0, as ``IRQ_STATUS``; bits 8:0 from
                                              release 1.3
0x028     ``ECC_CORRECTED`` RO/W   0          bits 15:0, saturating; a write clears
0x02C     ``ECC_DOUBLE``    RO/W   0          bits 15:0, saturating; a write clears
0x030     ``SEQ_ERRORS``    RO/W   0          bits 15:0, saturating; a write clears
0x034     ``DROPPED_BEATS`` RO/W   0          bits 15:0, saturating; a write clears
0x038     ``OLDEST_SEQ``    RO     0          sequence number of the oldest descriptor
0x03C     ``EXPECTED_SEQ``  RO     0          sequence number of the next header
0x040     ``CKPT_SEQ``      RO     0          last sequence number of the last checkpoint
0x044     ``CKPT_BEAT``     RO     0          bits 23:0, beat after the last checkpoint
0x048     ``WRITE_BEAT``    RO     0          bits 23:0, next beat to be formed
0x04C     ``READ_BEAT``     RO     0          bits 23:0, next read request to be formed
0x050     ``COUNTS``        RO     0          bits 8:0 descriptors held, bits 25:16 journal
                                              records since the last checkpoint, mapped
                                              indices not counted
0x054     ``COMMITS``       RO     0          records written by commits since reset, replayed
                                              commits included, wrapping
0x058     ``JOURNAL_INDEX`` RW     0          bits 8:0, record read by the next four registers
0x05C     ``JOURNAL_FIRST`` RO     0          first sequence number of that record
0x060     ``JOURNAL_LAST``  RO     0          last sequence number of that record
0x064     ``JOURNAL_START`` RO     0          bits 23:0 start beat, bit 31 checkpoint flag
0x068     ``JOURNAL_END``   RO     0          bits 23:0 end beat, the beat after the
                                              extent, bit 31 valid
0x06C     ``JOURNAL_ECC``   RO/W   0          bits 15:0 journal words corrected, bits 31:16
                                              journal double errors, each saturating; a
                                              write clears both
0x070     ``ECC_INJECT``    RW     0          bit 0 ``ARM``, bits 13:8 ``FIRST``, bits 21:16
                                              ``SECOND``, bit 24 ``TWO``, bit 28 ``BANK``
0x074     ``JOURNAL_MAP_A`` RW     0          from release 1.3: bits 8:0 index of map entry
                                              0, bit 9 its valid bit, bits 18:10 index of
                                              entry 1, bit 19 its valid bit; written only
                                              while the ring is empty
0x078     ``JOURNAL_MAP_B`` RW     0          from release 1.3: entries 2 and 3, as
                                              ``JOURNAL_MAP_A``
0x07C     ``MAP_STATE``     RO     0          from release 1.3: bits 2:0 valid map entries,
                                              bits 24:16 suspect index (the last one while
                                              bit 31 is 0), bit 31 suspect valid
0x080     ``RELEASE``       RO     0x00010003 from release 1.3: release, 1 in bits 31:16
                                              and 3 in bits 15:0
========= ================= ====== ========== ===================================================

``reg_irq`` is high while ``IRQ_STATUS`` and ``IRQ_ENABLE`` share a set
bit.

``WRITE_BEAT`` and ``READ_BEAT`` count beats and read requests as they are
formed. While the DRAM port holds them back, ``WRITE_BEAT`` runs up to two
beats ahead of the beats accepted there and ``READ_BEAT`` one request ahead.
With the ring full (``RING_LOG2`` 10, ``CKPT_BEAT`` 0), ``WRITE_BEAT`` reads
1023 while 1022 beats have been written.

Where requests meet
-------------------

============================================ ==========================================================
Case                                         Outcome
============================================ ==========================================================
Register read of a journal field while a     The append is written first. The read returns the
record is appended                           record as it is after the append.
Write to a counter in the cycle in which it  The write wins. The event is lost.
counts
Write of 1 to an ``IRQ_STATUS`` bit in the   The bit stays set.
cycle in which it is set
Descriptor append and retire read in one     The append first, the read in the next cycle.
cycle
Journal append, replay read and register     The append first, then the replay read, then the
read of the journal in one cycle             register read, one in each cycle.
DRAM fault and flash fault in one cycle      DRAM-fault recovery, which also reinitializes flash.
(``nandk_fault`` high one ``clk_core`` cycle
before ``dram_fault``), or waiting together
``dram_fault`` and ``nandk_fault`` first     DRAM-fault recovery, then a flash recovery, unless
high at one edge                             the recovery decision waits for a commit.
Journal double error in a fetch or commit    One DRAM-fault recovery.
read, and a ``dram_fault`` edge or a beat
double error in one cycle
Journal double error in a fetch or commit    DRAM-fault recovery, which also reinitializes flash.
read, and a flash fault in one cycle         Nothing is replayed.
Journal double error during the init         Served as a DRAM fault when that recovery has
handshakes of a flash recovery               finished.
Journal double error in a fetch discarded    Counted and sets ``IRQ_STATUS.JOURNAL``. No recovery
by a DRAM-fault rewind                       (new in release 1.2). The suspect and the map are
                                             unchanged (release 1.3).
Write to ``JOURNAL_MAP_A`` or ``_B`` while   Ignored (release 1.3).
the ring holds segments
Second failure at the suspect index with     Nothing mapped, ``IRQ_STATUS.MAP_FULL`` set, the
four valid map entries                       recovery runs as in release 1.2 (release 1.3).
Sequence error while a retransmission        The pending request is replaced by the new expected
request is pending                           number.
Register access while ``rst_core_n`` is low  ``reg_ack`` waits for the core to leave reset.
``in_valid`` in the first ``clk_in`` cycle   The word waits. ``in_ready`` rises only after both
after ``rst_in_n`` is released               FIFO sides have left reset.
A read request for a beat being written      Never issued. Reads stop at the last written segment.
============================================ ==========================================================

Pin order
---------

The south edge carries, from west to east: the ingress group (``in_valid``,
``in_ready``, ``in_sop``, ``in_eop``, ``in_data`` bits 0 to 63,
``in_retx_valid``, ``in_retx_ready``, ``in_retx_seq`` bits 0 to 31), the
DRAM write group (``dram_wr_valid``, ``dram_wr_ready``, ``dram_wr_addr``,
``dram_wr_data``), the DRAM read group (``dram_rd_req_valid``,
``dram_rd_req_ready``, ``dram_rd_req_addr``, ``dram_rd_valid``,
``dram_rd_data``), the DRAM status group (``dram_fault``,
``dram_init_req``, ``dram_init_done``), then NAND channels 0 to 3, each in
the order ``wr_valid``, ``wr_ready``, ``wr_last``, ``wr_data``, ``done``,
``fault``, ``init_req``, ``init_done``. Buses are in rising bit order. The
file ``constraints/pin_order.txt`` lists every pin with its edge and
position, and is handed over with the block.
