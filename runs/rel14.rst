Release 1.4 runs
================

Release 1.4 is release 1.3's function built again from RTL to GDS with clock
gates, a leaner clock tree and SRAM enables raised only for an access
(*Afyon-RBC plan*, section Release 1.4: power). This record covers the
attempts that brought the flow up, each judged at the tree stage or on the
routed layout by the sign-off command's power and the flow's own timing,
and runs R1 and R2, the release runs.

Clock tree trials
-----------------

The leaf buffer and leaf span were chosen on the release 1.3 RTL by the tree
stage's workload estimate (``scripts/power_estimate.tcl``, typical corner,
placement parasitics, data at the timer's default rate, so only the clock
group is comparable with sign-off).

===== ================================ ============= ===================== ===============
Trial Leaves                           Clock group   ``clk_core`` latency  Clock buffers
                                       (estimate)    slow (ns)             ``clk_core``
===== ================================ ============= ===================== ===============
t0    release 1.0's tree (buf_8/16,    10.5 mW       1.894 to 2.046        1,651
      80 um)
t1    buf_4, 80 um                     7.8 mW        2.131 to 2.296        1,654
t2    buf_4, 150 um                    7.3 mW        1.862 to 2.006        1,333
t3    buf_2, 80 um                     6.8 mW        1.833 to 1.996        1,839
t4    buf_2, 150 um                    6.3 mW        1.791 to 1.972        1,405
===== ================================ ============= ===================== ===============

Trial t4 was taken. Its leaves hold up to eight sinks, and its largest slew
at a register clock pin is 154 ps, against 59 ps with the strong leaves.

Attempts
--------

Attempt A0 ran the 1.3 RTL through the new settings to the ECO stage, and
A1 to A3 the 1.4 RTL. Each routed layout was judged by the ECO stage's
timing and by the sign-off command's power (``signoff run ... --only
power``), and from A1 on by its netlist runs, proofs and the own checks.

======= ================================== ====================================================
Attempt Change                             Result
======= ================================== ====================================================
A0      1.3 RTL, tree of trial t4          the ECO stage left setup -0.113 ns at slow: the
                                           recovery checks of the core reset, whose
                                           synchronizer the placer had put at the west edge
A0      core reset synchronizer fixed      setup +1.185 ns, hold +0.078 ns; 54.31 mW (clock
        near the core centre               10.44, sequential 31.72, combinational 4.24,
                                           macro 7.90)
A1      1.4 RTL, 26 new gates, gates at    setup +0.673 ns, hold +0.094 ns; 46.26 mW (clock
        their registers' centre            8.86, sequential 25.37); ``gatesim`` failed four
                                           tests on both netlists (``regs``: ``RELEASE reads
                                           00000000``), because registers behind closed gates
                                           were never reset from random start states; ``rtl``
                                           found 342 registers whose next states differ; the
                                           fresh review (rows R28 to R41) found two gates on
                                           the register port
A2      gates open in reset, register      setup +0.944 ns, hold +0.090 ns; 47.09 mW;
        port ungated (22 new gates)        ``gatesim``, ``rtl``, ``equiv``, ``crossings`` and
                                           the bench passed; the four-state check failed
                                           (``scan_out[6]`` unknown, its chain ended on a
                                           flop that takes journal read data), a gate lay
                                           104.5 um from its registers' centre, and the views
                                           found no corner names in the 1.4 settings
A3      gates fixed throughout, chains     global route overflow of one gcell (Metal2 at
        end off SRAM data                  (662, 893) um, 8 of 7 tracks); stopped
A3      gates fixed for the tree stage     setup +1.131 ns, hold +0.076 ns, gates within
        only                               16.2 um of their registers' centre, every own
                                           check passed; 47.00 mW
======= ================================== ====================================================

The netlist-run failures of A1 did not show in the RTL bench, because
Verilator starts registers at zero there, and the four-state bench passed,
because its simulator counts the reset's change from unknown to low as an
edge. Silicon is not concerned, since the asynchronous reset needs no
clock, but the gates now open while their registers' reset is asserted.

Working-copy sign-off W1
------------------------

``signoff run signoff/afyon_rbc_1v4.toml -j 8`` on attempt A3 in the working
copy, without the release bars, so that ``drc`` took the kit's extra rules,
ended ``SIGNOFF PASS afyon_rbc_1v4: 32 passed; not applicable: frozen,
levels``. Its ``drc`` ran 862 rules on the 1.4 layout (DEF
``c600bc9b…95fc``) with no marker in 1,778 s; the density rules were not
checked. ``faults`` caught all four project faults, each in the bench.
``make signoff-1v4-record`` then wrote the 1.4 rows of ``runs/signoff.csv``.

Rebuild of releases 1.0 to 1.3 (B1)
-----------------------------------

``make rebuild-check`` in a fresh clone of commit ``f025064``, after every
change of this release to shared files (the stage scripts chosen by make
variables, ``flow/scan_stitch.tcl`` with its new rule off by default), built
releases 1.0 to 1.3 in 466 s at four threads and found each DEF equal to its
recorded hash:

::

    build/flow/7_eco.def: OK
    build/eco/8_patch.def: OK
    build/eco12/9_metal.def: OK
    build/eco13/10_patch.def: OK

Release run R1
--------------

``make signoff-1v4`` ran as one command in a fresh clone of commit
``edcf943``, with the lock folder beside it and an empty build folder, at
four layout threads and eight sign-off cores, in 1,181 s. It rebuilt the
layout of attempt A3 exactly (DEF ``c600bc9b…95fc``, the one that W1 checked
with the extra DRC rules), the GDS, views and picture; ``rel14-lef-check``
found the abstract equal to release 1.0's in every pin and shape, with 3,377
antenna statements different; every own check passed (``checks.status``
0).

======================= ========
Stage                   Time (s)
======================= ========
synthesis               5
floorplan               1
placement               12
clock trees             47
routing                 25
final                   1
ECO                     49
sign-off                939
======================= ========

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 9 s
    PASS  crossings    9 of 9 items passed, 88 s
    PASS  bench        19 of 19 items passed, 284 s
    PASS  slack        36 of 36 items passed, 316 s
    PASS  clocks       19 of 19 items passed, 439 s
    PASS  power        6 of 6 items passed, 552 s
    PASS  gatesim      24 of 24 items passed, 621 s
    PASS  rtl          7 of 7 items passed, 694 s
    PASS  drc          3 of 3 items passed, 725 s
    PASS  lvs          12 of 12 items passed, 780 s
    PASS  mutants      2 of 2 items passed, 795 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 139 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS afyon_rbc_1v4: 32 passed; not applicable: frozen, levels

Run R2 repeated the release run at commit ``4c28449``, the last code
commit, in a fresh clone, after the gate timing check had joined the own
checks and the proof targets had been mended. It rebuilt the same DEF
(``c600bc9b…95fc``), every own check passed, the gate timing check
included, and it ended ``SIGNOFF PASS afyon_rbc_1v4: 32 passed; not
applicable: frozen, levels`` in 1,022 s (sign-off 806 s).

Before and after
~~~~~~~~~~~~~~~~

Run E5 is release 1.3's release run (*Release 1.3 runs*). Power is the
sign-off command's on the ``workload`` test at the typical corner; the
clock domains carry their tree and flop power, and the channel buffers
(6.28 mW) are counted apart. Clock buffers are the cells of the sign-off
command's clock group; the clock wire is the tree builder's figure.

=================================== =============================== ===============================
Figure                              Run E5 (release 1.3)            Run R1 (release 1.4)
=================================== =============================== ===============================
power                               63.58 mW                        47.00 mW
clock, sequential                   19.09, 32.27 mW                 9.29, 25.63 mW
combinational, macro                4.32, 7.90 mW                   4.19, 7.90 mW
``clk_core`` tree and flops         37.52 mW                        24.45 mW
``clk_in``                          8.99 mW                         6.26 mW
``clk_nand``                        4.62 mW                         4.01 mW
``clk_reg``                         0.23 mW                         0.20 mW
gates, flops behind them            12, 1,728                       34, 3,230
clock buffers                       1,992 (220 buf_16, 1,770 buf_8, 2,065 (81 buf_16, 309 buf_8,
                                    2 buf_2)                        1,675 buf_2)
clock cell area                     52,209 um2                      27,301 um2
clock wire                          223 mm                          245 mm
setup WNS, TNS (func, slow)         +0.845 ns, 0                    +1.130 ns, 0
hold, fast / typical / slow         +0.088 / +0.143 / +0.235 ns     +0.076 / +0.154 / +0.252 ns
cell area, utilization              961,102 um2, 57.7%              894,389 um2, 55.7%
hold-fix share                      3.9%                            4.6%
insertion, skew (``clk_core``,      2.088 ns, 0.204 ns              2.175 ns, 0.338 ns
slow)
channel difference (slow)           29 ps                           68 ps
IR drop                             0.118% (1.42 mV)                0.123% (1.47 mV)
DRC, LVS                            clean, clean                    clean, clean
coverage, lines and branches        99.8%, 99.4%                    100%, 99.6%
mutants, all and control            100%, 75%                       96.7%, 70%
scan chains                         1,092 and 7 x 1,091             1,092 and 7 x 1,091
throughput (read, write, NAND per   2000, 2000, 2000; 1000; 9       the same
1000 beats; link; NAND latency)
=================================== =============================== ===============================

Worst paths
~~~~~~~~~~~

From ``scripts/worst_paths.py`` on R1's sign-off output, functional mode:

============ =============================== ============================= ============ ==========
Group        Startpoint                      Endpoint                      Setup, slow  Hold, fast
============ =============================== ============================= ============ ==========
clk_core     ``u_journal.u_bank0.u_macro``   ``u_journal.capture0[61]``    +1.131 ns
clk_core     ``u_journal.memory_wdata1[48]`` ``u_journal.u_bank1.u_macro``              +0.076 ns
clk_nand     ``scan_lockup_2``               ``u_nand0.queue[1][5]``       +1.992 ns
clk_nand     ``u_nand3.read_enable``         ``u_nand3.u_buffer.u_macro``               +0.088 ns
clk_in       ``in_retx_ready``               ``u_ingress.in_retx_valid``   +3.760 ns
clk_in       ``u_ingress.skid_count[0]``     ``u_ingress.skid0[4]``                     +0.144 ns
clk_reg      ``u_regs.reg_rdata[22]``        ``scan_lockup_0``             +18.121 ns
clk_reg      ``reg_wdata[28]``               ``u_regs.wdata_input[28]``                 +0.101 ns
asynchronous ``u_rst_core_core_sync.stage2`` ``u_nand0.write_enable``      +2.639 ns
asynchronous ``u_rst_core_core_sync.stage2`` ``u_nand2.write_address[1]``               +0.316 ns
============ =============================== ============================= ============ ==========

The worst ``clk_core`` path is now the journal bank read into its capture
register, where release 1.3's was the patch's checkpoint decision. The
gating checks were read by ``make gate-timing`` (after R1, on the working
copy's database, whose DEF equals R1's, with the flow's extraction): the
worst setup is +2.062 ns at slow, from ``u_recovery.rewind`` to
``u_journal.u_gate_record``, and the worst hold +0.354 ns at fast, at
``u_ingress.u_gate_skid0``; typical +4.614 and +0.585 ns. With sign-off's
parasitics the same script gave +2.030 and +0.352 ns.

Proofs
~~~~~~

Sign-off's ``equiv`` proved the 1.4 synthesis against the 1.4 RTL, and its
``rtl`` check passed register by register. ``make equivalence-1v4`` and
``make equivalence-final-1v4`` proved the placed and the final netlist of
run R1's layout (DEF ``c600bc9b…95fc``, rebuilt in the working copy) equal
to the 1.4 RTL, both ``EQUIVALENT``. Their first runs had ended
``NOT-EQUIVALENT``, because the proof targets did not pass the 1.4 flow
variables, so make rebuilt ``build/rel14`` from the release 1.0 RTL before
the proof (CI trial at commit ``2482045``, step ``rel14-equivalence``);
``tools/rel14.mk`` now passes them.

``make rtl-proof-1v4``, the release 1.3 RTL against the 1.4 synthesis with
each clock gate read as an enable, did not prove the change. With registers
paired it stopped on names that do not pair all registers. In mode
``replace`` with two reset cycles it ended ``NOT-EQUIVALENT`` in frame 6,
at ``u_desc_table.u_table.u_macro.A_DIN[34]``, with the link's skid gates
among the suspects. A trial with the same golden and a synthesis of the 1.4 RTL without
the reset term in the gates' enables ran for 13 minutes and ended
``INCONCLUSIVE`` (no relation found between the registers) with no
difference, which points to the reset term at the release of the link
reset, where the proof reads the gate as an enable sampled at the edge and
the golden has none, but does not settle it. The trial's RTL was a scratch
copy and is not kept. Both runs count as failed proofs. The equality of function rests on the
locked bench, on the sign-off command's netlist runs and on the proofs of
each 1.4 netlist against the 1.4 RTL.

Not checked
~~~~~~~~~~~

Mutant 28, ``!rewind && stage`` held at 1 in the enable of staging entry 0's
gate, survives: it rewrites entry 0 only while the tail stands there, which
harms a record only when all four staging entries are full with the head at
entry 0, a case that no bench run reaches. The locked bench cannot take a new
test, and no own test covers it. The RTL never holds more than three staged
extents, so the mutant has no reachable effect (*Release 1.4 proof and
completed bench*). The density rules, the SRAMs' insides in
LVS, glitch power and the scan capture of the gates' enable logic are
checked by nothing.
