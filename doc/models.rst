Protocol models
===============

The recovery and journal rules of ``afyon_rbc`` are checked in two Murphi
models before the journal and recovery units are written. The message model
(``model/rbc_protocol.m``) holds the link, the block, the DRAM controller and
the flash controllers as agents that exchange messages. The pipeline model
(``model/rbc_commit_pipe.m``) holds the commit unit cycle by cycle. Both
models are checked with rumur against the Afyon-RBC interface specification,
and every rule that they needed beyond it is listed under Findings below.

``make -C model model`` generates, compiles (``-O2 -mcx16``) and runs both
models with four threads and writes the products to ``build/model``. The
target fails when a run reports an error or does not finish within 450 s.
Every added rule is a boolean constant at the top of its model.
``make -C model findings`` runs each model once with each of these constants
set to false and keeps the counterexample (``build/model/*.trace``).
A liveness failure counts as a counterexample.

========================= ============ ============= ==============================
Model                     States       Rules fired   Run time, four threads
========================= ============ ============= ==============================
``rbc_protocol``          5,205,844    34,053,401    158 s (32 s search, rest liveness)
``rbc_commit_pipe``       406,348      13,219,944    182 s (44 s search, rest liveness)
========================= ============ ============= ==============================

These figures come from one run of ``make -C model model`` into a build
folder of its own, with the release 1.3 map-out and the replay check of M13
in force (Mapped-out journal words, below). Both models report no error,
and the run took 5 min 52 s, compilation included. The pipeline model is
unchanged since the release 1.3 run.

================= ========================== ==========================
Release rules     ``rbc_protocol``           ``rbc_commit_pipe``
================= ========================== ==========================
1.0               3,594,585 states           124,594 states
1.1               4,196,100 states, 128 s    124,594 states, 61 s
1.2               4,135,614 states, 96 s     124,594 states, 54 s
1.3               4,822,720 states, 131 s    406,348 states, 191 s
1.3, replay check 5,205,844 states, 158 s    406,348 states, 182 s
================= ========================== ==========================

The pipeline model grew most, because its suspect follows the upsets, and
its liveness part is slow. The run without the map-out (P7) took 259 s, and
the limit was raised from 300 s to 450 s after the release 1.3 runs, which
were all made under 300 s. The release 1.3 run of
``make -C model findings`` was made in two parts, because the first stopped
at M12, whose liveness report the trace rule did not yet accept. The first
part (17 counterexamples and the M12 run) took 5 min 31 s, most of it
compilation, and the second (M12 again, P6 and P7) 7 min 9 s. The added
state also changed the figures of the older counterexamples (M10 now 45,341
states and 16 steps, M11 153,429 states and 19 steps, P5 2,066 states, P6
47,063 states and 9 cycles). The findings below give them as first found.

With the replay check, ``make -C model findings`` gives 21 counterexamples
in one run of 10 min 46 s into the same build folder as the table above.
The slowest runs were M12 (172 s) and P7 (258 s). M12 keeps its 4,613,763
states, because without the map-out no record lies beyond the second index.
A search that stops at its first error reaches a count that varies from run
to run with four threads (M10 gave 30,469, 26,281 and 20,567 states in
three runs of one binary).

Message protocol model
----------------------

The model holds every beat position and sequence number relative to the last
checkpoint, and the DRAM array is rotated with them at each checkpoint. A
ring state therefore has one form, whatever lap it is on. Idle fields
(empty queue entries, the open segment, the packer, pending requests) are
undefined.

============================ =====================================================
Agent                        Contents
============================ =====================================================
Link                         sends whole segments into a one-segment ingress
                             FIFO, may send a segment in error, takes
                             retransmission requests, link reset
Ingress                      sequence check, drop mode, packer with filler,
                             write beat register, descriptor limit
DRAM controller              write port, posted writes, read port with in-order
                             return, ``dram_fault``, four-phase reinitialization
                             that discards reads in flight
Read scheduler, read return  extent formation, read requests under read-return
                             slots, double error on a returned beat, lanes to the
                             channel buffers
Channels, flash controllers  page words, page done per channel, one fault line
                             and one reinitialization handshake for all channels
Commit and recovery          commit, checkpoint rules, replay, DRAM rewind,
                             pending interrupts, core reset
============================ =====================================================

A message that no rule of the receiving state expects is an error. The model
sizes below were chosen as the smallest at which these requests meet.

====================== ======= ============================================
Constant               Model   Stands for
====================== ======= ============================================
``RING``               4       ring of 2^``RING_LOG2`` beats, 3 beats usable
``SEGMENTS``           3       segments after the checkpoint
segment length         2, 3    even and odd lengths from 4 to 254 words
``CHANNELS``           2       four NAND channels (lane 0 low word, lane 1 high)
``RRB_SLOTS``          2       ``RRB_DEPTH``
``CHANNEL_WORDS``      2       512-word channel buffer, one page
``POSTED_WRITES``      2       writes posted by the DRAM controller
``DESCRIPTORS``        2       256 descriptors
``EXTENT_MAX``         2       512 beats in an extent
``EXTENT_TARGET``      1       ``EXTENT_TARGET``
``CKPT_INTERVAL``      3       ``CKPT_INTERVAL``
``CKPT_FREE``          1       512 beats of free space after a commit
``JOURNAL_RECORDS``    5       512 records, checkpoint at 511
``MAP_ENTRIES``        1       four map entries
====================== ======= ============================================

With the DRAM ordering rule in force, a posted write cannot be told from an
applied one, and the model writes it to memory at once. The posted-write
queue is used only when that rule is switched off.

============================== =====================================================
Property                       Check
============================== =====================================================
Ownership                      no write lands in a closed extent that is not yet
                               checkpointed, no extent passes a page, the descriptor
                               count stays within the table
Data                           every returned beat that goes to a channel holds the
                               words that the extent's segments put there, no filler
                               inside a segment, no read of a beat before its write
                               was accepted
Order                          each accepted header carries the number that the
                               descriptors imply, commits and journal records follow
                               one another, no retransmission request falls behind
                               the checkpoint
Unexpected message             page done with no page outstanding, page word with no
                               extent
Deadlock                       no state without a successor, and from every state a
                               checkpoint can be reached with no further fault
============================== =====================================================

Faults, resets and segments in error stop once the model sets a flag (``calm``).
Every state is also reachable before that, so the liveness property covers
every state. Flash faults after a map-out are the one exception (Mapped-out
journal words, below).

The model leaves out the word-level FIFO and its clock crossing, the register
port and ``rst_reg_n``, ``CTRL.READ_HOLD``, single ECC errors and the counters.
Journal fetches and commit reads are modelled for their double errors and
the index that they read (Journal double errors and Mapped-out journal words,
below).
A segment in error stands for every kind of format or sequence error.
``PAD_TIMEOUT``, ``EXTENT_IDLE``, the DRAM latency and the flash programming
time are free delays. Data returned while ``dram_fault`` is high is taken as
correct (a corrupted beat is modelled as a double error). A fault of a flash
controller during its own reinitialization is not modelled.

Commit pipeline model
---------------------

One rule firing is one ``clk_core`` cycle, and its parameters are the inputs
of that cycle: a page-done pulse on each channel (only at ``clk_nand`` edges),
a page sent, a new extent from the scheduler, a flash or DRAM interrupt and a
register read of the journal. Every stage reads the registers as they were at
the start of the cycle. The W stage writes them at its end.

======= ===================================== ==============================================
Stage   Reads                                 Writes
======= ===================================== ==============================================
D       ``nandk_done`` at ``clk_nand`` edges  page-done count per channel
C       page-done counts, extent queue,       extent and the values read, to stage J
        ``OLDEST_SEQ``, journal index,
        records since checkpoint, commit
        beat, ``WRITE_BEAT``, ``CKPT_BEAT``
J       stage C values                        record (first and last sequence number, start
                                              and end beat), checkpoint decision
W       stage J values                        both journal banks, ``OLDEST_SEQ``, journal
                                              index and end, records since checkpoint,
                                              descriptors held, ``CKPT_SEQ``,
                                              ``CKPT_BEAT``, checkpoint index
======= ===================================== ==============================================

A flash interrupt moves the journal index back to the record after the
checkpoint and queues the records up to the journal end for replay. A replay
read takes the journal port, is captured in the next cycle and is queued in
the cycle after, ahead of the uncommitted extents. A DRAM interrupt empties
the queue, the descriptors and the records after the checkpoint, and moves
``WRITE_BEAT`` back to ``CKPT_BEAT``. Values wrap at the model sizes, and
every cycle ends by rotating them so that the checkpoint is at zero.

The model applies only the stalls and bypasses that the specification states
and those added under Findings. The specification states one journal port
order (an append before a register read). The model has no bypass.

================= ======= ===========================================
Constant          Model   Stands for
================= ======= ===========================================
``CHANNELS``      2       four channels
``QUEUE``         3       extents sent and not committed
``RING``          4       ring of 2^``RING_LOG2`` beats, 3 usable
``JOURNAL``       4       512 records, checkpoint at 3 since the last
``SEQS``          4       sequence numbers, modulo
``DESCRIPTORS``   3       256 descriptors
``CKPT_INTERVAL`` 2       ``CKPT_INTERVAL``
``CKPT_FREE``     1       512 beats
``MAP_ENTRIES``   1       four map entries
================= ======= ===========================================

A ghost copy of a sequential commit unit gives the record that each commit
must write. The model checks that each record is written at the next index
and holds its extent, that no extent is missing from the commit order, that
no live record is overwritten (a replayed record may be written again with the
same contents), that no descriptor is retired twice, that no write lands after
the checkpoint, that a replay read returns the record that was appended, and
that a checkpoint can always be reached.

The model leaves out the data path, the reinitialization handshakes (the
message model covers them) and the contents returned by a register read. The
scheduler writes and closes an extent in one cycle, and a channel sends a page
in one cycle.

Journal double errors
---------------------

Both models hold the fallback of release 1.1, under the constant
``JOURNAL_DOUBLE_FALLBACK``, and the discard of release 1.2, under
``STALE_READ_DISCARD``. A fetch or commit read that meets a double error
uses no field of the record and becomes a DRAM interrupt, unless a
DRAM-fault rewind has discarded it.

In the message model a double error is chosen when a journal word is read,
in the same way as a double error in a returned beat. No rule but a read looks
at a stored word, and with the fallback every read that meets the error ends
in a rewind that drops the record. A choice at the read therefore stands for
an upset at any earlier time and for a record written through
``ECC_INJECT``, with no state for the stored word. Errors can be met at
three points:

============================= =====================================================
Point                         Model
============================= =====================================================
fetch                         taken with the first read request of an extent, in
                              normal reading and in a replay
commit read                   the commit rule, for a new or a replayed extent
fetch already in the journal  at a device interrupt, when an extent still waits
at an interrupt               for its fetch, the journal decodes it before the
                              recovery's handshakes end. After a flash interrupt an
                              error there waits as a DRAM interrupt, and after a
                              DRAM interrupt the rewind has discarded the fetch
============================= =====================================================

Without the fallback the record's fields are used as read. The model then
marks the extent (a ghost flag) and checks two properties, no page word of
an extent whose bounds came from a word with a double error, and no
checkpoint taken from such a record. With the fallback the flag is never set,
and the liveness property shows that a checkpoint is still reached after
every such recovery.

At the model sizes a replay holds one record from the journal, because the
ring's free-space rule makes the second commit after a checkpoint a
checkpoint. That record is both the first and the last of its replay, and it
is the smallest size at which a journal error meets a replay. The first,
middle and last positions of a longer replay differ only in how many
extents before the record have been sent again, which the rules do not look
at.

In the pipeline model a double error can be met by the read decoded in a
cycle: the commit read of the extent in stage J, otherwise the replay read in
its capture cycle. With the fallback the commit writes no record and the
replay read is not queued, and the DRAM interrupt is seen from the next
cycle. It is taken, as for any interrupt, once no commit is in flight.

Without ``STALE_READ_DISCARD`` the message model serves the error of a fetch
left in the journal at a DRAM interrupt as it does after a flash interrupt.
The error waits as a DRAM interrupt, and a second DRAM-fault recovery, with a
second retransmission request, follows the first. A ghost flag is set while
the waiting DRAM interrupt has no other cause, and the model fails when a
recovery starts with the flag set. A DRAM fault or another journal error
that arrives in the meantime clears it, because the second recovery is then
needed anyway.
With the rule the fetch is discarded after a DRAM interrupt, and the flag is
never set.

The pipeline model takes a DRAM interrupt as soon as no commit is in flight,
also while a replay read is on the journal port, and the rewind drops that
read with the replay. This is the release 1.2 rule, and the model already
behaved so, which is why its state count has not changed. Without the rule
the read stays on the port, is decoded in its capture cycle and is not
queued, and its double error is a DRAM interrupt. A ghost flag marks an
interrupt that comes from such a read alone, and the model fails when it is
taken. The block decides a recovery only while the journal is idle, so only
a read started in the cycle before the rewind or in the rewind cycle is on the
port then. The model takes the interrupt with the read at either of its two
stages on the port, which covers both. It has no fetches of normal reading,
and the message model covers those.

Mapped-out journal words
------------------------

Both models hold the map-out of release 1.3 under the constant
``JOURNAL_MAP_OUT``. Set to false, the journal keeps no suspect and no map,
as in release 1.2. A stuck word is a journal word that fails at every fetch
and commit read. Stuck words are placed in the step that sets ``calm``, and
unlike every other fault they go on failing after it, so the liveness
property meets them.

Journal indices are held relative to the checkpoint's record, and the stuck
words, the map and the suspect are rotated with it. The map has one entry,
which stands for the four of the block. The message model's journal has five
indices and the pipeline model's four. With one index mapped they hold three
and two records after the checkpoint, as the block's holds 507 with four. A
stuck word is placed only while nothing after the checkpoint has been
written, at the first or the second index after the checkpoint's record, or
at both. The property is met by the first checkpoint
after ``calm``, and at the model sizes the records before it lie at those
two indices unless one of them is mapped out, so a word placed further on
would test nothing. Two stuck words with one map entry fill the map, and the
block then sets ``IRQ_STATUS.MAP_FULL`` and makes no further progress, as
specified. The liveness property of both models is therefore that a
checkpoint or ``MAP_FULL`` can be reached from every state.

================= ============================================ ============================================
Rule              Message model                                Pipeline model
================= ============================================ ============================================
failures          fetch in normal reading and in a replay,     commit read in stage J, replay read in its
                  commit read, fetch decoded at an interrupt   capture cycle
suspect and map   updated with the DRAM interrupt that the     updated at the end of the cycle in which the
                  failure raises                               read is decoded, with the interrupt
pass-over         the record of the x-th extent after the      the append index and the replay index stand
                  checkpoint lies at the x-th index that is    one cycle on a mapped index and move on at
                  not mapped, for staging, fetch, replay and   its end. No commit is decided and no replay
                  commit read                                  read is issued meanwhile
full journal      an extent closes (its record is staged)      a record written at the checkpoint's own
                  only while an index before the checkpoint's  index fails "live journal record
                  own is free                                  overwritten"
checkpoint rule   record index plus mapped indices of 4 or     record index plus mapped indices of 3 or
                  more                                         more
upsets            chosen before ``calm``, leave the suspect    chosen before ``calm``, set and clear the
                  as it is                                     suspect as specified
================= ============================================ ============================================

The specification changes the suspect and the map one cycle after the
decode. The pipeline model changes them with the interrupt, one cycle
earlier. Nothing reads them in that cycle, because no commit is decided and
no replay read is issued while an interrupt waits. The ghost sequential unit
of the pipeline model passes over mapped indices at once, and the model
checks as before that each record is written at the ghost's next index.
The pipeline model has no fetches of normal reading, so a stuck word is met
there by a commit read or, in a replay, by a replay read.

An upset is a double error that the rewrite cures. The pipeline model keeps
a ghost index of the last failure that an upset caused, chooses no upset at
the next commit or replay read of that index, and fails with "journal word
mapped out after an upset" when it maps out an index that is not stuck. Two
upsets in a row at one index, with the rewrite between them, are mapped out
by the specified rule, and the model leaves them out. In the message model
upsets leave the suspect alone. With upsets setting the suspect there, the
search found about 14 million states in 76 s, and the liveness part was
stopped at the 300 s limit. A suspect left by an upset can only map a stuck
word out one failure earlier, because the first failure of the stuck word
then finds it as the suspect. The suspect under upsets at fetches of normal
reading and at fetches decoded at an interrupt is therefore not checked.

Separate runs of the release 1.3 models, each with one added invariant that
was expected to fail, showed which cases the search reaches. Both models
reach a mapped index and a full map, the message model reaches an extent
that waits for a free journal index, and the pipeline model reaches a sent
extent while the append index stands on a mapped index. A pipeline model in
which a clean read does not clear the suspect fails "journal word mapped out
after an upset" (206,656 states, 17 steps). These runs were made with the
message model's journal at four indices.

The pipeline model never reaches a replay that passes a mapped index. A
map-out follows ``calm``, after which no flash fault comes there, and with
one index mapped the first record at or beyond the second index is already a
checkpoint, so no replay holds a record past it. Its replay pass-over is
modelled but not checked.

The message model checks that case (M13). Two changes make it reachable.
The journal has five indices, so that with the first index after the
checkpoint's mapped out, a record at the second is not a checkpoint (its
index plus one mapped index is 3, below 4). Flash faults also go on after a
map-out, once a record has been committed, until the first checkpoint after
``calm``. A run at four
indices with these faults reached no such replay (4,879,042 states).

A ghost array holds the index at which each retired extent's record was
appended, rotated at each checkpoint. Every fetch of a retired extent's
record, taken or left in the journal at an interrupt, and every replayed
commit read must read an index that is not mapped and is the one held. This
fails for a replay that reads the mapped index, stands on it or moves past
the record. A replay stages nothing, and the extents formed again after a
flash fault are staged by the same index function as new ones, so staging
needs no check of its own. Two cover statements must each be met, or the run
reports an error: a replay fetch and a replayed commit read with a mapped
index between the checkpoint's record and the record read. The run in the
first table met them 2,884 and 15,552 times. A copy in which the replay reads
one record further once an index is mapped fails "replay reads another index
than the record's own" (3,420,951 states, 51 steps).

Rumur counts an unmet cover as an error and then skips the liveness check.
The run without the map-out needs that check for M12, so with
``JOURNAL_MAP_OUT`` false any replay read meets the covers.

Five indices alone give 4,857,012 states, and the flash faults after a
map-out the rest of the growth. The run time grew more than the state count
because the liveness part needs more passes (126 against 101 at four
indices). The fifth index costs one case. With one map entry three indices
stay free after the checkpoint's, as many as the ring holds extents, so no
extent waits for a free journal index any more, and a run with a cover for
that wait met none. The wait was reached at four indices, and the rule is
unchanged.

Host writes of ``JOURNAL_MAP_A`` and ``JOURNAL_MAP_B``, the core reset with
stuck words in place (both models place them at ``calm``, after the last
reset), register reads and the order of the map entries are not modelled.

Findings
--------

Each finding gives the rule that the specification gains, the counterexample
and the bench test that repeats it. Rules M1 to M13 come from the message model
and P1 to P7 from the pipeline model. M8 is needed by both. M10 and P5 are the
release 1.1 journal fallback, M11 and P6 the release 1.2 discard, and M12,
M13 and P7 the release 1.3 map-out. Only the message model checks the replay
part of it (M13).

M1. Extents close at the target (``PAD_AT_TARGET``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A segment of odd length moves the stream to the high half of a beat. Even-length
segments that follow it without a pause then all end in a low half, the packer
never waits, and no segment end is aligned. The extent grows past a page, and
with the ring or the descriptor table full nothing can close it.

:Rule: The model closes the extent with a filler when a segment ends in the
   low half of a beat and the open extent holds ``EXTENT_TARGET`` beats or
   more. The specification adopts a form that the write path can apply
   without the scheduler's state: a segment end in a low half is completed
   with a filler at once when 128 beats or more have been written since the
   last aligned segment end. That form bounds an extent to 510 beats. It was
   not model-checked in this form, and the bench test below covers it.

:Bench test: With ``EXTENT_TARGET`` = 256 and the link offering a word every
   cycle.

   #. Segment s of 5 words, then segments s+1 and s+2 of 254 words with no
      pause.
   #. Segment s+3 of 254 words.

:Expected: Segment s+1 ends at word 258 (beat 129, low half) after 129 beats
   with no aligned end, so a filler is written at word 259. Segment s+2 ends
   at word 513 (beat 256, high half). The first record holds sequence numbers
   s to s+2 and beats 0 to 256, every channel gets a page of 257 words, and
   segment s+3 starts at word 514.

M2. Fillers only after a segment (``PAD_LAST_WORD_ONLY``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filler rule speaks of any word that waits alone. A link pause inside a
segment then puts a filler inside it, and its descriptor no longer describes
its words.

:Rule: Only the last word of a segment is completed with a filler after
   ``PAD_TIMEOUT``. A word inside a segment waits for the next word however
   long the link pauses.

:Bench test: The header of segment s lands in the low half of a beat, and the
   link then holds ``in_valid`` low for ``PAD_TIMEOUT`` + 10 core cycles
   before it sends the rest of s.

:Expected: The words of s are at consecutive word addresses, and the NAND
   pages hold s with no filler inside it.

M3. DRAM writes to one address in order (``DRAM_WRITE_ORDER``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller rule requires a read to see every earlier write to its
address, but not which of two such writes it returns. Two writes to one
address are pending after a ring wrap, and after the beat that a link reset
makes the block write again. A controller that applies the newer write first
returns the older beat, with clean check bits, and stale data reaches flash.

:Rule: (integration requirement on the DRAM controller) writes to one address
   take effect in the order accepted, and a read returns the data of the last
   write to its address accepted before the read request.

:Bench test: The bench DRAM model posts every write for as long as it is
   allowed to and applies writes to one address in order. With ``RING_LOG2`` =
   10, the workload runs past two ring wraps. In a second run, ``rst_in_n``
   pulses while a segment that starts in the high half of an accepted beat is
   open, and the next segment is written into that beat again.

:Expected: Every NAND page matches the reference model.

M4. Page-done reports during recovery (``DROP_DONE_IN_RECOVERY``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flash controller may report a page until it sees ``nandk_init_req``. After a
core reset, or after a rewind, the block then receives ``nandk_done`` with no
page outstanding. The specification says nothing about it.

:Rule: From a device interrupt, and from the release of ``rst_core_n``, until
   the recovery has finished, the block ignores ``nandk_done`` on every
   channel. An extent whose pages were reported in that time is sent again.

:Bench test: Inputs in order.

   #. A one-segment extent is sent, and channel 0 receives the last word of its
      page.
   #. ``rst_core_n`` is low for four core cycles.
   #. The flash model of channel 0 pulses ``nand0_done`` in the first
      ``clk_nand`` cycle after the release.

:Expected: The pulse is ignored, ``COMMITS`` stays 0, no record is written,
   and recording resumes after the handshakes.

M5. A link reset keeps the sequence (``LINK_RESET_RETX``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_in_n`` the specification accepts any sequence number. The open
segment and the FIFO contents are lost, while descriptors and journal records
number segments by counting from ``OLDEST_SEQ``. The first header after the
reset then carries another number than the one the descriptors give it, and
journal records name the wrong segments. A later DRAM fault also asks the link
for ``CKPT_SEQ`` + 1 in numbering that it no longer uses.

:Rule: A link reset keeps ``EXPECTED_SEQ``, moved back to the number of the
   dropped open segment. When the link side has left reset, the block raises a
   retransmission request from ``EXPECTED_SEQ`` and drops words until that
   header. Only a core reset starts a new numbering.

:Bench test: Inputs in order.

   #. Segments s to s+2 are accepted, then the header and two payload words of
      s+3.
   #. ``rst_in_n`` pulses.
   #. After the release the link sends s+4.

:Expected: ``in_retx_valid`` rises with ``in_retx_seq`` = s+3, s+4 is dropped,
   ``SEQ_ERRORS`` does not change, and after the link resends from s+3 the
   records hold consecutive numbers.

M6. Recovery ends at the handshakes (``RECOVERY_ENDS_AT_INIT``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the replay is part of the recovery, a flash fault during the replay stops
every channel until "the recovery has finished", which needs the replay. The
block hangs. A DRAM fault during the replay would also wait while the replay
reads a faulty DRAM.

:Rule: A recovery has finished when its last reinitialization handshake has
   completed, and ``IRQ_STATUS.DONE`` is then set. The replay after a flash
   fault is ordinary reading and commit. A device interrupt during the replay
   starts a new recovery at once, and a flash recovery replays again from the
   last checkpoint.

:Bench test: With ``CKPT_INTERVAL`` = 4.

   #. Two extents commit.
   #. ``nand1_fault`` rises, and the recovery finishes.
   #. While the first replayed page is sent, ``nand0_fault`` rises.

:Expected: A second recovery starts at once, both extents are sent and commit
   again with their first records, and the next segments follow.

M7. Read-return slots at DRAM reinitialization (``RRB_FREE_AT_DRAM_INIT``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A DRAM controller returns nothing after ``dram_init_done`` for a read accepted
before ``dram_init_req``. Slots held for those reads are never freed, and
reading stops for good.

:Rule: When the block raises ``dram_init_req``, it releases every read-return
   slot. Every beat that arrives until ``dram_init_done`` has fallen is
   dropped and counted in ``DROPPED_BEATS``.

:Bench test: At DRAM latency 16 with eight reads outstanding, ``dram_fault``
   rises, and the DRAM model returns none of them.

:Expected: The recovery finishes, ``IRQ_STATUS.DONE`` is set, and the read
   capacity afterwards is what it was before.

M8. A replayed commit writes its record again (``REPLAY_KEEPS_RECORD``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a replayed commit the descriptors of its segments are already retired, and
``OLDEST_SEQ`` is past them. A record built from ``OLDEST_SEQ`` names the
wrong segments, and retiring again empties descriptors of uncommitted segments.

:Rule: A replayed extent commits with the record that was read for its replay.
   Only the checkpoint flag is decided again. It retires no descriptor, and
   ``OLDEST_SEQ`` does not move.

:Bench test: With ``CKPT_INTERVAL`` = 4.

   #. An extent with segments s to s+2 commits at journal index i.
   #. ``nand2_fault`` rises before the next commit.

:Expected: The extent commits again, record i holds s, s+2 and the same
   bounds, and ``OLDEST_SEQ`` and the descriptor count in ``COUNTS`` are the
   same before and after the replayed commit.

M9. A pending request follows the expected number (``RETX_FOLLOWS_EXPECTED``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a DRAM fault the block asks for ``CKPT_SEQ`` + 1, but that header may
already be in the FIFO. The block accepts it and the following segments while
the request still waits, the extent commits and checkpoints, and the link then
resends segments that lie behind the checkpoint. Withdrawing the request once
its segment arrives was also checked, and it hangs. The link has by then
jumped ahead, and no request is left to bring it back.

:Rule: While a retransmission request is pending, each header accepted
   replaces ``in_retx_seq`` with the new ``EXPECTED_SEQ``. A header whose
   number lies 1 to 2^31 − 1 before ``EXPECTED_SEQ`` (modulo 2^32) is a
   duplicate. Its segment is dropped without a sequence error and raises no
   request. A header 2^31 away from ``EXPECTED_SEQ`` is a sequence error.

:Bench test: Inputs in order.

   #. The link sends c+1 (c is ``CKPT_SEQ``) and holds ``in_retx_ready`` low.
   #. ``dram_fault`` rises while the header of c+1 is in the ingress FIFO.
   #. The block accepts c+1 and c+2.
   #. The link takes the request.

:Expected: ``in_retx_seq`` is c+3 when it is taken. If the link resends c+1 or
   c+2 anyway, they are dropped, and ``SEQ_ERRORS`` does not change.

The model takes a request in one step, so with the first sentence in force the
duplicate rule is not needed there, and its constant (``DUPLICATE_DROP``) is
left out of ``make -C model findings``. The rule is kept because the number
crosses from ``clk_core`` to ``clk_in``, and the link can take the older
number.

P1. One commit at a time (``COMMIT_ONE_AT_A_TIME``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Page-done pulses for two extents can complete in consecutive ``clk_nand``
cycles, two core cycles apart. The second commit then reads the journal index,
``OLDEST_SEQ`` and the counts in the cycle in which the first writes them. Both
records go to one index, and the second names the first's segments.

:Rule: The commit unit takes one extent at a time. From the commit decision
   until its record, the counts and the checkpoint registers are written and
   its descriptors are retired, no further commit is decided. Page-done
   pulses are counted meanwhile, and the extents commit in turn.

:Bench test: Extents A and B of one 4-word segment each. Every channel but
   channel 3 reports both pages. Channel 3 reports A in ``clk_nand`` cycle n
   and B in cycle n+1.

:Expected: The records of A and B lie at consecutive indices, B starts at A's
   last number plus one, and ``OLDEST_SEQ`` is B's last number plus one.

P2. Interrupts wait for the commit in flight (``IRQ_AFTER_COMMIT``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A DRAM interrupt taken one cycle after a commit decision empties the
descriptors and moves the journal back. The commit then writes its record past
the rewind and retires a descriptor that is no longer held. A flash interrupt
in the same place loses the extent from the replay.

:Rule: From a device interrupt no further commit is decided, and the recovery
   starts after a commit already decided has written its record and retired
   its descriptors.

:Bench test: The last ``nandk_done`` of an extent reaches the core in cycle t,
   and ``dram_fault`` is seen in each cycle from t − 1 to t + 4 in six runs. A
   second series does the same with ``nand0_fault``.

:Expected: After the DRAM recovery ``WRITE_BEAT`` equals ``CKPT_BEAT``, no
   descriptor is held and the journal holds no record after the checkpoint.
   After the flash recovery the extent commits exactly once more, at the same
   index.

P3. Journal port order (``JOURNAL_PORT_ORDER``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The journal banks have one port. The specification orders an append before a
register read, but not a replay read against either. The model found a replay
read and a register read in one cycle. An append and a replay read did not
meet at the model size, because two records are read before the first
replayed commit. With 511 records to replay they do meet.

:Rule: When a journal append, a replay read and a register read of the journal
   meet, the append is written first, then the replay read, then the register
   read, one per cycle.

:Bench test: Two extents commit without a checkpoint, and ``nand1_fault``
   rises. In a series of runs, a read of ``JOURNAL_FIRST`` reaches the core in
   each cycle of the window in which the recovery reads the two records.
   :Expected: Each register read returns the record's first number, and the
   replay completes.

P4. Replay to the journal end (``REPLAY_TO_JOURNAL_END``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flash rewind moves the journal index back to the record after the
checkpoint. A second flash fault in the middle of the replay then replays only
up to that index, and the records not yet replayed are lost. The valid bit
cannot mark the end, because records from the previous lap keep it set.

:Rule: The journal keeps the index after the last record appended since the
   last checkpoint (the journal end). A replay sends every extent from the
   checkpoint up to the journal end, also when an earlier replay was cut
   short.

:Bench test: With ``CKPT_INTERVAL`` = 8.

   #. Extents E1, E2 and E3 commit with no checkpoint.
   #. ``nand0_fault`` rises, the recovery finishes and E1 commits again.
   #. ``nand1_fault`` rises before E2 commits again.

:Expected: The second replay sends E1, E2 and E3, the journal holds their
   records with their first bounds, and the segments after E3 follow.

M10. Journal double errors fall back to DRAM recovery (``JOURNAL_DOUBLE_FALLBACK``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 a journal word with a double error is used as read. Switched
off, the model needs no replay to fail. In 17 steps after the start state the
reset handshakes finish, the link sends one segment of two words, its beat is
written and its extent closes, the fetch of the extent's record meets a double
error, and channel 1 sends the first page word from the bounds read. The
property that fails is "page word addressed by a journal record with a double
error" (17,910 states).

:Rule: A fetch or commit read that meets a double error in either word is
   not completed, writes nothing and moves no checkpoint. One core cycle
   later it is a DRAM-kind device interrupt.

:Bench test: With ``CKPT_INTERVAL`` = 4, two extents commit with no
   checkpoint. ``ECC_INJECT`` is armed for a double error in bank 1 before the
   second commits. ``nand0_fault`` then rises.

:Expected: The replay sends the first extent again, and its fetch of the
   second record counts one double error in ``JOURNAL_ECC`` bits 31:16 and
   sets ``IRQ_STATUS.JOURNAL`` and ``IRQ_STATUS.DRAM``. No word of the second
   extent reaches a NAND port before ``dram_init_req`` rises. ``in_retx_seq``
   is ``CKPT_SEQ`` + 1, and ``CKPT_SEQ`` and ``CKPT_BEAT`` are those from
   before the fault.

P5. A commit read with a double error writes nothing (``JOURNAL_DOUBLE_FALLBACK``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switched off, the pipeline model writes, in its seventh cycle, a record whose
last sequence number is not that of its extent. A one-beat extent is closed
and sent, both channels report its page, the commit is decided, and its
commit read in stage J meets a double error. The property that fails is
"record does not hold its extent".

:Rule: As M10. The commit unit writes no record and retires no descriptor,
   and the recovery waits for no further commit.

:Bench test: While the first extent after a checkpoint is being sent, bank 0
   of its record is corrupted by a bench force on the journal SRAM with two
   bits of one word inverted, before the last channel reports its page.

:Expected: ``JOURNAL_ECC`` bits 31:16 count one, ``CKPT_SEQ``, ``CKPT_BEAT``
   and ``OLDEST_SEQ`` do not change, the DRAM-fault recovery follows, and the
   extent's segments are sent again after the link has resent them.

M11. A fetch discarded by a rewind starts no recovery (``STALE_READ_DISCARD``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 a fetch in the journal at a DRAM-fault rewind is still
decoded, and its double error is served after the recovery. Switched off, the
model fails 21 steps after the start state. The link sends one segment of
two words, the reset handshakes finish, the segment's beat is written and its
extent closes. ``dram_fault`` rises while the record of that extent is being
fetched, and the recovery rewinds. The fetch is then decoded with a double
error, and when the handshakes have finished a second DRAM-fault recovery
starts for a record that the first has already dropped. The property that
fails is "second recovery for a fetch that a rewind discarded" (186,864
states, 1 s).

:Rule: A fetch started in the cycle before a DRAM-fault rewind, or in the
   rewind cycle, is decoded and counted but discarded. It is not completed,
   and its double error is not a device interrupt. A fetch decoded during a
   flash recovery is served as in release 1.1.

:Bench test: With ``CKPT_INTERVAL`` = 4, two extents commit with no
   checkpoint, and ``ECC_INJECT`` is armed for a double error in bank 1 of
   the second record. ``nand0_fault`` rises. In a series of runs,
   ``dram_fault`` is seen in each core cycle of the window in which the
   replay fetches the second record.

:Expected: ``dram_init_req`` rises once, and the link is asked once for
   ``CKPT_SEQ`` + 1, in every run in which ``dram_fault`` is seen no later
   than the cycle in which the fetch reports its double error. In the later
   runs the error starts the first recovery and the fault a second one.
   ``JOURNAL_ECC`` bits 31:16 count one, with ``IRQ_STATUS.JOURNAL`` set, in
   every run in which the fetch has started. The bench does not hold this
   series yet.

P6. A replay read on the port at a rewind starts no recovery (``STALE_READ_DISCARD``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switched off, the pipeline model fails in its ninth cycle. A one-beat extent
is closed and sent, both channels report its page, and it commits without a
checkpoint. A flash interrupt starts a replay, whose read of the record takes
the journal port in the next cycle. A DRAM interrupt is taken in the cycle
after, while the read is captured, and the read's double error in the cycle
after that is a second DRAM interrupt. The property that fails is "recovery
started by a read that a rewind discarded" (35,883 states, 3 s).

:Rule: As M11.

:Bench test: As M11.

M12. A word that fails twice in a row is mapped out (``JOURNAL_MAP_OUT``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 a stuck journal word fails again after every recovery.
Switched off, the message model breaks the liveness property (4,613,763
states, 155 s). Its trace has 33 steps. Faults and the reset handshakes run
first, and ``calm`` then places stuck words at the first and second index
after the checkpoint's record. The link sends segments, and their beats fill
the ring. From that state every fetch or commit read of the first record
fails, each DRAM-fault recovery asks for the same segments, and no
checkpoint can be reached. With the map-out in force the model also checks
that a later replay reads each record past the mapped index where it was
appended (M13).

:Rule: The journal keeps the index of the last failure (the suspect). A
   second failure in a row at it maps the index out, and staging, the append
   point, the commit reads and the fetches of normal reading and of a replay
   pass over a mapped index. A committed extent becomes a checkpoint when its
   record lies 511 - n or more indices after the checkpoint's, with n valid
   map entries. A clean fetch or commit read of the suspect index clears it.
   With the map full, ``IRQ_STATUS.MAP_FULL`` is set and nothing is mapped.

:Bench test: The bench's journal model holds two bits of bank 0 at index c+1
   (c is the checkpoint index) stuck at the inverse of every record written
   there, and the link sends eight extents.

:Expected: Two DRAM-fault recoveries, each with ``in_retx_seq`` =
   ``CKPT_SEQ`` + 1. After the second, ``MAP_STATE`` reads one valid entry,
   ``JOURNAL_MAP_A`` holds index c+1 with its valid bit, ``IRQ_STATUS.MAPPED``
   is set, the first record after the checkpoint is at c+2, and ``CKPT_SEQ``
   moves past the resent segments. ``JOURNAL_ECC`` bits 31:16 count two.
   The release 1.3 bench holds it in ``dram_fault`` (*Bench runs*, Release
   1.3 bench), with the word three records after the checkpoint.

P7. The append and replay pointers pass a mapped index (``JOURNAL_MAP_OUT``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switched off, the pipeline model breaks the liveness property (311,314
states, 259 s). Its trace has 20 steps. An upset and a flash fault come
first, and ``calm`` then places a stuck word at the first index after the
checkpoint's record. Two extents of two beats and one beat are closed and
sent, which fills the ring, and the channels report the first page. The
first commit read meets the stuck word, and so does every commit read of that
record after each DRAM-fault recovery. The replay that meets a mapped index
is not reached here, and the message model checks it (M13).

:Rule: As M12. A pointer that lands on a mapped index moves on in the next
   core cycle, and no commit is decided and no replay read is issued while
   the append index or the replay index stands on it.

:Bench test: As M12, with ``CKPT_INTERVAL`` = 8. After the map-out,
   ``nand1_fault`` rises once three extents have committed.

:Expected: As M12. The replay reads the three records from c+2 and skips
   c+1, each replayed commit writes its record at the index it was read
   from, and ``COUNTS`` bits 25:16 read 3 before the fault. The bench does
   not hold this test yet.

M13. A replay passes a mapped index (``REPLAY_PASSES_MAPPED``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constant covers the replay part of M12 alone. Switched off, a replay
reads its records one index apart from the record after the checkpoint's, as
in release 1.2, while staging, commit reads of new extents and fetches of
normal reading still pass the map. The model fails 49 steps after the start
state. The reset handshakes finish, and ``calm`` places a stuck word at the
first index after the checkpoint's record. The fetch of the first extent's
record fails there twice, each time with a DRAM-fault recovery, and the index
is mapped out. The extent is then staged at the second index, sent, and
committed there without a checkpoint. A flash fault follows, and the replay
fetches the record at the first index. The property that fails is "replay
reads a mapped journal index" (3,540,519 states, 21 s).

:Rule: As M12. A replay starts at the first index after the checkpoint's
   that is not mapped and reads every record at the index at which it was
   appended.

:Bench test: The bench case is described in the bench record (*Bench
   runs*).

:Expected: After the map-out of c+1 and the commit of one extent at c+2,
   ``nand0_fault`` starts a replay that fetches the record at c+2 and skips
   c+1. The replayed commit writes the record again at c+2, and
   ``JOURNAL_ECC`` bits 31:16 count no further error.

Decisions
---------

The models needed these readings of the specification. Each should be stated
in it.

#. The ring holds at most 2^``RING_LOG2`` − 2 beats after ``CKPT_BEAT``,
   which is what the design writes. The models let it fill to
   2^``RING_LOG2`` − 1 beats, one more.
#. The free space after a commit is 2^``RING_LOG2`` − 1 − (``WRITE_BEAT`` −
   ``CKPT_BEAT``), with ``CKPT_BEAT`` as it was before that commit, and
   ``WRITE_BEAT`` as read at the commit decision.
#. A commit is the ``CKPT_INTERVAL``-th since the last checkpoint when the
   count is ``CKPT_INTERVAL`` or more, because the register can be written
   below the count.
#. The open segment that a link reset drops is the segment whose last word the
   core has not yet taken. A segment whose words are all in the core is
   written.
#. A beat that is dropped (no slot, or a flash recovery draining its reads) is
   not decoded, and a double error in it raises no interrupt.
#. Counters that two units change (descriptors held) are updated by the
   increment and decrement of the cycle, never written from a value read in an
   earlier cycle.
#. The link must be able to resend every segment after ``CKPT_SEQ``. The block
   has no port that tells the link ``CKPT_SEQ``, so the integration notes must
   state the size of that window.
#. A journal double error is chosen at the read that meets it, and journal
   upsets stop with the other faults at ``calm``. A word that stays stuck is
   placed at ``calm`` and fails at every fetch and commit read after it
   (Mapped-out journal words). Without the map-out the liveness property does
   not hold for it.
#. A fetch is taken with the first read request of its extent. The block
   fetches one extent ahead, so the error can arrive while the extent before
   it is still read, and the model gets the same cut from the DRAM
   interrupts that it already has.
#. The journal is full when the next index to be staged is the
   checkpoint's own. The models let an extent close only when its record
   can be staged. The specification states the full journal but not that
   staging waits, which the models take as meant.
#. The suspect and the map change with the failure's DRAM interrupt, one
   cycle before the specified cycle. Nothing reads them in between.
#. A stuck word fails at every read. Two stuck bits can read clean under a
   record that matches them, which clears the suspect as the specification
   states and lets that record commit.
#. The read that a journal double error hits is the only read in the
   journal. A fetch that the journal has begun before an interrupt is decoded
   during the recovery that follows. Its error is served after a flash
   recovery, and after a DRAM-fault rewind it is discarded.

