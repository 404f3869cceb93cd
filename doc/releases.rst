Afyon-RBC releases
==================

Seven releases of ``afyon_rbc`` are built from the repository. Release 1.0 is
the block as first signed off. Release 1.1 is release 1.0 with one
functional ECO on its routed database: a journal word with a double error
that a replay or any other fetch or commit read meets is never used, and the
block falls back to a DRAM-fault recovery instead (*Afyon-RBC interface*,
section Journal double errors). Release 1.2 is release 1.1 with one
metal-only ECO made of its spare cells: a fetch that a DRAM-fault rewind
comes upon is discarded, so that its double error no longer starts a second
recovery (same section, Reads discarded by a rewind). Its base layers, and
every layer from Via3 up, are release 1.1's. Release 1.3 is release 1.2
with one functional ECO in the base layers: a journal word that fails twice
in a row, as one with two stuck cells does, is mapped out, and recording
goes on past it (*Afyon-RBC interface*, section Mapped-out records).
Release 1.4 is release 1.3's function and register map built again from RTL
to GDS for power, with clock gates, small clock leaf buffers and SRAM
enables raised only for an access. It replaces release 1.3 in the SoC
(*Afyon-RBC plan*, section Release 1.4: power). Release 1.5 is the speed
grade of the SoC's faster product, with release 1.4's pins and outline at a
core clock of 130 MHz and a third stage on every synchronizer into
``clk_core`` and ``clk_in`` (*Afyon-RBC plan*, section Release 1.5: 130 MHz
speed grade). Its RTL, ``rtl/release-1.5``, also mends seven faults of
release 1.4 and fetches journal records ahead through runs of short
extents. Release 1.6 is the same RTL laid out at 115 MHz, and it replaces
release 1.4 in the SoC's standard product.

.. list-table::
   :header-rows: 1
   :widths: 10 16 26 48

   * - Release
     - Built by
     - Sign-off configuration
     - Signed off in
   * - 1.0
     - ``make signoff``
     - ``signoff/afyon_rbc.toml``
     - run 9 at commit ``09b1fc9``, repeated as run 10 (*Sign-off runs*)
   * - 1.1
     - ``make signoff-eco``
     - ``signoff/afyon_rbc_eco.toml``
     - run E2 (*Release 1.1 runs*), repeated with the new bench as run E3 (*Release 1.2 runs*)
   * - 1.2
     - ``make signoff-1v2``
     - ``signoff/afyon_rbc_1v2.toml``
     - run E4 (*Release 1.2 runs*)
   * - 1.3
     - ``make signoff-1v3``
     - ``signoff/afyon_rbc_1v3.toml``
     - run E5 (*Release 1.3 runs*), again on the completed bench as run S2 (*Release 1.4 proof and completed bench*)
   * - 1.4
     - ``make signoff-1v4``
     - ``signoff/afyon_rbc_1v4.toml``
     - run R1 (*Release 1.4 runs*), again on the completed bench with the proof against 1.3 as run S1 (*Release 1.4 proof and completed bench*)
   * - 1.5 (130 MHz)
     - ``make signoff-130``
     - ``signoff/afyon_rbc_130.toml``
     - release run R4 at commit ``fcbd63b`` (*Releases 1.5 and 1.6
       sign-off*)
   * - 1.6 (115 MHz)
     - ``make signoff-1v6``
     - ``signoff/afyon_rbc_1v6.toml``
     - release run R5 at commit ``fcbd63b`` (*Releases 1.5 and 1.6
       sign-off*)

Each release's runs are recorded in ``runs/``, whose index is
`Runs <../runs/runs.rst>`__.

Results of releases 1.0 to 1.4
------------------------------

Release 1.0 figures are from its release run, sign-off run 9
(`Sign-off runs <../runs/signoff.rst>`__), which ``make signoff`` made from
a clean clone of commit ``09b1fc9``. Release 1.1 figures are from its
release run E2 (`Release 1.1 runs <../runs/eco.rst>`__), made by ``make
signoff-eco`` at commit ``6d18138``, and run E3 repeated it on the same
layout with the journal upset bench at commit ``1961941``. Release 1.2
figures are from its release run E4
(`Release 1.2 runs <../runs/eco12.rst>`__), which ``make signoff-1v2`` made
from a clean clone of commit ``8b9401b``, and release 1.3 figures from its
release run E5 (`Release 1.3 runs <../runs/eco13.rst>`__), which ``make
signoff-1v3`` made from a clean clone of commit ``efd8aa9``. Release 1.4
figures are from its release run R1
(`Release 1.4 runs <../runs/rel14.rst>`__), which ``make signoff-1v4`` made
from a clean clone of commit ``edcf943``. Runs S2 (1.3, at commit
``44568f8``) and S1 (1.4, at commit ``25dab61``) signed both off again on
the same DEFs with the completed bench and gave the same figures.

Each set includes the project's own checks of the same run. Timing uses the
parasitics that the sign-off command extracts, with 5% OCV, at the slow
(1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners, in both modes.
The SRAMs are timed by the kit's Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 16 12 13 11 11 13 13 11

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
     - Release 1.4
     - By
   * - clk_core
     - 8.695 ns (115 MHz)
     - setup slack +1.179 ns, func, slow
     - +1.142 ns
     - +1.142 ns
     - +0.845 ns
     - +1.130 ns
     - sign-off slack
   * - clk_nand, clk_in, clk_reg, scan_clk
     - 17.39, 10, 40, 40 ns
     - met
     - met
     - met
     - met
     - met
     - sign-off slack
   * - hold, both modes, three corners
     - 0 ns or more
     - +0.082 ns worst (fast)
     - +0.086 ns (fast)
     - +0.086 ns (fast)
     - +0.088 ns (fast)
     - +0.076 ns (fast)
     - sign-off slack
   * - hold at the typical corner, final database
     - 0 ns or more
     - +0.139 ns
     - +0.139 ns
     - +0.139 ns
     - +0.139 ns
     - +0.147 ns
     - own hold check
   * - hold-fix cells
     - under 8% of cell area
     - 4.0%
     - 4.0%
     - 4.0%
     - 3.9%
     - 4.6%
     - own hold check
   * - insertion delay, each functional clock
     - 2.7 ns at most
     - 2.067 ns (clk_core, slow)
     - 2.065 ns
     - 2.065 ns
     - 2.088 ns
     - 2.175 ns
     - own clock check
   * - skew, each functional clock
     - 0.6 ns at most
     - 0.186 ns (clk_core, slow)
     - 0.186 ns
     - 0.186 ns
     - 0.204 ns
     - 0.338 ns
     - own clock check
   * - clk_core to clk_nand at the channel registers
     - 100 ps
     - 33 ps (slow)
     - 35 ps
     - 35 ps
     - 29 ps
     - 68 ps
     - own clock check
   * - port registers from their pins
     - 50 um
     - 39 um worst
     - 39 um
     - 39 um
     - 39 um
     - 39 um
     - floorplan check
   * - port budgets, port-register skew
     - locked limits
     - met
     - met
     - met
     - met
     - met
     - sign-off slack, clocks
   * - static IR drop per rail
     - 3%
     - 0.119% (1.42 mV)
     - 0.119% (1.42 mV)
     - 0.119% (1.42 mV)
     - 0.118% (1.42 mV)
     - 0.123% (1.47 mV)
     - sign-off ir
   * - die area
     - 3,500,000 um2
     - 3,498,268 um2 (2354.88 x 1485.54 um)
     - the same outline
     - the same outline
     - the same outline
     - the same outline
     - sign-off goals
   * - instances
     - about 32,000 (ceiling 64,000)
     - 33,386 synthesized
     - 33,376 synthesized
     - 33,403 synthesized
     - 34,239 synthesized
     - 31,355 synthesized
     - sign-off size
   * - cell area
     -
     - 940,175 um2
     - 946,790 um2
     - 946,790 um2
     - 961,102 um2
     - 894,389 um2
     - sign-off placement
   * - cells added, removed (1.1)
     - 1,110; 581
     -
     - 1,047; 398
     -
     -
     -
     - sign-off frozen, goals
   * - cells added, removed, moved, resized (1.2)
     - 0 each
     -
     -
     - 0, 0, 0, 0
     -
     -
     - sign-off frozen, goals
   * - cells added, removed, moved, resized (1.3)
     - 2,910; 1,573; 0; 0
     -
     -
     -
     - 2,761; 1,573; 0; 0
     -
     - sign-off frozen, goals
   * - nets rerouted
     - 2,400 (1.1), 22 (1.2), 7,904 (1.3)
     -
     - 1,974
     - 22
     - 7,051
     -
     - sign-off goals
   * - masks changed
     - fewest; base layers and Via3 up held (1.2), TopVia1 up held (1.3)
     -
     -
     - Metal1, Via1, Metal2, Via2, Metal3
     - base layers, Metal1 to Metal5, Via1 to Via4
     - every layer (a new layout)
     - ``make mask-list``, ``make mask-list-1v3``, sign-off frozen
   * - read, write, NAND cycles per 1000 beats
     - 2000 at most
     - 2000, 2000, 2000
     - the same
     - the same
     - the same
     - the same
     - testbench, sign-off goals
   * - link cycles per 1000 words
     - 1000 at most
     - 1000
     - 1000
     - 1000
     - 1000
     - 1000
     - testbench
   * - DRAM beat to NAND port
     - 9 clk_nand edges
     - 9
     - 9
     - 9
     - 9
     - 9
     - testbench
   * - coverage, lines and branches
     - 90%
     - 99.8%, 99.3%
     - 99.8%, 99.1% (E2), 99.3% (E3)
     - 99.8%, 99.3%
     - 99.8%, 99.4% (E5 and S2)
     - 100%, 99.6% (R1 and S1)
     - sign-off coverage
   * - mutants caught, all and control
     - 85%, 70%
     - 100%, 70%
     - 100%, 70%
     - 100%, 70%
     - 100%, 75% (E5 and S2)
     - 96.7%, 70% (R1 and S1)
     - sign-off mutants
   * - DRC, LVS
     - clean
     - clean, clean
     - clean, clean
     - clean, clean
     - clean, clean
     - clean, clean
     - sign-off drc, lvs
   * - DRC with the kit's extra rules
     - clean
     - clean (862 rules)
     - clean (862 rules)
     - clean (862 rules)
     - clean (862 rules)
     - clean (862 rules)
     - sign-off runs without the release bars
   * - scan chains
     - 8 of equal length
     - each shifted through with skewed trees
     - the same
     - the same (the new register on none)
     - the same, 1,092 and 1,091 flops (the new flops and the 1.2 register on chains)
     - 1,092 and 1,091 flops, gated flops on the chains
     - own scan check
   * - power (workload)
     -
     - 63.1 mW
     - 63.1 mW
     - 63.2 mW
     - 63.6 mW
     - 47.0 mW (goal 48.0 mW)
     - sign-off power

Release 1.0
-----------

Release 1.0 is signed off. ``make signoff``, run as one command in a fresh
clone of commit ``09b1fc9`` with an empty build folder, rebuilt the layout,
the views and the records and ended in SIGNOFF PASS with the release bars
(run 9, `Sign-off runs <../runs/signoff.rst>`__). The same command at
commit ``44c0ae7`` rebuilt the same layout (ECO DEF ``2fa4c037…928d``) and
passed again, with the lock compared (run 10). Every later clean build gave
the same DEF.

Its known limits are in
`Afyon-RBC integration notes <integration.rst>`__. A journal record with a
double error is used as read, and a register read of the journal in the
cycle of a DRAM-fault rewind can hang the register port. Both are fixed in
release 1.1.

Release 1.1
-----------

Release 1.1 is signed off. ``make signoff-eco`` at commit ``6d18138`` ended
in SIGNOFF PASS with the release bars, 33 checks with the lock and the
frozen table against release 1.0 (run E2,
`Release 1.1 runs <../runs/eco.rst>`__).

The journal upset model then let the bench place a double error in a commit
read, in a fetch of normal reading while a commit retires and in a fetch in
flight at a rewind, and step a register read across a rewind. With it, run
E3 (``make signoff-eco`` in a fresh clone of ``1961941``,
`Release 1.2 runs <../runs/eco12.rst>`__) rebuilt the same patch DEF
(``7c1d77d4…aff0``) and passed again, 33 checks, with all five project
faults caught. Among them is the fetch-gating fault that run E2's bench had
missed (run E1). No new case failed on the release 1.1 RTL.

The patch was made on the release 1.0 database by a stage of its own,
proved equal to the patched RTL, and keeps the release 1.0 ports, pins,
outline, clock trees and the place of every release cell.

Release 1.2
-----------

Release 1.2 is signed off. ``make signoff-1v2``, run as one command in a
fresh clone of commit ``8b9401b``, rebuilt releases 1.0 and 1.1 with their
recorded DEF hashes, ran the metal-only stage, the GDS, views, mask list
and own checks, and ended in ``SIGNOFF PASS afyon_rbc_1v2: 33 passed`` with
the release bars, the lock, and the frozen table against release 1.1
holding the base layers and every layer from Via3 up (run E4,
`Release 1.2 runs <../runs/eco12.rst>`__).

The change is specified in *Afyon-RBC interface*, modelled in ``model/``
(the 1.1 rule gives a second recovery, the 1.2 rule none), reviewed afresh
in `Afyon-RBC design review <design_review.rst>`__ (rows R14 to R20, no
fault found) and tested by the release 1.2 bench, which fails on the 1.1
RTL with two recoveries. It is made of seven spare cells of release 1.1,
re-makes five masks, and its LEF abstract equals release 1.0's. Review rows
R6 and R9 are closed by it.

Release 1.3
-----------

Release 1.3 is signed off. ``make signoff-1v3``, run as one command in a
fresh clone of commit ``efd8aa9``, rebuilt releases 1.0, 1.1 and 1.2 with
their recorded DEF hashes, made and proved the patch, ran the patch stage
on release 1.2's database, the GDS, views, mask list and own checks, and
ended in ``SIGNOFF PASS afyon_rbc_1v3: 33 passed`` with the release bars,
the lock, the frozen table against release 1.2 (ports, pins, pin order,
outline and clock trees, with the 81 new flops excepted), the goals and
three project faults caught (run E5, 1,691 s,
`Release 1.3 runs <../runs/eco13.rst>`__).

The change is specified in *Afyon-RBC interface* (section Mapped-out
records) and modelled in ``model/`` (findings M12 and P7: the 1.2 rule
leaves no checkpoint reachable after a stuck word, the 1.3 rule passes). It
was reviewed afresh in *Afyon-RBC design review* (rows R21 to R27). Row
R21, a checkpoint interval that counted mapped indices, was fixed and is
caught by ``test=regs``. The 1.3 bench fails on the 1.2 RTL, where
recording stops. Rows R2, R8 and R15 are closed by the release. Its LEF
abstract equals release 1.0's, the final netlist is proved equal to the 1.3
RTL, and its scan chains hold every new flop, within one flop of each
other.

Run S2, ``make signoff-1v3`` in a fresh clone of ``44568f8``, signed it off
again on the completed bench ``tb/complete``. It rebuilt releases 1.0 to
1.2 and the patch stage with their recorded DEF hashes (1.3:
``c1460342…ae10``) and ended in ``SIGNOFF PASS afyon_rbc_1v3: 33 passed``
with eight project faults caught, release 1.3's staging at a mapped index
among them (3,541 s,
`Release 1.4 proof and completed bench <../runs/rel14_proof.rst>`__).

Its patch stage once needed a quiet machine, because the equivalence
checker named fewer differing points under load. It now takes them from a
sweep over every point and rebuilds under load
(`Tools <../tools/README.rst>`__, run B2).

Release 1.4
-----------

Release 1.4 is signed off. ``make signoff-1v4``, run as one command in a
fresh clone of commit ``edcf943``, synthesized ``rtl/release-1.4``, ran
every layout stage with the release 1.4 settings, wrote the GDS, views and
picture, checked the abstract against release 1.0's and ran the own checks
(all PASS). It ended in ``SIGNOFF PASS afyon_rbc_1v4`` with the release
bars, the lock, the power goal (47.0 mW against 48.0 mW, 26% below release
1.3's 63.6 mW) and four project faults caught (run R1,
`Release 1.4 runs <../runs/rel14.rst>`__). Run R2 repeated it at commit
``4c28449``, the last code commit, with the same DEF and verdict. The DEF
(``c600bc9b…95fc``) is the one that the working-copy run W1 checked with
the kit's extra DRC rules (862 rules, no marker).

The power plan, its fresh review (rows R28 to R41 of *Afyon-RBC design
review*) and the per-register gating decisions are in *Afyon-RBC plan*,
section Release 1.4: power, and
`Afyon-RBC clock gating <clock_gating.rst>`__. The locked release 1.3 bench
passes all twelve runs on the 1.4 RTL and on its netlists. ``make
rebuild-check`` in a fresh clone of ``f025064`` rebuilt releases 1.0 to 1.3
with their recorded DEF hashes after this release's changes to shared
scripts (run B1).

Proof against release 1.3 and the completed bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is proved equal to release 1.3, and both are signed off again
on the completed bench ``tb/complete``
(`Release 1.4 proof and completed bench <../runs/rel14_proof.rst>`__).
``make rtl-proof-1v4`` proves the 1.3 RTL and the 1.4 synthesis equal at
every output and SRAM pin from reset, unbounded, with the one stated
difference of row R39 and the assumptions listed in *Afyon-RBC integration
notes* (Release 1.4). ``make rtl-proof-1v4-bad`` ends NOT-EQUIVALENT on a
gate enable without a load term (row R31 closed). The first proof's
counterexample was the proof's reading of the clock edge at which the
clears end, and ``make proof-replay`` finds no frame that differs.

The completed bench adds map rounds to four runs (finding P7, the map
writes, duplicate entries with a full journal under the 511 - n rule, a
failure behind a suspect, ``MAP_FULL``, the map through resets). It catches
release 1.3's staging at a mapped index, which the locked bench missed, and
four new map-rule faults. Run S1, ``make signoff-1v4`` in a fresh clone of
``25dab61``, rebuilt the same DEF (``c600bc9b…95fc``), ran both proofs and
ended in ``SIGNOFF PASS afyon_rbc_1v4: 32 passed`` with nine project faults
caught (3,555 s). No run of the completed bench fails on either release's
RTL or netlists, so there is no ``tb/pending``.

Release 1.5
-----------

Release 1.5 is release 1.4's function at 130 MHz with a third stage on
every synchronizer into ``clk_core`` and ``clk_in`` (``rtl/release-1.5``),
so that the synchronizers of each receiving domain keep the
specification's MTBF target of 1.5e7 years at slow silicon, 1.08 V and
-40 °C (*Afyon-RBC plan*, section Synchronizer MTBF). Its RTL mends seven
faults that release 1.4 keeps (*Afyon-RBC integration notes*, section
Mends against release 1.4), and its read scheduler fetches up to eight
journal records ahead while the extents waiting are shorter than four
beats, so that reads keep their rate through runs of short extents
(*Afyon-RBC interface*, section Read path and flash pages). The grade's
bench, ``tb/release-1.5``, is the completed bench with the lines changed
for the third stage, the faster replay and the mends, rounds that fail
on the RTL before the mends, write stalls at the end of its backpressure
run and core resets with a check of ``in_ready`` after each at the end of
its reset_core run. The rounds bench adds ``short_extent_runs``
and ``short_extent_limit``, which fail on the two-slot read scheduler; the
sign-off configuration runs them as the command of one project fault. The
placed netlist is proved equal to the RTL (``make equivalence-1v5``), and
the RTL before the mends was proved equal to release 1.4's with one flop
ahead of each changed synchronizer (``make rtl-proof-1v5`` at commit
``428b040``, *Tools*).

Release 1.6
-----------

Release 1.6 is release 1.5's RTL laid out and signed off at 115 MHz, with
release 1.4's pins and outline, the 115 MHz limits and release 1.4's power
goal of 48.0 mW. Its flow is release 1.5's at the clocks of the 115 MHz
grade, and its bench is ``tb/release-1.5`` at 8.695 ns. It replaces
release 1.4 in the SoC's standard product, and carries every change of
release 1.5 against release 1.4: the third synchronizer stage, the seven
mends and the record queue (*Afyon-RBC integration notes*, section Release
1.6).

Results of releases 1.5 and 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from release runs R4 (``make signoff-130``) and R5
(``make signoff-1v6``) in fresh clones of commit ``fcbd63b``, on layouts
L4 and L5, each of which ended ``SIGNOFF PASS`` (`Releases 1.5 and 1.6
sign-off <../runs/rel16_signoff.rst>`__). The synchronizer figures are
from the runs on the same layouts in `Releases 1.5 and 1.6 release runs
<../runs/rel16.rst>`__. Conditions are those of releases 1.0 to 1.4, at
each grade's clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - Target
     - Limit
     - Release 1.5, run R4
     - Release 1.6, run R5
     - By
   * - clk_core
     - 7.692 ns (1.5), 8.695 ns (1.6)
     - setup slack +0.271 ns, func, slow
     - +1.310 ns
     - sign-off slack
   * - clk_nand, clk_in, clk_reg, scan_clk
     - 15.384 or 17.39, 10, 40, 40 ns
     - met
     - met
     - sign-off slack
   * - hold, both modes, three corners
     - 0 ns or more
     - +0.095 ns (fast)
     - +0.104 ns (fast)
     - sign-off slack
   * - hold at the typical corner, final database
     - 0 ns or more
     - +0.162 ns
     - +0.157 ns
     - own hold check
   * - hold-fix cells
     - under 8% of cell area
     - 4.0%
     - 4.0%
     - own hold check
   * - insertion delay, each functional clock
     - 2.7 ns at most
     - 1.891 ns
     - 1.886 ns
     - own clock check
   * - skew, each functional clock
     - 0.6 ns at most
     - 0.229 ns
     - 0.234 ns
     - own clock check
   * - clk_core to clk_nand at the channel registers
     - 100 ps
     - 64 ps
     - 27 ps
     - own clock check
   * - synchronizer stages, neighbour to neighbour
     - 30 um
     - 20.6 um
     - 20.5 um
     - ``make rel15-sync-chains``, ``make rel16-sync-chains``
   * - synchronizer MTBF per receiving domain, -40 °C
     - 1.5e7 years
     - 8.9e7 years (``clk_core``)
     - 1.4e11 years (``clk_core``)
     - ``make rel15-mtbf-cold``, ``make rel16-mtbf-cold``
   * - port budgets, port-register skew
     - locked limits
     - met
     - met
     - sign-off slack, clocks
   * - static IR drop per rail
     - 3%
     - 0.094% (1.12 mV)
     - 0.142% (1.70 mV)
     - sign-off ir
   * - die area
     - 3,500,000 um2
     - release 1.4's outline
     - release 1.4's outline
     - sign-off goals
   * - cell area
     -
     - 938,921 um2
     - 924,694 um2
     - sign-off placement
   * - read, write, NAND cycles per 1000 beats
     - 2000 at most
     - 2000, 2000, 2000
     - 2000, 2000, 2000
     - testbench, sign-off goals
   * - read requests through runs of short extents
     - 2000 cycles per 1000
     - 2000, no pause
     - 2000, no pause
     - rounds ``short_extent_runs``, ``short_extent_limit``
   * - link cycles per 1000 words
     - 1000 at most
     - 1000
     - 1000
     - testbench
   * - DRAM beat to NAND port
     - 9 clk_nand edges
     - 9
     - 9
     - testbench
   * - coverage, lines and branches
     - 90%
     - 100%, 99.6%
     - 100%, 99.6%
     - sign-off coverage
   * - mutants caught, all and control
     - 85%, 70%
     - 90.0%, 70%
     - 93.3%, 70%
     - sign-off mutants
   * - DRC with the kit's extra rules, LVS
     - clean
     - clean, clean
     - clean, clean
     - sign-off drc, lvs
   * - scan chains
     - 8 of equal length
     - 7 of 1,137 and 1 of 1,136
     - 7 of 1,137 and 1 of 1,136
     - own scan check
   * - power (workload)
     - 55.0 mW (1.5), 48.0 mW (1.6)
     - 49.5 mW
     - 46.9 mW
     - sign-off power

Closed items
------------

Closed for releases 1.0 to 1.6: the specification, the review tables and
the protocol models; the RTL and its testbench (twelve runs, all passing);
the constraints by mode; the flow from RTL to GDS, the ECO stage, the patch
stages and the metal stage, each of which repeats exactly; port registers
at their pins; the hand-off views (``views/`` for 1.0 and
``views/release-1.1/`` to ``views/release-1.6/``); the project's own checks
and project faults; the proofs of each placed or final netlist against its
RTL, and of the 1.4 RTL against the 1.3 RTL; a DRC run with the kit's extra
rules on each layout; and CI.

Open items
----------

These are open, or are known weaknesses that no check fails.

* Known erratum of releases 1.0 to 1.4: their two-stage synchronizers miss
  the specification's MTBF target of 1.5e7 years per receiving domain at
  slow silicon, 1.08 V and -40 °C. The ``clk_core`` synchronizers keep
  0.0409 years in release 1.0 (and 1.1 to 1.3, which keep its
  synchronizers) and 0.0488 years in release 1.4, the ``clk_in`` ones 11.9
  and 10.3 years (``make rel14-mtbf-cold``, `Synchronizer MTBF runs
  <../runs/mtbf.rst>`__, section Releases 1.0 to 1.4). Those releases stay
  as released, and releases 1.5 and 1.6 fix it at 130 and 115 MHz (row
  R65).
* Release 1.4 against release 1.3 (*Release 1.4 proof and completed
  bench*): the cases that the fresh review of the completed bench names as
  missed (rows R42 to R44, R46 and R47 of *Afyon-RBC design review*) are
  now placed by a second testbench, the release 1.4 rounds, which pass on
  the 1.4 RTL at both periods and fail on each of eight fault patches
  (``make rounds``, in CI, and ``make rounds-faults``; `Release 1.4 rounds <../runs/rounds.rst>`__).
  They are not part of any sign-off configuration, and the locked bench
  still misses six of the patches.
  The proof's fault of the tail gate term and mutant 28 end INCONCLUSIVE;
  mutant 28 has no reachable effect, because the RTL never holds more than
  three staged extents (row R45), so it survives and is no project fault.
  No separate fault shows the replayed commit read meeting stuck cells.
* Release 1.4 keeps the seven faults that releases 1.5 and 1.6 mend, and
  pauses its reads in runs of short extents (*Afyon-RBC integration
  notes*, section Mends against release 1.4). It stays as signed off for
  an SoC that keeps it, and release 1.6 replaces it.
* Releases 1.5 and 1.6 catch 14 of 20 control mutants, exactly the bar of
  70%. Six survive in both release runs. By reasoning, not by a proof:
  NAND channel 2's kill flag stuck at 0 shows only with a fault pulse,
  which the interface does not allow; the NAND channel's last flag during
  a flush and the recovery's flush cleared early in the first
  reinitialization reach no port; and NAND channel 1's read position, the
  link side's copy of ``in_ready`` and the recovery's flash request, each
  left without reset, differ only until the first edge after their
  domain's reset, while every register that reads them is still held. The
  bench asserts a core reset while each of these three holds a one, and
  they survive it. Three mutants of
  the whole set survive as before: two gate enables of the journal's
  staging entries, and the middle stage of the core reset's synchronizer
  into ``clk_in``, which ``make rtl-fault-1v5-reset`` catches (in CI). The reset-domain crossing check
  passes their RTL with three waivers that rest on the order of clock edges
  and on the clock ratio, not on a simulation with delays, and neither the
  mends nor the record queue had a fresh review. The grade's bench makes no
  retransmission request while an older one waits, and does not compare
  ``in_retx_seq`` with the newest request (rows R69 and R70), which the
  round ``retx_replace`` places. The rounds run in CI, and only the record
  queue's patch makes them part of a sign-off run. Reads keep their rate
  through runs of at most eight short extents after an extent of at least
  48 beats, and the round ``short_extent_limit`` sits at that edge: after
  44-beat extents it pauses at 7.692 ns. No SRAM minimum cycle time or
  write-to-read separation is checked at 7.692 ns, because the SRAM views
  give none (row R54). One transistor-level run of the smallest macro took
  57 minutes, on a schematic without wiring, so the three macros were not
  swept. That macro read correctly at 7.692 ns, a word in the cycle after
  its write included (runs S3 and S4); the runs of the other two were
  stopped after an hour. ``RELEASE`` reads the same in releases 1.4, 1.5
  and 1.6.
* The equivalence tool's list of differing points was cut short on a
  loaded machine. The release 1.1 and 1.3 patches now take it from a sweep
  over every point and check it against a committed list, and both rebuild
  under load (`Tools <../tools/README.rst>`__, section Release 1.1 patch; run B2).
* Release 1.4's LEF abstract equals release 1.0's in every pin and shape,
  but 3,377 antenna statements of its pins differ, because the nets at the
  pins are routed anew; the target of an abstract equal to release 1.0's
  is met for pins and shapes only (``make rel14-lef-check``). The SoC must run
  its antenna check, its timing and its scan pattern generation again with
  the 1.4 views (*Afyon-RBC integration notes*, Release 1.4).
* Release 1.4's gates open while their registers' reset is asserted, a term
  that only simulations starting in reset need. The core fields that host
  writes load (83 flops) stay ungated because their enable would come from
  the register handshake, and 1,471 flops with long enables were not tried. In shift every gate is open,
  so no scan check reaches the enable logic (row R40). The control-mutant
  figure of 1.4 is exactly 70%.
* Two stuck bits in one journal word make releases 1.1 and 1.2 fall back at
  that record after every recovery, so recording stops making progress
  (review rows R2 and R8). Release 1.3 maps such a word out; with its map of
  four entries full, a fifth failed word stops recording as in 1.2, with
  ``IRQ_STATUS.MAP_FULL`` set. A stuck pair that fails only on committed
  records is never mapped, and two upsets in a row at one index map a good
  word out (row R23; *Afyon-RBC integration notes*, Release 1.3).
* The ``fetch_done`` gate of a fetch discarded by release 1.2 can be seen at
  no port, because the read scheduler ignores ``fetch_done`` during the
  recovery, so it rests on the proofs of the netlist against the RTL (row
  R14). The register that release 1.2 adds is on no scan chain in release
  1.2 (row R15, closed in 1.3). A record write started in a rewind cycle is
  not dropped (row R18, all releases).
* The locked release 1.3 bench (``tb/release-1.3``) does not place the map
  cases that the completed bench ``tb/complete`` adds; releases 1.3 and 1.4
  are signed off on the completed bench (*Release 1.4 proof and completed
  bench*). Review rows R22 and R24 to R26 are met by specification text
  alone.
* Release 1.3's scan links add up to 1.8 mm of wire, and 35 of its 81 new
  flops take a clock leaf more than 100 um away (345 um at most), because
  the leaves and chains near the journal were full (*Afyon-RBC plan*,
  Release 1.3 implementation).
* The bench places journal upsets as one bit pair at a time; single-bit and
  stuck bits, a commit read during a replay, a fetch during a flash
  recovery, and a double error together with another interrupt or a reset
  are not placed. Its rewind monitors use two internal latencies read from
  the RTL (`Bench runs <../runs/bench.rst>`__).
* The control-mutant figure is exactly at its 70% bar in all releases, with
  six survivors that neither the ports nor a placed upset can show
  (`Bench runs <../runs/bench.rst>`__).
* The density rules are checked by no sign-off run. The kit's density deck
  measured the GDS of layouts L2 to L5 without fill (runs D1 to D5): every layer
  but GatPoly is under its minimum (Metal5 7.9%, TopMetal2 0%), so the
  SoC's fill must reach inside the block (*Afyon-RBC integration notes*,
  Release 1.5, Metal density). The SRAMs are black boxes
  to LVS, and power leaves out glitches (*Afyon-RBC integration notes*, section What
  the sign-off command leaves out).
* The beat fields of a journal record never set bits 12 to 23 in a bench
  run; the bench DRAM model applies each write when it is accepted; the NAND
  latency is checked only with the flash controllers ready; fast-corner
  figures at SRAM pins rest on SRAM models characterized at -55 C; the IR
  drop assumes SoC TopMetal2 landings every 200 um; and the throughput
  figures meet their limits with no margin.
* No limit in the locked file was found to misstate the requirements, so
  there is no ``signoff/pending``.

Commands
--------

The test command ``make ci`` runs the sign-off command on the lock, the
design, the testbench, coverage and the mutants for release 1.0, for the
patched copies of releases 1.1, 1.2 and 1.3 and for release 1.4, five runs
side by side at three cores each. Once two of them have ended, the rest
starts in sequences that run side by side:

* the layout flow of release 1.0 through global placement, with the
  equivalence of the placed netlist, the sign-off command's early checks
  and the floorplan check with its bad inputs
* release 1.4 through global placement, then the proof of its placed
  netlist, the proof of its RTL against release 1.3's with its bad input,
  its early checks and the gate placement check with its bad input
* release 1.5 through global placement at the grade's clocks, with its
  floorplan and early checks, then the proof of its placed netlist, the
  reset-domain crossing check with its bad input and the function checks
  of its bench
* the bench's journal SRAM model against the kit's, the metal stage's
  marker check on its bad input, the rounds on releases 1.4 and 1.5, and
  the rounds on the 1.5 RTL with the two-slot record queue, which must fail
* release 1.6 through global placement at 115 MHz, with its early checks

The function checks of releases 1.3 and 1.4 run the completed bench. A
clean run at commit ``ef3894a`` took about 1,250 s with 32 steps passed.
Release 1.5's function checks took 669 s of it and set the time.

The build folder ``build/`` is the only output. Every stage runs again only
when the content of its inputs changes, and the thread count is pinned
(``THREADS=4``), so a clean build repeats the layout exactly.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make bench``
     - the twelve testbench runs in Verilator
   * - ``make flow-ci``
     - synthesis, floorplan, placement and the floorplan check
   * - ``make eco``
     - on to routing, fill and the ECO stage (``build/flow/7_eco.*``)
   * - ``make eco-repeat``
     - the ECO again on its input and on its own output; all DEFs must be equal
   * - ``make gds``
     - the merged GDS of the ECO database
   * - ``make views``
     - GDS, LEF abstract, Liberty for both modes at three corners, netlist, SPEF per corner, SDC and pin order in ``build/views/``
   * - ``make views-commit``
     - copies the LEF abstract and the Liberty models into ``views/``
   * - ``make checks``, ``make checks-bad``
     - the project's own checks, and each on its bad input
   * - ``make hold-record``, ``make correlation``
     - worst hold by path class; the flow's extraction against sign-off's
   * - ``make equivalence-final``
     - the final netlist of release 1.0 proved equal to its RTL
   * - ``make signoff``
     - release 1.0 from a clean tree: flow, ECO, GDS, views, own checks, then the whole sign-off with the release bars
   * - ``make signoff-record``
     - renews ``runs/signoff.csv`` after a change that moves the recorded figures
   * - ``make eco-src``, ``make eco-bench``
     - the patched copy of the RTL and testbench in ``build/eco/src``, and its twelve bench runs
   * - ``make eco-patch``
     - synthesis of the patched RTL, the changed registers, the patch and its proof
   * - ``make eco-layout``, ``make patch-repeat``
     - the patch stage on the release 1.0 database (``build/eco/8_patch.*``), and the stage again; the DEFs must be equal
   * - ``make eco-gds``, ``make eco-views``, ``make eco-views-commit``
     - GDS and views of release 1.1 in ``build/eco/views/``; LEF and Liberty into ``views/release-1.1/``
   * - ``make eco-checks``, ``make eco-checks-bad``, ``make eco-proof-bad``
     - own checks on the release 1.1 database; the LEF, exception and patch-proof checks on their bad inputs
   * - ``make eco-lef-check``, ``make eco-frozen-check``
     - the 1.1 LEF equals 1.0's; the committed exceptions equal the patch's
   * - ``make equivalence-final-eco``
     - the final netlist of release 1.1 proved equal to the patched RTL
   * - ``make signoff-eco``
     - release 1.1 from a clean tree: release 1.0, the patch, GDS, views, own checks, then the whole sign-off of the ECO configuration with the release bars
   * - ``make signoff-eco-record``
     - renews the release 1.1 rows of ``runs/signoff.csv``
   * - ``make eco12-src``, ``make eco12-bench``
     - the release 1.2 copy of the RTL and testbench in ``build/eco12/src``, and its twelve bench runs
   * - ``make eco12-synth``
     - synthesis of the 1.2 RTL, the reference of the metal patch
   * - ``make eco12-layout``, ``make metal-repeat``
     - the metal-only stage on the release 1.1 DEF (``build/eco12/9_metal.*``), and the stage again; the DEFs must be equal
   * - ``make eco12-gds``, ``make eco12-views``, ``make eco12-views-commit``
     - GDS and views of release 1.2 in ``build/eco12/views/``; LEF and Liberty into ``views/release-1.2/``
   * - ``make mask-list``, ``make mask-list-bad``
     - the GDS layers on which 1.2 differs from 1.1 must be exactly the plan's; the check on a GDS with one more Metal4 shape
   * - ``make eco12-checks``, ``make eco12-lef-check``, ``make metal-route-check-bad``
     - own checks on the 1.2 database; the 1.2 LEF equals 1.0's; the router-marker check on its bad input
   * - ``make journal-sram-check``
     - the bench's journal SRAM model against the kit's model, over random cycles
   * - ``make equivalence-final-1v2``
     - the final netlist of release 1.2 proved equal to its RTL
   * - ``make signoff-1v2``
     - release 1.2 from a clean tree: releases 1.0 and 1.1 with their recorded hashes, the metal stage, GDS, views, mask list, own checks, then the whole sign-off of the 1.2 configuration with the release bars
   * - ``make signoff-1v2-record``
     - renews the release 1.2 rows of ``runs/signoff.csv``
   * - ``make eco13-src``, ``make eco13-bench``
     - the release 1.3 copy of the RTL and testbench in ``build/eco13/src``, and its twelve bench runs
   * - ``make eco13-synth``, ``make eco13-patch``
     - synthesis of the 1.3 RTL; the changed and new registers, the patch and its proof
   * - ``make eco13-layout``, ``make map-patch-repeat``
     - the patch stage on the release 1.2 database (``build/eco13/10_patch.*``), and the stage again; the DEFs must be equal
   * - ``make eco13-gds``, ``make eco13-views``, ``make eco13-views-commit``
     - GDS and views of release 1.3 in ``build/eco13/views/``; LEF and Liberty into ``views/release-1.3/``
   * - ``make mask-list-1v3``
     - the GDS layers on which 1.3 differs from 1.2, with shape counts; every layer above Metal5 must be unchanged
   * - ``make eco13-checks``, ``make eco13-lef-check``, ``make eco13-frozen-check``
     - own checks on the 1.3 database; the 1.3 LEF equals 1.0's; the committed list of new flops equals the patch's
   * - ``make equivalence-final-1v3``
     - the final netlist of release 1.3 proved equal to its RTL
   * - ``make signoff-1v3``
     - release 1.3 from a clean tree: releases 1.0 to 1.2 with their recorded hashes, the patch and its stage, GDS, views, mask list, own checks, then the whole sign-off of the 1.3 configuration with the release bars
   * - ``make signoff-1v3-record``
     - renews the release 1.3 rows of ``runs/signoff.csv``
   * - ``make rel14-bench``
     - the completed bench's twelve runs on the 1.4 RTL
   * - ``make eco13-bench-complete``
     - the completed bench's twelve runs on the release 1.3 copy
   * - ``make rel14-place``, ``make rel14-eco``, ``make rel14-views``, ``make rel14-views-commit``, ``make rel14-picture``
     - the release 1.4 flow from its RTL in ``build/rel14/flow``, its views in ``build/rel14/views``, LEF and Liberty into ``views/release-1.4/``
   * - ``make rel14-checks``, ``make rel14-checks-bad``
     - own checks on the 1.4 database and RTL, and each on its bad input
   * - ``make gate-check``, ``make gate-check-bad``
     - each clock gate within 100 um of its registers' centre; the check on a gate moved 300 um
   * - ``make rel14-lef-check``, ``make rel14-lef-check-bad``
     - the 1.4 abstract's pins and shapes equal release 1.0's, with the count of antenna statements that differ; the check on a moved pin
   * - ``make equivalence-1v4``, ``make equivalence-final-1v4``, ``make rtl-proof-1v4``
     - the placed and final 1.4 netlists proved equal to the 1.4 RTL; the 1.3 RTL against the 1.4 synthesis with gates read as enables
   * - ``make rtl-proof-1v4-bad``, ``make rtl-proof-1v4-mutant28``
     - the same proof on a 1.4 gate enable without a load term (must end NOT-EQUIVALENT); on mutant 28, which cannot (listed)
   * - ``make proof-replay``
     - the first proof's counterexample replayed on the 1.3 and 1.4 RTL, with the frames that differ
   * - ``make signoff-1v4``, ``make signoff-1v4-record``
     - release 1.4 from a clean tree: flow, GDS, views, LEF check, own checks, the proof against release 1.3 and its bad input, then the whole sign-off with the release bars; the 1.4 rows of ``runs/signoff.csv``
   * - ``make rel15-eco``, ``make rel15-views``, ``make rel15-views-commit``, ``make rel15-picture``, ``make rel15-eco-repeat``
     - release 1.5 from ``rtl/release-1.5`` (release 1.4's RTL before the third synchronizer stage) at 130 MHz in ``build/rel15/flow``, its views in ``build/rel15/views``, LEF, Liberty and SDC into ``views/release-1.5/``, the ECO stage repeated
   * - ``make rel15-plan``
     - the grade's timing plan: a routed database (release 1.4's by default, ``PLAN_DB=``) timed at 130 MHz, paths under the margin sorted into classes
   * - ``make rel15-density``
     - the kit's density deck on the grade's GDS, without fill; prints the table of global densities and the rules under their limits, and fails only when the table is missing
   * - ``make rel15-mtbf``, ``make rel15-mtbf-bad``
     - the synchronizer flop characterized in ngspice at the slow and typical corners (cached in ``build/mtbf``), and the MTBF of every second stage from the plan on the grade's layout; the bad input has 0.2 ns of settling
   * - ``make rel15-mtbf-cold``
     - the same at the slow MOS corner at -40 C; fails (row R65)
   * - ``make sram-cycle``, ``make sram-cycle-bad``
     - a transistor-level run of the 256x48 SRAM at the slow corner and 7.692 ns (about an hour), and its reader on a run with one wrong bit
   * - ``make rounds``, ``make rounds-faults``
     - the release 1.4 rounds of rows R42 to R47 on ``rtl/release-1.4`` at 8.695 and 7.692 ns, and each of their fault patches on a copy, which must fail its round
   * - ``make rel15-checks``, ``make rel15-checks-bad``, ``make rel15-lef-check``, ``make rel15-lef-check-bad``
     - own checks on the 1.5 database at the grade's clocks, and on their bad inputs; the 1.5 abstract against release 1.4's, and on a moved pin
   * - ``make signoff-130``, ``make signoff-130-record``
     - release 1.5 from a clean tree: flow, ECO repeat, GDS, views, LEF check, own checks, the timing plan of its own layout, then the whole sign-off with the release bars (``SIGNOFF_FLAGS=`` leaves them out); the grade's rows of ``runs/signoff.csv``
   * - ``make rel15-sync-chains``, ``make rel15-sync-chains-bad``
     - the stages of every synchronizer on the 1.5 layout within 30 um of each other, with their settling slack; the check on a moved third stage
   * - ``make rounds-1v5``, ``make rounds-1v5-faults``
     - the rounds on ``rtl/release-1.5`` at both periods, with ``short_extent_runs`` and ``short_extent_limit``; the two-slot record queue patch, which both must fail
   * - ``make rel16-eco``, ``make rel16-views``, ``make rel16-views-commit``, ``make rel16-picture``, ``make rel16-eco-repeat``, ``make rel16-flow-ci``
     - release 1.6 from ``rtl/release-1.5`` at 115 MHz in ``build/rel16/flow``, its views in ``build/rel16/views``, LEF, Liberty and SDC into ``views/release-1.6/``, the ECO stage repeated; through placement with the floorplan check
   * - ``make rel16-checks``, ``make rel16-checks-bad``, ``make rel16-lef-check``, ``make rel16-lef-check-bad``
     - own checks on the 1.6 database at 115 MHz, and on their bad inputs; the 1.6 abstract against release 1.4's, and on a moved pin
   * - ``make rel16-mtbf-cold``, ``make rel16-sync-chains``
     - the cold synchronizer MTBF and the stages' wiring on the 1.6 layout at 115 MHz
   * - ``make signoff-1v6``, ``make signoff-1v6-record``
     - release 1.6 from a clean tree, as ``make signoff-130``; the release's rows of ``runs/signoff.csv``
   * - ``make eco-points-list``, ``make eco13-points-list``, ``make eco-points-bad``, ``make eco13-points-bad``
     - the compare points that the 1.1 and 1.3 patches change, written again; the check of the list on a list less one point
   * - ``make rebuild-check``
     - releases 1.0 to 1.6 rebuilt, each DEF against ``eco/release_hashes.sha256``
   * - ``make -C model model``
     - the two protocol models (needs the Debian package rumur; not in CI)

Folders
-------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Folder
     - Contents
   * - ``rtl/``
     - Verilog, one module per file (release 1.0); in ``rtl/release-1.4/`` release 1.4's, and in ``rtl/release-1.5/`` that of releases 1.5 and 1.6
   * - ``eco/``
     - the release 1.1 patches to the RTL and the testbench; in ``eco/release-1.2/`` release 1.2's, the spare-cell edits of the metal patch and the hashes of the DEFs it is made on; in ``eco/release-1.3/`` release 1.3's patches and the hashes of the DEFs it is made on
   * - ``tb/``
     - reference model, self-checking testbench and the journal SRAM model that takes upsets; in ``tb/release-1.3/`` the locked release 1.3 bench, and in ``tb/complete/`` the completed bench (the release 1.3 bench with the map rounds added), which the 1.3 and 1.4 sign-offs run; in ``tb/release-1.5/`` the grade's own bench, begun as a copy of the completed bench
   * - ``model/``
     - Murphi models of the message protocol and the commit pipeline
   * - ``constraints/``
     - SDC by mode, by clock and interface, with the periods of each speed grade, and the pin order
   * - ``flow/``
     - layout stages (OpenROAD commands) and settings
   * - ``scripts/``
     - the project's own checks, record scripts and the metal patch and mask-list scripts
   * - ``signoff/``
     - sign-off configuration, locked limits and project faults
   * - ``views/``
     - LEF abstract and Liberty models, as ``make views`` builds them; those of releases 1.1 to 1.6 in ``views/release-1.1/`` to ``views/release-1.6/``, with the SDC of both modes for 1.5 and 1.6
   * - ``doc/``
     - plan, interface, integration notes, hold closure, review tables, models
   * - ``runs/``
     - run table, run records, sign-off excerpts and the layout picture
   * - ``tests/cases/``
     - inputs that the project's checks are seen to fail on, and the project faults
