Afyon-RBC plan
==============

Afyon-RBC (``afyon_rbc``) is the recorder buffer controller of the payload
SoC. It takes sequenced segments from the payload link layer, protects them
with SEC-DED and buffers them in external DRAM, then reads them back,
corrects them and streams them to four NAND flash channels. A checkpoint
journal records which extents are safely in flash, so that a flash or DRAM
fault is recovered by rewinding to the last checkpoint. The block is built
flat as one level on IHP SG13G2 at 115 MHz, with seven SRAM macros and 32,654
synthesized cells.

This page is the specification of the block below its ports. What is seen at
the ports and registers, including the segment format, the DRAM stream, the
journal and descriptor fields, recovery and the effect of each reset, is
defined in *Afyon-RBC interface* and is not repeated here.

Each measured figure names the run that gave it. Layout runs are numbered as
in *Runs*, and sign-off run 1 is the first whole run of the sign-off command
(*Sign-off runs*, section Run 1). The project's own checks were run on the
database of sign-off run 1. Figures that nothing has measured are marked as
estimates.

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
       write registers behind a one-beat holding register
   * - Descriptor table
     - ``rbc_desc_table``
     - core
     - 256x48 SRAM, append, retire reads, ``OLDEST_SEQ``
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
       registers, five-entry output queue, fault kill, page-done count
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

Every port output is driven from a register. Every port input is captured
in a register before any logic, with two exceptions. ``nandk_wr_ready`` and
``in_retx_ready`` pass one level of logic into the output queue and valid
register that they steer, because a NAND lane must carry a word in every
``clk_nand`` cycle and ``in_retx_valid`` must stay high until the request is
taken. With a registered ready the source would learn of a transfer one
cycle late and could offer a word only every other cycle. The DRAM write and
read request ports keep the registered ready and offer a beat or a request
every other core cycle, which is exactly the rate of one beat every two
cycles. ``in_ready`` is registered and backed by a two-word skid in front of
the FIFO.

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
``clk_nand`` from the channel buffer read to the pins. The table gives the
loop as built, in rising ``clk_core`` edges, for a DRAM latency L counted at
the pins.

============= ===================================================================
Edge          Step
============= ===================================================================
core 0        request loaded into the DRAM request registers
              (``dram_rd_req_valid`` high), slot reserved
core 1        request accepted at the pins (``dram_rd_req_ready`` high), ready
              captured in its port register
core 1 + L    beat at the pins, captured in the DRAM input registers
core 2 + L    beat written into its RRB slot (gated slot clock)
core 3 + L    beat moved into the head register, slot freed
core 4 + L    decoded lanes loaded into the write registers of each channel
              buffer, and the freed slot reserved again by the next request
============= ===================================================================

A double error found in the decode stage stops the beat before the channel
buffer write registers and starts DRAM-fault recovery.

The read side of each channel has a loop of its own of five ``clk_nand``
edges: read issued on port B, macro read, capture register, output queue,
word taken at the port. The output queue has five entries, so a channel sends
a word in every ``clk_nand`` cycle while its flash controller is ready.

The write pointer reaches the NAND side one core cycle after the write, so
port B never reads a word in the cycle in which port A writes it. The macro
has no collision logic, and this rule is the only protection.

Read-return buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~

A slot is reserved when a request is registered (core edge 0 above) and is
freed when its beat moves to the head register (edge 3 + L). The next
request can reserve it at edge 4 + L, so a slot is busy for L + 4 core
cycles.

With D slots, at most D requests are in the loop at a time. One beat every
two cycles needs D requests per L + 4 cycles to be at least one per two
cycles, so 2D >= L + 4. At the largest latency, L = 16, this is 2D >= 20 and
D >= 10. At D = 10 the read figure is exactly 2000 core cycles per 1000
beats, and one further cycle anywhere in the loop (for example one cycle of
``dram_rd_req_ready`` low) puts it over the limit. The least depth is
therefore 11, which keeps one slot of margin and sustains the rate up to a
loop of 22 cycles.

``RRB_DEPTH`` is 12. The loop allows 11 or 12, and the depth whose
synthesized cell count lay nearer the planned 32,000 was taken. The
synthesis of the RTL at bring-up gave 30,929 instances at 12 and 30,491 at
11, that is 438 instances for each slot of 144 flops, a clock gate and one
input to each of 144 read multiplexers. At depth 12 the ``read_capacity``
bench run reads 1000 beats at latency 16 in 2000 core cycles, both at the
DRAM read port and at the NAND ports (sign-off run 1).

Commit and journal
~~~~~~~~~~~~~~~~~~

``nandk_done`` is registered on ``clk_nand``, counted per channel and passed
to the core with the one-cycle handshake. When the four counts show the
oldest open extent done, the journal writes the record into both banks in
one cycle, each word encoded as (64,57). The descriptor table then reads the
descriptors back from its SRAM, oldest first and one a cycle behind any
append, and retires each whose last word lies in the extent by moving the
oldest pointer and ``OLDEST_SEQ``.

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
append (a write) and one read when its extent commits, and each extent a
few reads more at its end, so the port is busy about 2 cycles in 4. When an
append and a retire read fall in the same cycle, the read waits a cycle. A
minimum of 2 words would need every cycle and leave no slack.

The table holds 256 uncommitted segments. At the link rate and the minimum
segment length that is 256 x 4 x 10 ns = 10.24 µs of traffic, and at the
maximum length (254 words) it is 650 µs. Ingress is held off (``in_ready``
low) whenever a segment would be the 257th, so the sustained ingress figure
holds only while pages are reported done within that window. This is a
condition on the flash controllers, stated in *Afyon-RBC integration notes*,
section Flash controllers. Reads are also held back while 16 extents are sent
and not committed, or while eight page ends wait in a channel buffer, so
small extents with slow page-done reports lower the read rate as well.

Floorplan
---------

Outline
~~~~~~~

The outline is fixed. It comes from a starting utilization of 52%, counted
as standard cells and macros over the core area, at an aspect ratio of 1.6:1
with the long edge south. The cell area is that of the flow's synthesis of
the RTL at freeze, with every flop counted at the size of its scan twin.

================================= ===============================================
Quantity                          Arithmetic
================================= ===============================================
macro area                        973,655 µm² (from the LEF sizes above)
standard-cell area, synthesis     767,010 µm²
core area                         (973,655 + 767,010) / 0.52 = 3,347,433 µm²
core width                        sqrt(1.6 x 3,347,433) = 2,314.3 µm
core height                       2,314.3 / 1.6 = 1,446.4 µm
rounded up to whole sites, rows   4,822 sites x 0.48 = 2,314.56 µm wide,
                                  383 rows x 3.78 = 1,447.74 µm high
utilization after rounding        1,740,665 / 3,350,881 = 51.9%
================================= ===============================================

The die adds a margin of about 20 µm on every side for pin access (42 sites
and 5 rows), so it measures 2,354.88 x 1,485.54 µm. Hold repair, clock
trees and buffering then raise the cell area to 894,722 µm² (sign-off run 1).

Macro placement
~~~~~~~~~~~~~~~

Every macro is placed in orientation R0, so its pins face south. Halos are
10 µm on the sides without pins and 30 µm on the pin side, and are kept
free of cells. The table gives the placement as built. Heights are measured
from the south core edge and widths against the core (2,314.56 µm).

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Row
     - Place
     - Width
   * - journal banks
     - side by side, 20 µm apart, flush with the north and east core edges,
       y from 1,256.40 to 1,447.74
     - 2 x 784.48 + 20 + 10 (west halo) = 1,598.96 µm, leaving 715.60 µm
       in the north-west for the register block
   * - upper channel buffers
     - ``u_nand2`` west and ``u_nand3`` east, 80 µm apart, flush with the
       east core edge, y from 619.77 to 839.54
     - 2 x 685.49 + 80 + 10 = 1,460.98 µm, leaving 853.58 µm to the west
   * - lower channel buffers
     - ``u_nand0`` west and ``u_nand1`` east, as the upper row, y from
       320.00 to 539.77
     - 1,460.98 µm, leaving 853.58 µm to the west
   * - descriptor table
     - in the west above the upper channel row, its west halo 40 µm in from
       the west core edge, y from 881.10 to 999.88
     - 596.48 + 2 x 10 = 616.48 µm

The plan first drew the descriptor table in the west, level with the lower
channel row, and the two buffer columns 20 µm apart. Both were changed after
the first global routes (*Floorplan runs*).

============================================ ========= ======== ===========
Placement                                    Overflow  Run      Netlist
============================================ ========= ======== ===========
table beside the lower channel row           1,158     1        stand-in
table above the upper channel row            0         1        stand-in
buffer columns 40 µm apart                   16        2        RTL
buffer columns 80 µm apart                   0         3        RTL
============================================ ========= ======== ===========

Beside the lower row, every vertical wire between the south band and the
north half had to pass between the table and the lower-west buffer or in the
core margin west of the table. All 1,158 overflowing tracks lay there (789 on
Metal2, 368 on Metal4). The gap between the columns carries the lane and read
data of the upper row, so it was widened to 80 µm, as wide as the channel
between the rows. One route cell at the south-east corner of the table still
overflowed by one or two tracks from run to run until the table's pin edge
was put on the 7.2 µm route cell grid. The global router keeps its full
Metal4 capacity, because the TopMetal1 via stacks already take about two
thirds of the Metal4 tracks in places. Sign-off run 1 reports no router
violation.

The table is kept out of the journal row. The three macros together measure
596.48 + 2 x 784.48 = 2,165.44 µm, and 2,205.44 µm with the two gaps, which
would leave 109 µm of the core width for the register block and the west
pins.

The east side stacks up as follows.

============================================= ========== ===================================================
Band                                          Height     Contents
============================================= ========== ===================================================
south band, under the lower channel row       320 µm     DRAM read port registers, RRB, decoders, lane
                                                         registers of the lower row, NAND port registers
lower channel buffers                         219.77 µm
channel between the rows, open to the west    80 µm      lane and read registers of the upper row
upper channel buffers                         219.77 µm
free band                                     416.86 µm  scheduler and journal control, descriptor table in
                                                         the west (376.86 µm after halos)
journal banks                                 191.34 µm
============================================= ========== ===================================================

The south band has 290 µm of height below the 30 µm pin-side halo, that is
1,460.98 x 290 = 424,000 µm² under the channel buffers. The RRB, decoders
and port registers need about 160,000 µm² (estimate), so they fill it to
about 40%. The 80 µm channel keeps 40 µm for cells after the 10 µm halo of
the lower row and the 30 µm halo of the upper row. Because the macros block
Metal1 to Metal4 and Metal5 runs horizontally, wires to the upper row pass
through the gap between the columns or round the west end of the lower row.

The ingress FIFO and the write path fill the south-west under the ingress
and DRAM write pins, in the 853.58 µm west of the channel buffers. The
register block sits in the north-west behind the register pins. The read
scheduler, journal control and recovery fill the centre.

Pins
~~~~

The south edge carries 602 signal pins on Metal2 in the order given in
*Afyon-RBC interface*, section Pin order. Groups are placed at fixed
positions along the edge. Positions are pin centres from the west die edge.

============================ ===== ================================== ===============
Group                        Pins  Position (µm)                      Average pitch
============================ ===== ================================== ===============
ingress, DRAM write          272   21.60 to 872.16                    3.1 µm
DRAM read                    171   under ``u_nand0``, 890.88 to       4.0 µm
                                   1,562.40
DRAM fault and init          3     between the columns, 1,582.56 to
                                   1,635.84
NAND channels 0 to 3         156   under ``u_nand1``, 1,657.92 to     4.3 µm
                                   2,325.12
============================ ===== ================================== ===============

The west edge carries 106 pins on Metal3: the register port in the
north-west, ``clk_core`` and ``clk_nand`` side by side near the middle, and
scan and resets below them.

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

The block is checked with each rail fed only at the landing points. These
are assumed at the crossings of the TopMetal1 straps with horizontal SoC
TopMetal2 straps at a pitch of 200 µm, the first row 100 µm above the south
end of the block's straps. A denser SoC grid only lowers the drop. At the
power of the workload run, sign-off run 1 gives a static drop of 1.05 mV
(0.087% of 1.20 V) against the block's share of 18 mV.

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

The buffers that balance ``clk_nand`` against ``clk_core`` stand between the
clock pin's root buffer and the functional input of the clock mux, where
``scan_clk`` does not pass. Behind the mux they delayed the ``clk_nand``
tree by 0.22 ns in shift mode (*Hold runs*).

The project's clock check on the database of sign-off run 1 gives the
following figures. The difference between ``clk_core`` and ``clk_nand`` at
the channel registers is 40 ps slow, 23 ps typical and 14 ps fast, and
sign-off run 1 measures 0.069 ns of clock skew at the port registers.

============= ======================== ========================
Clock         Insertion delay (ns)     Skew (ns)
              slow / typical / fast    slow / typical / fast
============= ======================== ========================
``clk_core``  1.872 / 1.217 / 0.844    0.194 / 0.116 / 0.087
``clk_nand``  1.758 / 1.154 / 0.810    0.110 / 0.076 / 0.051
``clk_in``    1.131 / 0.735 / 0.506    0.032 / 0.023 / 0.018
``clk_reg``   1.024 / 0.677 / 0.482    0.050 / 0.052 / 0.051
============= ======================== ========================

Scan
----

Every flop is on one of eight chains, which shift at 25 MHz. The flops are
listed tree by tree (core, NAND, link, register) and the list is cut into
eight chains of equal length within one flop. A chain then changes tree at
most at the three tree boundaries of the list, and a lock-up latch
(``sg13g2_dllrq_1``, transparent while the launching clock is low, reset
tied inactive) is inserted at each change. Synchronizer stages stay
consecutive in a chain, and no chain ends on a first stage. Each chain ends
on a flop of its last tree that has a functional reset, so that
``scan_out`` is known after reset in functional mode. ``scan_en`` is driven
by its own buffer tree.

The block has 8,577 flops (synthesis of sign-off run 1), so one load takes
1,073 x 40 ns = 42.9 µs.

=================================== =========================================
Figure                              Measured
=================================== =========================================
chain lengths                       1,073 (chain 0) and 1,072 (chains 1 to 7)
lock-up latches                     3, on chains 0, 1 and 6
shift through each chain            exactly its length
=================================== =========================================

The chains are those that the flow stitched, and the shift figure is from the
project's scan check on the final netlist of sign-off run 1.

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
The channel buffers are read on ``clk_nand`` and leave 9.58 ns. On the final
database of run 4 the worst setup path of the block is this read, from
journal bank 1 to its capture register, with 1.274 ns of slack at the slow
corner.

SRAM input hold
~~~~~~~~~~~~~~~

The data inputs need a hold time of up to 1.03 ns at the slow corner and
0.40 ns at the fast corner, and a setup time of about -0.9 ns. At the slow
corner a launch flop and one ``sg13g2_dlygate4sd3_1`` give
(0.435 + 0.709) x 0.95 = 1.09 ns against 1.03 + 0.05 = 1.08 ns, and at the
fast corner (0.198 + 0.323) x 0.95 = 0.49 ns against 0.45 ns. One delay cell
per pin is therefore just enough at both corners, and the hold-fix budget
counts two. The delay cells stand at the SRAM pins.

Port registers
~~~~~~~~~~~~~~

The first register of every ingress, DRAM and NAND input bit and the last
register of every such output bit stand within 50 µm of the pin, counted
as the Manhattan distance from the pin centre to the register centre. The
flow finds them by query, through buffers and inverters only, and places
them in the seven lowest rows above their pins before global placement,
each in the row that brings it nearest its pin. They are then held in
place, so the long wires fall on the register-to-RRB and lane-register
paths, which the pipeline splits. The wire-ready inputs ``in_retx_ready``
and ``nandk_wr_ready`` feed their handshake logic directly
(*Afyon-RBC interface*, section Ports) and have no port register.

The distances below were measured on the final database of the flow at
commit 1777035 (before) and at commit 84b0e95 (after), with the same
flow otherwise. The floorplan check fails above 50 µm.

============== ========== ================== ==================
Port group     Registers  Before, mean/worst After, mean/worst
============== ========== ================== ==================
``in_``        101        233 / 675 µm       36 / 39 µm
``dram_wr_``   170        248 / 1,013 µm     35 / 39 µm
``dram_rd_``   171        219 / 815 µm       32 / 36 µm
DRAM fault     3          1,142 / 1,339 µm   22 / 24 µm
``nand0_``     38         142 / 665 µm       29 / 32 µm
``nand1_``     38         89 / 838 µm        29 / 32 µm
``nand2_``     38         404 / 582 µm       28 / 32 µm
``nand3_``     38         154 / 1,164 µm     28 / 36 µm
============== ========== ================== ==================

On the same two databases, with the flow's extraction at each corner,
the slack of the port paths and of the paths that start at the port
registers is as follows (``scripts/port_paths.tcl``, functional mode,
setup at the slow corner and hold at the fast corner, in ns).

===================================== ================ ================
Path                                  Before           After
===================================== ================ ================
``dram_rd_data`` pin to register      3.063 / 0.589    3.126 / 0.594
``dram_rd_data`` register onward      6.409 / 0.104    6.325 / 0.101
``in_data`` pin to register           3.381 / 0.238    3.414 / 0.136
``in_data`` register onward           6.624 / 0.181    6.324 / 0.173
NAND inputs, pin to register          4.857 / 0.136    4.917 / 0.176
NAND input registers onward           6.167 / 0.129    5.999 / 0.157
``dram_wr_data`` register to pin      2.437 / 0.187    2.445 / 0.203
===================================== ================ ================

In the slow Liberty model of the functional mode, the setup time at
``dram_rd_data`` falls from -0.411 ns (worst bit) and -0.591 ns (mean) to
-0.554 ns and -0.717 ns, taken at the smallest slews of the table. The
hold time grows from 1.176 ns to 1.341 ns (worst bit), because the data
now reach the register sooner while the clock tree is unchanged. Both are
counted from the block's clock pin. The input budgets below hold either way.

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
                ``nandk_wr_valid`` output register and its output queue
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

A lane of a beat reaches its NAND port at most nine ``clk_nand`` edges after
the beat's ``clk_core`` edge, the beat's edge counted when ``clk_nand``
rises with it (*Afyon-RBC interface*, section Ports). The bench measures
nine at both phases of the two clocks. A handshake with a second core cycle
gives ten at the phase where the two clocks rise together, which the
``read_capacity`` run fails.

Hold-fix budget
~~~~~~~~~~~~~~~

Hold-fix cells must stay under 8% of the standard-cell area. The SRAM data,
address and enable inputs take one or two delay cells each as derived above,
the DRAM and NAND outputs two each for the neighbour's hold, and the
remaining users are inputs with 0 ns minimum delay, the ``clk_core`` to
``clk_nand`` crossings and shift paths within a tree. The project's hold
check on the database of sign-off run 1 gives 3.1% of the cell area, with
a worst hold slack of 0.040 ns at the typical corner in both modes.

The kit's delay cells must stay usable in layout. With them barred, hold
repair used 7,072 buffers and 6.3% of the cell area, and with them allowed
the same repair took 2.5% (run 3, *Hold runs*).

ECO and its hold floor
~~~~~~~~~~~~~~~~~~~~~~

The ECO stage reads the final database and writes a database of its own.
It extracts the routes once for each corner with the PDK's pattern rules,
all capacitances raised 11% at the slow corner and lowered 11% at the
fast corner, and nominal at the typical corner. It counts as missed any
setup slack under 0, any hold slack under 30 ps, and any slew or
capacitance limit. It then repairs hold to 40 ps, routes the touched nets
again and extracts once more. When nothing is missed the database is
written unchanged.

The floor covers the difference between this extraction and the sign-off
command's on the same layout. On the final database at commit 84b0e95 and
the parasitics of sign-off run 6 (``make correlation``), the flow's
extraction gave at most the following hold slack above sign-off's, over the
endpoints within 0.3 ns of failing.

=========== =========== ============ ====================================================
Corner      Endpoints   Largest (ps) Pin
=========== =========== ============ ====================================================
slow        50          11.0         ``u_journal.u_bank0.u_macro/A_DIN[36]``
typical     3,031       15.5         ``u_journal.u_bank1.u_macro/A_DIN[63]``
fast        15,273      12.9         ``u_nand0.write_pointer_delayed[6]$_DFF_PN0_/SCD``
=========== =========== ============ ====================================================

The mean difference is under 2 ps at every corner, and the worst hold slack
of the block was 82 ps on the flow's extraction and 79 ps on sign-off's at
the fast corner. Over all endpoints the largest difference is 35 ps, on a
reset net with 2.3 ns of slack. The 30 ps floor covers the 15.5 ps with
room for the reroute that follows a repair, and the 10 ps between floor and
repair margin keeps a second round on the repaired database from finding
anything to do. ``make eco-repeat`` runs the stage again on its input and
once on its own output, and all three DEFs must be equal.

The ECO also reads the mean clock arrival of ``clk_core`` and ``clk_nand``
at the channel registers on its extraction, and counts a difference of more
than 50 ps as missed. The clock tree stage balances the two within 50 ps on
estimated wires, and on the layout with the journal error counts the routes
moved them 93 ps apart (113 ps at channel 1 in the project's clock check,
over the 100 ps limit). The ECO then puts a ``sg13g2_buf_2`` ahead of the
functional input of the earlier tree's mux, as the clock tree stage does,
before it repairs hold.

Verification
------------

The testbench is written from *Afyon-RBC interface* and checks every port
against a reference model. It has twelve runs.

=================== ==================================================================================
Run                 Checks
=================== ==================================================================================
``workload``        2,200 segments of the minimum length at the specified clocks; ingress figure and
                    power activity
``read_capacity``   reads held by ``CTRL.READ_HOLD`` until about 4,200 beats are in DRAM, then 1000
                    beats at latency 16 timed at the DRAM read port and at the NAND ports
``write_capacity``  ``clk_in`` at 6 ns, faster than ``clk_core``, 1000 beats timed at the DRAM write port
``ecc``             single, adjacent-bit, check-bit and double errors in DRAM beats, retransmission
                    after the double error
``flash_fault``     a fault on each channel, a second fault during the replay, flash and DRAM faults
                    together, register reads of the journal during the replay, ``nand0_fault`` from
                    4 core cycles before to 10 after the last page report of an extent
``dram_fault``      eight reads in flight at latency 16, a second fault during recovery, the link
                    resending before it takes the retransmission request, ``dram_fault`` from 4 core
                    cycles before to 10 after the last page report of an extent
``reset_core``      core resets of 0.7 to 180 ns with reads in flight and page reports still arriving,
                    access in the first cycle after
``reset_in``        link reset in mid-segment with words in the FIFO, three variants
``reset_reg``       register reset with an access in flight and a toggle count odd, access in the
                    first cycle after
``regs``            every register, reset values, write and clear rules, each sequence error, fillers,
                    the forced checkpoint at 511 records and two page reports in consecutive cycles,
                    unlisted addresses one address bit away from each register
``backpressure``    random ready on DRAM, NAND and the link at DRAM latencies 1 to 16
``ring``            ``RING_LOG2`` 10, sequence numbers across the 2^32 wrap, descriptor table full with
                    reads held, ring full with page reports held back, extents of several segments
                    across the end of the ring
=================== ==================================================================================

Every run also checks that the register port's outputs change only at rising
``clk_reg`` edges, that an extent ends at an aligned end after which no segment
was written for ``EXTENT_IDLE`` cycles (with a margin of four cycles), and, at
each register comparison with a ring of 2^24 beats, that ``RING_LOG2`` takes a
write when the ring is empty and ignores it otherwise.

The bench DRAM model applies each write when it is accepted, so no run
exercises writes that a controller posts. The reference model fails any read
of a beat beyond the accepted writes. The bench does not reach inside the
block, so errors reach the journal words only through ``ECC_INJECT``, which
corrupts a record that a commit writes. A staged record, and so a double
error in a commit read or in a fetch of normal reading, cannot be corrupted
from the ports.

In sign-off run 1 every run passed on the RTL, and on the synthesized and the
final netlists from four initial states each. Line coverage was 99.8% and
branch coverage 99.3%. The mutant figures (80% of all mutants caught against
85%, 60% of control mutants against 70%) are below their limits, and the
survivors were taken to the testbench.

The series added for finding P2 makes ``dram_fault`` fail on the RTL. A
``dram_fault`` seen in the cycle of a commit decision lets that commit write
its journal record after the rewind, against the rule of *Afyon-RBC
interface*, section Commit, journal and checkpoints, and the extent that the
link then resends is never read. The mutant check needs every run to pass, so
it cannot run until the RTL is mended. With only that series left out, the
bench catches 28 of 30 mutants (93%) and 14 of 20 control mutants (70%). The
two journal SEC-DED survivors act only on errors in journal words, and the six
control survivors change no output under stimulus that keeps to the interface:
a value that is always paired with a cleared valid, a fault stop that the held
``nandk_fault`` already gives, three registers that the clock edges during
reset set before any output reads them, and a flush that falls while nothing
can reach a port.

=================================== ================== ======= ========
Figure                              Run                Limit   Measured
=================================== ================== ======= ========
core cycles per 1000 beats read     ``read_capacity``  2000    2000
core cycles per 1000 beats to NAND  ``read_capacity``  2000    2000
core cycles per 1000 beats written  ``write_capacity`` 2000    2000
``clk_in`` cycles per 1000 words    ``workload``       1000    1000
=================================== ================== ======= ========

The recovery and journal rules were checked in two Murphi models while the
RTL was written, and the journal, recovery and ingress units were revised to
the rules that the models added. The first is the message protocol (segments, DRAM
writes and reads, NAND writes and page-done reports, commits, checkpoints,
faults, retransmission and reinitialization) at two channels, a four-slot
ring and three segments. The second is the commit pipeline, cycle by cycle,
with its tables and only the stalls and bypasses stated on this page. Both
check ownership, data, order and deadlock, and both run without error
(*Protocol models*). Their findings M1 to M9 and P1 to P4 are listed in
*Afyon-RBC design review*.

Results
-------

The table gives the figures of sign-off run 9, the release run, against the
plan. Timing uses the parasitics that the sign-off command extracts, with
5% OCV. The PDK's fast-corner SRAM models are characterized at -55 °C, so
fast-corner figures at SRAM pins are estimates.

=================================== ======================== ==========================================
Figure                              Planned                  Measured
=================================== ======================== ==========================================
synthesized cells                   about 32,000             33,386 (31,071 logic cells, sign-off
                                                             size check)
flops                                                        8,647
standard-cell area after layout                              940,175 µm²
utilization                         52% at the outline       52.0% at the outline, 54.3% placed,
                                                             57.1% final
worst setup slack, functional       0 ns or more             1.179 ns slow, 2.680 ns typical,
                                                             3.042 ns fast
worst hold slack, both modes        0 ns or more             0.235 ns slow, 0.143 ns typical,
                                                             0.082 ns fast
router violations                   0                        0
hold-fix cells                      under 8% of cell area    4.0%
port registers from their pins      50 µm                    39 µm worst
static drop, typical                18 mV                    1.42 mV (0.119%)
power, ``workload`` activity                                 63.1 mW
DRC                                 clean                    clean
LVS                                 clean                    clean
=================================== ======================== ==========================================

Of the 63.1 mW, 18.8 mW is in the clock network, 31.9 mW in sequential cells,
4.4 mW in combinational cells and 8.0 mW in the SRAMs. Leakage is 0.015 mW.
Placement figures before sign-off are in *Runs* and *Closure runs*.

RTL freeze
----------

The RTL is frozen as of commit ``841f7b7``, the RTL of sign-off run 1, at
which every bench run passed and coverage stood at 99.8% of lines and 99.3%
of branches. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded with it. Two such changes were made. In
commit ``65937e8`` the testbench run ``test=dram_fault`` failed when a device
interrupt met a commit decision (finding P2 of *Protocol models*), and the
recovery unit now waits for a decided commit before it rewinds. In commit
``4752f9d``, for review finding C5 (*Afyon-RBC design review*), the journal
decoders' error outputs are counted in ``JOURNAL_ECC`` and raise
``IRQ_STATUS.JOURNAL``, and ``ECC_INJECT`` corrupts the next appended record
so that the testbench reaches the journal code from the register port.

Release 1.1: journal double errors in recovery
----------------------------------------------

In release 1.0 a journal word with a double error is counted, raises
``IRQ_STATUS.JOURNAL`` and is then used as read. In a flash-fault replay the
record's bounds then address DRAM, and its sequence numbers and bounds reach
flash and the checkpoint registers. Release 1.1 keeps the register map and
turns a double error met by a fetch or a commit read into a DRAM-fault
recovery. The fetch is not completed, and the commit read writes no record,
retires nothing and moves no checkpoint. The rules are in *Afyon-RBC
interface*, sections *Journal record* and *Journal double errors*. A register
read behaves as in 1.0.

Both protocol models carry the change as finding M10 and P5 of *Protocol
models*. With it switched off, each gives a counterexample, and with it in
force both pass.

=================== ============ ========== ============================================
Model run           States       Time       Result
=================== ============ ========== ============================================
``rbc_protocol``    4,196,100    128 s      no error, checkpoint reachable from every
                                            state
``rbc_commit_pipe`` 124,594      61 s       no error
1.0 behaviour,      17,910       under 1 s  page word addressed by a journal record
message model                               with a double error, 17 steps
1.0 behaviour,      4,254        under 1 s  record does not hold its extent, 7 cycles
pipeline model
=================== ============ ========== ============================================

The findings below came from reading the RTL change against the
specification. J1 and J2 are fixed in the patch (rows R4 and R5 of
*Afyon-RBC design review*), and J3 and J4 stay open (rows R2 and R6). The
change is simulated by the flash_fault run (*Bench runs*, section Release
1.1 bench).

J1. ``COMMITS`` counts a commit that writes nothing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``COMMITS`` is specified as extents committed since reset. The register unit
counts the commit decision, which comes before the commit read, and the
change leaves that count alone. When a commit read meets a double error,
``COMMITS`` rises by one although no record is written and no descriptor is
retired, and the DRAM-fault recovery then discards the extent. Either the
count moves to the record write, or the register's description changes to
commit decisions.

J2. ``COUNTS`` shows a record that was not written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The journal still advances its append index and its replay count in the cycle
of a commit read with a double error. ``COUNTS`` bits 25:16 then read one
record more than the journal holds for two core cycles, until the rewind
moves the index back. Counterexample: a commit read meets a double error in
core cycle t, and a register read of ``COUNTS`` samples it in cycle t + 1.
Nothing else reads the index in that window, because no commit can be decided
and stage writes and fetches use their own indices. The count should stay
where it was, as the record index does.

J3. A journal fault that stays at one address never ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the rewind, the first extent after the checkpoint is staged at the
same journal index as before. If two bits of that word are stuck, its fetch
meets the double error again and a new DRAM-fault recovery follows, every
time. No checkpoint is reached, and the link is asked for the same segments
without end. Counterexample: two bits of bank 0 at the index after the
checkpoint index stuck at the inverse of the record written there. Release
1.0 would have sent wrong data instead. The models assume that faults stop,
so they do not cover this case. The specification gives no limit on repeated
recoveries, and none is proposed here.

J4. A fetch decoded during a recovery starts a second one
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rewind stops a commit read or record write in the journal, but a fetch that
the journal has already started is decoded, and its double error is taken as
a DRAM fault. After a DRAM-fault recovery this starts a second one, with a
second set of handshakes and a second retransmission request, for a record
that the first one has already discarded. Counterexample: ``dram_fault``
rises while the journal reads record i for a fetch, and record i holds a
double error. The message model holds this case (a fetch left in the
journal at an interrupt) and checks that a checkpoint is still reached
afterwards. The extra recovery costs time but
loses no data. Masking the error of a fetch that completes after a rewind
would avoid it.

Release 1.1 implementation
--------------------------

Release 1.1 is made as a functional ECO on the release 1.0 database (the
ECO stage's output), which ``make signoff`` still rebuilds unchanged. The
RTL and testbench changes are the patches in ``eco/``, which make applies to
a copy in ``build/eco/src``. The 1.0 RTL, constraints and layout scripts are
not changed.

Patch cone
~~~~~~~~~~

The patched RTL is synthesized with the release's synthesis script. The
equivalence tool then compares the two synthesized netlists register by
register, and the compare points that differ are the changed registers.

============================== ======= ==========================================
Unit                           Points  Registers
============================== ======= ==========================================
journal                        95      checkpoint sequence, beat, index and flag;
                                       append index, replay count, state, read
                                       purpose, fetch done, retire, double-error
                                       count, memory enable, register request
registers                      32      ``COMMITS``
recovery                       9       state, pending DRAM fault, DRAM interrupt,
                                       flush, stops, rewind, replay flag
read scheduler                 6       commit and its count
============================== ======= ==========================================

``scripts/eco_patch.py`` copies the fan-in cone of each changed register
from the patched synthesis into the release netlist. The copy stops at
release registers, macro outputs and ports, which keep their names, and at
every net whose values over 8,192 random patterns equal those of a release
net (or its complement, through a new inverter). Agreement over random
patterns is not a proof, and the register enables near the change differ
from the release ones in only a few patterns in a thousand. The patched
netlist is therefore proved equal to the patched synthesis, and where the
proof refuses a compare point, every cut in that point's cone is copied
instead and the patch is made again. The gates of the release netlist that
are left without a load are swept.

===== =============== ===========
Round Points refused  Cuts copied
===== =============== ===========
1     68              109
2     45              201
3     2               206
4     1               219
5     none, proved    219
===== =============== ===========

The proved patch copies 581 cells and sweeps 398.
The copied cone is 32% two-input gates, 31% and-or-invert gates, 17%
inverters and 13% exclusive-or gates, with 1,935 pins in all.

Patch stage
~~~~~~~~~~~

The stage (``flow/patch.tcl``) applies the edits to the release database,
then places each new cell at the mean of the cells it connects to and moves
it there again twenty times, so that a chain of new cells spreads along its
way. Nets of more than sixteen pins (resets, enables) pull no cell.
Legalization moves new cells only, and a release cell found away from its
release place stops the run. The new paths are sized and buffered on
placement estimates with every release cell and every release net that
meets no new cell held as it is. The touched nets are then routed
incrementally, and the result is extracted at the three corners with the
flow's own rules and checked against the release's hold floor of 30 ps
(section ECO and its hold floor). A repair round on the extraction, with a
second incremental route, follows only where a check is missed.

Bounds of the patch
~~~~~~~~~~~~~~~~~~~

The sign-off goals of the ECO configuration bound the patch by the size of
its cone.

============== ============================================================ =======
Figure         Arithmetic                                                   Bound
============== ============================================================ =======
cells added    581 copied + 25% of them for sizing and buffering (145)      1,110
               + 380 spare and tie cells = 1,106
cells removed  no more than the cells copied                                581
nets rerouted  one net for each pin of a copied cell (1,935), two for each  2,400
               repair buffer (290) and one tie net for each spare tie
               cell (100) = 2,325
============== ============================================================ =======

Spare cells
~~~~~~~~~~~

The spare set is 1% of the 33,383 synthesized cells, about 334 cells, so
that a later fix of the size of this patch's control logic can be made in
metal alone. It is placed as groups of fourteen cells, in the proportions of
the copied cone, with one scan flop in each group.

========================================= ===== ============ ============
Cell                                      Group Group share  Cone share
========================================= ===== ============ ============
inverter                                  4     29%          17%
and-or-invert (a22oi, o21ai, a21oi)       5     36%          31%
two-input nand and nor                    3     21%          32%
xnor2                                     1     7%           13%
scan flop                                 1     7%           none
========================================= ===== ============ ============

Inverters take a larger share than in the cone because a fix in metal
often needs a polarity change. A group stands at each point of an 8 by 4
grid over the core that lies at least 20 µm from every SRAM; 20 of the 32
points qualify, which gives 280 spare cells and 100 tie cells, 380 in all.
Each input is tied low through a tie cell of its own group, with no more
than eight inputs on a tie cell, and every output is left open. The flop's
clock input is tied low as well, so that no clock tree reaches it. The
spares are ``dont_touch``. The stage checks that no pin of a spare meets a
net outside its group, so the spares add no timing path.

Release 1.2: reads discarded after a rewind
-------------------------------------------

In release 1.1 a fetch that the journal has started before a DRAM-fault
rewind, or in the rewind cycle, is still decoded (finding J4, rows R6 and R9
of *Afyon-RBC design review*). If it meets a double error, that error starts
a second DRAM-fault recovery once the first has finished, with a second set
of handshakes and a second retransmission request, for a record that the
first recovery has already dropped. Release 1.2 discards such a fetch. It is
decoded, its errors are counted in ``JOURNAL_ECC`` and a double error sets
``IRQ_STATUS.JOURNAL``, so that software still sees the upset. It is not
reported done, and its double error does not reach the recovery unit. Register
reads and flash recoveries behave as in 1.1, and no port, register field or
address changes. The rules are in *Afyon-RBC interface*, section Journal
double errors.

The change is one register in the journal because at most one read can be
affected. The recovery unit decides a rewind only in a cycle in which the
journal is idle and no commit is pending, and it rewinds in the next cycle. A
read that is in the journal in the decision cycle (started two, three or four
cycles before the rewind would come) therefore delays the decision until it
has been decoded, and its double error joins that recovery. What remains is a
fetch started in the decision cycle, which is in the journal's issue state at
the rewind, and a fetch started in the rewind cycle itself, because the
rewind clears the pending fetch request only at the end of that cycle. No
commit read is pending at a rewind, and a register read cannot start in the
rewind cycle. The register (``read_stale``) is set by the rewind and kept
until the journal is idle again, so it marks that one read until the cycle
after its decode, in which the fetch-done pulse, the counts and the fault are
reported. It falls in the cycle after the journal's next idle cycle, so a
read started in that idle cycle or later is decoded with it clear. A record
write started in the rewind cycle keeps it set through the encode cycle,
which reads nothing. It gates the fetch-done pulse and the fault
to the recovery unit, and leaves the decoders, the counts and the register
path as they are. Gating the fault in the recovery unit by its DRAM-recovery
states would rely on the init handshakes outlasting the read (row R7), while
the mark in the journal ends with the read itself.

J4 is closed for DRAM-fault recoveries. A fetch that is decoded during a
flash recovery is still served as a DRAM fault afterwards, as in 1.1. That
recovery is the first DRAM-fault recovery for the record, because a flash
recovery drops no record and its replay would fetch the same word again. Two
stuck bits in one journal word (J3, rows R2 and R8) are outside this change
and stay open. Every recovery still stops at that word, and release 1.2 only
removes the second recovery that a discarded fetch could add to each.

Both protocol models carry the change as findings M11 and P6 of *Protocol
models*, under the constant ``STALE_READ_DISCARD``. Switched off, the
message model starts a second recovery from a fetch that a rewind has
discarded, and the pipeline model takes an interrupt that comes from such a
read alone. With it in force both pass. The figures are those of the release
1.2 runs of ``make -C model model`` and ``make -C model findings``.

=================== ============ ========== ============================================
Model run           States       Time       Result
=================== ============ ========== ============================================
``rbc_protocol``    4,135,614    96 s       no error, checkpoint reachable from every
                                            state
``rbc_commit_pipe`` 124,594      54 s       no error
1.1 behaviour,      186,864      1 s        second recovery for a fetch that a rewind
message model                               discarded, 21 steps
1.1 behaviour,      35,883       3 s        recovery started by a read that a rewind
pipeline model                              discarded, 9 cycles
=================== ============ ========== ============================================

The cycle offsets were read from the patched RTL and are checked by the
release 1.2 bench, which places the rewind three, two and one cycles after a
held fetch starts and in its first cycle, with an upset in the fetched
record (*Bench runs*, section Release 1.2 bench).

Release 1.2 implementation
--------------------------

Release 1.2 is made in metal alone on release 1.1's routed database (the
patch stage's DEF, which make rebuilds unchanged). No cell is added, removed,
moved, resized or swapped, fill and tap cells included. The patch is made of
the spare cells that release 1.1 placed, and the RTL change is
``eco/release-1.2/rtl.patch``, which make applies after release 1.1's
patches to a copy in ``build/eco12/src``.

Patch logic
~~~~~~~~~~~

The synthesis of the 1.2 RTL differs from release 1.1's in the new register
and in the next state of the registers that ``fetch_done`` and the journal
fault reach. In release 1.1's netlist each of the two gated signals enters at
one gate input, and the register's next state can be made from nets that
exist already.

=========================== ========================================== ==========================================
Signal                      Release 1.1 netlist                        Release 1.2
=========================== ========================================== ==========================================
``read_stale`` next state   none                                       ``rewind`` or (``read_stale`` and the
                                                                       journal not idle)
``fetch_done`` next state   and4 ``eco_patch_cell_772``, input B from  input B from ``!read_purpose[1]`` and
                            ``!read_purpose[1]`` (net ``_23574_``)     ``!read_stale``
journal fault               inverter ``eco_patch_cell_919`` of         the inverter's input from
                            ``register_done``, which enables the       ``register_done`` or ``read_stale``
                            journal fault in ``eco_patch_cell_920``
=========================== ========================================== ==========================================

The journal is not idle when any state bit is set. Net ``_00921_`` is the
NOR of state bits 0 and 1, and net ``net7768`` is the inverse of
``rewind``, from an inverter of the rewind's buffer tree.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

The register's logic sits in group 13, 70 µm from the journal's state
registers, and the journal fault's in group 12, 80 µm from ``register_done``
and 100 µm from ``eco_patch_cell_919``. The mix has no buffer and no OR gate,
so an a21oi with its two A inputs joined serves as a NOR, and the OR is a NOR
and an inverter.

================================ ========================================= ===========================
Spare cell                       Inputs                                    Output
================================ ========================================= ===========================
``spare_13_sg13g2_inv_1_0``      ``_00921_``                               ``journal_busy``
``spare_13_sg13g2_o21ai_1_0``    A1 ``journal_busy``, A2 ``state[2]``,     ``read_stale_hold_n``
                                 B1 ``read_stale``
``spare_13_sg13g2_nand2_1_0``    ``read_stale_hold_n``, ``net7768``        ``read_stale_next``
``spare_13_sg13g2_sdfrbpq_1_0``  D ``read_stale_next``, clock and reset    ``u_journal.read_stale``
                                 below, SCD and SCE tied low
``spare_13_sg13g2_a21oi_1_0``    A1 and A2 ``read_purpose[1]``,            ``fetch_done_enable``, to
                                 B1 ``read_stale``                         ``eco_patch_cell_772`` B
``spare_12_sg13g2_nor2_1_0``     ``register_done``, ``read_stale``         ``journal_fault_mask_n``
``spare_12_sg13g2_inv_1_2``      ``journal_fault_mask_n``                  ``journal_fault_mask``, to
                                                                           ``eco_patch_cell_919`` A
================================ ========================================= ===========================

The edits are the list ``eco/release-1.2/spares.txt``. Each used input leaves
the tie net of its group, and ``eco_patch_cell_772`` B and
``eco_patch_cell_919`` A leave ``_23574_`` and ``register_done``. Seven of
the 280 spare cells are used, five in group 13 and two in group 12, and 19 of
the 20 spare flops are left. No cell is missing from the mix.

The flop's clock input joins ``clknet_leaf_637__00482_``, the nearest leaf of
the core clock tree (48 µm) with fewer than eight sinks, because a leaf with
eight is at the library's fanout limit. Its reset input joins ``net11377``, a
branch of the core domain's synchronized reset 50 µm away with six loads. Its
scan inputs stay tied low. Joining a chain would cut a chain link in metal
and change the chain's length and order, and so every scan pattern, for one
flop. The register and the gates that only it drives are therefore tested by
the functional bench alone. The chains themselves are unchanged, so the own
scan check shifts them as before.

Routing and masks
~~~~~~~~~~~~~~~~~

The patch moves pins on 22 nets: seven new nets, eight that gain a pin, six
tie nets and ``_23574_`` that lose pins, and ``register_done``, which does
both. The stage writes a scratch layout in which every other net is special
wiring of the same shapes, so that the router sees it as fixed, and routes
the touched nets on Metal1 to Metal3 alone. A touched net whose wiring stays
below Metal4 is routed again whole. A net whose wiring climbs to Metal4 or
higher keeps it. Where it lost a pin, the wiring below Metal3 that leads only
to that pin is removed up to the first via onto Metal3, and what lies above
stays in place as part of the net. Where it gained a pin, a branch is routed
from the new pin to the nearest point of its old wiring on Metal2 or Metal3.
Three nets get a branch (``net7768``, ``register_done`` and the clock leaf),
and two tie nets are trimmed this way. In the scratch layout a branch is a
net of its own that ends on a pin laid over the old wiring, so the router
reports one short at each join. The stage fails on any other marker.

The masks that change are therefore Metal1, Via1, Metal2, Via2 and Metal3.
Via3 and every layer above it stay as they are. Metal1 changes because pin
access and the trimmed pin connections are drawn on it. ``make mask-list``
compares the GDS of both releases layer by layer and fails unless exactly
these layers differ.

The sign-off goals follow from the list. Cells added, removed, moved and
resized are 0, and nets rerouted are at most the 22 nets whose pins move.

Timing and hold
~~~~~~~~~~~~~~~

A hold repair could use only spare inverter pairs, so the hold margin of the
new paths was derived before routing. Each new path to a register leaves a
flop, passes at least two gates and ends at a register on the core clock
tree. The shortest, from ``state[2]`` through the o21ai and the nand2 to the
new register, has about 80 µm of wire at each end, and both flops hang on
leaves within 100 µm of each other, where release 1.1's fast-corner skew
between neighbouring leaves is under 50 ps. Two gate delays of at least 40 ps
each and the flop's clock-to-output leave over 100 ps against the hold floor
of 30 ps. The stage's own extraction gives the paths through the patch.

====== ====================== ======================
Corner Setup slack, ns        Hold slack, ns
====== ====================== ======================
slow   1.589                  0.944
typ    4.375                  0.534
fast   5.938                  0.315
====== ====================== ======================

The block's worst setup and hold slacks are those of release 1.1, because
no path through the patch is the worst.

Release 1.3: mapping out failed journal words
---------------------------------------------

Two stuck bits in one journal word make releases 1.1 and 1.2 fall back at
that record after every recovery, so ``CKPT_SEQ`` never moves again, and a
core reset reaches the same word within one lap (finding J3, rows R2 and R8
of *Afyon-RBC design review*). Release 1.3 maps such a word out. The rules
are in *Afyon-RBC interface*, section Mapped-out records. The fix needs new
state (a map of failed indices and the last failed index), so it is a
functional ECO in the base layers, made on release 1.2's routed database.

Failed or upset
~~~~~~~~~~~~~~~

A double error cannot tell two stuck bits from a double upset. The
difference is what a rewrite does: every journal double error in a fetch or
commit read leads to a DRAM-fault recovery, which drops every record after
the checkpoint, and the failed index lies after the checkpoint, so the next
fetch or commit read of that index reads a record written after the failure.
An upset is gone then, and stuck bits are still there. The journal therefore
keeps one suspect index and maps an index out at its second failure in a
row. A clean read of the suspect index clears it, so an upset that a later
upset at the same index follows, laps later, is not taken for a stuck word.
One suspect suffices because the rewind returns every pointer to the
checkpoint and the journal is read in ring order after it: with two stuck
words after the checkpoint, the earlier one fails again before the later one
is read, and is mapped first. Register reads do not count, because the host
can read any index at any time, including one that holds a record of an
earlier lap, and a discarded fetch does not count, because release 1.2 has
already taken it out of the recovery.

Size of the map
~~~~~~~~~~~~~~~

Two stuck cells make a word fail only when they lie in one word of one bank.
With k stuck cells spread at random over the 2 x 512 x 64 = 65,536 cells of
both banks, a pair falls in one word with the chance 63 / 65,535, so about
k (k - 1) / 2 x 63 / 65,535 words fail: one at k = 46, four at k = 91 and
five at k = 102. A defect confined to one word takes one entry. Single stuck
cells are corrected at every read and need no entry, but each one turns an
upset of another bit of its word into a double error, which the rewrite cures
without a map entry. At about 100 stuck cells some 10% of the
journal's words are upset prone in this way, and the host would be better served
by the ``MAP_FULL`` interrupt than by a larger map. Each entry costs ten
flops, a 9-bit compare at each of the three pointers that pass over mapped
indices, and one field of a register. The map has four entries, which holds
the failed words expected up to about 90 stuck cells and keeps the degraded
capacity at 508 records or more.

Both protocol models carry the change as findings M12 and P7 of *Protocol
models*, under the constant ``JOURNAL_MAP_OUT``, with a map of one entry
standing for four. Switched off, a stuck word leaves no checkpoint
reachable in either model, and with it in force both pass. The figures are
those of the release 1.3 runs of ``make -C model model`` and ``make -C
model findings``.

=================== ============ ========== ============================================
Model run           States       Time       Result
=================== ============ ========== ============================================
``rbc_protocol``    4,822,720    131 s      no error, checkpoint or a full map reachable
                                            from every state
``rbc_commit_pipe`` 406,348      191 s      no error
1.2 behaviour,      4,613,763    155 s      no checkpoint reachable after a stuck word,
message model                               33 steps
1.2 behaviour,      311,314      259 s      the same, 20 steps
pipeline model
=================== ============ ========== ============================================

How the RTL makes it
~~~~~~~~~~~~~~~~~~~~

The change stays in the journal, the read scheduler and the register unit,
and keeps the map lookup off the journal's worst path (``checkpoint_beat``
to ``checkpoint_seq`` through the free-space rule, +1.142 ns in run E4):

* The map, the suspect and the failure decision sit in the journal and take
  the read's index from a register loaded when the read starts.
* A pointer that stands on a mapped index (the staging index and the append
  index in the journal, the fetch index in the read scheduler) steps on by
  one in the next cycle, and no staging, commit read or fetch starts at a
  mapped index. A rewind and a replay set the pointers to the index after
  the checkpoint as before, and they step on from there. No pointer steps
  from the checkpoint's own index, so the journal stays full there.
* The 511-record rule compares the record's distance from the checkpoint
  with a registered limit, 511 less the number of valid entries, in place of
  the constant, so the lookup adds no gate to the checkpoint decision.
* ``COUNTS`` bits 25:16 come from a counter of records committed since the
  checkpoint in place of the index difference.
* The map registers take their fields from write-data bits 19:0, which the
  register unit already reads, so that no unread port input gains a load
  and the LEF abstract, antenna figures included, stays release 1.0's.

* ``replay_remaining`` is loaded from that counter at a replay, because the
  index difference counts mapped indices and would make the first new commit
  after the replay skip its descriptors.

Release 1.3 implementation
--------------------------

Release 1.3 is a functional ECO in the base layers on release 1.2's routed
database (the metal stage's DEF ``35ef0636…9078``, which make rebuilds
unchanged). The RTL and bench changes are ``eco/release-1.3/rtl.patch`` and
``tb.patch``, which make applies after release 1.2's to a copy in
``build/eco13/src``.

Patch cone
~~~~~~~~~~

The synthesis of the 1.3 RTL has 34,246 cells against release 1.2's 33,410.
Its 81 new registers have no partner in release 1.2's synthesis, which
leaves the register-by-register comparison without an answer, so the
comparison is made against a copy of release 1.2's synthesis that holds a
stand-in for each new register, with the new register's name, clock and
reset and a constant next state (``scripts/eco_pair_registers.py``). It
then lists 350 compare points: the next states of 75 new registers (the
six upper bits of the records limit, which always hold 1, are not listed),
and 275 registers of release 1.2 whose next state changes.

========================= ======= ==============================================
Unit                      Points  Registers
========================= ======= ==============================================
journal, changed          237     both record words (staging and commit write),
                                  checkpoint sequence, beat and index, staging
                                  and append indices, replay count, record
                                  index, memory address and enable, state,
                                  staging queue, commit request
journal, new              77      map (40), suspect (10), read index, records
                                  limit and records count (9 each)
registers, changed        27      read data, interrupt level
registers, new            4       ``IRQ_STATUS`` and ``IRQ_ENABLE`` bits 7 and 8
read scheduler, changed   11      fetch index, fetch request and flag
========================= ======= ==============================================

The record words change because staging now waits while the staging index
is mapped, so their enables change, and the checkpoint registers because
the interval and 511-record rules change. The cones are copied as for release
1.1, and a new register is made as the scan twin of its synthesized flop.
Agreement over 8,192 random patterns was too weak for the map's compares,
whose outputs differ from release nets in a few patterns in ten thousand:
the proof refused points in every round and did not close in eight. Over
65,536 patterns it closes in three.

===== =============== ===========
Round Points refused  Cuts copied
===== =============== ===========
1     49              146
2     8               192
3     none, proved    192
===== =============== ===========

The proved patch adds 2,425 cells (81 of them scan flops) and sweeps 1,573
cells of release 1.2. The copy is larger than the change because every
register of the record words and the checkpoint takes a copy of its enable
and select logic, and the map lookups are twelve 9-bit compares.

Patch stage
~~~~~~~~~~~

The stage is release 1.1's (``flow/patch.tcl``) with the settings of
``flow/map_patch_settings.tcl``, and it starts from release 1.2's database.
With some 2,400 cells pulled to the mean of their neighbours, the new cells
piled up at the register unit's read multiplexer and the journal's
checkpoint logic, and global routing left a demand of up to 344% of the
tracks there, with 13,325 markers after detailed routing. The new cells are
therefore spread by the global placer, incrementally and with every release
cell fixed, to a density of 0.6, before they are legalized. The router then
ends with no marker. No release cell moves, and none is resized, because
every release cell is held while the new cells are sized and buffered.

Each new flop takes its clock from the nearest leaf of its own clock tree
that has fewer than eight loads, and its reset from the nearest leaf of its
domain's synchronized reset tree with fewer than eight loads, a leaf being
a net that drives no buffer of the tree. No clock or reset buffer is added.
The leaves near the journal are full, so 35 of the 81 flops reach a leaf
more than 100 µm away (345 µm at most), and the clock check covers them.
Resets reach a leaf within 49 µm.

Spare cells are not used. The patch needs 81 flops and some 2,300 gates,
while the 20 spare groups hold one flop and thirteen gates each, spread over
the die. None is removed, because the spread new cells fit around them.

====== ================== ================== ===================
Group  Used               Left               Removed
====== ================== ================== ===================
12     2 (release 1.2)    12                 0
13     5 (release 1.2)    9                  0
others 0                  14 each, 252 in    0
                          all
total  7                  273 (19 flops)     0
====== ================== ================== ===================

Scan chains
~~~~~~~~~~~

The 81 new flops and release 1.2's ``read_stale`` flop join the chains, which
closes row R15. A flop goes in just ahead of a chain flop of its own clock
tree, at the link that adds the least wire, and several may share a link.
Each chain takes as many as keeps the eight lengths within one flop. The
first chain holds only the register-port and link trees, on which no flop
is new, so eleven link-domain FIFO flops leave the head of the second chain
for the first, and the second takes eleven more core flops. The shift check
runs every chain of the final netlist.

============ ============================== ===============================
Release      Chain lengths                  Flops in the chains
============ ============================== ===============================
1.2          1,081 (chains 0 to 6), 1,080   8,647
1.3          1,092 (chain 0), 1,091         8,729
============ ============================== ===============================

Because the core flops near the journal lie on only some of the chains, 57
of the 93 links that the change makes add over 100 µm of wire, up to 1.8 mm.
Scan shift runs at 25 MHz, with over 15 ns of setup slack at the slow
corner. Every scan pattern of release 1.3 differs from release 1.2's.

Bounds of the patch
~~~~~~~~~~~~~~~~~~~

The goals of the 1.3 configuration come from the patch's edit list before
the stage runs.

============== ============================================================ =======
Figure         Arithmetic                                                   Bound
============== ============================================================ =======
cells added    2,425 copied + 20% of them for sizing, buffering and hold    2,910
               repair (485)
cells removed  the 1,573 swept cells, since every other release cell is     1,573
               held
cells moved    none                                                         0
cells resized  none: release cells are held, and the patch replaces none    0
nets rerouted  two for each of the 3,952 nets that the edits name: the net  7,904
               itself and one neighbour or repair net
============== ============================================================ =======

Timing
~~~~~~

The map lookups feed only the start conditions of staging, commit reads and
fetches, the pointer steps and the registered records limit, so none lies
on the checkpoint decision. The journal's worst path is still
``checkpoint_beat`` to the checkpoint registers through the free-space
rule. It now ends in the patch's copy of the checkpoint decision, which
selects the checkpoint registers' next values through new gates and
buffers, and its slack fell from +1.142 ns (run E4) to +0.845 ns (run E5,
*Release 1.3 runs*). The hold floor
and margin are release 1.1's, 30 ps and 40 ps, and on the stage's own
extraction no repair round was needed.

Release 1.4: power
------------------

Release 1.4 is release 1.3's function and register map, ``RELEASE``
included, built again from RTL to GDS with clock gates, a leaner clock
tree and SRAM enables raised only for an access. Its ports, pins, pin
order, outline and LEF abstract are release 1.0's, so it replaces release
1.3 in the SoC without any other change. The 1.4 RTL is ordinary source in
``rtl/release-1.4``: the release 1.3 RTL that ``make eco13-src`` builds was
copied there unchanged in one commit and then changed in place, while
``rtl/`` and the patches in ``eco/`` stay as the builds of releases 1.0 to
1.3 need them. It is held to the release 1.3 testbench, which is locked in
``tb/release-1.3``. The power goal of the release is 48.0 mW on the
workload, 25% below run E5, derived below.

Power of release 1.3
~~~~~~~~~~~~~~~~~~~~

Run E5 (*Release 1.3 runs*) gives 63.58 mW on the ``workload`` test at the
typical corner. The figures below come from the sign-off command's power of
each instance in that run, grouped by ``scripts/power_groups.py``, which
also takes each flop's clock from the toggle rate at its clock pin and each
register's new-value rate from its bits' toggle rates.

================= ========= ===============================================
Group             mW        Made of
================= ========= ===============================================
clock             19.09     1,770 ``sg13g2_buf_8`` (14.59 mW) and 220
                            ``sg13g2_buf_16`` (4.46 mW) in the trees, twelve
                            slot gates and four clock muxes
sequential        32.27     8,758 flops and latches
combinational     4.32      logic, repair and hold-fix buffers
macro             7.90      four channel buffers (6.28), descriptor table
                            (1.42), two journal banks (0.19)
total             63.58
================= ========= ===============================================

================= ======== =========== ======== =====================
Unit              Flops    Sequential  Macro    Clock
                           (mW)        (mW)
================= ======== =========== ======== =====================
``u_ingress``     1,818    7.89                 ``clk_in`` 1,318,
                                                ``clk_core`` 500
``u_journal``     1,234    5.82        0.19     ``clk_core``
``u_read_return`` 2,075    3.71                 ``clk_core``, 1,728
                                                behind slot gates
``u_write_path``  632      3.24                 ``clk_core``
``u_nand0..3``    4 x 454  6.52        6.28     ``clk_nand`` 268 and
                                                ``clk_core`` 186 each
``u_desc_table``  274      1.29        1.42     ``clk_core``
``u_read_sched``  410      1.93                 ``clk_core``
``u_regs``        423      1.65                 ``clk_core`` 310,
                                                ``clk_reg`` 113
``u_recovery``    30       0.15                 ``clk_core``
other             39       0.07                 reset synchronizers,
                                                lock-up latches, spares
================= ======== =========== ======== =====================

The netlist is flat, so combinational cells carry no unit name. By clock,
``clk_core`` takes 13.52 mW of tree and 24.00 mW of flops for 6,224 sinks,
``clk_in`` 3.77 and 5.22 mW for 1,323, ``clk_nand`` 1.70 and 2.92 mW for
1,078 and ``clk_reg`` 0.11 and 0.13 mW for 118. Four fifths of the block's
power is therefore the clock at the flops and in the trees, and most of it
is spent on flops that keep their value.

Cost of a clock gate
~~~~~~~~~~~~~~~~~~~~

In run E5 a ``clk_core`` flop that keeps its value costs 5.03 uW (the mean
of the 516 such flops), nearly all of it in its clock pin, and the trees
cost 2.18 uW per sink. A ``clk_in`` flop costs 4.36 uW, a ``clk_nand`` flop
2.25 uW and a ``clk_reg`` flop 1.07 uW. A read-return slot flop behind its
gate, which is enabled in 2.8% of cycles, costs 0.97 uW, and each
``sg13g2_slgcp_1`` costs 2.1 uW, most of it in its own clock pin, which
toggles at every edge. A gate and the tree sink that it adds therefore cost
4.3 uW, the clock power of 0.6 ungated core flops, and a flop behind a gate
saves about 5 uW times the share of cycles in which it does not load. A gate
pays for itself with one flop that loads in fewer than 14% of cycles, or
with two that load in fewer than 57%. A gate is nevertheless given only to
groups of eight flops or more, which save more than four times its cost at
any load rate under one half, because every gate adds a gating check and a
subtree that the tree builder balances against the rest.

Registers that get a gate
~~~~~~~~~~~~~~~~~~~~~~~~~

A register group gets a gate when it has eight flops or more, loads well
below every cycle and has an enable that comes from registers through a few
gate levels (a 9-bit compare at most). The enable is the group's own load
condition in release 1.3, and the registers behind it load at every edge of
the gated clock, so their hold multiplexers go. Registers of one module with
the same load condition share one gate. Every gate is an
``rbc_clock_gate`` with ``test_enable`` on ``scan_en``, so every flop
clocks while the chains shift. The following stay ungated:

* synchronizer stages and reset synchronizers, which must see every edge,
* registers of the listed crossings (the link FIFO's storage and pointers,
  the toggles and the data they qualify), whose timing rests on a free
  clock,
* port registers, which keep the clock arrival that the port budgets are
  counted from,
* registers that load in most cycles or have no load condition,
* groups whose load condition passes a compare or adder of 16 bits or more
  or a SEC-DED decode, which were left out rather than checked against the
  gate's setup at the slow corner, where the gate's clock comes about 0.5 ns
  before its flops' by the subtree below it,
* groups under eight flops,
* the registers of the register port and the core registers that host
  writes load, whose load condition comes from the held address and data of
  the register handshake, a crossing from ``clk_reg`` (64 and 83 flops).

Every new gate is also enabled while the reset of its registers is
asserted. The asynchronous reset needs no clock in silicon, but a
simulation that starts in reset sees no edge of the reset, and a register
behind a closed gate would keep its start value there. The testbench starts
in reset, and the sign-off command's netlist runs start in reset from random
states. The term opens the gate only while its registers are held in reset,
so it changes no register's value.

*Afyon-RBC clock gating* lists every register of run E5 with its flops,
clock, new-value rate and decision. The totals are:

=================================================== ========
Class                                               Flops
=================================================== ========
behind the 22 new gates                             1,502
behind the twelve slot gates of release 1.3         1,728
loads every cycle or on most cycles                 1,960
long enable                                         1,471
crossing                                            1,173
port register                                       628
enable from the register handshake                  83
under eight flops                                   129
synchronizer stage                                  54
lock-up latches and spare flops (layout only)       23
=================================================== ========

=================================== ========= ======== ==================================================
Gate (``u_cell`` below each)        Clock     Flops    Enable
=================================== ========= ======== ==================================================
``u_journal.g_entry[0..3].u_gate``  clk_core  4 x 112  a staging write to entry N outside a rewind
``u_journal.u_gate_record``         clk_core  124      a record taken from staging or from a commit read
``u_journal.u_gate_wdata``          clk_core  128      state ``ENCODE``
``u_journal.u_gate_read_word``      clk_core  114      a decode step not aborted by a rewind
``u_journal.u_gate_retire``         clk_core  81       a commit read's decode step
``u_journal.u_gate_stage_index``    clk_core  9        rewind, staging start or a step over a mapped index
``u_journal.u_gate_read_index``     clk_core  9        commit read or fetch start
``u_journal.u_gate_fetch_index``    clk_core  9        a fetch request outside a rewind or replay start
``u_journal.u_gate_suspect``        clk_core  9        a journal fault at an index other than the suspect
``u_read_return.u_gate_out``        clk_core  145      a beat departs the head register
``u_write_path.u_gate_port``        clk_core  69       a held header is loaded into the port stage
``u_desc_table.u_gate_extent``      clk_core  80       a retire that is not skipped
``u_desc_table.u_gate_wdata``       clk_core  48       an append
``u_desc_table.u_gate_tail``        clk_core  8        an append outside a clear
``u_read_sched.u_gate_next``        clk_core  48       a fetch done while fetching
``u_read_sched.u_gate_fetch_index`` clk_core  9        a fetch step, clear or replay start
``u_regs.u_gate_commit_count``      clk_core  32       a commit
``u_ingress.u_gate_skid0``          clk_in    66       a word into skid entry 0
``u_ingress.u_gate_skid1``          clk_in    66       a word into skid entry 1
=================================== ========= ======== ==================================================

The deepest enables are those of ``u_gate_stage_index``, ``u_gate_record``
and ``u_gate_read_index`` in the journal (the 9-bit records-held difference
and four 9-bit map compares), ``u_read_sched.u_gate_fetch_index`` (four map
compares), ``u_write_path.u_gate_port`` (the 9-bit descriptor count) and
``u_read_return.u_gate_out`` (the twelve-way slot select). The 1,471 flops
with long enables were not checked against the gate's setup, and are the
reserve for a second round, should a later release need it.

SRAMs
~~~~~

Each SRAM is enabled only for an access whose data is used, and the
workload's enable rates agree with the traffic:

========================= ==================== ===========================================
SRAM                      Chip enable raised   Accesses
========================= ==================== ===========================================
channel buffer, write     33.7% of core cycles one write per word, 38.7 M words/s
channel buffer, read      67.3% of NAND cycles one read per word, 38.7 M words/s; at most
                                               five reads in flight, none repeated at a stall
descriptor table          34.1% of core cycles appends, retire reads and up to three
                                               reads ahead after an extent ends (0.4% of
                                               cycles), which keep retirement at full rate
journal banks             0.67% of core cycles record writes, commit reads, fetches and
                                               register reads
========================= ==================== ===========================================

One needless access was found and removed: a fetch started in the cycle of
a rewind, while a commit read was still the journal's operation, enabled
the banks, and its data was never decoded. No port sees the change. The
macro power is expected to stay at 7.90 mW, because every other enable is
already an access.

Clock tree
~~~~~~~~~~

Releases 1.0 to 1.3 keep release 1.0's trees, built by the tree builder
with ``sg13g2_buf_16`` at the root and ``sg13g2_buf_8`` or
``sg13g2_buf_16`` everywhere else, leaves of at most eight sinks within
80 um and a skew bound of 0.2 ns. Clock nets are routed on Metal3 to
Metal5, and the upper half of each tree's levels takes the tree builder's
non-default rule.

=============== ======== ========= ======== ============== ===========
Clock           Sinks    Buffers   Levels   Leaf buffers   Wire (mm)
=============== ======== ========= ======== ============== ===========
``clk_core``    6,142    1,568     12       1,266          171
``clk_nand``    1,078    192       9        154            26
``clk_in``      1,323    203       7        170            23
``clk_reg``     118      27        7        18             2.9
=============== ======== ========= ======== ============== ===========

A leaf holds 4.9 sinks on average, and every leaf is driven by a buffer
sized for a trunk, so the leaves take most of the 19.09 mW. Release 1.4
drives each leaf with ``sg13g2_buf_2`` and fills leaves of up to eight sinks
within 150 um, within the fanout limit of 8. The root and the levels above
the leaves keep the two strong buffers, so the insertion delay stays near
2 ns. The clock wire keeps its layers and rule. Each gate is placed at the
centre of the registers that it clocks before the tree is built, and is
held there while the tree builder builds a subtree below it and balances it
against the ungated branches, so insertion delay and skew are judged over gated and ungated
sinks alike. The choice was judged on the tree stage's workload estimate
(``scripts/power_estimate.tcl``) of the release 1.3 RTL, which counts the
clock exactly and the data at the timer's default rate:

============================ ============== =========================
Leaf buffer, leaf span       Clock group    ``clk_core`` latency,
                             (estimate)     slow, min to max (ns)
============================ ============== =========================
``sg13g2_buf_8``/``16``,     10.5 mW        1.894 to 2.046
80 um
``sg13g2_buf_4``, 80 um      7.8 mW         2.131 to 2.296
``sg13g2_buf_4``, 150 um     7.3 mW         1.862 to 2.006
``sg13g2_buf_2``, 80 um      6.8 mW         1.833 to 1.996
``sg13g2_buf_2``, 150 um     6.3 mW         1.791 to 1.972
============================ ============== =========================

The last, routed and signed off for power on the release 1.3 RTL, gave a
clock group of 10.44 mW against 19.09 mW and 54.31 mW in all (*Release 1.4
runs*, attempt A0).

Scan
~~~~

The gated flops join the chains as every other flop, since ``scan_en``
holds every gate open while shifting, and the chains are cut and stitched
by clock tree as before, with lock-up latches where a chain passes from one
tree to the next. A gated subtree belongs to its root clock's tree. A chain
of release 1.4 also never ends on a flop that takes an SRAM's read data
straight from its pins: ``scan_out`` shows the chain's last flop in
functional mode, and such a flop is unknown after reset until the SRAM is
read.

Core reset
~~~~~~~~~~

On the release 1.3 RTL the placer put the core reset synchronizer of
``clk_core`` at the west edge, and the recovery checks of the farthest flops
missed by 0.113 ns at the slow corner after the ECO stage. Release 1.4 fixes
``u_rst_core_core_sync`` at the free spot nearest the core centre before
global placement, which left 1.185 ns of setup slack on the same RTL.

Power goal
~~~~~~~~~~

=============== ========== ============ =============================================
Group           Run E5     Expected     From
                (mW)       (mW)
=============== ========== ============ =============================================
clock           19.09      9.8          the new tree (10.44 mW), less the leaves
                                        below the new gates, plus 22 gates
sequential      32.27      25.5         the tree trial's 31.72 mW, less 6.2 mW for
                                        the 1,502 flops behind new gates at their
                                        upper new-value rates
combinational   4.32       4.0          the logic without the hold multiplexers
                                        (31,144 synthesized cells against 34,239)
macro           7.90       7.9          no SRAM access removed beyond one in a rewind
total           63.58      47.2
=============== ========== ============ =============================================

The goal is 48.0 mW, the expected 47.2 mW and 0.8 mW for the wire of the
gated subtrees and the enables, which the estimate leaves out. It is 15.6 mW
(25%) below run E5, and 6 mW below 54.0 mW, which is 15% below run E5.
The estimate takes 5 uW for each cycle in which a gated flop does not load.
The slot flops show that a flop behind a closed gate still costs about
0.8 uW at its data pin, which the 0.8 mW allowance covers for the 1,502
flops only in part, so the goal is checked on the first routed layout
(*Release 1.4 runs*) before the release.
``clock_power_mw`` and ``sequential_power_mw`` are recorded beside it in the
sign-off configuration.

Release 1.5: 130 MHz speed grade
--------------------------------

Release 1.5 is release 1.4's function at a ``clk_core`` of 130 MHz
(7.692 ns, setup uncertainty 0.231 ns), with ``clk_nand`` at 65 MHz
(15.384 ns, 0.462 ns), still the core clock divided by two and timed against
it on every path. ``clk_in``, ``clk_reg`` and ``scan_clk``, the hold
uncertainty, the port budgets in ns, the IR drop limit, the routing layers,
the cell ceiling, the throughput goals in cycles and the outline are the same
as at 115 MHz, and the grade keeps release 1.4's pins, pin order and LEF
abstract, so that it drops into the same SoC floorplan. Its RTL,
``rtl/release-1.5``, is release 1.4's with a third synchronizer stage on
every crossing into ``clk_core`` and ``clk_in`` (section Synchronizer
MTBF). It is built in ``build/rel15`` by ``make signoff-130``, whose
sign-off level is ``afyon_rbc_130``. Release 1.4 stays as it is.

The constraints of both grades come from one source. The periods and setup
uncertainties of ``clk_core`` and ``clk_nand`` are set in
``constraints/afyon_rbc_grade.sdc`` by grade, chosen by the variable
``AFYON_RBC_GRADE`` (``130`` for this grade, 115 MHz when it is unset), and
every bound that is one core period (the crossings, the resets,
``scan_mode`` and ``scan_out``) follows ``clk_core``. Between ``clk_core``
and ``clk_nand`` the setup uncertainty is the capturing clock's plus 0.1 ns
(0.562 ns and 0.331 ns), and the hold uncertainty stays at 0.15 ns.

Timing plan
~~~~~~~~~~~

Release 1.4's routed database was timed at the grade's clocks before any
new layout (``make rel15-plan``, which reads the 1.4 ECO database with the
flow's extraction, 5% OCV and the grade's uncertainties). No path fails.
Setup in ``func`` mode at the slow corner keeps +0.138 ns at worst, the typical
corner and ``shift`` mode keep more than 1 ns everywhere, and hold does not
depend on the period. The classes that keep less than 0.5 ns of setup are
these, by start and end unit; launch and capture are the clock arrivals and
the logic column counts cells on the data path:

============================== ============= ===== ========= ====== ====== ============= =======
From                           To            Paths Worst     Launch SRAM   Logic         Capture
                               (registers)         (ns)      (ns)   (ns)   (ns, cells)   (ns)
============================== ============= ===== ========= ====== ====== ============= =======
``u_journal`` SRAM read        capture0/1    128   +0.138    2.13   6.81   0.18, 1       1.91
``u_desc_table.last_beat``     ``held``      74    +0.210    2.23          6.71, 43      1.91
``u_desc_table`` SRAM read     ``read_word`` 31    +0.318    2.17   5.57   0.89, 1       1.96
``u_ingress.expected_seq``     ``ring_ok``   1     +0.327    2.19          6.68, 42      1.93
``u_journal.retire_start``     ``span``      3     +0.372    2.19          6.63, 38      1.96
``u_write_path.beat_pointer``  ``u_journal`` 75    +0.376    2.18          6.62, 37      1.93
``u_write_path.end_beat``      read sched.   220   +0.380    2.21          6.53, 40      1.91
``u_write_path.beat_pointer``  write path    3     +0.383    2.17          6.63, 33      1.91
``u_read_sched.read_next``     read sched.   47    +0.408    2.18          6.64, 20      1.92
============================== ============= ===== ========= ====== ====== ============= =======

The journal read is release 1.4's worst path: 6.81 ns of SRAM access in a
9.12 ns arrival against 9.25 ns required. The descriptor table's read comes
next among the SRAM paths. The rest are the beat and sequence comparisons
of the write path, the read scheduler and the descriptor table, each a
30-bit magnitude compare with its select logic, sized by the repair for
8.695 ns. The channel paths from ``u_read_return`` to the four NAND channels
keep 0.59 ns or more. The paths between ``clk_core`` and ``clk_nand`` are
timed over one core period each way, and over half a core period from the
lock-up latch ``scan_lockup_2`` into ``u_nand0``. They keep +1.532 ns
(the lock-up latch) and +1.675 ns (``u_recovery.flush`` to
``u_nand2.nand_wr_valid``) at worst (row R50 of *Afyon-RBC design
review*).

Hold, at the fast corner, has 27 endpoints under 0.1 ns in ``func`` mode and
20 in ``shift`` mode, the least +0.070 ns, into the SRAM data and address
pins and at the ``reg_wdata`` input registers, as in release 1.4. The
settling time of the synchronizers falls with the core period: the first to
second stage keeps 6.44 ns of slack on ``clk_core`` (7.41 ns at 115 MHz),
8.91 ns on ``clk_in``, 14.18 ns on ``clk_nand`` and 38.06 ns on
``clk_reg``. With two stages the ``clk_core``
synchronizers miss the MTBF target at the slow MOS corner at -40 °C, which
the kit's Liberty does not cover (row R65 of *Afyon-RBC design review*), and
release 1.5 takes a third stage (section Synchronizer MTBF). The clock gates' enables keep 1.09 ns of setup
(``u_journal.u_gate_record``). The scan shift at 40 ns keeps more than 15 ns.

Fixes by class
~~~~~~~~~~~~~~

No pipeline stage is added for timing, and the timing plan changes no RTL.
The only change of the RTL is the synchronizers' third stage, which the MTBF
target needs (section Synchronizer MTBF).

* SRAM reads into their capture registers. The registers sit at the
  SRAMs' pins already (no wire to save) and behind one buffer, so placement
  and sizing gain nothing. The fix at the cause is useful skew on the capture
  side: a later clock on ``capture0`` and ``capture1`` (and ``read_word``),
  which costs the registers' own outgoing paths, whose slack is over 1 ns.
  Hold from the SRAM's data pins gains, but hold at the registers' scan
  inputs loses (+0.138 ns from ``scan_in[7]`` in ``shift`` mode at the fast
  corner, row R51), so the hold repair must follow the skew. It is taken
  only if the grade's own layout keeps less than 0.1 ns on the class at
  sign-off.
* Magnitude compares. Synthesis at 7.692 ns and the repair at the new
  period size them; the registers of each class lie within one unit and the
  unit placement of release 1.4 stays.
* Channel and crossing paths, gates and synchronizers. Nothing is needed.
* Hold. The flow's margins of release 1.4 stay (0.1 ns in both modes, the
  ECO stage's repair at three corners); useful skew, if taken, changes
  only capture clocks that are later.

The clock trees keep release 1.4's structure, leaf buffers and gates.
Release 1.4's ``clk_core`` tree kept 2.175 ns of insertion delay and 0.338 ns
of skew against limits of 2.7 ns and 0.6 ns, which do not depend on the
period, and the tree makes no class worse than another, so the grade builds
its own tree with release 1.4's settings.
The power goal is 55.0 mW on the workload. Release 1.4's 47.00 mW (run R1)
scaled by 130/115 is 53.1 mW, which leaves 1.9 mW for the faster clock's
upsizing and buffering.

Synchronizer MTBF
~~~~~~~~~~~~~~~~~

The block must work over the specification's corners, -40 °C to 125 °C,
1.08 V to 1.32 V and slow to fast silicon. Its synchronizers are held to an
MTBF target: the synchronizers of each receiving clock domain together keep
at least 1.5e7 years, 15 years of continuous operation with a margin of 1e6,
at every characterized point. For one synchronizer

   MTBF = exp(t_s / τ) / (T0 · f_clock · f_data)

where t_s is its settling time, the sum of the setup slacks of its
stage-to-stage paths, and a domain's failure rates add. τ and T0 come from a
transistor-level characterization of ``sg13g2_sdfrbpq_1``, the flop of every
stage (*Synchronizer MTBF runs*):

================================ ========== ========= ==============
Point                            Arc        τ (ps)    T0 (ps)
================================ ========== ========= ==============
slow MOS, 1.08 V, 125 °C         D falling  109.5     51.2
typical MOS, 1.20 V, 25 °C       D falling  59.0      28.9
slow MOS, 1.08 V, 25 °C          D rising   170.9     38.6
slow MOS, 1.08 V, -40 °C         D falling  274.5     30.6
slow MOS, 1.08 V, -40 °C         reset      273.3     33.0
================================ ========== ========= ==============

The slow devices hover near their threshold at mid-rail when cold, so the
cold slow point sets the design. f_data is bounded by each crossing's
protocol: bit i of a Gray pointer changes on one increment in 2^(i+1), so the
five bits together change at most once per sending cycle, the
retransmission handshake toggles at most once per round trip through its
two synchronizers, a register request once per four ``clk_reg`` cycles, and
a reset synchronizer or a reset level at most 1e6 times a second (an
assumption, since the specification bounds no reset rate).

Each stage-to-stage path keeps the period less the flop's clock-to-output
and setup, the uncertainty and the 5% derate. On the grade's layout that is
6.70 to 6.81 ns on ``clk_core``, 8.94 to 8.99 ns on ``clk_in``, 14.21 ns on
``clk_nand`` and 37.8 to 38.1 ns on ``clk_reg`` at the slow corner, because
every stage sits beside the one before it. With two stages, 6.72 ns of
settling is 24.5 τ at -40 °C: the ``clk_core`` synchronizers of release
1.4's RTL at 130 MHz kept 3.4 hours together and the ``clk_in`` ones 3.8
years, and a single ``clk_core`` reset synchronizer 0.35 years. ``clk_reg``
and ``clk_nand`` meet the target with two stages by a wide margin. Release
1.5 therefore gives every synchronizer into ``clk_core`` and ``clk_in`` a
third stage, the reset synchronizers of those domains included, which
doubles their settling time:

========== ====== ============= ============ ============ ============
Domain     Stages 125 °C, slow  typical      25 °C, slow  -40 °C, slow
========== ====== ============= ============ ============ ============
clk_core   3      8.7e39        9.5e89       6.7e20       1.0e8
clk_in     3      6.7e57        1.1e123      2.2e32       1.7e15
clk_reg    2      1.3e139       5.4e270      7.9e84       3.2e48
clk_nand   2      4.0e45        7.1e95       1.6e25       5.6e11
========== ====== ============= ============ ============ ============

The figures are years for each domain's synchronizers together on the
grade's layout. The 25 °C column takes the rising data edge for every stage,
the only arc run there. At -40 °C the ``clk_core`` domain keeps 6.7 times
the target, which is 0.52 ns of its 13.4 ns of settling. A build of this
RTL at 115 MHz would keep about 1.9 ns more settling on each ``clk_core``
chain.

Ingress FIFO depth
~~~~~~~~~~~~~~~~~~

The third stage lengthens the pointer round trip of the link FIFO. A word
written at a ``clk_in`` edge reaches the core's ingress register after the
write pointer's three ``clk_core`` stages and the valid register, and the
slot it frees returns to the link side after the read pointer's three
``clk_in`` stages and the ready register. With one cycle of uncertainty on
each side the round trip is 5 ``clk_core`` plus 5 ``clk_in`` cycles, in
which the link writes one word per ``clk_in`` cycle at 6.4 Gb/s:

============= ============== ================== ===================
Release       ``clk_core``   Round trip (ns)    Words in flight
============= ============== ================== ===================
1.4           115 MHz        4 x 8.695 + 40     7.5
1.5           130 MHz        5 x 7.692 + 50     8.8
1.5 RTL       115 MHz        5 x 8.695 + 50     9.3
============= ============== ================== ===================

The core pops one word per cycle, faster than the link writes, so the write
side sees at most the words in flight as occupied, 10 at most, and the 16
entries never fill at full rate while the write path takes words.
Ingress stalls only when the write path itself holds the core back (DRAM
writes held off, or the descriptor table full), as in release 1.4. The
bench's ``workload`` run keeps 1000 ``clk_in`` cycles per 1000 words at
7.692 ns (*Release 1.5 bench runs*).
