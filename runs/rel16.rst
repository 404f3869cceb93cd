Releases 1.5 and 1.6 release runs
=================================

Release 1.5 was the mended RTL at 130 MHz with trial runs only, and the
only release signed off at 115 MHz, release 1.4, keeps the seven faults
that the mends remove. Two further changes come with this record. The read
scheduler of ``rtl/release-1.5`` fetches records ahead through runs of
short extents, and the mended RTL is laid out at 115 MHz as release 1.6.
Both grades then went through release runs with the release bars, on the
grade's bench ``tb/release-1.5`` as locked at ``cc197b0``. Both passed
every check but the control-mutant bar, so neither was signed off by these
runs; release runs R4 and R5 on the same layouts signed both off after two
bench tests were added (*Releases 1.5 and 1.6 sign-off*). The RTL change is commit
``0457a31``, and the layouts and release runs R2 and R3 are of commit ``b1ba6c3``.

Read pauses in runs of short extents
------------------------------------

An extent is read from its journal record, and a record fetch takes about
seven core cycles from one start to the next (one to pass the request, four
in the journal, one to return the words, one to start the next). An extent
of two beats is read in four cycles. The scheduler of ``0457a31``'s parent
held at most two records and fetched the second only when the first was of
a short extent, so in a run of short extents the fetches fell behind from
the fourth extent on.

The new round ``short_extent_runs`` of the rounds bench writes eight groups
of three 200-word segments and four 4-word segments with ``READ_HOLD`` set
(``EXTENT_TARGET`` 256, ``EXTENT_IDLE`` 40, ``CKPT_INTERVAL`` 8, 120 idle
core cycles after each segment), then reads them back at DRAM latency 16
with every flash controller ready. It fails on the RTL before the change at
both periods::

    gap in core cycles before the first request of each extent, largest of the eight groups:
      long 1 5, long 2 2, long 3 2, short 1 2, short 2 2, short 3 2, short 4 4
    read-back of 2464 requests: slowest 1000 requests 2020 core cycles ... 15 pauses; slowest 1000 words 1010 clk_nand cycles
    BENCH FAIL read pause before request 306 of the read-back (address 000132, first of extent 7 of 56,
      2 beats, fourth of the short run of group 1): taken 4 core cycles after request 305

Release 1.4 fails the same round with pauses of 5 and 6 cycles before the
second to fourth short extent of each run and before the next long one
(2060 cycles per 1000 requests, 31 pauses).

The two record slots became a queue of eight, which is filled for as long
as every record waiting is of an extent of fewer than four beats. A run's
records are then fetched while the long extent before it is read, and the
record of the long extent after the run while the run is read. The record
after an extent of four beats or more is still fetched only once that
extent is read, so the held-fetch and replay-checkpoint rounds of the
grade's bench see the fetch order that they were written for.

============================== =============== =============== ===============
Round (7.692 and 8.695 ns)     Release 1.4     two slots       queue of eight
============================== =============== =============== ===============
``short_extent_runs``          2060, 31 pauses 2020, 15 pauses 2000, no pause
``short_extent_limit``         not run         fails           no pause
NAND words, slowest 1000       1030            1010            1000
============================== =============== =============== ===============

The second round, ``short_extent_limit``, places the limit that
*Afyon-RBC interface* now states: four groups of one 48-beat extent and
eight 2-beat extents, then four with eight 3-beat extents. It passes with
no gap above two cycles. Runs of it made outside the repository, with the
group shape taken from the command line, found how close to the limit it
sits: after 44-beat extents the 7.692 ns run paused before the fourth
group's long extent, nine 2-beat extents after 48 beats paused, and nine or
ten 3-beat extents did not. Segments have at least four words, so no
extent is shorter than two beats.

The patch ``rel15_fetch_queue_two`` puts the two slots back into the queue,
and ``make rounds-1v5-faults`` requires both rounds to fail on it. Both
grades' sign-off configurations list it as a fault whose command is ``make
rounds-1v5``. The patches ``rel15_short_extent_fetch_late`` (one slot, as
release 1.4) and ``rel15_mapped_fetch_not_skipped`` were made again on the
queue, and the grade's bench catches both (``read_capacity`` and
``flash_fault``). The grade's bench passed all twelve tests at 7.692 and
8.695 ns and ``flash_fault`` at 7.3 and 8.0 ns on the new RTL, and the
seven older rounds gave the same lines on both releases as before.

Core reset tree
---------------

The first layout of the new RTL at 130 MHz (run 26 of *Runs*) missed setup
by 2.71 ns in its ECO stage. The worst path was the recovery check of the
DRAM read-data port registers from the core reset, whose net the
timing-driven placement had strung into chains of buffers that each split
off one or two reset pins::

    Startpoint: scan_mode (input port)
    Endpoint: u_read_return.input_data[100]$_DFF_PN0_ (recovery check against rising-edge clock clk_core)
       1.36 ^ u_rst_core_core_sync.u_bypass/X (sg13g2_mux2_2)
       1.48 ^ rebuffer5314/X (sg13g2_buf_8)
       ...                                   (about 80 buffers of 0.10 ns)
      10.63 ^ u_read_return.input_data[100]$_DFF_PN0_/RESET_B
                                 -3.12   slack (VIOLATED)

Layout L3 had the same kind of chain but ended at +0.345 ns, so the tree
was a matter of chance. ``flow/reset_tree.tcl``, after the placement
stage's repair in both grades, removes every buffer below the reset
synchronizer's bypass (1,627 of them) and buffers the net again by fanout.
The same RTL then met every corner, with the worst path before the tree's
repair a data path (-0.58 ns, repaired to +0.27 ns).

Layouts L4 and L5
-----------------

=============================== ================== ==================
ECO stage                       L4, 130 MHz        L5, 115 MHz
=============================== ================== ==================
setup, slow / typical / fast    +0.246 / +2.313 /  +1.284 / +2.704 /
                                +2.614 ns          +3.079 ns
hold, slow / typical / fast     +0.257 / +0.162 /  +0.250 / +0.157 /
                                +0.091 ns          +0.092 ns
router violations               0                  0
DEF                             ``8e864ff9…ed84``  ``8ed11b57…7886``
=============================== ================== ==================

L4 is release 1.5's layout and L5 release 1.6's. Both repeat their DEF in
the ECO stage's repeat runs, and an earlier layout of release 1.6 on the
RTL before the queue gave the same DEF at four and eight threads. The
record runs (``make signoff-130-record`` and ``make signoff-1v6-record``)
wrote their figures to ``signoff.csv`` at ``b1ba6c3``.

Release runs
------------

Runs R2 (``make signoff-130``) and R3 (``make signoff-1v6``) ran side by
side in fresh clones of ``b1ba6c3`` at seven sign-off cores each. Each flow
repeated its recorded DEF, its ECO stage repeated it twice more, the own
checks passed (``checks.status`` 0), the abstract equalled release 1.4's in
every pin and shape (3,243 and 3,510 antenna statements differ), and the
sign-off command took 1,912 s and 1,954 s. Both ended with one check
failed::

    R2  PASS  faults       16 of 16 items passed, 829 s
        PASS  record       21 of 21 items passed, 0 s
        FAIL  mutants      1 of 2 items passed, 1077 s
              fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
        SIGNOFF FAIL afyon_rbc_130 (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels
    R3  FAIL  mutants      1 of 2 items passed, 1115 s
              fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
        SIGNOFF FAIL afyon_rbc_1v6 (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

==================================== ==================== ===================
Figure                               R2, 130 MHz          R3, 115 MHz
==================================== ==================== ===================
setup, hold (sign-off)               +0.271, +0.095 ns    +1.310, +0.104 ns
hold at typical, hold-fix share      +0.162 ns, 4.0%      +0.157 ns, 4.0%
clk_core insertion, worst skew       1.891, 0.229 ns      1.886, 0.234 ns
channel registers, clk_core-clk_nand 64 ps                27 ps
power, clock and sequential groups   49.49, 10.01,        46.90, 9.16,
                                     27.88 mW             25.73 mW
IR drop                              0.094% (1.12 mV)     0.142% (1.70 mV)
synthesized cells, cell area         32,595; 938,921 um2  32,483; 924,694 um2
coverage, lines and branches         100%, 99.6%          100%, 99.6%
mutants, all and control             90.0%, 65%           93.3%, 60%
scan chains                          7 x 1,137, 1 x 1,136 as R2
port registers from their pins       39.4 um              39.4 um
==================================== ==================== ===================

The draw of control mutants changed with the record queue. The earlier
draw (trial T5) held the read scheduler's ``advance`` as the condition of
clearing the after slot, which ``read_capacity`` caught. That text is gone,
and the draw took the recovery unit's exit from the first
reinitialization in its place (mutant 109), which survives. The other six
survivors are those of T5. At 8.695 ns release 1.6 also lost mutant 96,
``take`` stuck at 1 in the write path's hold register, which
``backpressure`` catches at 7.692 ns. By reasoning, not by a proof:

* 97, NAND channel 2's ``kill`` stuck at 0, shows only when ``nandk_fault``
  falls before the flush, which the interface does not allow.
* 92, the NAND channel's last flag taken during a flush, is overwritten
  before a valid word uses it, and 109 clears the flush while writes and
  reads are still stopped in the first reinitialization.
* 94, 98, 103 and 105 are registers left without reset, which differ only
  when a reset comes while they hold a one.

The locked bench cannot take a new test, and the sign-off command counts
no other bench at a release, so ``tb/pending`` lists both items, as the
locked row for bench items of a release under way allows.

Synchronizers and density
-------------------------

``make rel15-mtbf``, ``rel15-mtbf-cold``, ``rel16-mtbf`` and
``rel16-mtbf-cold`` on L4 and L5 passed: all 27 stages together keep
8.87e7 years at 130 MHz and 1.36e11 years at 115 MHz at slow silicon,
1.08 V and -40 °C (6.02e39 and 5.01e47 years at 125 °C). ``make
rel15-sync-chains`` and ``rel16-sync-chains`` passed with 20.6 and 20.5 um
at most between stages. The kit's density deck, as ``make rel15-density``
runs it, measured L4's GDS (run D4) and L5's (run D5) without fill: every
layer but GatPoly is under its minimum, as in D1 to D3 (Metal5 7.92% and
8.11%, TopMetal2 0%). ``make rebuild-check`` in a fresh clone of
``3239e57`` (run B8) gave releases 1.0 to 1.6 their recorded DEF hashes.

Not checked
-----------

The queue was not given a fresh design review. The limit of eight short
extents after 48 beats was found with the rounds' traffic of one DRAM
latency and ready flash controllers, and a commit or a register read that
takes the journal during a run delays the fetches further. A run of more
than eight short extents pauses, because the journal reads one record at a
time and a short extent is read faster than a record is fetched.
