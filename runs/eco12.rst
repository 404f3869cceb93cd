Release 1.2 runs
================

Release 1.2 is a metal-only ECO on the routed database of release 1.1. It
adds the register ``read_stale`` to the journal on spare cells (*Afyon-RBC
plan*, section Release 1.2 implementation). This record covers the metal
stage and its attempts, run E3 (release 1.1 signed off again with the bench
that places journal upsets) and run E4 (the release run of release 1.2).

Metal stage
-----------

The stage (``make eco12-layout``) moves 24 pins onto seven spare cells of
groups 12 and 13 (``eco/release-1.2/spares.txt``), routes the 22 touched nets
on Metal1 to Metal3 in a scratch layout in which every other net is held as
special wiring, splices their wiring into release 1.1's DEF, and extracts and
times the result. Three ways of routing the touched nets were tried, each in
a scratch folder and judged by the router's markers and by the layers on which
the GDS differs from release 1.1's.

======= ============================================ =============== ==========================================
Attempt Touched nets                                 Router markers  Layers that differ
======= ============================================ =============== ==========================================
1       all routed again whole on Metal1 to Metal3   0               Metal1 to Metal5, Via1 to Via4
2       nets above Metal3 keep their wiring as       92, then 103    not spliced
        their own special wiring, and the router
        joins the new pin to the nearest old pin
3       nets above Metal3 keep their wiring, cut     2 (one at each  Metal1 to Metal3, Via1, Via2
        back below Metal3 at a lost pin, and a       join)
        branch ends on a pin laid over the wiring
======= ============================================ =============== ==========================================

In attempt 1 the old wiring of ``register_done`` and of ``net7768`` (the
inverse of ``rewind``) was removed with the net, and both had climbed to
Metal4 and Metal5, so four more masks would have changed. In attempt 2 the
old pins of a kept net are pins of no net in the scratch layout, so the
router reported each against its own net's wiring, and a branch that
reached an old pin collided with the via already on it. Giving the router
such a net with its old wiring as ordinary wiring made it route the net
again whole, Metal4 and Metal5 included, so that is not an option. Attempt
3 is the stage as committed. Before it, the inverter first chosen in group 12
(``spare_12_sg13g2_inv_1_0``) left one Metal1 spacing marker against a
neighbouring flop, and ``spare_12_sg13g2_inv_1_2`` of the same group was
taken instead. The clock input first joined ``clknet_leaf_565__00482_``,
whose wiring stays below Metal4, and was moved to the nearest leaf with room
for a sink, ``clknet_leaf_637__00482_``, once kept nets could take branches.

The stage on its own output of the final commit (``build/eco12/9_metal.log``)::

    metal patch: 22 nets touched, 3 joined by branches, 20 to route, 48965 held
    metal patch: 3 markers where a branch joins its own net, 0 others
    metal patch: slow setup 0.870 ns, hold 0.229 ns
    metal patch: typ setup 2.618 ns, hold 0.139 ns
    metal patch: fast setup 2.988 ns, hold 0.075 ns
    metal patch: left: nothing

The block's worst slacks are release 1.1's, because no path through the
patch is the worst. The paths through the patch, from the stage's own
extraction:

====== ====================== ======================
Corner Setup slack, ns        Hold slack, ns
====== ====================== ======================
slow   1.589                  0.944
typ    4.375                  0.534
fast   5.938                  0.315
====== ====================== ======================

The first database of the stage was read from a DEF that lists the supply
pins before the signal pins, and its LEF abstract listed them first too.
``make eco12-lef-check`` failed on it (``the LEF abstract of release 1.2
differs from release 1.0's``, 158 lines of difference, all of them the two
supply pins in another place), and the splice now lists the supply pins
after the signal pins, as release 1.1's database held them.

``make metal-repeat`` ran the whole stage again on the same inputs and wrote
the same DEF (``35ef0636…9078``). The stage takes 35 to 40 seconds, 10 of
them in the router.

Nets
~~~~

.. list-table::
   :header-rows: 1

   * - Nets
     - Change
     - Routed
   * - seven new nets
     - new
     - whole, on Metal1 to Metal3
   * - ``_00921_``, ``u_journal.state[2]``, ``u_journal.read_purpose[1]``,
       ``net11377``
     - gain a pin
     - whole; their wiring stayed below Metal4
   * - ``net7768``, ``clknet_leaf_637__00482_``
     - gain a pin
     - a branch onto the old wiring, which stays
   * - ``u_journal.register_done``
     - gains a pin and loses one
     - a branch, and the wiring below Metal3 that led only to
       ``eco_patch_cell_919`` removed
   * - ``_23574_`` and five tie nets
     - lose pins
     - whole, on Metal1 to Metal3
   * - two tie nets
     - lose pins
     - the wiring below Metal3 to the lost pins removed

Masks
~~~~~

``make mask-list`` on the GDS of both releases, on the layout of the final
commit::

    layer         removed    added
    Metal1             35       37
    Via1               19       31
    Metal2            129      330
    Via2               40      113
    Metal3             70      252
    placed cells or vias in the top cell: 203 differ
    layers that differ: Metal1, Via1, Metal2, Via2, Metal3
    PASSED

The same check on a copy of the 1.2 GDS with one Metal4 rectangle added
(``make mask-list-bad``) ended ``FAILED: expected the layers Metal1, Via1,
Metal2, Via2, Metal3``.

Kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~

As for the other releases, the 1.2 layout (DEF ``35ef0636…9078``) was run
once with the kit's extra rules, in a DRC-only run without the release bars
(``signoff run signoff/afyon_rbc_1v2.toml --only drc -j 4 --out
build/drc_extra_1v2``): 862 rules, 0 markers, 1,524 s. The density rules
were not checked.

Run E3, release 1.1 again
-------------------------

The release 1.1 bench gained the journal upset model and its rounds
(*Bench runs*), and the configuration the fault ``eco_fetch_not_gated``,
which run E1 missed, and the fault ``eco_register_read_in_rewind``. Run E3
is ``make signoff-eco`` in a fresh clone of commit ``1961941`` with the
lock folder beside it. It rebuilt release 1.0 (ECO DEF ``2fa4c037…928d``)
and the same patch DEF as run E2 (``7c1d77d4…aff0``), and ended::

    PASS  bench        19 of 19 items passed, 268 s
    PASS  coverage     3 of 3 items passed, 214 s
    PASS  mutants      2 of 2 items passed, 688 s
    PASS  faults       5 of 5 items passed, 127 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS afyon_rbc_eco: 33 passed; not applicable: levels

The run took 18 minutes 40 seconds to its verdict: synthesis 6 s,
placement 13 s, clock tree 52 s, route 28 s, ECO 41 s, the patch and its
proof about a minute, the patch stage 47 s, and the sign-off 821 s. Every
layout figure equals run E2's. Coverage rose from 99.1% to 99.3% of the
branches, because the commit-read branch of the patch is now reached, and
all five project faults were caught. No new case of the bench failed on
the release 1.1 RTL, so release 1.1 has no new open item.

Run E4, release 1.2
-------------------

Run E4 is ``make signoff-1v2`` in a fresh clone of commit ``8b9401b`` with
the lock folder beside it, on 4 threads for the layout and 8 for the
sign-off command. It rebuilt both earlier releases and checked their DEFs
against ``eco/release-1.2/base.sha256``, then ran the metal stage (34 s, DEF
``35ef0636…9078``), the GDS, the views, the mask list, the own checks and
the sign-off (730 s), 1,073 s in all.

======================================= ==========
Stage                                   Time
======================================= ==========
release 1.0: synthesis to ECO stage     115 s
release 1.1: synthesis, patch, proof    39 s
release 1.1: patch stage                40 s
release 1.2: synthesis                  5 s
metal stage                             34 s
GDS, views, picture, mask list          55 s
own checks                              30 s
sign-off                                730 s
======================================= ==========

The times of the stages between the logged ones are read from the times of
their output files. The first attempt at this run, at
commit ``5a3ee51``, stopped after the earlier releases, because the target
wrote their hashes into a folder that a clean clone did not yet have.

::

    PASS  equiv        6 of 6 items passed, 129 s
    PASS  frozen       15 of 15 items passed, 167 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  bench        19 of 19 items passed, 176 s
    PASS  gatesim      24 of 24 items passed, 409 s
    PASS  drc          3 of 3 items passed, 603 s
    PASS  lvs          12 of 12 items passed, 619 s
    PASS  mutants      2 of 2 items passed, 669 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 54 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS afyon_rbc_1v2: 33 passed; not applicable: levels

The own checks of the run all passed: the four-state checks of the RTL and
the netlist, the scan shift of the eight unchanged chains, the clock report
at three corners, the hold report, utilization, the SEC-DED check and the
floorplan check. ``make equivalence-final-1v2`` proved the final netlist
equal to the 1.2 RTL on the same layout (``EQUIVALENT (exit 0)``).

============================== ================= =================
Figure                         Run E2 (1.1)      Run E4 (1.2)
============================== ================= =================
setup WNS, func, slow          +1.142 ns         +1.142 ns
setup TNS                      0                 0
hold, slow                     +0.235 ns         +0.235 ns
hold, typical                  +0.143 ns         +0.143 ns
hold, fast                     +0.086 ns         +0.086 ns
hold-fix share                 4.0%              4.0%
cells placed                   48,531            48,531
cell area                      946,790 µm²       946,790 µm²
synthesized cells              33,376            33,403
wire length                    3,235,892 µm      3,237,397 µm
vias                           360,051           360,136
DRC, LVS                       clean, clean      clean, clean
cells added, removed           1,047, 398        0, 0
cells moved, resized           0, 0              0, 0
nets rerouted                  1,974             22
layers changed                 all metal         Metal1 to Metal3,
                                                 Via1, Via2
power                          63.14 mW          63.15 mW
static IR drop                 0.119%            0.119%
coverage, lines and branches   99.8%, 99.1%      99.8%, 99.3%
mutants, all and control       100%, 70%         100%, 70%
insertion, skew, clk_core      2.065, 0.186 ns   2.065, 0.186 ns
channel difference             35 ps             35 ps
============================== ================= =================

Run E2's layout is run E3's, whose figures are given where run E2 recorded
none (cells moved and resized, vias). The worst paths of run E4 are run E2's, with the path delay group 1 ps
less (``build/eco12/worst_paths.rst``):

============ ================================ ================================ ==========
Group        Startpoint                       Endpoint                         Slack (ns)
============ ================================ ================================ ==========
asynchronous ``u_rst_core_core_sync.stage2``  ``u_read_return.input_data[5]``  1.207
clk_core     ``u_journal.checkpoint_beat[4]`` ``u_journal.checkpoint_seq[16]`` 1.142
clk_in       ``in_data[57]``                  ``u_ingress.port_data[57]``      3.417
clk_nand     ``scan_lockup_2``                ``u_nand0.queue[1][2]``          2.049
clk_reg      ``u_regs.reg_rdata[13]``         ``scan_lockup_0``                18.281
path delay   ``u_regs.hold_address[8]``       ``u_regs.rdata_hold[1]``         2.158
============ ================================ ================================ ==========

Setup at the slow corner in the functional mode. Hold at the fast corner is
worst on ``u_journal.memory_address[1]`` into the journal bank, +0.086 ns,
as in run E2.

Spare cells
~~~~~~~~~~~

Each of the 20 groups held 14 spare cells. Release 1.2 uses seven.

===== ================================================== ==========
Group Used                                               Left
===== ================================================== ==========
12    nor2, inverter                                     12
13    scan flop, inverter, o21ai, nand2, a21oi           9
other none                                               14 each
===== ================================================== ==========

273 spare cells are left, with 19 of the 20 spare flops.

Not checked
-----------

The register that release 1.2 adds is on no scan chain (row R15 of
*Afyon-RBC design review*). The ``fetch_done`` gate of a discarded fetch is
shown by no test, because the read scheduler ignores ``fetch_done`` during
the recovery (row R14). The bench places a fetch at a rewind only with one
bit pair in one bank, and reaches the placements of one cycle and of none,
since earlier ones cannot give a fetch in flight. A record write started in
the rewind cycle is not dropped (row R18). The metal density rules are
checked by no run. The 1.2 GDS differs from run to run in its header date
only, so its hash is not a repeat check, and the DEF's is.
