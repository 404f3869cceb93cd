Releases 1.5 and 1.6 sign-off
=============================

Release runs R2 and R3 (*Releases 1.5 and 1.6 release runs*) passed every
check but the control-mutant bar: 13 and 12 of 20 control mutants caught,
against 14. The grade's bench ``tb/release-1.5`` was then open for tests
that reach the survivors, and two were added to it at commit ``fcbd63b``.
No RTL, constraint or flow file changed, so layouts L4 and L5 stand. Release
runs R4 (``make signoff-130``) and R5 (``make signoff-1v6``), each in a
fresh clone of ``fcbd63b``, then ended ``SIGNOFF PASS``.

The survivors
-------------

The sign-off mutant run on the working copy at 8.695 ns (run M0, before the
additions) drew the same 20 control mutants as R3 and left eight of them:

==== ============================================================ ======================================
#    Mutant                                                       Seen at a port
==== ============================================================ ======================================
92   NAND channel 0's ``read_last`` taken during a flush          no: overwritten before a valid word
94   stage 2 of the link reset's synchronizer into ``clk_core``   yes: after a core reset alone, the core
     (``u_rst_in_core_sync``) left without reset                  side of the FIFO leaves reset one core
                                                                  edge early, and so can ``in_ready``
96   ``take`` stuck at 1 for the write path's ``hold_seq``        yes: a beat that waits in the hold
                                                                  register takes the sequence number of
                                                                  the next segment's first word
97   NAND channel 2's ``kill`` stuck at 0                         only if ``nandk_fault`` falls before the
                                                                  request, which the interface forbids
98   NAND channel 1's ``read_pointer`` left without reset         no, see below
103  the link side's ``ready_seen`` left without reset             no, see below
105  the recovery's ``flash_init_req`` left without reset          no, see below
109  the recovery's first reinitialization clearing ``flush``      no: writes and reads are still stopped
     before the controllers drop their done signals
==== ============================================================ ======================================

A register left without reset by the mutant tool keeps its clock and loads
its next value during the reset. For 98, 103 and 105 that value is the
reset value, or the value that the first edge after the reset gives anyway,
and each register that reads them is held in reset until then:

* 98: the NAND side's reset holds ``flush_nand`` at 1, under which the next
  read position is 0, and that reset lasts at least two ``clk_nand`` edges;
  every reader of the position is in the same reset.
* 103: ``ready_seen`` takes ``in_ready``, which the link-side reset holds
  at 0 for at least three ``clk_in`` edges, and its only reader is
  ``taken = port_valid && ready_seen``, with ``port_valid`` cleared by the
  same reset.
* 105: in the recovery's reset state the request's next value is 1, which
  the first core edge after the release gives in any case. Before the
  NAND channels can take it, at the third ``clk_nand`` edge after the pin
  rises, the core has had four edges (34.78 ns against 4 x 8.695 ns, and
  the same ratio at 7.692 ns); a register read of ``STATUS`` waits for the
  core side of the handshake, which leaves reset two core edges later.

So only 94 and 96 have a test to fail. 98, 103 and 105 were reasoned out,
not proved; the sign-off's own proof did not decide them within its time.

Tests added
-----------

``tb/release-1.5`` keeps its twelve runs and every stimulus and check; the
two tests are added at the end of two runs:

* End of ``backpressure``: write stalls. The DRAM model's write ready is
  high at one edge and then low for runs of 2 to 7 edges in turn, so that
  each offer waits over edges of both parities, while the link sends with
  ``in_valid`` always high and the ingress FIFO stays full. With
  ``EXTENT_TARGET`` 1 each beat-aligned segment end closes an extent, and
  after each of three passes (segments of 4 to 13, 5 to 9 and 16 to 60
  words) every journal record of the pass is read and compared, whose words
  hold the first and last sequence numbers of its extent (*Afyon-RBC
  interface*, section Commit, journal and checkpoints). The offer watch and
  the model's checks of every written and read beat run as in the rest of
  the bench.
* End of ``reset_core``: six core resets alone in mid-traffic, pulses of
  0.7 to 150.4 ns released at other clock phases, each with a register
  access in the first cycle after the release (the existing
  ``core_reset_pulse``). After each release ``in_ready`` must rise no
  earlier than the fourth ``clk_in`` edge after the sixth ``clk_core``
  edge and no later than the fifth after the seventh: the core reset ends
  on the third or fourth core edge, the core side of the FIFO two edges
  later, and the crossing to ``in_ready`` takes four or five ``clk_in``
  edges (*Afyon-RBC interface*, sections Resets and Clock domain
  crossings). Then a core reset while the block holds every
  ``nandk_init_req`` high in the handshakes after another core reset: the
  requests must fall with the reset and all five must rise again after it.
  In all six resets ``in_ready`` was high and NAND channel 1's read
  position was not 0, so the registers of 98 and 103 held a one, and the
  handshake reset came with ``flash_init_req`` at one.

In the bench's Verilator build of the RTL (as ``make bench`` builds it),
at 8.695 and 7.692 ns, ``in_ready`` rose at the fourth ``clk_in`` edge
after the sixth core edge in all six resets, 74 to 88 ns after the
release, and each pass of write stalls read 18 to 24 journal records.

The first form of the additions was two new runs, ``write_hold`` and
``reset_release``. The sign-off's design check failed it: "bench/runs: 14
runs (at most 12)". Its mutant item caught 94 and 96 there, so the tests
were moved, unchanged, to the end of ``reset_core`` and ``backpressure``.

Mutant runs
-----------

Runs M1 (release 1.5) and M2 (release 1.6) are ``signoff run --only
lock,design,bench,coverage,mutants,gatesim`` on the working copy that
became ``fcbd63b``. Both passed all six checks, with the bench's twelve
runs passing on the RTL and on the synthesized netlist at each grade's
period. Mutant 94 fails ``reset_core`` and mutant 96 fails
``backpressure`` at both periods, each in the added part::

    94  [329622000] BENCH FAIL in_ready rose at clk_in edge 3 after the sixth clk_core edge of a core
        reset's release, expected edge 4 at the earliest                               (M2, 8.695 ns)
    96  [348484000] BENCH FAIL journal record 95 reads 10000121 10000121 800017e1 800017e5,
        expected 10000120 10000120 800017e1 800017e5                                   (M2, 8.695 ns)

At 7.692 ns (M1) mutant 96 already fails the first part of
``backpressure``, as in R2, and 94 fails the added part as above.

============================= ================ ================
Mutants caught                Release 1.5, M1  Release 1.6, M2
============================= ================ ================
all, 30 drawn                 27 (90.0%)       28 (93.3%)
control, 20 drawn             14 (70%)         14 (70%)
survivors, control            92, 97, 98, 103, 105, 109 in both
============================= ================ ================

With both bars met, the two rows of ``tb/pending`` went in the same commit.

Release runs
------------

Runs R4 (``make signoff-130``) and R5 (``make signoff-1v6``) ran side by
side in fresh clones of ``fcbd63b`` at seven sign-off cores each. Each flow
repeated its recorded DEF (L4 ``8e864ff9…ed84``, L5 ``8ed11b57…7886``), its
ECO stage repeated it twice more, the own checks passed (``checks.status``
0), and the abstract equalled release 1.4's in every pin and shape (3,243
and 3,510 antenna statements differ). The sign-off command took 2,210 s and
2,151 s, and both ended ``SIGNOFF PASS``::

    R4  PASS  mutants      2 of 2 items passed, 1120 s
        PASS  faults       16 of 16 items passed, 1088 s
        PASS  record       21 of 21 items passed, 0 s
        SIGNOFF PASS afyon_rbc_130: 32 passed; not applicable: frozen, levels
    R5  PASS  mutants      2 of 2 items passed, 1095 s
        PASS  faults       16 of 16 items passed, 1050 s
        PASS  record       21 of 21 items passed, 0 s
        SIGNOFF PASS afyon_rbc_1v6: 32 passed; not applicable: frozen, levels

The layouts are those of R2 and R3, and every layout figure is the same:

==================================== ==================== ===================
Figure                               R4, 130 MHz          R5, 115 MHz
==================================== ==================== ===================
setup, hold (sign-off)               +0.271, +0.095 ns    +1.310, +0.104 ns
hold at typical, hold-fix share      +0.162 ns, 4.0%      +0.157 ns, 4.0%
power, clock and sequential groups   49.49, 10.01,        46.90, 9.16,
                                     27.88 mW             25.73 mW
IR drop                              0.094% (1.12 mV)     0.142% (1.70 mV)
synthesized cells, cell area         32,595; 938,921 um2  32,483; 924,694 um2
coverage, lines and branches         100%, 99.6%          100%, 99.6%
mutants, all and control             90.0%, 70%           93.3%, 70%
mean ``clk_core`` arrival, slow,     1.749, 1.110,        1.763, 1.116,
typical, fast                        0.748 ns             0.748 ns
==================================== ==================== ===================

The survivors of R4 and R5 are those of M1 and M2. Release 1.6 replaces
release 1.4 in the SoC's 115 MHz product from this run on.
