Afyon-RBC integration notes
===========================

Afyon-RBC (``afyon_rbc``) is delivered as one hard block on IHP SG13G2 with
seven SRAM macros inside. Its ports, registers and behaviour are defined in
*Afyon-RBC interface*, and its structure, floorplan and budgets in
*Afyon-RBC plan*. This page gives what the SoC must provide and may assume
when it places the block.

Views
-----

All views are written by ``make views`` from the database of the ECO
stage, the last stage of the flow. The LEF abstract and the six Liberty
models are kept in the repository under ``views/``, each with a first line
that names what made it, and the sign-off command compares them with the
ones it finds built. The other views are rebuilt from the repository.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Contents, and what it leaves out
   * - GDS
     - ``afyon_rbc.gds``
     - full layout with fill, the kit's cell and SRAM layouts merged
   * - LEF abstract
     - ``views/afyon_rbc.lef``
     - outline, 708 signal pins, ``VDD`` and ``VSS`` on TopMetal1,
       obstructions on Metal1 to TopMetal1; no antenna figures
   * - Liberty, functional
     - ``views/afyon_rbc_func_CORNER.lib``
     - timing model of the ``func`` mode at slow_1p08V_125C,
       typ_1p20V_25C and fast_1p32V_m40C; scan ports held by case analysis
   * - Liberty, shift
     - ``views/afyon_rbc_shift_CORNER.lib``
     - timing model of the ``shift`` mode at the same corners, for timing
       the SoC's scan chains through ``scan_in``, ``scan_out`` and
       ``scan_clk``
   * - Netlist
     - ``afyon_rbc.v``
     - final gate-level Verilog with the scan chains stitched, without fill
       cells
   * - SPEF
     - ``afyon_rbc_CORNER.spef``
     - parasitics of the routed block, one extraction for each corner
       (capacitance +11% at slow, nominal at typical, -11% at fast)
   * - SDC
     - ``afyon_rbc_func.sdc``, ``afyon_rbc_shift.sdc``
     - the block's constraints for each mode, as applied after clock tree
       synthesis
   * - Pin order
     - ``afyon_rbc_pin_order.txt``
     - every pin with its edge and position (*Afyon-RBC interface*, section
       Pin order)

Each Liberty model is written in a session of its own with one mode and one
corner loaded, because with several corners loaded a model takes the slow
clock-to-output times at the fast corner too. The models are written from
the constraints of their mode without the driving cells of the ports, which
would otherwise count the slow corner's buffer into every arc, and they
leave out the timing exception on ``scan_out``. Each model reads the SPEF
of its own corner, which the ECO stage extracted from the final routes.

The PDK's SRAM models for the fast corner are characterized at -55 °C.
The block's fast-corner Liberty uses them with standard cells at -40 °C, so
its fast-corner figures at paths that start or end at an SRAM are
estimates.

Outline and pins
----------------

The block is a 1.6:1 rectangle with the long edge south. The die measures
2,354.88 x 1,485.54 µm, with a core of 2,314.56 x 1,447.74 µm and a margin of
about 20 µm on each side. The outline is fixed, and *Afyon-RBC plan*, section
Outline, derives it. The ingress, DRAM and NAND pins (602) lie on the south
edge on Metal2, in the order of the SoC spine, west to east. The register
port, clocks, resets and scan (106 pins) lie on the west edge on Metal3.
Signals use Metal1 to Metal5, the supply pins are on TopMetal1, and the
block uses no TopMetal2.

Clocks
------

============= ========== ====================================================
Clock         Frequency  Requirement on the SoC
============= ========== ====================================================
``clk_core``  115.01 MHz period 8.695 ns, from the SoC clock generator
``clk_nand``  57.504 MHz same source as ``clk_core``, exactly half its
                         frequency, rising edges aligned
``clk_in``    100 MHz    from the link layer, asynchronous to the others
``clk_reg``   25 MHz     from the housekeeping controller, asynchronous
``scan_clk``  25 MHz     from the tester, shift mode only
============= ========== ====================================================

The skew between the ``clk_core`` and ``clk_nand`` pins must be at most
100 ps at every corner, in either direction. Every path between the two
clocks inside the block is a single-cycle path with no synchronizer, and
the block's constraints add this 100 ps to the setup and hold uncertainty of
those paths. A larger skew in the SoC is a hold failure in silicon that no
view of the block shows.

Port budgets are counted from the mean clock arrival at the block's
registers. The SoC must therefore account for the block's mean insertion
delay on each clock, which is at most 2.7 ns. The table gives the mean
clock arrival at the registers in the release run (*Sign-off runs*, section
Run 9).

==================== ========= ============ =========
Clock                Slow (ns) Typical (ns) Fast (ns)
==================== ========= ============ =========
``clk_core``         1.953     1.247        0.848
``clk_nand``         1.938     1.238        0.845
``clk_in``           1.117     0.715        0.485
``clk_reg``          0.962     0.612        0.418
``scan_clk``, shift  2.050     1.306        0.895
==================== ========= ============ =========

Port timing
-----------

Budgets are in ns from the mean clock arrival at the registers. An input
delay is the time after the clock edge at which the SoC drives the input
(latest and earliest). An output delay is the time that the neighbour needs
before the next edge (maximum), and a negative minimum is the neighbour's
hold time after the edge.

============= ============ =========== =========== ============ ============
Interface     Clock        Input max   Input min   Output max   Output min
============= ============ =========== =========== ============ ============
DRAM          ``clk_core`` 3.9         0.5         3.5          -0.4
NAND          ``clk_nand`` 8.7         0.0         7.0          -0.6
Ingress       ``clk_in``   5.0         0.0         4.0          0.0
Register      ``clk_reg``  16.0        0.0         16.0         0.0
============= ============ =========== =========== ============ ============

Every port is registered inside the block, so each budget covers only the
path between a pin and its port register. ``nandk_wr_ready`` and
``in_retx_ready`` are the exceptions, and pass one level of logic before
their register. The reset pins are asynchronous.

In shift mode every port has 20 ns, half a ``scan_clk`` period, each way
against ``scan_clk``. In functional mode ``scan_in`` is ignored and
``scan_out`` has no meaning, and the constraints bound the ``scan_out`` path
by one ``clk_core`` period.

Resets
------

``rst_core_n``, ``rst_in_n`` and ``rst_reg_n`` are active low and
asynchronous. Each may be asserted for any length of time, and asserted and
released in any order relative to the others. Release is synchronized
inside the block in every domain that the reset reaches, so a domain leaves
reset only while its clock runs. ``in_ready`` and ``reg_ack`` also wait for
``clk_core`` to run, because they depend on the core side's reset-done flag.
What each reset alone does is defined in *Afyon-RBC interface*, section
Resets. ``scan_mode`` must be 0 in functional operation, because it bypasses
the reset synchronizers. In shift mode the reset pins reach the flops
directly, so the tester must hold ``rst_core_n``, ``rst_in_n`` and
``rst_reg_n`` high while shifting.

Link layer
----------

After a DRAM fault the block asks for every segment after the last
checkpoint again, and no port tells the link which segment that is until
the request arrives. The link must therefore be able to resend every
segment after the last checkpoint. The window is at most ``CKPT_INTERVAL``
extents of up to 512 beats each (32 KiB at the reset value) plus the
uncommitted segments, which the descriptor table limits to 256 (up to
520,192 bytes at the maximum length). The forced checkpoints bound it further on a small ring. A
retransmission request names the first segment to send, and the link may
send duplicates of older segments meanwhile, which the block drops.

DRAM controller
---------------

The DRAM controller must keep the following rules.

* A read request accepted at edge t returns its beat at edge t + L, with L
  from 1 to 16 counted at the pins, in request order, one beat per cycle at
  most and with no back-pressure.
* A read returns the data of the last write to its address that was
  accepted before the read request, and writes to one address take effect
  in the order in which they were accepted. The block never requests a beat
  whose write has not been accepted, and a controller that posts writes
  must still keep these rules.
* ``dram_wr_ready`` and ``dram_rd_req_ready`` may fall in any cycle.
* Reinitialization is a four-phase handshake on ``dram_init_req`` and
  ``dram_init_done``. After ``dram_init_done`` rises, nothing is returned
  for a request accepted before ``dram_init_req`` rose.
* ``dram_fault`` is held from the fault until ``dram_init_req`` is seen high.
* The controller is not reset by ``rst_core_n``. It must accept
  ``dram_init_req`` at any time, including while reads are in flight when
  the block leaves core reset.

Flash controllers
-----------------

Each of the four flash controllers must keep the following rules.

* ``nandk_done`` pulses once for each page, in the order in which the pages
  were sent, at any time after the page's last word.
* On reinitialization the controller discards any partial page and reports
  no page that it received before ``nandk_init_req`` rose. The block
  reinitializes all four controllers together after a flash fault, a DRAM
  fault and every core reset, and sends no word until each
  ``nandk_init_done``.
* ``nandk_fault`` is held until ``nandk_init_req`` is seen high.
* After a fault on any channel, ``nandk_wr_valid`` of every channel is low
  at the pin from the fourth ``clk_nand`` edge at the latest, and stays low
  until recovery has finished.

The descriptor table holds 256 segments that are written but not yet
committed, and ingress is held off while it is full. At the link rate this
is 10.24 µs of traffic with segments of the minimum length (4 words) and
650 µs with the maximum (254 words). The link is sustained only if the
flash controllers report each extent's pages done within that time of its
first segment's arrival. Otherwise ``in_ready`` falls and the link must
hold its data. No data are lost (*Afyon-RBC design review*, row I1).

Power grid
----------

The supply pins are vertical TopMetal1 straps, 2.2 µm wide, in ``VDD`` and
``VSS`` pairs at a pitch of 75.6 µm across the whole block. The SoC lands its grid on them
with horizontal TopMetal2 straps and a via at every crossing. The block is
checked with TopMetal2 straps of each net at a pitch of 200 µm over the
block, the first row 100 µm above the south end of the block's straps, and
with each rail fed only at those crossings. The SoC grid must be at least as
dense. If it is not, its pitch must be given and the drop checked again.
``VDDARRAY`` of the SRAMs is joined to ``VDD`` inside the block.

The static drop limit is 3% of the 1.20 V supply per rail at the typical
corner, and the drops of the two grids add.

=============================================== ======= =======
Share                                           Percent mV
=============================================== ======= =======
block, from the TopMetal2 landings to any cell  1.5%    18
SoC, from its supply to the TopMetal2 landings  1.5%    18
=============================================== ======= =======

The block's drop is computed with each rail fed only at the landings of
200 µm pitch, at the power of the ``workload`` bench run.

=================================== ========== ================================
Figure                              Measured   Run
=================================== ========== ================================
power (mW)                          63.1       sign-off run 9, ``workload``
                                               activity on the routed netlist
static drop (mV)                    1.42       sign-off run 9, ``VSS``
static drop (% of 1.20 V)           0.119      sign-off run 9, ``VSS``
=================================== ========== ================================

Modes and scan
--------------

========= ============= =========== ===================================================
Mode      ``scan_mode`` ``scan_en`` Use
========= ============= =========== ===================================================
``func``  0             0           normal operation, the four functional clocks
``shift`` 1             1           scan shift at 25 MHz on ``scan_clk``
========= ============= =========== ===================================================

In ``shift`` every flop is clocked by ``scan_clk`` through the clock mux at
each functional clock pin, and the reset pins act on the flops directly.
Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, k = 0 to 7, with
lengths equal within one flop. A chain that passes from one clock tree to
another has a lock-up latch there, and there are at most three such latches
in the block. Capture with ``scan_mode`` 1 and ``scan_en`` 0 is not a timed
mode of the block.

The chains were stitched by the flow, and the project's scan check shifted
a pattern through each chain of the final netlist of sign-off run 9, with
the link, core and NAND trees skewed by 5, 10 and 15 ns behind the register
tree.

=================================== ==========================================
Figure                              Measured
=================================== ==========================================
flops                               8,647
chain length                        1,081 (chains 0 to 6) and 1,080 (chain 7)
lock-up latches                     3, on chains 0, 1 and 7
=================================== ==========================================

Release 1.0
-----------

Release 1.0 is the layout that ``make signoff`` builds from a clean checkout
of the release commit and that sign-off run 9 passed with the release bars
(*Sign-off runs*, section Run 9).

Views delivered
~~~~~~~~~~~~~~~

The views are those listed under Views above. ``make views`` rebuilds them
in ``build/views/`` from the repository alone. The LEF abstract and the six
Liberty models are also in ``views/``, and the sign-off command compared
them with the rebuilt ones in run 9 (7 of 7 equal). The GDS, netlist, SPEF
and SDC are rebuilt and not kept in the repository.

SoC assumptions
~~~~~~~~~~~~~~~

* The SoC's TopMetal2 straps land on the block's TopMetal1 supply straps at
  a pitch of 200 µm or less in both nets (Power grid). The block's static
  drop of 0.119% was computed with those landings only.
* The skew between the ``clk_core`` and ``clk_nand`` pins is at most 100 ps
  at every corner, in either direction (Clocks).
* Each input is driven by the equivalent of ``sg13g2_buf_4`` and each output
  drives 10 fF, and the port budgets of Port timing hold at the pins.
* The resets are asserted asynchronously and released at any time. The
  block synchronizes every release.
* In shift mode the SoC drives ``scan_clk``, ``scan_en`` and ``scan_mode``
  and times its chain through ``scan_in`` and ``scan_out`` with the
  shift-mode Liberty models.

Known limits
~~~~~~~~~~~~

* A journal record with a double error is counted and raises
  ``IRQ_STATUS.JOURNAL``, and is then used as read, so a double upset in a
  journal bank can send wrong data to flash in a replay. Release 1.1 falls
  back to a DRAM-fault recovery instead.
* A register read of a journal field that arrives in the cycle in which a
  DRAM-fault recovery rewinds the journal, while the journal is idle after a
  commit, is dropped, and the register port then waits until ``rst_reg_n``.
  This was found in the review of release 1.1 (*Afyon-RBC design review*,
  row R3) and is fixed there.
* Fast-corner figures at the SRAM pins rest on the PDK's SRAM models
  characterized at -55 °C.
* The Liberty models have no antenna or noise data, and the LEF abstract
  gives no antenna figures for the pins.
* The Liberty models are written from timing on the flow's extraction. On
  the same layout and with the same timer, the sign-off command's
  parasitics gave a worst setup slack 71 ps better and a worst hold slack
  3 ps worse (*Closure runs*).
* The read, write and NAND throughputs meet their limits (2000 cycles per
  1000 beats) with no margin.

What the sign-off command leaves out
------------------------------------

The sign-off command prints a note where a check covers less than its name
says. These apply to both releases.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Left out
     - What covers it
   * - DRC
     - With the release bars, a block of over 10,000 cells is checked with
       the kit's main rules only (590 KLayout rules in release 1.0's run).
       The kit's extra rules are left out, and the metal density rules are
       not checked in any run.
     - The extra rules were run once on each release layout, in a DRC-only
       run of the sign-off command without the release bars (862 rules, no
       marker on either layout; *Release 1.1 runs*). Nothing covers
       density: the block has filler cells but no metal fill, and the
       SoC's fill and density check must include it.
   * - RTL against the final netlist
     - The sign-off RTL check proves most compare points and rests the rest
       on 20,000 random cycles: 906 of 28,375 in release 1.0 and 919 of
       28,375 in release 1.1, mostly journal checkpoint registers.
     - The equivalence tool proves the final netlist of each release equal
       to its RTL with no random part (``make equivalence-final``, ``make
       equivalence-final-eco``), from a reset and with ``scan_en`` at 0.
       It looks for no glitch on clocks and resets. The sign-off equiv check
       proves the final netlist equal to the synthesized one.
   * - LVS
     - The SRAM macros are black boxes: their pins are compared, not their
       insides.
     - Nothing in the project. The SRAMs are the kit's, taken as delivered.
   * - Power
     - The activity comes from a simulation without cell delays, so glitch
       power is left out.
     - Nothing. The figures (63.1 mW in both releases) are without
       glitches.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO: a journal word with a
double error that a fetch or a commit read meets is never used, and the
block falls back to a DRAM-fault recovery (*Afyon-RBC interface*, section
Journal double errors). The same change fixes the register-port hang of
release 1.0 (row R3 of *Afyon-RBC design review*) and makes ``COMMITS``
count records written.

Ports and registers
~~~~~~~~~~~~~~~~~~~

The ports, pins, pin order and outline are those of release 1.0, and the LEF
abstract of release 1.1 equals release 1.0's (``make eco-lef-check``). The
register map is unchanged. What the SoC's software sees differently:

* A fetch or commit read with a journal double error sets
  ``IRQ_STATUS.JOURNAL`` and then ``IRQ_STATUS.DRAM`` and, when the recovery
  has finished, ``DONE``. The block requests retransmission from
  ``CKPT_SEQ`` + 1 on the link port and reinitializes the DRAM and flash
  controllers, as after a ``dram_fault``. ``ECC_DOUBLE`` does not count it.
* ``JOURNAL_ECC`` bits 31:16 also count double errors met by commit reads.
* ``COMMITS`` counts the records written by commits, a few core cycles after
  the commit decision that release 1.0 counted.
* Two stuck bits in one journal word make the block fall back at that
  record again after every recovery, so recording stops making progress,
  and a core reset reaches the same word again within one lap of 512
  records. The host sees ``IRQ_STATUS.DRAM`` and ``JOURNAL`` again after
  each ``DONE`` with ``CKPT_SEQ`` unchanged. Release 1.1 has no way to map a
  journal word out (rows R2 and R8 of *Afyon-RBC design review*), so the
  SoC's fault management must treat repeated journal-caused recoveries with
  no checkpoint progress as a failed journal.
* A journal-caused recovery costs what a DRAM fault costs: every segment
  after ``CKPT_SEQ`` is discarded and sent again, also where it was already
  in flash, so flash may hold duplicate pages, and the link must hold
  everything after the last checkpoint for a resend.
* Software tells a journal-caused recovery from a DRAM fault by
  ``IRQ_STATUS.JOURNAL``, which is set one core cycle before
  ``IRQ_STATUS.DRAM``, together with ``JOURNAL_ECC`` bits 31:16. A register
  read of a record with a double error sets ``JOURNAL`` too, with no
  recovery, so the two bits are read together, and a journal-caused
  recovery should not be counted against the DRAM's health.

Views
~~~~~

``make eco-views`` writes the views of release 1.1 to ``build/eco/views/``
from the database of the patch stage, in the same form and with the same
one-session-a-corner rule as release 1.0's. The LEF abstract and the six
Liberty models are kept in ``views/release-1.1/``, beside release 1.0's in
``views/``, and the sign-off command of release 1.1 compares them with the
rebuilt ones.

Release 1.5: 130 MHz speed grade
--------------------------------

Release 1.5 is release 1.4's function at a core clock of 130 MHz, for the
SoC's faster product. Its RTL is ``rtl/release-1.5``, which is
``rtl/release-1.4`` with a third flop on every synchronizer into
``clk_core`` and ``clk_in``, the reset synchronizers of those domains
included (section Synchronizers below), and with the seven mends of section
Mends against release 1.4. The registers and the ``RELEASE`` value
(0x00010003) are release 1.4's. The pins, pin order, outline, power pins and every pin
and shape of the LEF abstract are release 1.4's too, and the block drops
into the same place in the SoC floorplan. Release 1.6 is the same RTL at
115 MHz (section Release 1.6).

What the SoC sees differently
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each crossing with a third stage takes one more receiving cycle. The table
gives what it means at each
interface, and *Afyon-RBC interface*, section Clock domain crossings, gives
every crossing's latency with its cycle of uncertainty.

=========================== ==================================================================
Interface                   Release 1.5 against release 1.4
=========================== ==================================================================
link FIFO, ``in_ready``     room freed by the core reaches ``in_ready`` one ``clk_in`` cycle
                            later, and a word reaches the core one ``clk_core`` cycle later.
                            The FIFO keeps its 16 words, which cover the longer pointer round
                            trip of 8.8 words at full ingress, so ``in_ready`` never falls at
                            the full 6.4 Gb/s for the FIFO's own latency (*Afyon-RBC plan*,
                            section Ingress FIFO depth)
retransmission handshake    ``in_retx_valid`` rises one ``clk_in`` cycle later after the core
                            asks, and the core can ask again one ``clk_core`` cycle later after
                            ``in_retx_ready``
register port               ``reg_ack`` rises one ``clk_core`` cycle later, which falls in the
                            same or the next ``clk_reg`` cycle, so an access can take one more
                            ``clk_reg`` cycle. A host that waits for ``reg_ack``, as the
                            protocol requires, needs no change
resets                      each reset ends one cycle later in ``clk_core`` and ``clk_in``,
                            and ``in_ready`` returns after a core reset one ``clk_in`` cycle
                            later. ``clk_reg`` and ``clk_nand`` release as before
=========================== ==================================================================

Unchanged are the pins and their order, the outline, the LEF pins and
shapes, the power pins and grid landings, the register map, the clock
periods of the grade, the port budgets in ns and the
throughput in cycles of each clock. The link clock paces sustained
recording, so recording is as fast as at 115 MHz, while the DRAM and flash
sides run 13% faster in time. The bench of the grade, ``tb/release-1.5``,
runs the locked bench's twelve tests with the latency checks of the changed
crossings moved by one cycle, and a test for each mend (*Release 1.5
testbench runs*).

Mends against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 mends seven faults that release 1.4 keeps. The rules are those
of *Afyon-RBC interface*, and the last column names the check that fails on
release 1.4 and passes on release 1.5.

== ========================================= =============================================== ======================
#  Release 1.4                               Release 1.5                                     Check
== ========================================= =============================================== ======================
1  a write beat or read request not taken    the offer stays until an edge with ready high   bench ``dram_alternate``
   is withdrawn and offered again two cycles takes it
   later, so a controller whose ready is
   high at every other edge never takes one
2  a resent header with the expected number  the header ends the drop as a segment in error, bench ``resent_header``
   and a bad length is dropped silently, and with ``SEQ_ERRORS``, ``IRQ_STATUS.SEQ`` and a
   recording stops                           new request
3  a DRAM fault before the first header      nothing is requested, and the next header       bench
   requests segment 1 and drops the stream   starts the stream                               ``fault_before_header``
4  after a replay cut short, replayed        ``OLDEST_SEQ`` stays until the commit of the    bench ``cut_replay``
   commits move ``OLDEST_SEQ`` back          held segment
5  the read port idles 5 or 6 cycles before  no pause, 2000 cycles per 1000 requests, also   bench ``read_capacity``,
   an extent that follows one of two or      through runs of up to eight short extents       rounds
   three beats                               after an extent of 48 beats or more             ``short_extent_runs``,
                                                                                             ``short_extent_limit``
6  ``rst_in_n`` clears the ingress word      the link reset asserts in ``clk_core`` at the   reset-domain crossing
   register and FIFO read side between core  second core edge, through a synchronizer        check (``make
   edges                                                                                     rdc-1v5``)
7  ``rst_reg_n`` clears the held register    the held access has no reset, and the port      as for 6
   access and the core side of the           reset asserts in ``clk_core`` through a
   handshake between core edges              synchronizer
== ========================================= =============================================== ======================

Faults 1 and 5 change what the SoC sees: the DRAM controller may now hold
its ready low for any number of cycles with the offer kept, and reads no
longer pause after short extents or in runs of them. Faults 6 and 7 make the core side of the
link FIFO and of the register handshake leave a reset two core cycles after
the pin falls rather than at once. An SoC that keeps release 1.4 rather
than taking release 1.6, which replaces it, must drive
the DRAM readies high whenever the controller can take a beat, avoid
resending a header with a bad length, start the link before any DRAM fault
can come, and assert ``rst_in_n`` and ``rst_reg_n`` only while the link and
the register port are idle.

========================== ===========================================================
Item                       Release 1.5 against release 1.4
========================== ===========================================================
``clk_core``               130 MHz (7.692 ns), setup uncertainty 0.231 ns
``clk_nand``               65 MHz (15.384 ns), still ``clk_core`` divided by two, with
                           the two pins within 0.1 ns of each other
``clk_in``, ``clk_reg``,   unchanged (10, 40 and 40 ns)
``scan_clk``
port budgets               unchanged in ns, so each neighbour meets the same input and
                           output delays at the faster clock
power (workload)           49.5 mW against 47.0 mW (limit 55.0 mW)
timing views               new Liberty models for both modes at three corners, and the
                           written SDC of both modes at the grade's clocks
                           (``views/release-1.5/``)
constraints                the sources in ``constraints/`` give the grade with
                           ``AFYON_RBC_GRADE=130`` set as a Tcl or environment
                           variable; without it they give 115 MHz
LEF abstract               pins and shapes equal; antenna figures of the pins differ
                           (3,243 statements), because the nets at the pins are
                           routed anew
scan                       7 chains of 1,137 flops and 1 of 1,136 (1,092 and 7 of 1,091
                           in release 1.4), with the 21 third stages and the flops of the
                           mends and the record queue, in a new order; scan
                           patterns must be generated again from the 1.5 netlist. A
                           three-stage synchronizer shifts as one unit of its chain
GDS, netlist, SPEF         new
========================== ===========================================================

Software cannot tell the grades apart, because ``RELEASE`` names the
function and register map, which are the same. The SoC tells them apart by
the views that it integrates and by the DEF hashes given in
*Releases 1.5 and 1.6 release runs* (layout L4 for release 1.5, L5 for
release 1.6). The SoC's static timing must be run again with the 1.5
views at the grade's clocks, and the SoC's clock tree must keep
``clk_core`` and ``clk_nand`` within 0.1 ns of each other at the block's
pins, as before.

The port budgets count from the mean clock arrival at the port registers,
which each layout's own tree sets. The SoC balances its clocks to these
figures of release runs R4 (release 1.5, layout L4) and R5 (release 1.6,
layout L5), the sign-off command's ``clock_arrival`` figures (*Releases
1.5 and 1.6 sign-off*), not to release 1.4's:

==================== ========= ============ ========= ========= ============ =========
Clock                1.5 slow  1.5 typical  1.5 fast  1.6 slow  1.6 typical  1.6 fast
                     (ns)      (ns)         (ns)      (ns)      (ns)         (ns)
==================== ========= ============ ========= ========= ============ =========
``clk_core``         1.749     1.110        0.748     1.763     1.116        0.748
``clk_nand``         1.683     1.063        0.707     1.715     1.098        0.752
``clk_in``           1.273     0.801        0.537     1.239     0.784        0.530
``clk_reg``          0.901     0.571        0.387     0.958     0.601        0.400
``scan_clk``, shift  1.860     1.175        0.794     1.848     1.166        0.789
==================== ========= ============ ========= ========= ============ =========

Synchronizers
~~~~~~~~~~~~~

Every synchronizer is a chain of ``sg13g2_sdfrbpq_1`` flops in the
receiving domain, placed next to each other. The specification holds the
synchronizers of each receiving domain together to an MTBF of at least
1.5e7 years at every characterized point, and the worst point is slow
silicon at 1.08 V and -40 °C, where the flop resolves with a time constant
of 274 ps. Releases 1.5 and 1.6 keep these figures
on layouts L4 and L5 (``make rel15-mtbf``, ``make rel15-mtbf-cold`` and
the ``rel16`` targets, *Releases 1.5 and 1.6 release runs*):

========== ====== ============= ============= ============= =============
Domain     Stages 1.5, 125 °C   1.5, -40 °C   1.6, 125 °C   1.6, -40 °C
                  (years)       (years)       (years)       (years)
========== ====== ============= ============= ============= =============
clk_core   3      6.0e39        8.9e7         5.0e47        1.4e11
clk_in     3      5.8e57        1.6e15        6.8e57        1.8e15
clk_reg    2      1.4e139       3.3e48        1.4e139       3.3e48
clk_nand   2      4.2e45        5.7e11        2.7e53        8.1e14
========== ====== ============= ============= ============= =============

Known erratum of releases 1.0 to 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.4 keep two stages on every synchronizer and miss the
target at slow silicon, 1.08 V and -40 °C. The same script on their own
layouts at 115 MHz (``make rel14-mtbf-cold``, *Synchronizer MTBF runs*,
section Releases 1.0 to 1.4) gives the ``clk_core`` synchronizers together
an MTBF of 0.0409 years, about 15 days, in release 1.0 (releases 1.1 to 1.3
keep its synchronizers) and 0.0488 years, about 18 days, in release 1.4,
and the ``clk_in`` ones 11.9 and 10.3 years. Those releases were run at
this point alone. They stay as released. An SoC that
runs one of them cold at the low supply must accept a metastable failure
at that rate, or take release 1.5 or 1.6.

Metal density
~~~~~~~~~~~~~

The block is delivered with filler cells and without metal or active fill.
The kit's density rules hold for the whole chip, so the SoC's fill must
reach inside the block's outline, on every layer from Activ to TopMetal1
outside the block's shapes, and on TopMetal2, which the block leaves to the
SoC. Without fill the GDS of releases 1.5 and 1.6 has these global
densities (runs D4 and D5 of *Releases 1.5 and 1.6 release runs*):

========== ============ ============ ===========
Layer      Release 1.5  Release 1.6  Limit
========== ============ ============ ===========
Activ      31.91%       31.84%       35% to 55%
GatPoly    21.95%       22.02%       15% or more
Metal1     26.73%       26.61%       35% to 60%
Metal2     16.46%       16.45%       35% to 60%
Metal3     20.37%       20.66%       35% to 60%
Metal4     16.81%       16.80%       35% to 60%
Metal5     7.92%        8.11%        35% to 60%
TopMetal1  5.67%        5.67%        25% to 70%
TopMetal2  0.00%        0.00%        25% to 70%
========== ============ ============ ===========

Fill adds coupling that the block's timing views do not include. The
worst setup slack is +0.271 ns in release 1.5 and +1.310 ns in release
1.6, so the SoC should time the filled block again.

Views
~~~~~

``make rel15-views`` writes the GDS, LEF, Liberty for both modes at three
corners, netlist, SPEF for each corner and the SDC of both modes to
``build/rel15/views/``, each Liberty model in a session of its own with one
corner loaded. The LEF, Liberty and SDC are kept in ``views/release-1.5/``.

How each release is rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both releases are rebuilt from one checkout. ``make signoff`` builds
release 1.0 from its RTL, runs its checks and signs it off, and repeats the
release 1.0 layout exactly (the DEF hash of the ECO stage is the same in
every clean build). ``make signoff-eco`` builds release 1.0 in the same way,
applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy in
``build/eco/src``, synthesizes the patched RTL, makes and proves the patch,
runs the patch stage on the release 1.0 database, writes the GDS and views
and signs off the configuration ``signoff/afyon_rbc_eco.toml``. The spare
cells of release 1.1 (*Afyon-RBC plan*, section Spare cells) let a later
fix of similar size be made in metal only.

Release 1.6: 115 MHz build of release 1.5
-----------------------------------------

Release 1.6 is the RTL of release 1.5 (``rtl/release-1.5``) at a core
clock of 115 MHz, for the SoC's standard product, where it replaces
release 1.4. It is signed off at 115 MHz with the release bars (*Releases
1.5 and 1.6 sign-off*, run R5). Its pins, pin order, outline, power pins, LEF pins and shapes,
registers and ``RELEASE`` value (0x00010003) are release 1.4's, and so are
its clocks, port budgets and throughput in cycles. Against release 1.4 the
SoC sees every change of section Release 1.5 at 115 MHz: the third
synchronizer stage (section What the SoC sees differently), the seven mends
(section Mends against release 1.4) and no read pause in runs of short
extents.

========================== ===========================================================
Item                       Release 1.6 against release 1.4
========================== ===========================================================
clocks, port budgets       unchanged (``clk_core`` 115 MHz, ``clk_nand`` 57.5 MHz),
                           counted from layout L5's mean clock arrivals (section
                           Release 1.5, table of clock arrivals)
power (workload)           46.9 mW against 47.0 mW (goal 48.0 mW)
synchronizer MTBF          1.4e11 years on ``clk_core`` at 1.08 V and -40 °C, against
                           0.0488 years (section Synchronizers)
timing views               new Liberty models for both modes at three corners, and the
                           written SDC of both modes (``views/release-1.6/``)
constraints                the sources in ``constraints/`` without
                           ``AFYON_RBC_GRADE``, or with it at 115
LEF abstract               pins and shapes equal; antenna figures of the pins differ
                           (3,510 statements), because the nets at the pins are
                           routed anew
scan                       7 chains of 1,137 flops and 1 of 1,136 (1,092 and 7 of 1,091 in release 1.4), with the third stages, the
                           flops of the mends and the record queue, in a new order; scan
                           patterns must be generated again from the 1.6 netlist
GDS, netlist, SPEF         new
========================== ===========================================================

``make rel16-views`` writes the views to ``build/rel16/views/`` as ``make
rel15-views`` does for release 1.5, and the LEF, Liberty and SDC are kept
in ``views/release-1.6/``. The block is delivered without metal fill, as
release 1.5 (section Metal density), and the SoC's fill must reach inside
it. ``make signoff-1v6`` rebuilds the release from its RTL and signs it off.

Release 1.2
-----------

Release 1.2 is release 1.1 with one metal-only ECO: a fetch that the journal
started in the cycle before a DRAM-fault rewind, or in the rewind cycle, is
discarded when it is decoded after the rewind. It is not reported done, and
its double error no longer starts a second DRAM-fault recovery with a second
retransmission request (*Afyon-RBC interface*, section Journal double
errors, Reads discarded by a rewind). Every base layer is release 1.1's, so
wafers of release 1.1 held before Metal1 can be finished with five new
masks.

Ports and registers
~~~~~~~~~~~~~~~~~~~

The ports, pins, pin order, outline and register map are release 1.1's, and
the LEF abstract equals release 1.0's (``make eco12-lef-check``). What the
SoC's software sees differently:

* A DRAM fault, or a journal double error, that comes while the journal is
  starting a fetch leads to one recovery, one ``DONE`` and one retransmission
  request, where release 1.1 could add a second of each when the fetch met a
  double error.
* The discarded fetch's errors are still counted in ``JOURNAL_ECC``, and a
  double error sets ``IRQ_STATUS.JOURNAL``, with no ``IRQ_STATUS.DRAM`` of its
  own, as a register read's double error does.
* A flash fault seen in the cycle in which such a discarded fetch is reported
  now gets its own flash recovery with replay after the DRAM-fault recovery.
  Release 1.1 folded it into a second DRAM-fault recovery.
* Two stuck bits in one journal word still stop recording (rows R2 and R8 of
  *Afyon-RBC design review*), as in release 1.1.

Masks
~~~~~

The change is made of seven spare cells of release 1.1 (*Afyon-RBC plan*,
section Release 1.2 implementation) and moves pins on 22 nets. It changes
these layers of the GDS and no other, as ``make mask-list`` compares the
GDS of both releases and requires:

========= ================ ==============
Layer     Shapes removed   Shapes added
========= ================ ==============
Metal1    35               37
Via1      19               31
Metal2    129              330
Via2      40               113
Metal3    70               252
========= ================ ==============

Shapes count the top cell's own shapes and the placed vias on each layer, in
the run of ``make mask-list`` on the layout of release 1.2's release run.
Via3 and every layer above it, and every base layer, are release 1.1's.

Views
~~~~~

``make eco12-views`` writes the views of release 1.2 to ``build/eco12/views/``
from the database of the metal stage, in the same form as the other
releases': GDS, LEF abstract, Liberty for both modes at three corners,
netlist, SPEF for each corner and SDC. The LEF abstract and the six Liberty
models are kept in ``views/release-1.2/``, and the sign-off command of
release 1.2 compares them with the rebuilt ones.

How each release is rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-1v2`` builds releases 1.0 and 1.1 as their own targets do,
records the hashes of their DEFs (``2fa4c037…928d`` and ``7c1d77d4…aff0``),
applies the patches of ``eco/release-1.2`` after release 1.1's to a copy in
``build/eco12/src``, synthesizes it, runs the metal stage on release 1.1's
DEF, writes the GDS, views and mask list, runs the own checks and signs off
the configuration ``signoff/afyon_rbc_1v2.toml``. ``make metal-repeat`` runs
the metal stage again and compares the DEFs. Spare cells left after release
1.2: 273 of 280, with 19 of the 20 spare flops.

Release 1.3
-----------

Release 1.3 is release 1.2 with one functional ECO: a journal word that
fails twice in a row, as one with two stuck cells does, is mapped out, and
recording passes it (*Afyon-RBC interface*, section Mapped-out records). In
releases 1.1 and 1.2 such a word makes every recovery fall back at its
record, and a core reset reaches it again. The change is made in the base
layers on release 1.2's routed database.

Behaviour
~~~~~~~~~

A double error that a fetch or a commit read meets still leads to a
DRAM-fault recovery, as in release 1.2. The journal remembers its index, and
a second failure at that index, after the record was written there again,
enters the index in a map of four entries. Staging, commit reads and
fetches then pass over that index, so a word that fails at every read costs
two recoveries, each with its retransmission request from ``CKPT_SEQ`` + 1,
and recording goes on. An upset is cured by the rewrite and maps nothing
out, and a single stuck cell is corrected at every read. With n indices
mapped the journal holds 512 - n records. When the map is full and another
word fails twice, ``IRQ_STATUS.MAP_FULL`` is set and the block behaves as
release 1.2 at that record, so recording stops making progress there.

Two limits remain. A pair of stuck cells that matches every staged record
but not the committed one fails only when a replay fetches the committed
record, and the rewrite then reads clean, so the word is never mapped, and
each flash recovery whose replay reaches it adds a DRAM-fault recovery
(recording still goes on). Two upsets in a row at one index, the second
after the rewrite and before its fetch, map a good word out, which costs
one record of capacity until the next core reset.

New registers
~~~~~~~~~~~~~

The new registers sit at addresses that read 0 in the earlier releases, and
every earlier register keeps its meaning. ``IRQ_STATUS`` and ``IRQ_ENABLE``
gain bits 7 and 8.

=========== ===================== ======================================================
Address     Name                  Use
=========== ===================== ======================================================
0x074       ``JOURNAL_MAP_A``     map entries 0 and 1 (index and valid bit each),
                                  writable while the ring is empty
0x078       ``JOURNAL_MAP_B``     map entries 2 and 3
0x07C       ``MAP_STATE``         number of valid entries, the suspect index and its
                                  valid bit
0x080       ``RELEASE``           0x00010003; 0 in releases 1.0 to 1.2
0x020 bit 7 ``IRQ_STATUS.MAPPED`` an index was mapped out
0x020 bit 8 ``MAP_FULL``          a word failed twice with the map full
=========== ===================== ======================================================

Software reads ``RELEASE`` once to know whether the map exists. On
``MAPPED`` it reads the map and keeps a copy, for example in non-volatile
memory with the SRAMs' self-test result. The map is in the core domain, so
``rst_core_n`` clears it. After a core reset, and before the link sends its
first segment, software writes the saved map back; a word that still fails
then costs no recovery. The ring is also empty after every DRAM-fault
rewind, so the map is written only after a core reset, and read before it
is written. On ``MAP_FULL`` the journal has failed in more words than it can
pass over, and the fault management takes the recorder out of service or
resets it with a map of its choosing. A register read at a mapped
``JOURNAL_INDEX`` returns the words stored there, with their errors
counted.

Scan
~~~~

The 81 new flops and the register that release 1.2 added join the scan
chains, and eleven link-domain flops move from chain 1 to chain 0 so that
the lengths stay within one flop.

========= ============================== ==================
Release   Chain lengths                  Lock-up latches
========= ============================== ==================
1.0 to    1,081 (chains 0 to 6), 1,080   3, on chains 0, 1
1.2       (chain 7)                      and 7
1.3       1,092 (chain 0), 1,091         the same 3
          (chains 1 to 7)
========= ============================== ==================

Every scan pattern of release 1.3 differs from release 1.2's, so the SoC's
test program needs the chains of the 1.3 netlist. The ports, the modes and
the shift frequency are unchanged, and the project's scan check shifts
every chain of the final netlist.

Ports, views and masks
~~~~~~~~~~~~~~~~~~~~~~

The ports, pins, pin order, outline and clock trees are release 1.2's, and
the LEF abstract equals release 1.0's (``make eco13-lef-check``). The
Liberty models change with the new timing and are kept with the LEF in
``views/release-1.3/``. ``make eco13-views`` writes all views to
``build/eco13/views/``: GDS, LEF, Liberty for both modes at three corners,
netlist, SPEF for each corner and SDC. Being a functional ECO, release 1.3
re-makes every base layer and every metal and via layer up to Metal5;
TopVia1 and the layers above it, which carry the power grid, are release
1.2's (``make mask-list-1v3``).

How each release is rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-1v3`` builds releases 1.0, 1.1 and 1.2 as their own targets
do and checks their DEF hashes against ``eco/release-1.3/base.sha256``,
applies the patches of ``eco/release-1.3`` after release 1.2's to a copy in
``build/eco13/src``, synthesizes it, makes and proves the patch, runs the
patch stage on release 1.2's database, writes the GDS, views and mask list,
runs the own checks and signs off ``signoff/afyon_rbc_1v3.toml``.
``make map-patch-repeat`` runs the patch stage again and compares the
DEFs. Releases 1.0, 1.1 and 1.2 are rebuilt by their own targets, as above.

Release 1.4
-----------

Release 1.4 is release 1.3's function and register map built again from RTL
to GDS for power. It replaces release 1.3 in the SoC: the ports, pins, pin
order and outline are release 1.0's, and so is every pin and shape of the
LEF abstract. The clocks, port budgets, modes and reset behaviour are
unchanged. Its power on the workload is about 47.0 mW against 63.6 mW for
release 1.3 (*Release 1.4 runs*, run R1).

What changes
~~~~~~~~~~~~

========================== ===========================================================
Item                       Release 1.4 against release 1.3
========================== ===========================================================
function, registers        none; ``RELEASE`` reads 0x00010003, as in release 1.3
clocks                     22 more clock gates (34 in all), each with its test enable
                           on ``scan_en``; leaves driven by ``sg13g2_buf_2``
SRAM enables               one journal bank read in the cycle of a DRAM-fault rewind,
                           whose data was never used, is no longer made
timing views               new Liberty models for both modes at three corners
LEF abstract               pins and shapes equal; antenna figures of the pins differ
                           (3,377 statements), because the nets at the pins are
                           routed anew
scan                       new chains and order (8 chains of 1,092 and 1,091 flops,
                           3 lock-up latches); every scan pattern must be generated
                           again from the 1.4 netlist
GDS                        every layer differs
========================== ===========================================================

Software cannot tell release 1.4 from release 1.3, because ``RELEASE`` names
the behaviour and register map that it sees. The SoC tells the layouts
apart by the views that it integrates: the 1.4 netlist, Liberty models and
GDS in ``views/release-1.4/`` and ``build/rel14/views/``, and the DEF and GDS
hashes given in *Release 1.4 runs*. The SoC's static timing, its scan
patterns and its antenna check must be run again with the 1.4 views.

Equal function, and what the proof covers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rtl-proof-1v4`` proves the release 1.3 RTL and the synthesized
netlist of release 1.4 equal at every output port and at every pin of the
seven SRAMs, in every cycle from reset on, with no bound on depth. Each
clock gate is read as the enable of its registers, and the netlist itself is
proved equal to the 1.4 RTL by the sign-off command. The proof assumes the
following.

* ``scan_en`` and ``scan_mode`` are held low, so functional mode alone is
  covered. Shift and capture are covered by the scan checks and the SoC's
  own pattern runs.
* The block starts from a reset of all three reset inputs together.
* A register is taken to hold at a clock edge at which its clear ends. The
  sign-off command times recovery and removal at every clear, so no clock
  edge meets the end of a clear in the block.
* The journal banks are not enabled for a commit read that starts in the
  cycle of a DRAM-fault rewind (the one stated difference). That read's
  data were never decoded in release 1.3, so nothing that the SoC sees
  changes. Only the bank enable pin of the journal SRAMs differs, in that
  cycle.

Glitches on clocks and resets, and the crossings between the five clocks,
are outside the proof. They are checked by the sign-off command's crossing
and timing checks, as for every release. A fault in a gate enable is seen
by the proof (``make rtl-proof-1v4-bad`` ends NOT-EQUIVALENT at
``reg_rdata``). The completed testbench ``tb/complete`` passes on the 1.3
and 1.4 RTL and on the 1.4 netlists, and the SoC can take release 1.4 in
place of release 1.3 with no change to its software or its own tests.

Power and the activity behind it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are the sign-off command's, on the ``workload`` test at the
typical corner, in the layout of run R1. The clock trees and the flops'
clock pins take less because 3,230 flops sit behind gates that open only
when their registers load (a few percent of cycles for most), and because
each leaf of the trees is driven by a small buffer. A workload that writes
the journal or the descriptor table more often, or reads the register port
in most cycles, spends more, up to about the ungated figure of each gated
group (*Afyon-RBC plan*, section Release 1.4: power).

Views
~~~~~

``make rel14-views`` writes the GDS, LEF, Liberty for both modes at three
corners, netlist, SPEF for each corner and SDC to ``build/rel14/views/``,
each Liberty model in a session of its own with one corner loaded. The LEF
and Liberty are kept in ``views/release-1.4/``.

How each release is rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-1v4`` synthesizes ``rtl/release-1.4``, runs every layout
stage with ``flow/settings_1v4.tcl`` into ``build/rel14/flow``, writes the
GDS, views and picture, checks the abstract against release 1.0's, runs the
own checks and signs off ``signoff/afyon_rbc_1v4.toml``. ``make signoff-130``
does the same for release 1.5 from the same RTL at the grade's clocks, into
``build/rel15/flow`` with ``flow/settings_1v5.tcl``, and checks its abstract
against release 1.4's. Releases 1.0 to 1.3
are rebuilt by their own targets, and ``make rebuild-check`` builds all four
and compares their DEFs with ``eco/release_hashes.sha256``.
