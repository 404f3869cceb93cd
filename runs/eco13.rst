Release 1.3 runs
================

Release 1.3 is a functional ECO in the base layers on the routed database of
release 1.2. It maps out journal words that fail twice (*Afyon-RBC plan*,
sections Release 1.3 and Release 1.3 implementation). This record covers the
patch and its stage as they were brought up, the runs of the sign-off
command on the working copy, and run E5, the release run.

Patch and stage
---------------

Each attempt below was judged by the stage's own log and, from attempt 4
on, by the sign-off command on the stage's database.

======= =============================================== ==================================================
Attempt Change                                          Result
======= =============================================== ==================================================
1       cone copy as in release 1.1, 8,192 random       the proof refused points in all eight rounds; with
        patterns                                        65,536 it closed in three rounds
2       new cells at the mean of their neighbours       global route 344% of the tracks near
                                                        (648, 907) µm, 13,325 markers after detailed
                                                        routing, no extraction
3       new cells spread by the global placer to a      router 0 markers, setup +0.53 ns and hold
        density of 0.6, release cells fixed             +0.08 ns on the stage's extraction
4       as 3 (sign-off on the working copy)             ``parasitics`` failed (349 nets, new register
                                                        names not escaped) and ``grid`` failed (216,332
                                                        supply pins open, no supply rules in the
                                                        database read from a DEF)
5       names escaped, supply rules given               ``grid``, ``parasitics``, ``slack``, ``frozen``,
                                                        ``routing`` and ``lvs`` passed; the LEF check
                                                        failed, because the map registers read three
                                                        unread inputs (``reg_wdata`` bits 22, 23, 31),
                                                        whose LEF pins gained antenna figures
6       map fields moved to write-data bits 19:0        81 new flops in place of 87, LEF equal to
                                                        release 1.0's, every own check passed
======= =============================================== ==================================================

A trial of a setup repair on the routed extraction, with a margin of 1.0 ns
on the new cells, took the stage's worst setup slack from 0.524 to 0.566 ns
only, because the worst path runs mostly through held release cells, and it
was left out.

The stage of attempt 6 on its own output (``make map-patch-repeat``) gave the
same DEF, ``c1460342…ae10``, in the working copy, at four and at eight threads.

Kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~

The 1.3 layout (DEF ``c1460342…ae10``) was checked once with the kit's extra
rules, in a whole sign-off run without the release bars on the working copy
(``signoff run signoff/afyon_rbc_1v3.toml -D e13_dir=build/eco13b -j 8``,
in which ``drc`` takes the extra rules): 862 rules, 0 markers, 1,868 s. The
density rules were not checked.

Project faults
~~~~~~~~~~~~~~

The first sign-off run on the working copy planted three faults. Release
1.1's fetch gating and release 1.2's discard, carried into the 1.3 copy,
were caught by the bench. The third, a journal that stages a record at a
mapped index (``tests/cases/faults/eco13_mapped_stage_not_skipped.patch``),
was not: ``no item of bench went from pass to fail``. The staging index
reaches a mapped index only in the cycle after a staging, while the journal
encodes the record and no new staging can start, and it steps on in that
same cycle. Right after a rewind the staging queue is empty, and the ring is
empty when the host writes the map, so no staging waits either. The gate on
the start of a staging is therefore shown by no test, and rests on the
proof of the netlist against the RTL, and that fault stays in the folder as
a miss. The configuration plants in its place a read scheduler that neither
waits at nor steps over a mapped index
(``eco13_mapped_fetch_not_skipped.patch``), which the bench catches in
``dram_fault``, ``flash_fault`` and ``reset_core``::

    dram_fault       [560324000] BENCH FAIL dram-fault recovery 3 at journal record 131, met first by a fetch
                     in normal reading, two stuck cells of bank 0: recording stops, CKPT_SEQ reads 10000192
                     and does not pass segment 10000195

Run E5, release 1.3
-------------------

Run E5 is ``make signoff-1v3`` in a fresh clone of commit ``efd8aa9`` with
the lock folder beside it, on 4 threads for the layout and 8 for the
sign-off command. It rebuilt releases 1.0, 1.1 and 1.2, checked their DEFs
against ``eco/release-1.3/base.sha256`` (all three ``OK``), made and proved
the patch, ran the patch stage (48 s, DEF ``c1460342…ae10``, the working
copy's), the GDS, views, picture and mask list, the own checks and the
sign-off, 1,691 s in all.

======================================= ==========
Stage                                   Time
======================================= ==========
release 1.0: synthesis to ECO stage     151 s
release 1.1: synthesis, patch, proof    48 s
release 1.1: patch stage                54 s
release 1.2: synthesis, metal stage     56 s
release 1.3: synthesis                  6 s
release 1.3: patch and its proof        109 s
release 1.3: patch stage                48 s
GDS, views, picture, mask list          73 s
own checks                              39 s
sign-off                                1,087 s
hold record, worst paths                20 s
======================================= ==========

The times of the stages between the logged ones are read from the times of
their output files.

::

    PASS  rebuilt      7 of 7 items passed, 8 s
    PASS  slack        36 of 36 items passed, 114 s
    PASS  frozen       6 of 6 items passed, 223 s
            note: clock_tree: frozen.except allows 81 changes
    PASS  bench        19 of 19 items passed, 366 s
    PASS  gatesim      24 of 24 items passed, 452 s
    PASS  lvs          12 of 12 items passed, 772 s
    PASS  drc          3 of 3 items passed, 798 s
    PASS  mutants      2 of 2 items passed, 869 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       3 of 3 items passed, 215 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS afyon_rbc_1v3: 33 passed; not applicable: levels

The own checks of the run all passed: the four-state checks of the RTL and
the netlist, the scan shift of the eight chains at their new lengths, the
clock report at three corners, the hold report, utilization, the SEC-DED
check and the floorplan check. ``make equivalence-final-1v3`` proved the
final netlist equal to the 1.3 RTL on the same layout in the working copy
(``EQUIVALENT (exit 0)``), and ``make map-patch-repeat`` gave the same DEF.

============================== ================= ===================
Figure                         Run E4 (1.2)      Run E5 (1.3)
============================== ================= ===================
setup WNS, func, slow          +1.142 ns         +0.845 ns
setup TNS                      0                 0
hold, slow                     +0.235 ns         +0.235 ns
hold, typical                  +0.143 ns         +0.143 ns
hold, fast                     +0.086 ns         +0.088 ns
hold-fix share                 4.0%              3.9%
cells placed                   48,531            49,719
cell area                      946,790 µm²       961,102 µm²
synthesized cells              33,403            34,239
wire length                    3,237,397 µm      3,370,134 µm
vias                           360,136           377,663
DRC, LVS                       clean, clean      clean, clean
cells added, removed           0, 0              2,761, 1,573
cells moved, resized           0, 0              0, 0
nets rerouted                  22                7,051
layers changed                 Metal1 to Metal3, base layers, Metal1 to
                               Via1, Via2        Metal5, Via1 to Via4
power                          63.15 mW          63.58 mW
static IR drop                 0.119%            0.118%
coverage, lines and branches   99.8%, 99.3%      99.8%, 99.4%
mutants, all and control       100%, 70%         100%, 75%
insertion, skew, clk_core      2.065, 0.186 ns   2.088, 0.204 ns
channel difference             35 ps             29 ps
scan chains                    1,081 (0 to 6),   1,092 (0), 1,091
                               1,080 (7)         (1 to 7)
============================== ================= ===================

The figures of both runs are the sign-off command's, except the hold-fix
share, insertion delay, skew and channel difference, which are the own
checks' at the slow corner. The goals were 2,910 cells added, 1,573
removed, 0 moved and resized, and 7,904 nets rerouted. Of the 2,761 cells
added, 2,425 are the patch and 336 the buffers and sized copies of the
stage. Control mutants rose to 75%, because the new rounds catch one more
survivor of release 1.2.

Slack by mode and corner in run E5, from the sign-off command:

====== ========================= =========================
Corner Setup, func / shift (ns)  Hold, func / shift (ns)
====== ========================= =========================
slow   +0.845 / +15.552          +0.235 / +0.235
typ    +2.664 / +16.779          +0.143 / +0.143
fast   +3.033 / +17.446          +0.088 / +0.088
====== ========================= =========================

The patch stage's own extraction met the hold floor of 30 ps everywhere
(+0.081 ns at the fast corner), so it made no repair round.

The worst paths of run E5 (``build/eco13/worst_paths.rst``):

============ ================================ ================================= ==========
Group        Startpoint                       Endpoint                          Slack (ns)
============ ================================ ================================= ==========
asynchronous ``u_rst_core_core_sync.stage2``  ``u_read_return.input_data[5]``   1.196
clk_core     ``u_journal.checkpoint_beat[4]`` ``u_journal.checkpoint_index[6]`` 0.845
clk_in       ``in_data[57]``                  ``u_ingress.port_data[57]``       3.417
clk_nand     ``scan_lockup_2``                ``u_nand0.queue[1][2]``           2.021
clk_reg      ``u_regs.reg_rdata[13]``         ``scan_lockup_0``                 18.281
path delay   ``u_regs.hold_address[0]``       ``u_regs.rdata_hold[0]``          1.610
============ ================================ ================================= ==========

Setup at the slow corner in the functional mode. The clk_core path is
release 1.2's, from ``checkpoint_beat`` through the free-space rule, and it
now ends in the patch's copy of the checkpoint decision, which selects the
checkpoint registers' next values through new inverters and buffers; it
lost 0.297 ns. The path delay group is the register port's read
multiplexer into the core, which the new addresses widen. Hold at the fast
corner is worst on ``u_nand2.write_data[19]`` into its channel buffer,
+0.088 ns.

Masks
~~~~~

``make mask-list-1v3`` compares the GDS of release 1.3 with release 1.2's.
Shapes count the top cell's own shapes and its placed cells and vias on
each layer, so a moved fill cell counts on every base layer.

============= ================ ==============
Layer         Shapes removed   Shapes added
============= ================ ==============
Activ         8,563            8,968
GatPoly       8,563            8,968
Cont          8,563            8,968
pSD, NWell    8,563 each       8,968 each
Metal1        20,655           27,045
Via1          8,246            12,626
Metal2        38,361           62,541
Via2          11,685           18,670
Metal3        28,358           48,277
Via3          3,942            7,876
Metal4        9,830            20,780
Via4          1,904            4,132
Metal5        3,573            8,049
============= ================ ==============

Metal1 pin and text shapes and the cell boundaries change with the placed
cells. TopVia1 and every layer above it, which carry the power grid, are
release 1.2's.

Spare cells
~~~~~~~~~~~

Release 1.3 uses no spare cell and removes none (*Afyon-RBC plan*, section
Release 1.3 implementation). The spare flop that holds ``read_stale`` since
release 1.2 now stands on scan chain 1, after
``u_read_return.g_slot[6].data[87]``, with 1.6 mm of added scan wire, and
its scan enable comes from a scan_en leaf 44 µm away.

===== ================================================== ==========
Group Used                                               Left
===== ================================================== ==========
12    nor2, inverter (release 1.2)                       12
13    scan flop, inverter, o21ai, nand2, a21oi           9
      (release 1.2)
other none                                               14 each
===== ================================================== ==========

273 spare cells are left, with 19 of the 20 spare flops, and none was
removed.

Not checked
-----------

The metal density rules were run by no check. The SRAMs are black boxes to
LVS. The bench does not place the cases listed in *Bench runs*, section
Release 1.3 bench, and the gate on the start of a staging at a mapped index
is shown by no test (section Project faults above).
