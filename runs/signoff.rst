Sign-off runs
=============

Run 1
-----

The first whole run of the sign-off command was made by ``make signoff`` on
the RTL, constraints and flow of commit ``a67f0ee`` (the sign-off
configuration then lacked the crossing entry for ``u_ingress.in_retx_valid``).
It ended in SIGNOFF FAIL with 26 checks passed and four failed.

::

    FAIL  crossings    7 of 8 items passed, 128 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ingress.in_retx_valid (clk_in) to u_ingress.u_retx_valid_sync.stage1 (clk_core).
    FAIL  mutants      0 of 2 items passed, 493 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
            fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent)
    FAIL  drc          3 of 4 items passed, 2147 s
            fail rule/M1.e: 3 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 um and the parallel run is more than 1.0 um is 0.22 um' at (889.42, 638.58) in afyon_rbc, (1559.40, 638.58) in afyon_rbc, (1655.26, 638.58) in afyon_rbc
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for afyon_rbc: run once with --record, and commit it

Every timing, layout and LVS check passed:

====================================== ==============================
Figure                                 Run 1
====================================== ==============================
worst setup slack (func, slow)         +1.285 ns
worst hold slack (fast, both modes)    +0.016 ns
clock skew (all clocks, worst)         0.219 ns
clock latency (worst)                  1.881 ns (scan_clk, slow)
port skew                              0.069 ns
static IR drop                         0.087% (1.05 mV)
power (workload)                       61.1 mW
synthesized cells                      32,654
standard-cell area                     894,722 um2
utilization                            55.8%
router violations                      0
LVS                                    12 of 12 items passed
lines, branches covered                99.8%, 99.3%
====================================== ==============================

The crossing is the link-side request flag that the core reads through a
two-flop synchronizer to know whether a retransmission request is still
pending. It was listed in the configuration. The three Metal1 spacing
markers lie at the south edge of the upper row of channel buffers, and the
mutant survivors were taken to the testbench. The project's own checks,
run after it on the same database, all passed: hold-fix cells 3.1% of
cell area and worst typical hold +0.040 ns in both modes, insertion delay
at most 1.872 ns and skew at most 0.194 ns (clk_core, slow), and the
clk_core to clk_nand difference at the channel registers at most 40 ps.

Run 2
-----

Run 2 was started on the layout with the Metal1 keep-out under the SRAMs
(layout run 6) and stopped before its DRC finished, because the testbench
then found an RTL fault (*Bench runs*). Its crossings check passed with the
new entry (9 of 9). The keep-out itself was checked by a DRC-only run of the
sign-off command on that layout: 0 violations of the kit's deck, against 3
before. The cause was a 2.07 um Metal1 bar along the pin edge of the kit's
SRAM layouts that the LEF shows only as one obstruction, so the router kept
its 0.18 um minimum space to it where rule M1.e asks for 0.22 um. A Metal1
routing blockage 0.22 um deep under each macro's south edge now keeps the
rule by construction.

================================== ========= =========
Figure                             Run 1     Run 6
================================== ========= =========
M1.e markers (kit's deck)          3         0
closest Metal1 below upper buffers 0.19 um   0.58 um
worst hold slack, fast             0.016 ns  0.015 ns
================================== ========= =========

Run 3
-----

Run 3 was made on the RTL fix for finding P2 (commit ``65937e8``), whose
synthesis also took in the constraint files committed after run 1. It
passed DRC, LVS, the bench, coverage, gatesim and the mutants (28 of 30 and
14 of 20), and failed two items:

::

    FAIL  electrical   18 of 19 items passed, 137 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_in_n
    FAIL  slack        34 of 36 items passed, 140 s
            fail hold/func/fast_1p32V_m40C: -0.007377 ns (at least 0), u_journal.memory_wdata1[62]$_DFFE_PN0P_/Q to u_journal.u_bank1.u_macro/A_DIN[62]; 1 of 17549 endpoints miss, by 0.007377 ns in all

Timing repair after the clock tree had removed the buffer on ``rst_in_n``,
which ``buffer_ports`` had not placed, because the shift mode holds the
resets by case analysis. Every data input now gets its own buffer at
placement, marked ``dont_touch``. The ECO had found nothing to fix, because
its own extraction read the SRAM data pin 19 ps better than the sign-off
command's; it now repairs hold under 30 ps.

Run 4
-----

Run 4 was made with ``--record`` on commit ``496b1ad`` (port buffers and the
ECO's hold floor), and wrote ``runs/signoff.csv``. Every check passed, and
the verdict was FAIL only on two rows of the pending list that nothing
failed under any more (the DRC markers of run 1 and the missing record),
which the sign-off command asks to remove:

::

    FAIL  drc          3 of 4 items passed, 2463 s
            fail pending/*: nothing fails under the pending row afyon_rbc:drc: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row afyon_rbc:record: remove the row
    SIGNOFF FAIL afyon_rbc (not signed off): 28 passed; failed: drc, record; not applicable: frozen, rebuilt, levels, faults

======================================== =================== ===================
Figure                                   Run 1               Run 4
======================================== =================== ===================
worst setup slack (func, slow)           +1.285 ns           +1.250 ns
worst hold slack (fast, both modes)      +0.016 ns           +0.066 ns
worst hold slack (typical, func)         +0.052 ns           +0.140 ns
clock skew (all clocks, worst)           0.219 ns            0.204 ns
port skew                                0.069 ns            0.072 ns
static IR drop                           0.087%              0.096% (1.16 mV)
power (workload)                         61.1 mW             61.2 mW
synthesized cells                        32,654              32,622
standard-cell area                       894,722 um2         901,543 um2
utilization                              55.8%               56.0%
DRC markers (kit's deck)                 3                   0
mutants caught, all and control          80%, 60%            93%, 70%
======================================== =================== ===================

The rows were removed, and run 5 was made on the same layout with an empty
pending list.

Own checks on the run 4 layout
------------------------------

``make checks`` on the same final database, after run 4:

::

    PASS xcheck rtl: 27 control outputs known in reset and after release
    PASS xcheck netlist: 27 control outputs known in reset and after release
    PASS scan_shift: 8 chains shift their patterns through in exactly their lengths
    PASS clock_report slow: insertion delay, skew and the channel difference within their limits
    PASS clock_report typ: insertion delay, skew and the channel difference within their limits
    PASS clock_report fast: insertion delay, skew and the channel difference within their limits
    PASS hold_report func: hold-fix share 3.9%, worst hold slack 0.132 ns at typ
    PASS hold_report shift: hold-fix share 3.9%, worst hold slack 0.132 ns at typ
    PASS utilization: 53.8% of the core from a start of 52%, rows 35.4% full

At the slow corner the insertion delay is 1.899 ns on ``clk_core``, 1.749 ns
on ``clk_nand``, 1.139 ns on ``clk_in`` and 0.960 ns on ``clk_reg``, the
largest skew is 0.200 ns (``clk_core``), and the two core clocks reach the
channel registers 77 ps apart.

Run 5
-----

Run 5 was made on the layout of run 4 (commit ``496b1ad``) with an empty
pending list, and without ``--record``, so its figures were compared with
those of run 4 in ``runs/signoff.csv``. It passed every check:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 68 s
    PASS  placement    3 of 3 items passed, 72 s
    PASS  bench        19 of 19 items passed, 95 s
    PASS  grid         7 of 7 items passed, 101 s
    PASS  crossings    9 of 9 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  parasitics   3 of 3 items passed, 143 s
    PASS  electrical   19 of 19 items passed, 144 s
    PASS  slack        36 of 36 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  corners      12 of 12 items passed, 155 s
    PASS  macros       15 of 15 items passed, 169 s
    PASS  gatesim      24 of 24 items passed, 357 s
    PASS  constrained  19 of 19 items passed, 372 s
    PASS  clocks       19 of 19 items passed, 373 s
    PASS  exceptions   3 of 3 items passed, 373 s
    PASS  sdc          24 of 24 items passed, 410 s
    PASS  power        6 of 6 items passed, 472 s
    PASS  routing      6 of 6 items passed, 544 s
    PASS  mutants      2 of 2 items passed, 558 s
    PASS  rtl          7 of 7 items passed, 643 s
    PASS  ir           2 of 2 items passed, 696 s
    PASS  lvs          12 of 12 items passed, 823 s
    PASS  drc          3 of 3 items passed, 2323 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS afyon_rbc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout was built by ``make`` (synthesis to GDS with the ECO) from the
files of commit ``496b1ad``, and the sign-off command and the project's own
checks were run on it one after the other. ``make signoff``, which does the
same as one command from a clean checkout, was not run end to end after
that commit.

Run 6
-----

Run 6 was made by hand (``signoff run``, 8 cores) on the layout of commit
``cacf0e3``: port registers at their pins and the ECO as a stage of its
own, with the same RTL. The testbench was being changed while it ran, and
the copy that the gate-level check took did not compile there:

::

    ERROR gatesim      12 of 13 items passed, 578 s
            error synth/build: make exited with 2: Vbench___024root__1_long1.cpp:2040:67: error: cannot convert 'unsigned int' to 'const Vbench_afyon_rbc_tb__DOT__injection_t__struct__0&'
    FAIL  record       19 of 20 items passed, 0 s
            fail cell_area_um2: 9.2485e+05, recorded as 9.0154e+05 (within 1.8e+04)
    SIGNOFF FAIL afyon_rbc (not signed off): 28 passed; failed: gatesim, record; not applicable: frozen, rebuilt, levels, faults

The gate-level check alone (``--only gatesim``) then passed on the finished
testbench, 24 of 24. The cell area grew by 2.6% over run 4, mostly with the
655 hold buffers of the ECO's 40 ps margin, and run 7 records it anew. All
other checks passed, among them the two new goals (die area 3,498,268 µm²,
NAND cycles per 1000 beats 2000). Setup slack was +1.229 ns (func, slow)
and hold slack +0.084 ns (fast).

Worst paths of run 6 (``scripts/worst_paths.py``), functional mode:

============== ================================== =================================== ===== ==========================================
Path group     Startpoint                         Endpoint                            Slack Largest stages (ns)
============== ================================== =================================== ===== ==========================================
clk_core setup ``u_journal.u_bank0.u_macro``      ``u_journal.capture0[63]``          1.229 SRAM read 6.777
clk_nand setup ``scan_lockup_2``                  ``u_nand0.queue[1][2]``             2.204 latch 0.385, buf_16 0.231, buf_8 0.191
clk_in setup   ``u_ingress.skid_count[1]``        ``u_ingress.u_fifo.storage[7][42]`` 2.999 nor2_1 0.551, sdfrbpq_1 0.452, buf_1 0.452
clk_core hold  ``u_desc_table.memory_address[0]`` ``u_desc_table.u_table.u_macro``    0.084 dlygate4sd3_1 0.254, sdfrbpq_1 0.137
clk_nand hold  ``u_nand1.read_address[4]``        ``u_nand1.u_buffer.u_macro``        0.098 dlygate4sd3_1 0.244, sdfrbpq_1 0.136
============== ================================== =================================== ===== ==========================================

Run 7
-----

Run 7 was the first release run. ``make signoff`` was started in a fresh clone of
commit ``89ad73f`` with an empty build folder, and ran the flow, the ECO
stage, the GDS, the views and the project's own checks, then the whole
sign-off with ``--release`` (8 cores), in 1,281 s in all. Its layout is the
one of commit ``dde6e29`` (the same ECO DEF hash, ``32ef9f6c…615d``), whose
figures ``make signoff-record`` had written to ``runs/signoff.csv`` before.
The lock check had nothing to compare in the clone, which has no lock
folder beside it; it passed in runs 5 and 6 in the working copy.

::

    PASS  rebuilt      7 of 7 items passed, 14 s
    PASS  crossings    9 of 9 items passed, 110 s
    PASS  bench        19 of 19 items passed, 116 s
    PASS  slack        36 of 36 items passed, 175 s
    PASS  gatesim      24 of 24 items passed, 498 s
    PASS  ir           2 of 2 items passed, 718 s
    PASS  lvs          12 of 12 items passed, 832 s
    PASS  drc          3 of 3 items passed, 833 s
    PASS  mutants      2 of 2 items passed, 914 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 70 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS afyon_rbc: 31 passed; not applicable: lock, frozen, levels

The project's own checks in the same run::

    PASS xcheck rtl: 27 control outputs known in reset and after release
    PASS xcheck netlist: 27 control outputs known in reset and after release
    PASS scan_shift: 8 chains shift their patterns through in exactly their lengths
    PASS clock_report slow: insertion delay, skew and the channel difference within their limits
    PASS hold_report func: hold-fix share 4.0%, worst hold slack 0.145 ns at typ
    PASS hold_report shift: hold-fix share 4.0%, worst hold slack 0.145 ns at typ
    PASS utilization: 53.9% of the core from a start of 52%, rows 35.6% full
    PASS secded: both codecs match the reference codewords, correct every single flip and flag every double

The four project faults were each caught:

============================ ============ =========================================================================
Fault                        Caught by    Line
============================ ============ =========================================================================
``flash_fault_late_stop``    bench        ``BENCH FAIL nand0_wr_valid high 5 clk_nand edges after a flash fault``
``nand_handshake_slow``      bench        ``BENCH FAIL nand0 offers the word of a dram beat 10 clk_nand edges ...``
``reset_sync_bypass``        crossings    ``rst_core_n to u_nand0.capture_data[0]: stage 1 of 2 ... must feed one
                                          flip-flop of its own clock and nothing else``
``lockup_latch_removed``     scan shift   exit 2 and ``FAIL scan_shift``
============================ ============ =========================================================================

Stage times: synthesis 7 s, floorplan 1 s, placement 17 s, clock tree 55 s,
route 38 s, final 1 s, ECO 51 s, sign-off 990 s.

============================== ======== ======== ========
Slack (ns), setup / hold       Slow     Typical  Fast
============================== ======== ======== ========
func                           1.229 /  2.756 /  3.078 /
                               0.247    0.148    0.084
shift                          15.482 / 16.729 / 17.413 /
                               0.247    0.148    0.084
============================== ======== ======== ========

Worst paths of run 7 (``scripts/worst_paths.py``).

Functional mode, setup at the slow corner:

============ =============================== =================================== ========== ===============================================
Group        Startpoint                      Endpoint                            Slack (ns) Largest stages (ns)
============ =============================== =================================== ========== ===============================================
asynchronous ``u_rst_core_core_sync.stage2`` ``u_read_return.input_data[105]``   1.371      sdfrbpq_1 0.328, buf_4 0.212, mux2_1 0.172
clk_core     ``u_journal.u_bank0.u_macro``   ``u_journal.capture0[63]``          1.229      SRAM 6.777, sdfrbpq_1 0.001
clk_in       ``u_ingress.skid_count[1]``     ``u_ingress.u_fifo.storage[7][42]`` 2.999      nor2_1 0.551, sdfrbpq_1 0.452, buf_1 0.452
clk_nand     ``scan_lockup_2``               ``u_nand0.queue[1][2]``             2.204      dllrq_1 0.385, buf_16 0.231, buf_8 0.191
clk_reg      ``u_regs.reg_rdata[7]``         ``scan_lockup_0``                   18.242     sdfrbpq_1 0.584, dllrq_1 0.004, sdfrbpq_1 0.001
path delay   ``u_regs.hold_address[9]``      ``u_regs.rdata_hold[16]``           2.814      buf_1 0.749, nand3_1 0.724, nand2_1 0.526
============ =============================== =================================== ========== ===============================================

Functional mode, hold at the fast corner:

============ ================================== ================================ ========== =================================================
Group        Startpoint                         Endpoint                         Slack (ns) Largest stages (ns)
============ ================================== ================================ ========== =================================================
asynchronous ``u_rst_core_core_sync.stage2``    ``u_recovery.rewind``            0.307      sdfrbpq_1 0.124, buf_4 0.076, buf_1 0.065
clk_core     ``u_desc_table.memory_address[0]`` ``u_desc_table.u_table.u_macro`` 0.084      dlygate4sd3_1 0.254, sdfrbpq_1 0.137, buf_1 0.056
clk_in       ``u_ingress.u_fifo.wr_gray[2]``    ``u_ingress.u_fifo.wr_gray[4]``  0.147      sdfrbpq_1 0.129, sdfrbpq_1 0.002
clk_nand     ``u_nand1.read_address[4]``        ``u_nand1.u_buffer.u_macro``     0.098      dlygate4sd3_1 0.244, sdfrbpq_1 0.136, buf_1 0.060
clk_reg      ``reg_wdata[5]``                   ``u_regs.wdata_input[5]``        0.162      dlygate4sd2_1 0.113, buf_1 0.035, in 0.002
============ ================================== ================================ ========== =================================================

Shift mode, setup at the slow corner:

======== ======================== ===================== ========== =============================================================
Group    Startpoint               Endpoint              Slack (ns) Largest stages (ns)
======== ======================== ===================== ========== =============================================================
scan_clk ``u_nand2.queue[0][27]`` ``nand2_wr_data[27]`` 15.482     dlygate4sd3_1 0.728, dlygate4sd3_1 0.645, dlygate4sd3_1 0.637
======== ======================== ===================== ========== =============================================================

Shift mode, hold at the fast corner:

======== ================================== ================================ ========== =================================================
Group    Startpoint                         Endpoint                         Slack (ns) Largest stages (ns)
======== ================================== ================================ ========== =================================================
scan_clk ``u_desc_table.memory_address[0]`` ``u_desc_table.u_table.u_macro`` 0.084      dlygate4sd3_1 0.254, sdfrbpq_1 0.137, buf_1 0.056
======== ================================== ================================ ========== =================================================


The journal change of review finding C5 followed run 7, and runs 8 and 9
were made on its layout.

Run 8
-----

Run 8 was ``make signoff`` in a fresh clone of commit ``12f2239``, the
layout with journal error counts, the error-injection register and the
ECO's channel clock balance. It failed one check, because the sign-off
configuration still listed as unread the register write-data bits that the
injection register now reads::

    FAIL  structure    6 of 7 items passed, 47 s
            fail listed: 8 [[allow]] names that match no finding: unread_input reg_wdata[16], unread_input reg_wdata[17], unread_input reg_wdata[18], unread_input reg_wdata[19], unread_input reg_wdata[20] and 3 more
    SIGNOFF FAIL afyon_rbc (not signed off): 30 passed; failed: structure; not applicable: lock, frozen, levels

Every other check passed, the project's own checks too. Commit ``09b1fc9``
takes the eight names off the list, and ``--only structure`` then passed
7 of 7 on the same layout.

Run 9, release
--------------

Run 9 is the release run. ``make signoff`` was started in a fresh clone of
commit ``09b1fc9`` with an empty build folder, and ran the flow, the ECO
stage, the GDS, the views and the project's own checks, then the whole
sign-off with ``--release`` (8 cores), in 1,305 s in all. Its ECO DEF has
the hash of the working copy's (``2fa4c037…928d``), whose figures ``make
signoff-record`` had written to ``runs/signoff.csv`` before. The lock check
had nothing to compare in the clone, which has no lock folder beside it.

::

    PASS  rebuilt      7 of 7 items passed, 14 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  crossings    9 of 9 items passed, 111 s
    PASS  bench        19 of 19 items passed, 185 s
    PASS  slack        36 of 36 items passed, 265 s
    PASS  coverage     3 of 3 items passed, 463 s
    PASS  gatesim      24 of 24 items passed, 586 s
    PASS  ir           2 of 2 items passed, 746 s
    PASS  lvs          12 of 12 items passed, 808 s
    PASS  drc          3 of 3 items passed, 823 s
    PASS  mutants      2 of 2 items passed, 893 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 75 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS afyon_rbc: 31 passed; not applicable: lock, frozen, levels

The project's own checks in the same run::

    PASS xcheck rtl: 27 control outputs known in reset and after release
    PASS xcheck netlist: 27 control outputs known in reset and after release
    PASS scan_shift: 8 chains shift their patterns through in exactly their lengths
    PASS clock_report slow: insertion delay, skew and the channel difference within their limits
    PASS hold_report func: hold-fix share 4.0%, worst hold slack 0.139 ns at typ
    PASS hold_report shift: hold-fix share 4.0%, worst hold slack 0.139 ns at typ
    PASS utilization: 54.3% of the core from a start of 52%, rows 36.2% full
    PASS secded: both codecs match the reference codewords, correct every single flip and flag every double

The four project faults were each caught:

============================ ============ =========================================================================
Fault                        Caught by    Line
============================ ============ =========================================================================
``flash_fault_late_stop``    bench        ``BENCH FAIL nand0_wr_valid high 5 clk_nand edges after a flash fault``
``nand_handshake_slow``      bench        ``BENCH FAIL nand0 offers the word of a dram beat 10 clk_nand edges ...``
``reset_sync_bypass``        crossings    ``rst_core_n to u_nand0.capture_data[0]: stage 1 of 2 ... must feed one
                                          flip-flop of its own clock and nothing else``
``lockup_latch_removed``     scan shift   exit 2 and ``FAIL scan_shift``
============================ ============ =========================================================================

Mutants were caught at 30 of 30 over all modules and 14 of 20 in control
logic, coverage stood at 99.8% of lines and 99.3% of branches, and power at
63.1 mW. Stage times: synthesis 7 s, floorplan 1 s, placement 18 s, clock
tree 77 s, route 41 s, final 0 s, ECO 61 s, sign-off 975 s.

============================== ======== ======== ========
Slack (ns), setup / hold       Slow     Typical  Fast
============================== ======== ======== ========
func                           1.179 /  2.680 /  3.042 /
                               0.235    0.143    0.082
shift                          15.544 / 16.775 / 17.443 /
                               0.235    0.143    0.082
============================== ======== ======== ========

Worst paths of run 9 (``scripts/worst_paths.py``).

Functional mode, setup at the slow corner:

============ =============================== =============================== ========== ===============================================
Group        Startpoint                      Endpoint                        Slack (ns) Largest stages (ns)
============ =============================== =============================== ========== ===============================================
asynchronous ``u_rst_core_core_sync.stage2`` ``u_read_return.input_data[5]`` 1.212      sdfrbpq_1 0.331, mux2_2 0.231, buf_8 0.153
clk_core     ``u_journal.u_bank0.u_macro``   ``u_journal.capture0[43]``      1.179      SRAM 6.791, sdfrbpq_1 0.001
clk_in       ``in_data[57]``                 ``u_ingress.port_data[57]``     3.417      dlygate4sd3_1 0.667, buf_1 0.130, in 0.009
clk_nand     ``scan_lockup_2``               ``u_nand0.queue[1][2]``         2.050      dllrq_1 0.398, inv_4 0.107, inv_8 0.091
clk_reg      ``u_regs.reg_rdata[13]``        ``scan_lockup_0``               18.284     sdfrbpq_1 0.557, sdfrbpq_1 0.003, dllrq_1 0.002
path delay   ``u_regs.hold_address[8]``      ``u_regs.rdata_hold[1]``        2.281      nand4_1 0.966, a21oi_1 0.891, sdfrbpq_1 0.836
============ =============================== =============================== ========== ===============================================

Functional mode, hold at the fast corner:

============ =============================== ================================ ========== =================================================
Group        Startpoint                      Endpoint                         Slack (ns) Largest stages (ns)
============ =============================== ================================ ========== =================================================
asynchronous ``u_rst_core_core_sync.stage2`` ``u_write_path.segment_written`` 0.286      sdfrbpq_1 0.125, mux2_2 0.084, buf_1 0.061
clk_core     ``u_journal.memory_address[1]`` ``u_journal.u_bank0.u_macro``    0.082      dlygate4sd2_1 0.185, sdfrbpq_1 0.133, inv_1 0.107
clk_in       ``u_rst_in_in_sync.stage2``     ``scan_lockup_1``                0.127      sdfrbpq_1 0.126, sdfrbpq_1 0.001
clk_nand     ``u_nand1.read_address[0]``     ``u_nand1.u_buffer.u_macro``     0.102      dlygate4sd3_1 0.254, sdfrbpq_2 0.152, buf_1 0.055
clk_reg      ``u_rst_reg_reg_sync.stage1``   ``u_rst_reg_reg_sync.stage2``    0.173      sdfrbpq_1 0.127, sdfrbpq_1 0.001
============ =============================== ================================ ========== =================================================

Shift mode, setup at the slow corner:

======== ======================== ===================== ========== =============================================================
Group    Startpoint               Endpoint              Slack (ns) Largest stages (ns)
======== ======================== ===================== ========== =============================================================
scan_clk ``u_nand2.queue[0][13]`` ``nand2_wr_data[13]`` 15.544     dlygate4sd3_1 0.780, dlygate4sd3_1 0.671, dlygate4sd3_1 0.658
======== ======================== ===================== ========== =============================================================

Shift mode, hold at the fast corner:

======== =============================== ============================= ========== =================================================
Group    Startpoint                      Endpoint                      Slack (ns) Largest stages (ns)
======== =============================== ============================= ========== =================================================
scan_clk ``u_journal.memory_address[1]`` ``u_journal.u_bank0.u_macro`` 0.082      dlygate4sd2_1 0.185, sdfrbpq_1 0.133, inv_1 0.107
======== =============================== ============================= ========== =================================================


Run 10, release 1.0 again
-------------------------

Run 10 repeated the release run of release 1.0 at commit ``44c0ae7``, in a
fresh clone with the lock folder beside it, before release 1.1 was built in
the same clone. It rebuilt the same ECO DEF (``2fa4c037…928d``) and ended
``SIGNOFF PASS afyon_rbc: 32 passed; not applicable: frozen, levels``, the
lock included, with every figure equal to run 9's. Its record is in
*Release 1.1 runs*, section Release runs. The whole sign-off runs of
releases 1.1 and 1.2 that followed, E3 and E4, are recorded in *Release
1.2 runs*, and that of release 1.3, E5, in *Release 1.3 runs*. The whole sign-off runs of release 1.4,
W1 and the release run R1, are recorded in *Release 1.4 runs*.
