Afyon-RBC hold closure
======================

Hold is closed in both modes (``func`` and ``shift``) at the slow, typical
and fast corners, on every path class that the block has. The figures on
this page come from the database of the release run, sign-off run 9
(*Sign-off runs*), which ``make signoff`` built from a clean checkout of
commit ``09b1fc9``. The class figures are from ``make hold-record``, which
``make signoff`` runs on that database with the flow's own extraction at
each corner. The sign-off figures are those of the sign-off command in the
same run.

Method
------

Hold is repaired in three stages and checked in a fourth. Each repair pads
every endpoint under its margin, with the PDK's delay cells
(``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd3_1``) or buffers, in the
flow constraints at the three corners and in shift mode at the slow and
fast corners. Shift mode is repaired as a second mode because the flow
constraints time the ports on the functional clocks only.

============= ====================================== ============ ==========================
Stage         Parasitics                             Hold margin  Hold buffers inserted
============= ====================================== ============ ==========================
placement     estimated from placement               none         none
clock tree    estimated from placement, tree built   0.10 ns      1,943
global route  estimated from the global routes       0.10 ns      25
ECO           extracted from the routes, per corner  0.04 ns      735
============= ====================================== ============ ==========================

The ECO counts a hold slack under 30 ps as missed. *Afyon-RBC plan*,
section ECO and its hold floor, derives the floor from the difference
between the flow's extraction and the sign-off command's. In run 9 the
routed database came to the ECO with a worst hold slack of -0.053 ns at
the fast corner and -0.037 ns at the slow corner (10 endpoints under 0 ns),
and left it with 0.072 ns. The ECO first put one buffer ahead of the
``clk_nand`` mux to bring the two channel trees within 50 ps.

Worst hold slack by path class
------------------------------

Slack in ns at the slow, typical and fast corner. The uncertainty of every
path between ``clk_core`` and ``clk_nand`` includes the 100 ps allowed
between the two clock pins, in both directions. DRAM inputs have a minimum
input delay of 0.5 ns, the other inputs 0.0 ns, and outputs are checked
against the neighbours' hold of 0.4 ns (DRAM) and 0.6 ns (NAND, ingress).

Functional mode:

================================ ======= ======= ======= ======================================================
Class                            Slow    Typical Fast    Worst path at the fast corner
================================ ======= ======= ======= ======================================================
within ``clk_core``              0.367   0.204   0.118   ``u_read_return.input_data[32]`` to an RRB slot
within ``clk_nand``              0.489   0.284   0.173   reset synchronizer, first to second stage
within ``clk_in``                0.378   0.213   0.122   reset synchronizer to a lock-up latch
within ``clk_reg``               0.491   0.286   0.173   reset synchronizer, first to second stage
``clk_core`` to ``clk_nand``     0.640   0.319   0.145   ``u_nand2.write_pointer_public[0]`` to ``write_pointer_nand[0]``
``clk_nand`` to ``clk_core``     0.568   0.290   0.140   ``u_nand3.read_pointer_public[5]`` to ``read_pointer_core[5]``
reset removal                    0.793   0.460   0.282   core reset synchronizer to ``u_write_path.segment_written``
DRAM inputs (0.5 ns)             0.997   0.770   0.648   ``dram_rd_data[70]``
other inputs (0.0 ns)            0.516   0.283   0.160   ``in_data[48]``
outputs                          1.050   0.491   0.176   ``dram_wr_data[129]``
SRAM data and address            0.229   0.139   0.072   ``u_journal`` bank 0 address bit 1
================================ ======= ======= ======= ======================================================

Shift mode:

================================ ======= ======= ======= ======================================================
Class                            Slow    Typical Fast    Worst path at the fast corner
================================ ======= ======= ======= ======================================================
within ``scan_clk``              0.229   0.139   0.072   ``u_journal`` bank 0 address bit 1
across lock-up latches           0.378   0.213   0.122   link reset synchronizer to ``scan_lockup_1``
SRAM data and address            0.229   0.139   0.072   ``u_journal`` bank 0 address bit 1
================================ ======= ======= ======= ======================================================

The sign-off command gives the following worst hold slack on the same
layout with its own extraction (run 9).

======== ======= ======= =======
Mode     Slow    Typical Fast
======== ======= ======= =======
func     0.235   0.143   0.082
shift    0.235   0.143   0.082
======== ======= ======= =======

The sign-off command reads 4 to 10 ps more hold slack than the flow's
extraction at the worst endpoints, which is the margin that the ECO's
floor was set against.

Hold-fix cells
--------------

Hold-fix cells are the buffers that hold repair names ``holdN`` and every
delay cell, since synthesis uses none. Their place is given by what they
drive, followed through buffers and delay cells.

====================== ====== =============
Cell                   Count  Area (µm²)
====================== ====== =============
sg13g2_dlygate4sd3_1   1,493  24,380
sg13g2_dlygate4sd2_1   399    5,792
sg13g2_dlygate4sd1_1   155    2,250
sg13g2_buf_1           657    4,768
sg13g2_buf_2           45     408
sg13g2_buf_4           6      87
total                  2,755  37,685
====================== ====== =============

They take 37,685 µm² of 940,175 µm² of standard cells, 4.0%, against the
limit of 8%. The repair logs give 2,703 inserted cells, and the count above,
by name and type on the final database, is 2,755. The 52 between them were
not traced.

===================================== ======
Drives                                Cells
===================================== ======
block outputs (neighbours' hold)      1,344
SRAM data, address and enable pins    779
register data inputs                  551
scan inputs of flops and latches      37
other logic                           44
===================================== ======

The project's hold check (``make hold-report``) reads the final routed
database at the typical corner and gives a worst hold slack of 0.139 ns in
both modes, with the hold-fix share of 4.0%.

Not checked, or estimated
-------------------------

* The PDK's SRAM models for the fast corner are characterized at -55 °C
  and are used with standard cells at -40 °C. The SRAM input classes at the
  fast corner are therefore estimates.
* Hold is checked with the block alone. The SoC's own clock tree to the
  block's clock pins, beyond the 100 ps between ``clk_core`` and
  ``clk_nand``, is not part of these figures (*Afyon-RBC integration
  notes*).
* Hold of the SoC's scan chain into ``scan_in`` and out of ``scan_out`` is
  left to the SoC, with the shift-mode Liberty models.
* No gate-level simulation with delays was run; gate-level runs of the
  testbench are zero-delay.
