Afyon-RBC plan
==============

Afyon-RBC (``afyon_rbc``) is the recorder buffer controller of the payload
SoC. It takes sequenced segments from the payload link layer, protects them
with SEC-DED and buffers them in external DRAM, then reads them back,
corrects them and streams them to four NAND flash channels. A checkpoint
journal records which extents are safely in flash, so that a flash or DRAM
fault is recovered by rewinding to the last checkpoint. The block is built
flat as one level on IHP SG13G2 at 115 MHz, with seven SRAM macros and about
32,000 standard cells.

This page is the specification of the block below its ports. What is seen at
the ports and registers, including the segment format, the DRAM stream, the
journal and descriptor fields, recovery and the effect of each reset, is
defined in *Afyon-RBC interface* and is not repeated here.

Data flow
---------

In normal operation one 128-bit beat moves every two core cycles in each
direction.

1. The link writes 64-bit words on ``clk_in`` into a 16-entry asynchronous
   FIFO with Gray-coded pointers. The core pops one word per core cycle
   (115 M words/s), faster than the link delivers them (100 M words/s).
2. The ingress unit checks each header against the expected sequence number
   and length, and packs two words into a beat. Headers stay in the stream
   and packing runs on across segment boundaries, so every word costs half a
   beat.
3. The write path encodes each beat as two interleaved (72,64) codewords and
   writes it to the DRAM ring. A descriptor is appended when the beat with
   the segment's last word has been accepted.
4. The read scheduler forms extents from written segments and issues one
   read request per beat while a read-return slot is free.
5. Returned beats pass through the read-return buffer (RRB), are decoded and
   split into four 32-bit lanes, lane k to NAND channel k.
6. Each channel stages its lane in a two-port SRAM, written on ``clk_core``
   and read on ``clk_nand``, and sends one word per ``clk_nand`` cycle to its
   flash controller.
7. When all four channels have reported the extent's page done, the extent
   is committed. The journal appends its record, its descriptors are
   retired, and checkpoints are taken as stated in *Afyon-RBC interface*,
   section Commit, journal and checkpoints.

Units
-----

Every unit is one module in one file. PDK cells and macros are used only
through the wrappers in the library row.

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 54

   * - Unit
     - Module
     - Domain
     - Contents
   * - Top
     - ``afyon_rbc``
     - all
     - ports, clock muxes, reset synchronizers, unit instances
   * - Ingress
     - ``rbc_ingress``
     - link, core
     - ``rbc_async_fifo`` (16 x 66 flops), sequence check, beat packer,
       pad timer
   * - Write path
     - ``rbc_write_path``
     - core
     - two ``rbc_secded72_enc``, bit interleave, ring write pointer, DRAM
       write registers with a two-entry skid
   * - Descriptor table
     - ``rbc_desc_table``
     - core
     - 256x48 SRAM, append, lookup, retire, ``OLDEST_SEQ``
   * - Read scheduler
     - ``rbc_read_sched``
     - core
     - extent formation, read requests under RRB credits, replay reads
   * - Read return
     - ``rbc_read_return``
     - core
     - RRB (``RRB_DEPTH`` x 144 flops, one clock gate per entry), two
       ``rbc_secded72_dec``, lane split
   * - NAND channel (x4)
     - ``rbc_nand_channel``
     - core, nand
     - 2P 512x32 SRAM, write pointer (core), read pointer (nand), port
       registers, fault kill, page-done count
   * - Journal
     - ``rbc_journal``
     - core
     - two 512x64 SRAMs, ``rbc_secded64_enc`` and ``rbc_secded64_dec`` on
       each word, append, checkpoint, rewind
   * - Recovery
     - ``rbc_recovery``
     - core
     - fault intake, rewind, replay or retransmission, DRAM and flash
       reinitialization
   * - Registers
     - ``rbc_regs``
     - reg, core
     - four-phase register port, toggle handshake with held data, register
       map, interrupt
   * - Library
     - ``rbc_sync``, ``rbc_reset_sync``, ``rbc_clock_gate``,
       ``rbc_clock_mux``, ``rbc_sram_*``
     - all
     - two-flop synchronizer, reset synchronizer with scan bypass,
       ``sg13g2_slgcp_1``, ``sg13g2_mux2_2``, SRAM wrappers

Every port input is captured in a register before any logic, and every
port output is driven from a register. A ready input is therefore seen one
cycle late, so each output with a ready (``dram_wr_*``, ``dram_rd_req_*``,
``nandk_wr_*``) has a two-entry skid register behind it to avoid losing the
item that is offered in the cycle in which ready falls.

Write path
~~~~~~~~~~

============ ===================================================================
Core edge    Step
============ ===================================================================
n            word popped from the FIFO into the ingress register
n + 1        header check, word placed in the low or high half of the packer
n + 2        full beat registered (after its second word or a filler word)
n + 3        both codewords encoded and interleaved into the DRAM write register
============ ===================================================================

The packer holds a lone low-half word for at most ``PAD_TIMEOUT`` core cycles
and then completes the beat with a zero filler word, so the last word of a
recording always reaches DRAM. The packer also keeps the last word of the
previous complete segment whenever a segment starts in the high half of a
beat. A link reset restores that word into the packer, so the previous
segment is written intact (*Afyon-RBC interface*, section Resets).

Read path
~~~~~~~~~

The read path runs on ``clk_core`` up to the channel buffer write, and on
``clk_nand`` from the channel buffer read to the pins.

============= ===================================================================
Edge          Step
============= ===================================================================
core 0        request registered into the DRAM request register, slot reserved
core 1        request accepted at the pins (``dram_rd_req_ready`` high)
core 1 + L    beat at the pins, captured in the DRAM input register
core 2 + L    beat written into its RRB slot
core 3 + L    beat read from the RRB into the decode register, slot freed
core 4 + L    freed slot counted back into the scheduler's credit register
core 4 + L    decoded lanes registered in the lane register at each channel
core 5 + L    lane word written into the channel buffer (port A)
core 6 + L    write pointer published to the NAND side
nand          word read from port B into the register beside the macro
nand + 1      word in the NAND output register, ``nandk_wr_data`` at the pins
============= ===================================================================

A double error found in the decode stage stops the beat before the lane
registers and starts DRAM-fault recovery.

The write pointer reaches the NAND side one core cycle after the write, so
port B never reads a word in the cycle in which port A writes it. The macro
has no collision logic, and this rule is the only protection.

Read-return buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~

A slot is reserved when a request is registered (core edge 0 above) and is
freed when its beat leaves the buffer (edge 3 + L). The freed credit is
registered, so the scheduler can reserve the same slot again at edge 4 + L.
The loop is therefore L + 4 core cycles for a DRAM latency L counted at the
pins.

With D slots, at most D requests are in the loop at a time. One beat every
two cycles needs D requests per L + 4 cycles to be at least one per two
cycles, so 2D >= L + 4. At the largest latency, L = 16, this is 2D >= 20 and
D >= 10. At D = 10 the read figure is exactly 2000 core cycles per 1000
beats, and one further cycle anywhere in the loop (for example one cycle of
``dram_rd_req_ready`` low) puts it over the limit. The least depth is
therefore 11, which keeps one slot of margin and sustains the rate up to a
loop of 22 cycles.

``RRB_DEPTH`` is 11 or 12. Each slot adds 144 flops, a clock gate and one
input to each of 144 read multiplexers, about 300 cells and 11,000 µm²
after scan (estimate). The depth whose synthesized cell count lies nearer
32,000 is chosen. If neither lies near it, the planned size on this page is
corrected, and nothing is padded or cut.

Commit and journal
~~~~~~~~~~~~~~~~~~

``nandk_done`` is registered on ``clk_nand``, counted per channel and passed
to the core with the one-cycle handshake. When the four counts show the
oldest open extent done, the journal writes the record into both banks in
one cycle, each word encoded as (64,57). Descriptors are retired by moving
the oldest pointer and ``OLDEST_SEQ``, without an SRAM access.

A checkpoint is forced when the ring has 512 beats or fewer of free space,
or when 511 records stand in the journal since the last checkpoint. Without
this rule a small ring or a large ``CKPT_INTERVAL`` stops writes before the
``CKPT_INTERVAL``-th commit, and no space is ever freed.

After a core reset the block raises every ``nandk_init_req`` and sends no
word until each ``nandk_init_done``. A flash controller discards partial
pages on reinitialization and reports no earlier page, so a page-done report
from before the reset cannot commit a new extent.

Memories
--------

Sizes are from the PDK's LEF, clock-to-output delays from the PDK's
datasheets at the slow corner (1.08 V, 125 °C).

.. list-table::
   :header-rows: 1
   :widths: 20 32 17 13 6 12

   * - Instance
     - Macro
     - Size (µm)
     - Area (µm²)
     - Count
     - Clock to DOUT, slow (ns)
   * - channel buffer
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 150,650
     - 4
     - 6.62
   * - journal bank
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 150,102
     - 2
     - 6.48
   * - descriptor table
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - 70,850
     - 1
     - 5.32

The seven macros cover 4 x 150,650 + 2 x 150,102 + 70,850 = 973,655 µm²,
about 0.97 mm². Every macro pin is on the bottom edge, and the macros use
metal up to Metal4. BIST inputs are tied inactive, ``A_DLY`` and ``B_DLY``
are tied to 1 as the datasheets require, and byte masks are tied to all
ones. Port A of each channel buffer writes on ``clk_core`` and port B reads
on ``clk_nand``. The journal banks and the descriptor table run on
``clk_core``.

The PDK's fast-corner SRAM models are characterized at -55 °C, while the
standard cells' fast corner is at -40 °C. Fast-corner figures at SRAM pins
rest on that model and are estimates.

Clocks, resets and modes
------------------------

============= =========== ======================================= =========================================
Clock         Period (ns) Source                                  Reaches
============= =========== ======================================= =========================================
``clk_core``  8.695       SoC clock generator                     every core unit, SRAM A ports
``clk_nand``  17.390      same source, 2:1, rising edges aligned  channel read side, NAND ports, SRAM B ports
``clk_in``    10.0        link layer, asynchronous                FIFO write side, ingress ports
``clk_reg``   40.0        housekeeping controller, asynchronous   register port
``scan_clk``  40.0        tester                                  every flop in shift mode
============= =========== ======================================= =========================================

The 8.695 ns period (115.01 MHz) makes ``clk_nand`` exactly twice it.
``clk_core`` and ``clk_nand`` are timed together with no synchronizer, and
every path between them is a single-cycle path. The asynchronous crossings
are the ingress FIFO (link to core), a toggle handshake for retransmission
requests (core to link) and a toggle handshake with held data for register
accesses (register to core and back).

Each reset is asserted asynchronously and released through a reset
synchronizer in each domain that it reaches. ``rst_core_n`` reaches the
core, NAND, link and register domains. ``rst_in_n`` and ``rst_reg_n`` reach
their own domains and the core. Either side's reset clears both sides of the
FIFO and of each toggle handshake, and ``in_ready``, ``in_retx_valid`` and
``reg_ack`` stay low until the other side's reset-done flag arrives through
a two-flop synchronizer. A link reset reaches the core as a synchronous
flush of the open segment. The DRAM controller is not reset with the core,
so after a core reset the block reinitializes it before any read, and a
returned beat with no reserved slot is dropped and counted.

There are two modes.

========= ============= =========== =======================================
Mode      ``scan_mode`` ``scan_en`` Clocks
========= ============= =========== =======================================
``func``  0             0           the four functional clocks
``shift`` 1             1           ``scan_clk`` only, through every tree
========= ============= =========== =======================================

In shift mode each clock mux selects ``scan_clk``, and the reset
synchronizers are bypassed so that the reset pins drive the flops directly.
Capture (``scan_mode`` 1, ``scan_en`` 0) is not a constrained mode.

Throughput
----------

=================================== ======================================== ==========
Path                                Arithmetic                               Rate
=================================== ======================================== ==========
DRAM write and read, each           128 bit x 115.01 MHz / 2                 7.36 Gb/s
NAND channels together              4 x 32 bit x 57.504 MHz                  7.36 Gb/s
Link                                64 bit x 100 MHz                         6.4 Gb/s
Link in beats                       100 M words/s / 2                        50 M beats/s
Core pop rate                       one word per core cycle                  115 M words/s
=================================== ======================================== ==========

The link fills 50 / 57.5 = 87% of the write path, so the FIFO never fills
while DRAM accepts writes, and the read side (57.5 M beats/s) drains the ring
faster than it fills. When ``clk_in`` runs faster than ``clk_core``, the core
pops a word every cycle and writes exactly one beat every two cycles. That
figure (2000 core cycles per 1000 beats) is the limit itself, so the write
path may lose no pop cycle at headers, segment ends, fillers or descriptor
appends.

The descriptor table has one port. In the fastest case, a segment of the
minimum length (4 words) ends every 4 core cycles. Each segment needs one
append (a write) and one lookup by the scheduler (a read), and retirement
does not touch the SRAM, so the port is busy 2 cycles in 4. When an append
and a lookup fall in the same cycle, one of them waits a cycle in a holding
register. A minimum of 2 words would need every cycle and leave no slack.

The table holds 256 uncommitted segments. At the link rate and the minimum
segment length that is 256 x 4 x 10 ns = 10.24 µs of traffic, and at the
maximum length (254 words) it is 650 µs. Ingress is held off (``in_ready``
low) whenever a segment would be the 257th, so the sustained ingress figure
assumes that pages are reported done within that window.

Floorplan
---------

Outline
~~~~~~~

The outline comes from a starting utilization of 52%, counted as standard
cells and macros over the core area, at an aspect ratio of 1.6:1 with the
long edge south. The cell area is the estimate of 0.62 mm² after scan, to be
replaced by the area of the first synthesis run at RTL freeze.

================================= ===============================================
Quantity                          Arithmetic
================================= ===============================================
macro area                        973,655 µm² (from the LEF sizes above)
standard-cell area (estimate)     620,000 µm²
core area                         (973,655 + 620,000) / 0.52 = 3,064,722 µm²
core width                        sqrt(1.6 x 3,064,722) = 2,214.4 µm
core height                       2,214.4 / 1.6 = 1,384.0 µm
rounded up to whole sites, rows   4,614 sites x 0.48 = 2,214.72 µm wide,
                                  367 rows x 3.78 = 1,387.26 µm high
utilization after rounding        1,593,655 / 3,072,392 = 51.9%
================================= ===============================================

The die adds a margin of about 20 µm on every side for pin access (42
sites and 5 rows), so it measures 2,255.04 x 1,425.06 µm. The standard
cells then fill about 33% of the core area left outside the macros and
their halos (about 1.90 mm²).

Macro placement
~~~~~~~~~~~~~~~

Every macro is placed in orientation R0, so its pins face south. Halos are
10 µm on the sides without pins and 30 µm on the pin side, and two macros
side by side are 20 µm apart. Channels that carry signals are at least
40 µm wide. Heights below are measured from the south core edge.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Row
     - Place
     - Width against the core (2,214.72 µm)
   * - journal banks
     - side by side, flush with the north and east core edges, y from
       1,195.92 to 1,387.26
     - 2 x 784.48 + 20 + 10 (west halo) = 1,598.96 µm, leaving 615.76 µm
       in the north-west for the register block
   * - upper channel buffers
     - two side by side, flush with the east core edge, y from 619.77 to
       839.54
     - 2 x 685.49 + 20 + 10 = 1,400.98 µm, leaving 813.74 µm to the west
   * - lower channel buffers
     - as the upper row, y from 320.00 to 539.77
     - 1,400.98 µm, leaving 813.74 µm to the west
   * - descriptor table
     - flush with the west core edge, lower edge level with the lower
       channel row, y from 320.00 to 438.78
     - 596.48 + 10 (east halo) = 606.48 µm within the 813.74 µm west of the
       channel buffers

The descriptor table is kept out of the journal row. The three macros
together measure 596.48 + 2 x 784.48 = 2,165.44 µm, and 2,205.44 µm with the
two gaps between them even when the row touches both core edges. That
leaves 9 µm of the core width, and any cell area below about 0.61 mm² at
RTL freeze would make the row overflow.

The east side stacks up as follows.

============================================= ========== ===================================================
Band                                          Height     Contents
============================================= ========== ===================================================
south band, under the lower channel row       320 µm     DRAM read port registers, RRB, decoders, lane
                                                         registers of the lower row, NAND port registers
lower channel buffers                         219.77 µm
channel between the rows, open to the west    80 µm      lane and read registers of the upper row
upper channel buffers                         219.77 µm
free band                                     356.38 µm  scheduler and journal control (316.4 µm after halos)
journal banks                                 191.34 µm
============================================= ========== ===================================================

The south band has 290 µm of height below the 30 µm pin-side halo, that is
1,400.98 x 290 = 406,000 µm² under the channel buffers. The RRB, decoders
and port registers need about 160,000 µm² (estimate), so they fill it to
about 40%. The 80 µm channel keeps 40 µm for cells after the 10 µm halo of
the lower row and the 30 µm halo of the upper row. Because the macros
block Metal1 to Metal4 and Metal5 runs horizontally, wires to the upper row
go round the west end of the lower row, up to about 1.8 mm from the decode
register to the upper-east buffer.

The ingress FIFO and the write path fill the south-west under the ingress
and DRAM write pins, in 813.74 x 290 µm below the descriptor table. The
register block sits in the north-west behind the register pins. The read
scheduler, journal control and recovery fill the centre.

Pins
~~~~

The south edge carries 602 signal pins in the order given in
*Afyon-RBC interface*, section Pin order. Groups are placed at fixed
positions along the edge.

============================ ===== ================================ ===============
Group                        Pins  Position (x from the west core)  Average pitch
============================ ===== ================================ ===============
ingress, DRAM write, status  275   0 to 813 µm                      3.0 µm
DRAM read                    171   under the lower-west buffer,     4.0 µm
                                   823.74 to 1,509.23 µm
NAND channels 0 to 3         156   under the lower-east buffer,     4.4 µm
                                   1,529.23 to 2,214.72 µm
============================ ===== ================================ ===============

The west edge carries 106 pins: the register port in the north-west, and
clocks, resets and scan near the middle.

Power grid
~~~~~~~~~~

The block grid has Metal1 followpins, vertical TopMetal1 straps 2.2 µm
wide in VDD and VSS pairs at a pitch of 75.6 µm across the whole core, and
horizontal Metal5 straps at a pitch of 20 µm across every SRAM to reach its Metal4 ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins. ``VDDARRAY!`` is joined to ``VDD``. The TopMetal1 straps are
the block's supply pins, and the SoC grid lands on them from horizontal
TopMetal2 straps.

The static drop limit is 3% per rail at the typical corner (1.20 V), that
is 36 mV, from the SoC's supply to any cell. The drops of the SoC grid and of
the block grid add, so the limit is split between them.

================================= ============ =========
Share                             Percent      mV
================================= ============ =========
block grid, from TopMetal1 down   1.5%         18
SoC grid, down to TopMetal2       1.5%         18
================================= ============ =========

The block is checked with each rail fed only at the landing points,
assumed at the crossings of the TopMetal1 straps with SoC TopMetal2 straps
at a pitch of 200 µm. A denser SoC grid only lowers the drop.

Clock trees
-----------

The clock pins enter near the middle of the west edge. ``clk_core`` and
``clk_nand`` sit side by side with their muxes next to the pins, and their
trunks run together to the south-east, so that both trees reach the channel
registers within 100 ps of each other at every corner. Insertion delay is
at most 2.7 ns and skew at most 0.6 ns on each functional clock, counted
over all sinks including SRAM clock pins. SRAM clock pins are tapped on the
early side of that spread, which helps both the SRAM input hold and the
SRAM read path. Port registers are clocked within 0.15 ns of their clock's
mean arrival, because the port budgets are counted from that mean.

Scan
----

Every flop is on one of eight chains, which shift at 25 MHz. The flops are
listed tree by tree (core, NAND, link, register) and the list is cut into
eight chains of equal length within one flop. A chain then changes tree at
most at the three tree boundaries of the list, and a lock-up latch
(``sg13g2_dllrq_1``, transparent while the launching clock is low, reset
tied inactive) is inserted at each change. Synchronizer stages stay
consecutive in a chain, and no chain ends on a first stage. ``scan_en`` is
driven by its own buffer tree.

With about 5,600 flops (estimate, counted from the registers of each unit),
a chain is about 700 flops long, and one load takes 700 x 40 ns = 28 µs.

Timing budgets
--------------

Setup uncertainty is 3% of each period (0.261 ns on ``clk_core``,
0.522 ns on ``clk_nand``) and hold uncertainty is 50 ps. OCV is 5% at the
slow, typical and fast corners. Cell figures below are from the PDK's
Liberty at small loads (``sg13g2_sdfrbpq_1`` clock to Q 0.435 ns slow and
0.198 ns fast, setup about 0.34 ns slow).

SRAM read path
~~~~~~~~~~~~~~

The tightest read is a journal bank on ``clk_core``. With 6.48 ns clock to
DOUT at the slow corner and 5% derate, the slack before clock skew and wire
is 8.695 - 0.261 - 6.48 x 1.05 - 0.34 = 1.29 ns. The capture register is
therefore placed at the DOUT pins with no logic before it, and the decode
runs in the next cycle. The descriptor table leaves 2.51 ns the same way.
The channel buffers are read on ``clk_nand`` and leave 9.58 ns.

SRAM input hold
~~~~~~~~~~~~~~~

The data inputs need a hold time of up to 1.03 ns at the slow corner and
0.40 ns at the fast corner, and a setup time of about -0.9 ns. At the slow
corner a launch flop and one ``sg13g2_dlygate4sd3_1`` give
(0.435 + 0.709) x 0.95 = 1.09 ns against 1.03 + 0.05 = 1.08 ns, and at the
fast corner (0.198 + 0.323) x 0.95 = 0.49 ns against 0.45 ns. One delay cell
per pin is therefore just enough at both corners, and the hold-fix budget
counts two. The delay cells stand at the SRAM pins.

DRAM port
~~~~~~~~~

The 288 DRAM data bits (144 in, 144 out) are registered within 50 µm of
their pins.

============ ================================== ==========================================
Direction    Budget inside the block            Use
============ ================================== ==========================================
input        8.695 - 3.9 - 0.261 = 4.53 ns      pin to register, and setup
output       8.695 - 3.5 - 0.261 = 4.93 ns      clock to Q, hold-fix delay cells, wire
input hold   0.5 ns minimum delay at the pins   met without delay cells at port registers
output hold  0.4 ns neighbour hold              two delay cells per output (below)
============ ================================== ==========================================

The difficult paths are not at the pins but behind them, where the read
data run from the south band to channel buffers set back from the edge. The
register after the RRB read and the lane registers at each macro split that
distance, so a core cycle holds the decode and up to 1.8 mm of wire.

Flash fault to write valid low
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ==============================================================
``clk_nand``    Step
=============== ==============================================================
n               ``nandk_fault`` high at the pin, captured in the input register
n + 1           kill (one gate level, OR of the four faults) clears every
                ``nandk_wr_valid`` output register and its skid entries
n + 2           first edge at which the neighbour samples valid low
n + 4           limit
=============== ==============================================================

The path from input register to output registers spans the four channels
along the NAND pin group, up to about 0.7 mm, in 17.39 - 0.522 = 16.87 ns. The two spare cycles must
not be spent on pipelining.

Core to NAND handshake
~~~~~~~~~~~~~~~~~~~~~~

Every path between ``clk_core`` and ``clk_nand`` is given one core period.
Its setup uncertainty is that of the capturing clock plus the 100 ps
allowed between the two clock pins, and its hold uncertainty is 50 + 100 =
150 ps, in both directions. A path from core to NAND then has 8.695 - 0.622
- 0.435 - 0.34 = 7.30 ns for logic and wire. The pointer compare uses one
level of logic, and the two trees are balanced as stated above.

Hold-fix budget
~~~~~~~~~~~~~~~

Hold-fix cells must stay under 8% of the standard-cell area, that is
0.08 x 620,000 = 49,600 µm² at the estimated area. Delay cell areas are from
the PDK's Liberty (``sg13g2_dlygate4sd3_1`` 16.33 µm², ``sg13g2_dlygate4sd1_1``
14.52 µm²). Counts are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - User
     - Pins
     - Cells each
     - Area (µm²)
   * - SRAM data, address and enable inputs
     - 427
     - 2 x dlygate4sd3
     - 13,945
   * - DRAM outputs, 0.4 ns neighbour hold
     - 195
     - dlygate4sd3 + dlygate4sd1
     - 6,015
   * - NAND outputs, 0.6 ns neighbour hold
     - 140
     - 2 x dlygate4sd3
     - 4,572
   * - inputs with 0 ns minimum delay (NAND, ingress, register)
     - 130
     - dlygate4sd1
     - 1,887
   * - ``clk_core`` and ``clk_nand`` crossings
     - 150
     - dlygate4sd1
     - 2,177
   * - shift paths within a tree (10% of flops)
     - 560
     - dlygate4sd1
     - 8,129
   * - total
     -
     -
     - 36,725 (5.9%)

This leaves 12,875 µm² (2.1% of the cell area) of margin.

Verification
------------

The testbench is written from *Afyon-RBC interface* and checks every port
against a reference model. It has twelve runs.

=================== ==================================================================================
Run                 Checks
=================== ==================================================================================
``workload``        sustained traffic at the specified clocks, segments of the minimum length;
                    ingress figure and power activity
``read_capacity``   reads held until about 4,096 beats are in DRAM, then 1000 beats at latency 16
                    with NAND always ready, timed at the DRAM read port and at the NAND ports
``write_capacity``  ``clk_in`` faster than ``clk_core``, 1000 beats timed at the DRAM write port
``ecc``             single, double and adjacent-bit errors in DRAM beats and journal words
``flash_fault``     a fault on each channel, replay from the last checkpoint
``dram_fault``      controller fault and double error, retransmission from ``CKPT_SEQ`` + 1
``reset_core``      core reset alone in mid-traffic with reads in flight, access in the first cycle after
``reset_in``        link reset alone in mid-segment, access in the first cycle after
``reset_reg``       register reset alone with a toggle count odd, access in the first cycle after
``regs``            every register, reset values, write and clear rules
``backpressure``    random ready on DRAM and NAND, full descriptor table, forced checkpoints
``latency``         DRAM latency from 1 to 16, writes posted late by the DRAM model
=================== ==================================================================================

=================================== ================== =======
Figure                              Run                Limit
=================================== ================== =======
core cycles per 1000 beats read     ``read_capacity``  2000
core cycles per 1000 beats to NAND  ``read_capacity``  2000
core cycles per 1000 beats written  ``write_capacity`` 2000
``clk_in`` cycles per 1000 words    ``workload``       1000
=================================== ================== =======

The recovery and journal rules are checked in two Murphi models before
their RTL is written. The first is the message protocol (segments, DRAM
writes and reads, NAND writes and page-done reports, commits, checkpoints,
faults, retransmission and reinitialization) at two channels, a four-slot
ring and three segments. The second is the commit pipeline, cycle by cycle,
with its tables and only the stalls and bypasses stated on this page. Both
check ownership, data, order and deadlock.

Measured figures
----------------

The figures below replace the estimates on this page when the named run has
been made. None has been measured yet.

=================================== ======================= ============================ ==========
Figure                              Planned                 Run                          Measured
=================================== ======================= ============================ ==========
cell count                          32,000 (estimate)       first synthesis run          pending
standard-cell area after scan       0.62 mm² (estimate)     first synthesis run          pending
``RRB_DEPTH``                       11 or 12                first synthesis run          pending
flop count, chain length            5,600, 700 (estimate)   first synthesis run          pending
core outline                        2,214.72 x 1,387.26 µm  RTL freeze synthesis run     pending
placed WNS and TNS per clock        0 or better             first placement run          pending
congestion in the south band        no overflow             first placement run          pending
insertion delay and skew per clock  2.7 ns, 0.6 ns          first routed run             pending
hold-fix area                       36,725 µm² (estimate)   first routed run             pending
static drop per rail, typical       18 mV                   first routed run             pending
=================================== ======================= ============================ ==========
