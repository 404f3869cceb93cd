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
