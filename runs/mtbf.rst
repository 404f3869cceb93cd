Synchronizer MTBF runs
======================

The synchronizers of afyon_rbc are held to the specification's MTBF target:
the synchronizers of each receiving clock domain together keep at least
1.5e7 years (15 years of continuous operation with a margin of 1e6) at every
characterized point. This record characterizes ``sg13g2_sdfrbpq_1``, the
flop of every stage, with ngspice at the slow (1.08 V, 125 °C, slow MOS) and
typical (1.20 V, 25 °C) corners and at slow MOS, 1.08 V and -40 °C, which
the kit's Liberty does not cover, and weighs the result against the settling
slack of the grade's layout.

τ is 109.5 ps at the slow corner and 274.5 ps at -40 °C. With two stages the
``clk_core`` synchronizers of release 1.4's RTL at 130 MHz kept about 3.4
hours cold (row R65). Release 1.5 (``rtl/release-1.5``) has three stages on
every crossing into ``clk_core`` and ``clk_in``. On its layout every domain
meets the target at every point: the ``clk_core`` synchronizers keep 1.0e8
years together at -40 °C, 6.7 times the target, and 8.7e39 years at the
slow corner (section Release 1.5). Releases 1.0 to 1.4 keep two stages and
miss it cold, by the same script on their own layouts (section Releases 1.0
to 1.4).

Method
------

``scripts/mtbf/characterize.py`` writes one ngspice deck per run into
``build/mtbf/decks`` and runs at most 4 at a time, each on one thread (the
kit's ``.spiceinit`` is copied beside the decks with ``set num_threads=1``
added; the script sets ``PDK=ihp-sg13g2``). Each deck includes
``sg13g2_stdcell.spice`` from ``$PDK_ROOT/ihp-sg13g2/libs.ref`` and
``.lib cornerMOSlv.lib mos_ss`` (``mos_tt`` at typical).

* Flop under test: ``SCE`` = ``SCD`` = 0, ``RESET_B`` high. ``D`` is driven
  by an ``sg13g2_buf_1`` from an 80 ps ideal ramp, with 3 fF of wire, and
  ``CLK`` by an ``sg13g2_buf_2`` with 10 fF beside the pin. At the slow
  corner the clock edge takes 82 ps (10-90%) and the data edge 73 ps
  (rising) and 61 ps (falling); at typical 54, 48 and 38 ps.
* Load on ``Q``: the ``D`` pin of a second ``sg13g2_sdfrbpq_1`` (the next
  stage, its clock held low) and 2 fF.
* Sequence: the clock loads the old value at 0.5 ns and falls at 1.5 ns,
  the data edge starts at 2.5 ns, the test clock edge at 2.5 ns plus the
  offset, and the clock stays high to the end at 7.5 ns.
* Measured in each run: clock-to-Q (50% of the supply at ``CLK`` to the
  last 50% crossing of ``Q``), the final value of ``Q``, and the master
  latch's own resolution time, the last crossing of ±VDD/2 by
  v(``net4``) - v(``net6``), on both sides of the balance point.
* Search: 10 offsets from -100 to 1000 ps bracket the capture boundary and
  give the nominal clock-to-Q (at 1 ns of setup); bisection takes the
  bracket to 3 as (24 or 25 runs); then 16 runs at 1 fs to 100 ps past the
  balance point dt0 (three a decade) and 7 at 1 fs to 10 ps before it.
* Fit, from 1 fs to 1 ps off dt0: tcq = t0 - τ·ln(\|dt - dt0\| / 1 s).
  While the latch hovers, its common-mode level drifts towards the slave's
  switching threshold, so ``Q``'s local slope is under the latch's
  (104.7 against 109.3 ps, slow, rising D) and climbs towards it as the
  hover lengthens (from 101.9 ps per e at 1 ps to 106.0 ps at 1 fs). The
  script takes τ as the larger slope (the latch's, one slope over both
  sides), and t0 from ``Q``'s delay at the three deepest points (1 to
  4.6 fs) with that τ. T0 = 2·exp((t0 - tcq_nom)/τ): the offsets whose
  clock-to-Q exceeds tcq_nom + t span T0·exp(-t/τ), both sides of dt0
  counted. The latch's two sides have the same slope within 0.7 ps and
  intercepts within 3.5 ps, so the window is symmetric.
* The reset arc (``rst_release``, slow only): ``D`` high, ``RESET_B``
  released through an ``sg13g2_buf_1`` against the clock, which is how a
  reset synchronizer's first stage goes metastable.
* Deck settings: ``.tran 5p`` (the step cap; LTE control refines it),
  ``reltol=1e-6 abstol=1e-15 vntol=1e-9``, trapezoidal integration.
  Numerics check (``--numerics-check``): the slow rising-D case again
  around its own balance point with ``.tran 1p`` and ``reltol=1e-7
  abstol=1e-15 vntol=1e-10``. The balance point moves 59 fs, the slopes
  over 1 fs to 1 ps do not (latch 109.31 and 109.33 ps, ``Q`` 104.59 and
  104.57 ps), and clock-to-Q at 1 fs, 10 fs, 100 fs and 1 ps agrees within
  0.2 ps.
* The cold corner runs 9 ns past the data edge (5 ns elsewhere), because its
  deepest points hover for longer. Its falling data edge scatters about the
  law with the default settings (residuals over 10% of τ at a few points
  near 10 fs), so it is run with the tight settings throughout
  (``--settings tight``), where it fits cleanly. The numerics check of the
  cold rising edge moves the balance point 61 fs and the slopes from 273.9
  to 274.3 ps (latch) and from 269.8 to 270.3 ps (``Q``).

Flop
----

Times in ps. τ latch and τ Q are the two slopes; T0 (Q alone) is the window
from ``Q``'s own fit, for comparison. dt0 is the data-to-clock offset at the
pins (50% to 50%) at the balance point.

=========== =========== ====== ======= ====== ======= ======= ===== =========
Corner      Arc         τ      τ latch τ Q    tcq_nom dt0     T0    T0 (Q
                                                                    alone)
=========== =========== ====== ======= ====== ======= ======= ===== =========
slow        d_rise      109.30 109.30  104.68 307.8   283.2   33.1  48.7
slow        d_fall      109.46 109.46  105.79 311.5   297.0   51.2  70.5
slow        rst_release 109.32 109.32  104.71 308.0   175.7   33.0  48.5
typical     d_rise      58.69  58.69   55.58  191.1   170.4   18.8  29.5
typical     d_fall      58.96  58.96   56.24  195.6   185.7   28.9  44.1
slow, -40 C d_rise      273.84 273.84  270.23 312.5   282.3   32.1  35.7
slow, -40 C d_fall      274.53 274.53  270.45 318.2   313.9   30.6  34.7
slow, -40 C rst_release 273.28 273.28  269.58 313.6   176.5   33.0  36.9
=========== =========== ====== ======= ====== ======= ======= ===== =========

The falling data edge is the worse at both corners (larger τ and T0);
``scripts/mtbf/mtbf.py`` takes the worse edge for each stage. t0 is
-2358.1 ps (slow, falling D) and -1276.2 ps (typical, falling D). Part of
the slow fit (falling D; latch times on both sides of dt0):

============ =============== =============== ===============
\|dt - dt0\| Clock-to-Q      Latch, captures Latch, misses
============ =============== =============== ===============
1 fs         1419.9          1316.3          1312.4
10 fs        1175.4          1064.5          1060.6
100 fs       931.5           812.0           816.6
1 ps         690.7           559.2           555.7
10 ps        463.7           309.1           310.5
100 ps       313.0           25.4
1 ns setup   311.5 (tcq_nom)
============ =============== =============== ===============

Between neighbouring rows from 1 fs to 1 ps the latch's slope is 109.4,
109.7 and 109.8 ps on the capturing side (per unit of ln, about 252 ps a
decade), and ``Q``'s 106.2, 105.9 and 104.6 ps. Above 1 ps the law bends
towards the nominal delay. The largest residual of the latch's fit
is 6.4 ps (slow) and 4.5 ps (typical, where the points scatter by a few ps
about the line).

MTBF
----

MTBF = exp(t_settle/τ) / (T0 · f_clock · f_data) for each synchronizer, the
worse data edge kept, with t_settle the sum of the settling slacks of its
stage-to-stage paths (first to second stage, and second to third where the
netlist has one). Each slack is the setup slack at the slow corner after
uncertainty and derate, from the plan log's per-stage lines (``FIGURE
synchronizer stage slack``). A plan log without them, of a design from
before these lines, gives each stage its domain's worst slack. Clock periods
are read from the design file (``design_130.json`` for the grade). f_data
counts transitions at the first stage's input per second, since T0 is the
window of one data edge, and is bounded by each crossing's protocol in the
RTL:

================= ======================================================= ====================
Rule              Bound                                                   f_data (1/s), 1.5
================= ======================================================= ====================
Gray pointer bit  bit i changes on one increment in 2^(i+1), the top bit  5.0e7 to 6.25e6 to
i of 5            on one in 16, and one increment a sending cycle at      the core, 6.5e7 to
                  most, so the five bits see f_send together              8.1e6 to the link
retransmission    one toggle per round trip, at least S_in T_in +         1.88e7
toggle, ack       S_core T_core through the two synchronizers
``in_retx_valid`` set and cleared once per round trip                     3.77e7
register request  one per access, at least 4 T_reg (toggle, answer        6.25e6
and ack           through two ``clk_reg`` flops, done, idle)
interrupt level   falls only after a register write or a core reset:      1.25e7
                  two per access
reset             reset synchronizers (``RESET_B`` arc) and the levels    1e6 events
                  that change only with a reset (``core_running`` twice,
                  ``link_reset_n``): assumed at most 1e6 reset events a
                  second, two transitions for a level
================= ======================================================= ====================

The target is the specification's, 15 years of continuous operation with a
margin of 1e6, 1.5e7 years. The script holds each domain's worst stage, each
domain's synchronizers together and all 27 together to it.

Release 1.5
-----------

The grade's layout from ``rtl/release-1.5`` (run L2 of *Release 1.5 runs*)
has 27 synchronizers, 21 of them with a third stage, and every stage sits
beside the one before it (``make rel15-sync-chains``: 18.7 um apart at
most). Its plan (``make rel15-plan PLAN_DB=build/rel15/flow/7_eco.odb``)
gives 48 stage-to-stage slacks at the slow corner: 6.706 to 6.806 ns on
``clk_core``, 8.941 to 8.992 ns on ``clk_in``, 37.824 to 38.092 ns on
``clk_reg`` and 14.206 ns on ``clk_nand``. MTBF in years:

========== ====== ============================================ ============ ============ ============ ============
Domain     Stages Worst synchronizer                           Worst, slow  All, slow    Worst, -40   All, -40
                                                                                         °C           °C
========== ====== ============================================ ============ ============ ============ ============
clk_core   3      ``u_ingress.u_fifo.u_wr_gray_sync[0]``       3.14e40      8.69e39      3.46e8       1.00e8
clk_in     3      ``u_ingress.u_fifo.u_rd_gray_sync[0]``       1.60e58      6.70e57      3.98e15      1.69e15
clk_reg    2      ``u_regs.u_irq_sync``                        2.2e139      1.28e139     5.53e48      3.18e48
clk_nand   2      ``u_rst_core_nand_sync``                     4.03e45      4.03e45      5.57e11      5.57e11
all                                                                         8.69e39                   1.00e8
========== ====== ============================================ ============ ============ ============ ============

Every figure meets the target. At -40 °C, with the slow corner's slack,
which the cold point cannot be timed for, the ``clk_core`` synchronizers
keep 6.7 times it. At the typical corner with the typical plan
(``func_typ_max.log``) all keep 9.5e89 years. The trend points, rising data
only and the reset synchronizers given that arc, keep 6.7e20 years (slow
MOS, 25 °C) and 2.7e74 years (typical MOS, -40 °C). ``mtbf.py`` checks the
27 second stages and the 21 third stages of ``build/rel15/flow/7_eco.v``
against its table, and that the table's domains group them as their clock
trees do. Every stage is an ``sg13g2_sdfrbpq_1``.

Release 1.4's RTL at the grade's clocks, laid out with two stages (run F1),
kept 5.97e11 years at the slow corner and 3.9e-4 years (3.4 hours) at
-40 °C for the ``clk_core`` synchronizers, by the script's earlier form (each
stage given its domain's worst slack, and f_send/2 for every Gray bit).

The check fails as it should on ``tests/cases/mtbf_short_settling.log``, a
plan log with the ``clk_core`` settling slack cut to 0.200 ns and no
per-stage lines: the worst ``clk_core`` synchronizer then keeps 3.7e-12
years, and the script prints three FAIL lines and exits 1. It exits 2,
without a figure, when the plan log, a characterization, the design file or
the netlist is missing, when a slack line cannot be parsed, a domain has
none or a stage of the netlist has none, when the log is of another corner
or mode, when an arc is given twice, or when the netlist's stages differ
from its table.

Releases 1.0 to 1.4
-------------------

``make rel14-mtbf-cold`` runs the same script on release 1.0's and release
1.4's own layouts at 115 MHz, with their plans (``PLAN_GRADE=115``) and the
cold characterization. Releases 1.1 to 1.3 keep release 1.0's synchronizers
and placement. Both keep two stages and miss the target at -40 °C, which is
a known erratum of those releases:

========= ============================= ============== ============= =============
Release   Worst ``clk_core`` settling   ``clk_core``   ``clk_in``    All (years)
          (ns)                          (years)        (years)
========= ============================= ============== ============= =============
1.0       7.343                         0.0409         11.9          0.0407
1.4       7.411                         0.0488         10.3          0.0486
========= ============================= ============== ============= =============

``clk_core`` keeps about 15 days (1.0) and 18 days (1.4). At the slow corner
(125 °C) both meet the target with two stages.

What the figures rest on
------------------------

* One cell, the kit's schematic netlist: no layout parasitics inside the
  cell, the nominal model of each MOS corner (no mismatch, no Monte
  Carlo), no supply noise and no IR drop (the plan allows 36 mV, which
  would lower the 1.08 V at the cells and raise τ).
* One bench: the slews and loads above. In the layout each stage also
  drives the next stage's ``SCD`` pin; a heavier load moves the nominal
  delay and t0 together and leaves T0 nearly as it is. The plan's slack
  uses the Liberty delay at the real load, T0 the bench's nominal delay.
* The log law fitted from 1 fs to 1 ps and extrapolated to the offsets that
  matter (about exp(-49)·T0 at -40 °C), with the latch's slope, which is
  the larger one.
* A three-stage synchronizer counted as one with the two stages' settling
  added. This is the usual bound: it takes the second stage to fail whenever
  the first is still unresolved at its edge.
* The slow corner's settling slack at -40 °C, where the Liberty has no
  delay; the cold clock-to-output of the characterized flop is within 7 ps
  of the hot one.
* The data-rate bounds above and the assumed reset rate.
* Not checked: fast MOS at any temperature, typical MOS at other supplies,
  the supply below 1.08 V, the reset arc and the falling edge at 25 °C, and
  any cell other than ``sg13g2_sdfrbpq_1``.

Commands
--------

Run in the working copy with ``PDK_ROOT=/opt/pdk`` and ngspice-45, 4 runs at
a time, while other simulations shared the machine (the times are wall
times):

.. code-block:: sh

   python3 scripts/mtbf/characterize.py --out build/mtbf
   # 288 runs, 275 s wall, 1,094 s of simulation (build/mtbf/characterize.log)
   python3 scripts/mtbf/characterize.py --out build/mtbf --numerics-check
   # the same 288 runs kept, 29 more with the tight settings: 309 s wall
   python3 scripts/mtbf/characterize.py --out build/mtbf/cold --corners slow_cold --arcs d_rise,rst_release --numerics-check
   # the 9 ns cold decks; d_rise and rst_release fit, then the numerics check
   python3 scripts/mtbf/characterize.py --out build/mtbf/cold_fall --corners slow_cold --arcs d_fall --settings tight
   # 57 runs, 888 s wall (the same arc with the default settings exits 1: residuals over 10% of tau)
   python3 scripts/mtbf/characterize.py --out build/mtbf/trend --corners slow_room,typ_cold --arcs d_rise
   # 3 min 19 s wall

   make rel15-mtbf        # PASS: the plan on the grade's layout, slow corner
   make rel15-mtbf-cold   # PASS: slow MOS, 1.08 V, -40 C, with the slow corner's slack
   make rel15-mtbf-bad    # the check fails on a settling slack of 0.2 ns, as it must
   make rel14-mtbf-cold   # the erratum of releases 1.0 and 1.4: FAIL lines for clk_core and clk_in
   python3 scripts/mtbf/mtbf.py --plan build/mtbf/plan_rel15/plan/func_typ_max.log --char build/mtbf/char.json --corner typ
   # PASS
   python3 scripts/mtbf/mtbf.py --plan build/mtbf/plan_rel15/plan/func_slow_max.log --char build/mtbf/trend/char.json \
     --corner slow_room --plan-corner slow --data-arcs d_rise
   # PASS (and the same with --corner typ_cold)

Rerunning ``characterize.py`` reuses every deck whose log is kept and whose
text is unchanged; ``--fresh`` runs them all again. The simulator is
deterministic: the second command gave the first's figures to the last
digit.
