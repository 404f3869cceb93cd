Afyon-RBC hold closure
======================

Hold is closed in both modes (``func`` and ``shift``) at the slow, typical
and fast corners, on every path class that the block has. The figures on
this page come from the database of the release run, sign-off run 7
(*Sign-off runs*), which ``make signoff`` built from a clean checkout of
commit ``89ad73f``. The class figures are from ``make hold-record``, which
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
clock tree    estimated from placement, tree built   0.10 ns      1,953
global route  estimated from the global routes       0.10 ns      8
ECO           extracted from the routes, per corner  0.04 ns      655
============= ====================================== ============ ==========================

The ECO counts a hold slack under 30 ps as missed. *Afyon-RBC plan*,
section ECO and its hold floor, derives the floor from the difference
between the flow's extraction and the sign-off command's. In run 7 the
routed database came to the ECO with a worst hold slack of -0.010 ns at
the fast corner (9 endpoints under 0 ns), and left it
with 0.082 ns.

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
within ``clk_core``              0.383   0.216   0.114   ``u_read_return.input_data[137]`` to an RRB slot
within ``clk_nand``              0.475   0.274   0.167   reset synchronizer, first to second stage
within ``clk_in``                0.440   0.252   0.151   reset synchronizer to a lock-up latch
within ``clk_reg``               0.471   0.272   0.164   reset synchronizer, first to second stage
``clk_core`` to ``clk_nand``     0.561   0.287   0.146   ``u_nand0.end_write_public[0]`` to ``end_write_nand[0]``
``clk_nand`` to ``clk_core``     0.608   0.308   0.143   ``u_nand1.end_read[3]`` to ``end_read_core[3]``
reset removal                    0.842   0.485   0.293   core reset synchronizer to ``u_recovery.rewind``
DRAM inputs (0.5 ns)             0.825   0.670   0.594   ``dram_rd_data[32]``
other inputs (0.0 ns)            0.439   0.240   0.136   ``in_data[14]``
outputs                          1.120   0.525   0.191   ``dram_rd_req_valid``
SRAM data and address            0.235   0.145   0.082   ``u_desc_table`` address bit 0
================================ ======= ======= ======= ======================================================

Shift mode:

================================ ======= ======= ======= ======================================================
Class                            Slow    Typical Fast    Worst path at the fast corner
================================ ======= ======= ======= ======================================================
within ``scan_clk``              0.235   0.145   0.082   ``u_desc_table`` address bit 0
across lock-up latches           0.429   0.244   0.144   ``u_journal.stage_entry[1][5]`` to ``scan_lockup_2``
SRAM data and address            0.235   0.145   0.082   ``u_desc_table`` address bit 0
================================ ======= ======= ======= ======================================================

The sign-off command gives the following worst hold slack on the same
layout with its own extraction (run 7).

======== ======= ======= =======
Mode     Slow    Typical Fast
======== ======= ======= =======
func     0.247   0.148   0.084
shift    0.247   0.148   0.084
======== ======= ======= =======

The sign-off command reads 2 to 12 ps more hold slack than the flow's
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
sg13g2_dlygate4sd3_1   1,436  23,449
sg13g2_dlygate4sd2_1   439    6,372
sg13g2_dlygate4sd1_1   194    2,816
sg13g2_buf_1           555    4,028
sg13g2_buf_2           40     363
sg13g2_buf_4           7      102
total                  2,671  37,130
====================== ====== =============

They take 37,130 µm² of 924,854 µm² of standard cells, 4.0%, against the
limit of 8%. The repair logs give 2,616 inserted cells, and the count above,
by name and type on the final database, is 2,671. The 55 between them were
not traced.

===================================== ======
Drives                                Cells
===================================== ======
block outputs (neighbours' hold)      1,306
SRAM data, address and enable pins    782
register data inputs                  493
scan inputs of flops and latches      58
other logic                           32
===================================== ======

The project's hold check (``make hold-report``) reads the final routed
database at the typical corner and gives a worst hold slack of 0.145 ns in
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
